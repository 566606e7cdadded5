# ============================================================================
# Makefile: sugarbird_axe from RTL to GDS and hand-off views
# ============================================================================

TOP    := sugarbird_axe
MACROS := fakeram_256x128 fakeram7_256x256 fakeregfile_128x64
BUILD  := build

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources and kit views
# ----------------------------------------------------------------------------
RTL ?= rtl/axe_pkg.sv $(filter-out rtl/axe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
SYNTH_SDC := constraints/synthesis.sdc

KIT        := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(KIT)/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT RVT SLVT, \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS := $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)
TECH_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach m,$(MACROS),$(KIT)/lef/$(m).lef)

KIT_LYT    := $(KIT)/KLayout/asap7.lyt
CELL_GDS   := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export TOP KIT CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp is rewritten only when the content of its inputs or of its
# section in flow/settings.tcl changes, so stages redo on content, not dates.
# A section runs from its ruled title to the next ruled title.
settings_section = awk -v title='$(1)' 'last ~ /^\# -+$$/ && /^\# / { on = ($$0 == "\# " title) } \
    { last = $$0 } on' flow/settings.tcl

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(call settings_section,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:

.PHONY: synth floorplan grid place cts route finish gds views picture signoff ci-flow eqcheck \
    clean FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call stamp,Synthesis)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_DIR))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
STAGE_FILES := flow/load.tcl tools/tools.mk $(SDC_FILES)

# stage_run NAME SCRIPT INPUT_DB [VARIABLES]
define stage_run
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(NETLIST) $(if $(3),STAGE_DB=$(3)) $(4) \
	$(call pnr_run,$(2),$(@D)/$(1).log) || { tail -20 $(@D)/$(1).log; exit 1; }
	@! grep -E '$(PNR_LOG_FAULTS)' $(@D)/$(1).log | grep -vE '$(PNR_LOG_KNOWN)'
endef

FP_DIR := $(BUILD)/floorplan
$(FP_DIR)/inputs.sha: $(NETLIST) flow/floorplan.tcl $(STAGE_FILES) FORCE
	$(call stamp,Floorplan)
$(FP_DIR)/floorplan.def: $(FP_DIR)/inputs.sha
	$(call stage_run,floorplan,flow/floorplan.tcl)

GRID_DIR := $(BUILD)/grid
$(GRID_DIR)/inputs.sha: $(FP_DIR)/floorplan.def flow/grid.tcl $(STAGE_FILES) FORCE
	$(call stamp,Power grid)
$(GRID_DIR)/grid.def: $(GRID_DIR)/inputs.sha
	$(call stage_run,grid,flow/grid.tcl,$(FP_DIR)/floorplan.odb)

SCAN_DIR := $(BUILD)/scan
$(SCAN_DIR)/inputs.sha: $(GRID_DIR)/grid.def flow/scan_swap.tcl $(STAGE_FILES) FORCE
	$(call stamp,Scan)
$(SCAN_DIR)/scan_swap.def: $(SCAN_DIR)/inputs.sha
	$(call stage_run,scan_swap,flow/scan_swap.tcl,$(GRID_DIR)/grid.odb)

PLACE_DIR := $(BUILD)/place
$(PLACE_DIR)/global.sha: $(SCAN_DIR)/scan_swap.def flow/global_place.tcl $(STAGE_FILES) FORCE
	$(call stamp,Placement)
$(PLACE_DIR)/global.def: $(PLACE_DIR)/global.sha
	$(call stage_run,global,flow/global_place.tcl,$(SCAN_DIR)/scan_swap.odb)

$(PLACE_DIR)/stitch.sha: $(PLACE_DIR)/global.def flow/scan_stitch.tcl $(STAGE_FILES) FORCE
	$(call stamp,Scan)
$(PLACE_DIR)/stitched.def: $(PLACE_DIR)/stitch.sha
	$(call stage_run,stitch,flow/scan_stitch.tcl,$(PLACE_DIR)/global.odb)

$(PLACE_DIR)/detail.sha: $(PLACE_DIR)/stitched.def flow/detail_place.tcl $(STAGE_FILES) FORCE
	$(call stamp,Placement)
$(PLACE_DIR)/placed.def: $(PLACE_DIR)/detail.sha
	$(call stage_run,detail,flow/detail_place.tcl,$(PLACE_DIR)/stitched.odb)

$(PLACE_DIR)/timing.sha: $(PLACE_DIR)/placed.def flow/report_timing.tcl $(STAGE_FILES) FORCE
	$(call stamp,Timing)
$(PLACE_DIR)/timing_func.rpt: $(PLACE_DIR)/timing.sha
	$(call stage_run,timing_func,flow/report_timing.tcl,$(PLACE_DIR)/placed.odb,MODE=func)
	$(call stage_run,timing_mbist,flow/report_timing.tcl,$(PLACE_DIR)/placed.odb,MODE=mbist)
	@cat $(PLACE_DIR)/summary_func.txt $(PLACE_DIR)/summary_mbist.txt

floorplan: $(FP_DIR)/floorplan.def
grid: $(GRID_DIR)/grid.def
place: $(PLACE_DIR)/timing_func.rpt

# ----------------------------------------------------------------------------
# Clock trees and post-tree repair
# ----------------------------------------------------------------------------
# From here on every stage times the slow and the fast corner.
BOTH_CORNERS := CORNERS="slow fast"

CTS_DIR := $(BUILD)/cts
$(CTS_DIR)/cts.sha: $(PLACE_DIR)/placed.def $(PLACE_DIR)/timing_func.rpt flow/cts.tcl $(STAGE_FILES) FORCE
	$(call stamp,Clock tree)
$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.sha
	$(call stage_run,cts,flow/cts.tcl,$(PLACE_DIR)/placed.odb,$(BOTH_CORNERS))

$(CTS_DIR)/repair.sha: $(CTS_DIR)/cts.def flow/cts_repair.tcl $(STAGE_FILES) FORCE
	$(call stamp,Post-tree repair)
$(CTS_DIR)/repaired.def: $(CTS_DIR)/repair.sha
	$(call stage_run,cts_repair,flow/cts_repair.tcl,$(CTS_DIR)/cts.odb,$(BOTH_CORNERS))

$(CTS_DIR)/clock_report.txt: $(CTS_DIR)/repaired.def scripts/clock_report.tcl
	$(call stage_run,clock_report,scripts/clock_report.tcl,$(CTS_DIR)/repaired.odb,MODE=func REPORT=$@)
	@cat $@

cts: $(CTS_DIR)/clock_report.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_DIR := $(BUILD)/route
$(ROUTE_DIR)/global.sha: $(CTS_DIR)/repaired.def flow/global_route.tcl $(STAGE_FILES) FORCE
	$(call stamp,Global route)
$(ROUTE_DIR)/global.def: $(ROUTE_DIR)/global.sha
	$(call stage_run,global,flow/global_route.tcl,$(CTS_DIR)/repaired.odb,$(BOTH_CORNERS))

$(ROUTE_DIR)/detail.sha: $(ROUTE_DIR)/global.def flow/detail_route.tcl $(STAGE_FILES) FORCE
	$(call stamp,Detailed route)
$(ROUTE_DIR)/routed.def: $(ROUTE_DIR)/detail.sha
	$(call stage_run,detail,flow/detail_route.tcl,$(ROUTE_DIR)/global.odb,$(BOTH_CORNERS))

$(ROUTE_DIR)/eco.sha: $(ROUTE_DIR)/routed.def flow/eco.tcl $(STAGE_FILES) FORCE
	$(call stamp,ECO)
$(ROUTE_DIR)/eco.def: $(ROUTE_DIR)/eco.sha
	$(call stage_run,eco_shift,flow/eco.tcl,$(ROUTE_DIR)/routed.odb,$(BOTH_CORNERS) MODE=shift)
	$(call stage_run,eco_capture,flow/eco.tcl,$(ROUTE_DIR)/eco_shift.odb,$(BOTH_CORNERS) MODE=capture)
	$(call stage_run,eco,flow/eco.tcl,$(ROUTE_DIR)/eco_capture.odb,$(BOTH_CORNERS) MODE=func)

route: $(ROUTE_DIR)/eco.def

# ----------------------------------------------------------------------------
# Finish: extraction, final timing, DEF and netlist
# ----------------------------------------------------------------------------
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/finish.sha: $(ROUTE_DIR)/eco.def flow/finish.tcl $(STAGE_FILES) FORCE
	$(call stamp,Finish)
$(FINAL_DEF): $(FINAL_DIR)/finish.sha
	$(call stage_run,finish,flow/finish.tcl,$(ROUTE_DIR)/eco.odb,$(BOTH_CORNERS))

$(FINAL_DIR)/clock_report.txt: $(FINAL_DEF) scripts/clock_report.tcl
	$(call stage_run,clock_report,scripts/clock_report.tcl,$(FINAL_DIR)/$(TOP).odb, \
	    MODE=func SPEF=$(FINAL_DIR)/$(TOP).spef REPORT=$@)
	@cat $@

finish: $(FINAL_DIR)/clock_report.txt

# The cell libraries' GDS is merged by the open tools; the SRAM abstracts have
# no layout and stay empty.
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	klayout -zz -r scripts/merge_gds.py -rd design_def=$(FINAL_DEF) -rd lyt=$(KIT_LYT) \
	    -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	    -rd allow_empty='fake.*' -rd top=$(TOP) -rd out=$@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One session for each corner, so that each timing view holds its own corner,
# and one for the constraints of each further mode.
VIEWS_DIR := $(FINAL_DIR)/views
$(VIEWS_DIR)/views.sha: $(FINAL_DEF) flow/views.tcl $(PLACE_DIR)/scan_chains.json $(STAGE_FILES) FORCE
	$(call stamp,Views)
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/views.sha
	$(call stage_run,views_slow,flow/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=slow)
	$(call stage_run,views_fast,flow/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=fast)
	$(call stage_run,views_shift,flow/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=slow MODE=shift)
	$(call stage_run,views_capture,flow/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=slow MODE=capture)
	$(call stage_run,views_mbist,flow/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=slow MODE=mbist)
	cp $(PLACE_DIR)/scan_chains.json $(VIEWS_DIR)/$(TOP).scan.json
	cp $(FINAL_DIR)/$(TOP).v $(FINAL_DEF) $(VIEWS_DIR)/

views: $(VIEWS_DIR)/$(TOP).lef

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------
picture: $(FINAL_DEF) scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$(FINAL_DEF) PICTURE=doc/layout.png PICTURE_WIDTH=500 \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }

# The whole sign-off run, then the project's own checks on the final views.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_STEPS := signoff-run scan-sim mbist-netlist ir-shift reset-x cell-report clock-report
FINAL_VIEWS   := DFT_NETLIST=$(FINAL_DIR)/$(TOP).v DFT_CHAINS=$(PLACE_DIR)/scan_chains.json \
    IR_DB=$(FINAL_DIR)/$(TOP).odb IR_SPEF=$(FINAL_DIR)/$(TOP).spef IR_DIR=$(FINAL_DIR)/ir

signoff: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).lef $(FINAL_DIR)/clock_report.txt
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step $(FINAL_VIEWS); then echo "--- $$step: pass"; \
	    else echo "--- $$step: FAIL"; status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff-run signoff-timing reset-x cell-report clock-report

signoff-run:
	signoff run signoff/$(TOP).toml --out $(BUILD)/signoff

# Slack and electrical alone, between layouts
signoff-timing:
	signoff run signoff/$(TOP).toml --only slack,electrical --out $(BUILD)/signoff_timing

reset-x:
	$(MAKE) -C tests/reset_x

# SLVT share and utilization of the final layout
cell-report:
	STAGE_DIR=$(FINAL_DIR) STAGE_DB=$(FINAL_DIR)/$(TOP).odb REPORT=$(FINAL_DIR)/cells.txt SLVT_LIMIT_PCT=$(SLVT_MAX_PCT) \
	$(call pnr_run,scripts/cell_report.tcl,$(FINAL_DIR)/cell_report.log) || { tail -20 $(FINAL_DIR)/cell_report.log; exit 1; }
	@cat $(FINAL_DIR)/cells.txt

# Skew and insertion at the port registers and between the groups
clock-report:
	@cat $(FINAL_DIR)/clock_report.txt

# ----------------------------------------------------------------------------
# CI flow
# ----------------------------------------------------------------------------
ci-flow: place
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --settings flow/settings.tcl \
	    --floorplan $(FP_DIR)/floorplan.txt --scan $(PLACE_DIR)/scan_chains.json \
	    --limits signoff/$(TOP).limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQ_DIR := $(BUILD)/eqcheck
eqcheck: $(PLACE_DIR)/placed.def
	$(call eqcheck_run,$(EQ_DIR),$(PLACE_DIR)/$(TOP).v)

# ----------------------------------------------------------------------------
# Test checks on the netlist
# ----------------------------------------------------------------------------
# They run on the placed netlist unless DFT_NETLIST, DFT_CHAINS and IR_DB
# (with IR_SPEF) name the final views.
DFT_DIR     := $(BUILD)/dft
DFT_NETLIST ?= $(PLACE_DIR)/$(TOP).v
DFT_CHAINS  ?= $(PLACE_DIR)/scan_chains.json
DFT_VIEWS    = NETLIST=$(abspath $(DFT_NETLIST)) CHAINS=$(abspath $(DFT_CHAINS))

.PHONY: scan-sim mbist-netlist ir-shift

scan-sim:
	$(MAKE) -C tests/scan $(DFT_VIEWS)

mbist-netlist:
	$(MAKE) -C tests/mbist_netlist NETLIST=$(abspath $(DFT_NETLIST))

# Shift supply of the slow corner, each SRAM's power in shift, and each feed
# point of the grid stage as a 1 um source on the top strap
IR_DB         ?= $(PLACE_DIR)/placed.odb
IR_SPEF       ?=
IR_DIR        ?= $(DFT_DIR)/ir
IR_SOURCES    ?= $(GRID_DIR)/power_sources.toml
IR_SUPPLY_V   := 0.63
IR_SRAM_MW    := 0.1
IR_FEED_LAYER := M9
IR_FEED_SIZE  := 1
IR_LIMIT      := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(TOP).limits.toml)

ir-shift: THREADS := 4
ir-shift:
	$(MAKE) -C tests/scan activity $(DFT_VIEWS) BUILD=$(abspath $(IR_DIR))
	STAGE_DIR=$(IR_DIR) IR_DB=$(IR_DB) IR_SPEF=$(IR_SPEF) IR_NETLIST=$(DFT_NETLIST) IR_SAIF=$(IR_DIR)/shift.saif \
	IR_SCOPE=tb_scan/dut IR_SOURCES=$(IR_SOURCES) IR_FEED_LAYER=$(IR_FEED_LAYER) \
	IR_FEED_SIZE=$(IR_FEED_SIZE) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SRAM_MW=$(IR_SRAM_MW) \
	IR_LIMIT_PCT=$(IR_LIMIT) \
	$(call pnr_run,scripts/ir_shift.tcl,$(IR_DIR)/ir_shift.log) || { tail -20 $(IR_DIR)/ir_shift.log; exit 1; }
	@! grep -E '$(PNR_LOG_FAULTS)' $(IR_DIR)/ir_shift.log
	@cat $(IR_DIR)/ir_shift.rpt

clean:
	rm -rf $(SYNTH_DIR) $(FP_DIR) $(GRID_DIR) $(SCAN_DIR) $(PLACE_DIR) $(EQ_DIR) $(CTS_DIR) \
	    $(ROUTE_DIR) $(FINAL_DIR)
