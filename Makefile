# ============================================================================
# Makefile: sugarbird_axe from RTL to GDS and hand-off views
# ============================================================================

TOP    := sugarbird_axe
MACROS := fakeram_256x128 fakeram7_256x256 fakeregfile_128x64

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
# CONFIG names the sign-off configuration. Release 1.0's block has four
# set-field slots, the derivative six, with its own outline and grid settings
# over the common ones. Both build from the same RTL.
CONFIG ?= sugarbird_axe

ifeq ($(CONFIG),sugarbird_axe)
SLOTS        := 4
BUILD        := build
DESIGN_FILE  := design.json
SETTINGS     := flow/settings.tcl
PICTURE      := doc/layout.png
else ifeq ($(CONFIG),sugarbird_axe_s6)
SLOTS        := 6
BUILD        := build/s6
DESIGN_FILE  := design_s6.json
SETTINGS     := flow/settings.tcl flow/settings_s6.tcl
PICTURE      := doc/layout_s6.png
else ifeq ($(CONFIG),sugarbird_axe_s6_eco1)
SLOTS        := 6
BUILD        := build/s6_eco1
DESIGN_FILE  := design_s6_eco1.json
SETTINGS     := flow/settings.tcl flow/settings_s6.tcl flow/settings_s6_eco1.tcl
PICTURE      := doc/layout_s6_eco1.png
PATCHED_SRC  := $(BUILD)/src
ECO_SRC      := $(PATCHED_SRC)
else ifeq ($(CONFIG),sugarbird_axe_s6_g1100)
SLOTS        := 6
BUILD        := build/g1100
DESIGN_FILE  := design_s6_g1100.json
SETTINGS     := flow/settings.tcl flow/settings_s6.tcl flow/g1100/settings.tcl
PICTURE      := doc/layout_s6_g1100.png
PATCHED_SRC  := $(BUILD)/src
GRADE        := g1100
else
$(error CONFIG is sugarbird_axe, sugarbird_axe_s6, sugarbird_axe_s6_eco1 or sugarbird_axe_s6_g1100, not $(CONFIG))
endif

# The grade runs its own copies of the layout stages, with its own
# constraints, so that the released configurations' scripts stay as they are.
FLOW_DIR  := flow$(if $(GRADE),/$(GRADE))
SDC_DIR   := constraints$(if $(GRADE),/$(GRADE))
FLOW_LOAD := $(FLOW_DIR)/load.tcl
export FLOW_LOAD

DEFINES := AXE_SET_FIELD_SLOTS=$(SLOTS)

include tools/tools.mk
GRADE_TOOLS := $(if $(GRADE),tools/$(GRADE).mk)
ifdef GRADE
include $(GRADE_TOOLS)
endif

# ----------------------------------------------------------------------------
# Sources and kit views
# ----------------------------------------------------------------------------
RTL ?= rtl/axe_pkg.sv $(filter-out rtl/axe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Patched sources of the ECO configuration and the grade
# ----------------------------------------------------------------------------
# The ECO's RTL, model and bench changes are patches in eco/, applied to a
# copy of the released sources, which stay as they are. The macro models and
# the vector files come along, so that the bench can run from the copy. The
# grade takes the same copy, with its own patches in eco/GRADE/ after them.
ifdef PATCHED_SRC
ECO_PATCHES := $(sort $(wildcard eco/*.patch)) $(if $(GRADE),$(sort $(wildcard eco/$(GRADE)/*.patch)))
ECO_COPIED  := rtl tb model sim/macros tests/cases
RTL := $(PATCHED_SRC)/rtl/axe_pkg.sv $(filter-out $(PATCHED_SRC)/rtl/axe_pkg.sv, \
    $(sort $(patsubst rtl/%,$(PATCHED_SRC)/rtl/%,$(wildcard rtl/*.sv))))

$(PATCHED_SRC)/sources.sha: $(ECO_PATCHES) $(filter-out %/__pycache__,$(foreach dir,$(ECO_COPIED),$(wildcard $(dir)/*))) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

$(PATCHED_SRC)/applied: $(PATCHED_SRC)/sources.sha
	rm -rf $(addprefix $(PATCHED_SRC)/,$(ECO_COPIED))
	cp -r --parents $(ECO_COPIED) $(PATCHED_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(PATCHED_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(RTL): $(PATCHED_SRC)/applied

.PHONY: eco-sources
eco-sources: $(PATCHED_SRC)/applied
endif
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
GRADE_SDC_FILES := $(if $(GRADE),$(sort $(wildcard $(SDC_DIR)/*.sdc)))
SYNTH_SDC := $(SDC_DIR)/synthesis.sdc

FLOW_HOME  ?= /opt/orfs/flow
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

export TOP CONFIG SETTINGS KIT CELL_LIBS FAST_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp is rewritten only when the content of its inputs or of its
# section in the settings files changes, so stages redo on content, not dates.
# A section runs from its ruled title to the next ruled title. The line
# after a title's closing rule is the section's first line, even where it is
# a comment.
settings_section = awk -v title='$(1)' 'FNR == 1 { on = 0; last = ""; closing = 0 } \
    last ~ /^\# -+$$/ && /^\# / && !/^\# -+$$/ && !closing { on = ($$0 == "\# " title); closing = 3 } \
    { if (closing) closing--; last = $$0 } on' $(SETTINGS)

define stamp
	@mkdir -p $(@D)
	@{ echo "$(CONFIG) $(DEFINES)"; sha256sum $(filter-out FORCE,$^); $(call settings_section,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

FORCE:

.PHONY: synth floorplan grid bumps place cts route finish gds views picture signoff ci-flow equivalence \
    clean FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL) $(SDC_FILES) $(GRADE_SDC_FILES) tools/synth.tcl tools/tools.mk $(GRADE_TOOLS) FORCE
	$(call stamp,Synthesis)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(call synth_run,$(SYNTH_DIR))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
STAGE_FILES := flow/load.tcl tools/tools.mk $(SDC_FILES) $(if $(GRADE),$(FLOW_LOAD) $(GRADE_SDC_FILES) $(GRADE_TOOLS))

# stage_run NAME SCRIPT INPUT_DB [VARIABLES]
define stage_run
	@mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(NETLIST) $(if $(3),STAGE_DB=$(3)) $(4) \
	$(call pnr_run,$(2),$(@D)/$(1).log) || { tail -20 $(@D)/$(1).log; exit 1; }
	@! grep -E '$(PNR_LOG_FAULTS)' $(@D)/$(1).log | grep -vE '$(PNR_LOG_KNOWN)'
endef

FP_DIR := $(BUILD)/floorplan
$(FP_DIR)/inputs.sha: $(NETLIST) $(FLOW_DIR)/floorplan.tcl $(STAGE_FILES) FORCE
	$(call stamp,Floorplan)
$(FP_DIR)/floorplan.def: $(FP_DIR)/inputs.sha
	$(call stage_run,floorplan,$(FLOW_DIR)/floorplan.tcl)

GRID_DIR := $(BUILD)/grid
$(GRID_DIR)/inputs.sha: $(FP_DIR)/floorplan.def $(FLOW_DIR)/grid.tcl tools/grid_hook.tcl $(STAGE_FILES) FORCE
	$(call stamp,Power grid)
$(GRID_DIR)/grid.def: $(GRID_DIR)/inputs.sha
	$(call stage_run,grid,$(FLOW_DIR)/grid.tcl,$(FP_DIR)/floorplan.odb)

# The feed points under the bumps, which the sign-off configuration includes
bumps: $(GRID_DIR)/grid.def
	{ echo "# Generated by $(FLOW_DIR)/grid.tcl (make grid, copied by make bumps): bump feed points of the power grid"; \
	  cat $(GRID_DIR)/power_sources.toml; } > signoff/$(CONFIG).bumps.toml

SCAN_DIR := $(BUILD)/scan
$(SCAN_DIR)/inputs.sha: $(GRID_DIR)/grid.def $(FLOW_DIR)/scan_swap.tcl $(STAGE_FILES) FORCE
	$(call stamp,Scan)
$(SCAN_DIR)/scan_swap.def: $(SCAN_DIR)/inputs.sha
	$(call stage_run,scan_swap,$(FLOW_DIR)/scan_swap.tcl,$(GRID_DIR)/grid.odb)

PLACE_DIR := $(BUILD)/place
$(PLACE_DIR)/global.sha: $(SCAN_DIR)/scan_swap.def $(FLOW_DIR)/global_place.tcl $(STAGE_FILES) FORCE
	$(call stamp,Placement)
$(PLACE_DIR)/global.def: $(PLACE_DIR)/global.sha
	$(call stage_run,global,$(FLOW_DIR)/global_place.tcl,$(SCAN_DIR)/scan_swap.odb)

$(PLACE_DIR)/stitch.sha: $(PLACE_DIR)/global.def $(FLOW_DIR)/scan_stitch.tcl $(STAGE_FILES) FORCE
	$(call stamp,Scan)
$(PLACE_DIR)/stitched.def: $(PLACE_DIR)/stitch.sha
	$(call stage_run,stitch,$(FLOW_DIR)/scan_stitch.tcl,$(PLACE_DIR)/global.odb)

$(PLACE_DIR)/detail.sha: $(PLACE_DIR)/stitched.def $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/spares.tcl $(STAGE_FILES) FORCE
	$(call stamp,Placement)
$(PLACE_DIR)/placed.def: $(PLACE_DIR)/detail.sha
	$(call stage_run,detail,$(FLOW_DIR)/detail_place.tcl,$(PLACE_DIR)/stitched.odb)

$(PLACE_DIR)/timing.sha: $(PLACE_DIR)/placed.def $(FLOW_DIR)/report_timing.tcl $(STAGE_FILES) FORCE
	$(call stamp,Timing)
$(PLACE_DIR)/timing_func.rpt: $(PLACE_DIR)/timing.sha
	$(call stage_run,timing_func,$(FLOW_DIR)/report_timing.tcl,$(PLACE_DIR)/placed.odb,MODE=func)
	$(call stage_run,timing_mbist,$(FLOW_DIR)/report_timing.tcl,$(PLACE_DIR)/placed.odb,MODE=mbist)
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
$(CTS_DIR)/cts.sha: $(PLACE_DIR)/placed.def $(PLACE_DIR)/timing_func.rpt $(FLOW_DIR)/cts.tcl $(STAGE_FILES) FORCE
	$(call stamp,Clock tree)
$(CTS_DIR)/cts.def: $(CTS_DIR)/cts.sha
	$(call stage_run,cts,$(FLOW_DIR)/cts.tcl,$(PLACE_DIR)/placed.odb,$(BOTH_CORNERS))

$(CTS_DIR)/repair.sha: $(CTS_DIR)/cts.def $(FLOW_DIR)/cts_repair.tcl $(STAGE_FILES) FORCE
	$(call stamp,Post-tree repair)
$(CTS_DIR)/repaired.def: $(CTS_DIR)/repair.sha
	$(call stage_run,cts_repair,$(FLOW_DIR)/cts_repair.tcl,$(CTS_DIR)/cts.odb,$(BOTH_CORNERS))

$(CTS_DIR)/clock_report.txt: $(CTS_DIR)/repaired.def scripts/clock_report.tcl
	$(call stage_run,clock_report,scripts/clock_report.tcl,$(CTS_DIR)/repaired.odb,MODE=func REPORT=$@)
	@cat $@

cts: $(CTS_DIR)/clock_report.txt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
ROUTE_DIR := $(BUILD)/route
ifndef ECO_SRC
$(ROUTE_DIR)/global.sha: $(CTS_DIR)/repaired.def $(FLOW_DIR)/global_route.tcl $(STAGE_FILES) FORCE
	$(call stamp,Global route)
# The overflow that detailed routing starts from, for the runs table
$(ROUTE_DIR)/global.def: $(ROUTE_DIR)/global.sha
	$(call stage_run,global,$(FLOW_DIR)/global_route.tcl,$(CTS_DIR)/repaired.odb,$(BOTH_CORNERS))
	$(call pnr_overflow,$(@D)/global.log,global route: every net routed again after repair,$(@D)/overflow.txt)
	@cat $(@D)/overflow.txt

$(ROUTE_DIR)/detail.sha: $(ROUTE_DIR)/global.def $(FLOW_DIR)/detail_route.tcl $(STAGE_FILES) FORCE
	$(call stamp,Detailed route)
$(ROUTE_DIR)/routed.def: $(ROUTE_DIR)/detail.sha
	$(call stage_run,detail,$(FLOW_DIR)/detail_route.tcl,$(ROUTE_DIR)/global.odb,$(BOTH_CORNERS))

$(ROUTE_DIR)/eco.sha: $(ROUTE_DIR)/routed.def $(FLOW_DIR)/eco.tcl $(if $(GRADE),$(FLOW_DIR)/insertion.tcl) $(STAGE_FILES) FORCE
	$(call stamp,ECO)
$(ROUTE_DIR)/eco.def: $(ROUTE_DIR)/eco.sha
	$(if $(GRADE),$(call stage_run,insertion,$(FLOW_DIR)/insertion.tcl,$(ROUTE_DIR)/routed.odb,CORNERS=slow MODE=func))
	$(call stage_run,eco_shift,$(FLOW_DIR)/eco.tcl,$(ROUTE_DIR)/$(if $(GRADE),inserted,routed).odb,$(BOTH_CORNERS) MODE=shift)
	$(call stage_run,eco_capture,$(FLOW_DIR)/eco.tcl,$(ROUTE_DIR)/eco_shift.odb,$(BOTH_CORNERS) MODE=capture)
	$(call stage_run,eco,$(FLOW_DIR)/eco.tcl,$(ROUTE_DIR)/eco_capture.odb,$(BOTH_CORNERS) MODE=func)

else
# ----------------------------------------------------------------------------
# Functional ECO on the derivative's routed layout
# ----------------------------------------------------------------------------
# The start is the derivative's final layout as its own flow rebuilds it. The
# ECO checks it against the committed digest of the released layout, finds
# the nets to tap, rewires spares, routes only the changed nets and compares
# every other net's wiring with the start before timing.
START_BUILD := build/s6
START_DIR   := $(START_BUILD)/final
START_FILES := $(addprefix $(START_DIR)/$(TOP).,def gds odb v) $(START_BUILD)/place/spares.txt \
    $(START_BUILD)/place/scan_chains.json

$(ROUTE_DIR)/start.sha: FORCE
	$(MAKE) --no-print-directory CONFIG=sugarbird_axe_s6 views
	@mkdir -p $(@D)
	@sha256sum $(START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "start changed: $@"; fi

$(ROUTE_DIR)/digest.txt: $(ROUTE_DIR)/start.sha eco/base_digest.txt scripts/base_digest.py
	python3 scripts/base_digest.py --def $(START_DIR)/$(TOP).def --gds $(START_DIR)/$(TOP).gds \
	    --check eco/base_digest.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

ECO_ILLEGAL7 := \u_goto.g_stage[7].u_stage.q[0]$$_DFF_P_
$(ROUTE_DIR)/taps.txt: $(ROUTE_DIR)/digest.txt scripts/eco_taps.py
	python3 scripts/eco_taps.py --netlist $(START_DIR)/$(TOP).v --liberty $(CELL_LIBS) \
	    --illegal7 '$(ECO_ILLEGAL7)' --out $@ > $(@D)/taps.log || { cat $(@D)/taps.log; exit 1; }
	@cat $(@D)/taps.log

$(ROUTE_DIR)/eco1_edit.sha: $(ROUTE_DIR)/taps.txt flow/eco1_spares.tcl $(STAGE_FILES) FORCE
	$(call stamp,Spare choice)
$(ROUTE_DIR)/eco1_edit.def: $(ROUTE_DIR)/eco1_edit.sha scripts/scan_plan.py
	python3 scripts/scan_plan.py $(START_BUILD)/place/scan_chains.json --list $(ROUTE_DIR)/scan_flops.txt
	$(call stage_run,eco1_spares,flow/eco1_spares.tcl,$(START_DIR)/$(TOP).odb, \
	    ECO_TAPS=$(ROUTE_DIR)/taps.txt SPARE_RECORD=$(START_BUILD)/place/spares.txt \
	    SCAN_FLOPS=$(ROUTE_DIR)/scan_flops.txt)

# Nets with wiring above the ECO's layers keep it, trimmed from the pins
# that left them.
$(ROUTE_DIR)/eco1_kept.def: $(ROUTE_DIR)/eco1_edit.def scripts/keep_wiring.py
	python3 scripts/keep_wiring.py --def $< --kept $(ROUTE_DIR)/eco1_kept.txt --lef $(TECH_LEF) \
	    --top $$(sed -n 's/^set eco1_top_layer *//p' flow/settings_s6_eco1.tcl) --out $@.new \
	    > $(ROUTE_DIR)/keep_wiring.log || { cat $(ROUTE_DIR)/keep_wiring.log; exit 1; }
	@cat $(ROUTE_DIR)/keep_wiring.log
	@mv $@.new $@

$(ROUTE_DIR)/eco1_route.sha: $(ROUTE_DIR)/eco1_kept.def flow/eco1_route.tcl $(STAGE_FILES) FORCE
	$(call stamp,ECO routing)
$(ROUTE_DIR)/eco1_route.def: $(ROUTE_DIR)/eco1_route.sha
	$(call stage_run,eco1_route,flow/eco1_route.tcl,,STAGE_DEF=$(ROUTE_DIR)/eco1_kept.def \
	    ECO_NETS=$(ROUTE_DIR)/eco1_nets.txt ECO_KEPT=$(ROUTE_DIR)/eco1_kept.txt)

$(ROUTE_DIR)/eco1.def: $(ROUTE_DIR)/eco1_route.def scripts/splice_def.py
	python3 scripts/splice_def.py --base $(ROUTE_DIR)/eco1_kept.def --routed $< \
	    --nets $(ROUTE_DIR)/eco1_nets.txt --kept $(ROUTE_DIR)/eco1_kept.txt --out $@

# Before timing, every net outside the ECO's and every clock net must have
# kept its wiring.
$(ROUTE_DIR)/eco.def: $(ROUTE_DIR)/eco1.def flow/eco1_merge.tcl scripts/compare_wiring.py
	$(call stage_run,eco1_merge,flow/eco1_merge.tcl,,STAGE_DEF=$(ROUTE_DIR)/eco1.def)
	python3 scripts/compare_wiring.py --start $(START_DIR)/$(TOP).def --eco $@ \
	    --allowed $(ROUTE_DIR)/eco1_nets.txt --report $(ROUTE_DIR)/wiring.txt
	@cat $(ROUTE_DIR)/wiring.txt

$(PLACE_DIR)/scan_chains.json: $(ROUTE_DIR)/eco1_edit.def scripts/scan_plan.py
	@mkdir -p $(@D)
	python3 scripts/scan_plan.py $(START_BUILD)/place/scan_chains.json --insert $(ROUTE_DIR)/eco1_scan.txt --out $@

endif

route: $(ROUTE_DIR)/eco.def

# ----------------------------------------------------------------------------
# Finish: extraction, final timing, DEF and netlist
# ----------------------------------------------------------------------------
FINAL_DIR := $(BUILD)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/finish.sha: $(ROUTE_DIR)/eco.def $(FLOW_DIR)/finish.tcl $(STAGE_FILES) FORCE
	$(call stamp,Finish)
$(FINAL_DEF): $(FINAL_DIR)/finish.sha
	$(call stage_run,finish,$(FLOW_DIR)/finish.tcl,$(ROUTE_DIR)/eco.odb,$(BOTH_CORNERS))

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

ifdef ECO_SRC
# The masks that the ECO changed, from the two GDS files layer by layer; the
# layers that the sign-off configuration lists as frozen must be unchanged.
ECO_FROZEN_LAYERS := $(shell python3 -c 'import tomllib; \
    print(",".join(tomllib.load(open("signoff/$(CONFIG).toml", "rb"))["frozen"]["layers"]))')
# The sign-off compares the ECO's netlist with the patched RTL's own
# synthesis, which the layout itself never reads.
ECO_CHECKS := $(FINAL_DIR)/masks.txt $(NETLIST)

$(FINAL_DIR)/masks.txt: $(FINAL_GDS) scripts/compare_masks.py $(ROUTE_DIR)/start.sha
	python3 scripts/compare_masks.py --start $(START_DIR)/$(TOP).gds --eco $(FINAL_GDS) --report $@ \
	    --frozen $(ECO_FROZEN_LAYERS)
	@cat $@
endif

ifdef GRADE
# The frozen check compares the grade with the derivative's final layout as
# the release 1.2 scripts rebuild it.
.PHONY: grade-start
grade-start:
	$(MAKE) --no-print-directory CONFIG=sugarbird_axe_s6 finish
ECO_CHECKS := grade-start
endif

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# One session for each mode and corner, so that each timing model holds its
# own corner. The functional session of a corner extracts, and the other
# modes read its parasitics. The folder is emptied first, so that a view
# that a session failed to write can't be taken from an earlier run.
VIEWS_DIR    := $(FINAL_DIR)/views
VIEW_MODES   := func shift capture mbist
VIEW_CORNERS := slow fast
VIEW_FILES   := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).def \
    $(foreach corner,$(VIEW_CORNERS),$(TOP).$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(TOP).$(mode).sdc) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP).$(mode).$(corner).lib)) \
    $(TOP).scan.def $(TOP).scan_protocol.rst $(TOP).spares.csv

# view_run MODE CORNER
view_run = $(call stage_run,views_$(1)_$(2),$(FLOW_DIR)/views.tcl,$(FINAL_DIR)/$(TOP).odb,CORNERS=$(2) MODE=$(1))

$(VIEWS_DIR)/views.sha: $(FINAL_DEF) $(FINAL_GDS) $(FLOW_DIR)/views.tcl scripts/check_abstract.py \
    $(PLACE_DIR)/scan_chains.json $(STAGE_FILES) FORCE
	$(call stamp,Views)
$(VIEWS_DIR)/manifest.sha256: $(VIEWS_DIR)/views.sha
	find $(VIEWS_DIR) -mindepth 1 ! -name views.sha -delete
	$(call view_run,func,slow)
	$(call view_run,func,fast)
	$(call view_run,shift,slow)
	$(call view_run,shift,fast)
	$(call view_run,capture,slow)
	$(call view_run,capture,fast)
	$(call view_run,mbist,slow)
	$(call view_run,mbist,fast)
	python3 scripts/write_scan_def.py --netlist $(FINAL_DIR)/$(TOP).v --def $(FINAL_DEF) \
	    --plan $(PLACE_DIR)/scan_chains.json --liberty $(CELL_LIBS) $(MACRO_LIBS) --design $(TOP) \
	    --scan-def $(VIEWS_DIR)/$(TOP).scan.def --protocol $(VIEWS_DIR)/$(TOP).scan_protocol.rst \
	    --unstitched 'spare_*'
	cp $(FINAL_GDS) $(FINAL_DIR)/$(TOP).v $(FINAL_DEF) $(VIEWS_DIR)/
	$(if $(ECO_SRC),python3 scripts/mark_spares.py --spares $(VIEWS_DIR)/$(TOP).spares.csv \
	    --used $(ROUTE_DIR)/eco1_spares.csv)
	python3 scripts/check_abstract.py --lef $(VIEWS_DIR)/$(TOP).lef --settings $(SETTINGS) \
	    --def $(FINAL_DEF) --kit-lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	python3 scripts/check_boundary.py --lef $(VIEWS_DIR)/$(TOP).lef --gds $(VIEWS_DIR)/$(TOP).gds \
	    --settings $(SETTINGS) --def $(FINAL_DEF)
	cd $(VIEWS_DIR) && for view in $(VIEW_FILES); do \
	    test -s $$view || { echo "views: $$view missing or empty"; exit 1; }; done && \
	    sha256sum $(VIEW_FILES) > manifest.sha256

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DIR)/manifest.sha256

views: $(VIEWS_DIR)/manifest.sha256

# The scan DEF and protocol are traced from the final netlist, and every
# shape of the abstract and the GDS is held inside the die's edge margins.
$(VIEWS_DIR)/views.sha: scripts/write_scan_def.py scripts/check_boundary.py

# Timing models against the flat block, by port group, in every mode at
# both corners
MODEL_CHECK_DIR   := $(FINAL_DIR)/model_check
MODEL_CHECK_MODES := $(VIEW_MODES)

# model_check_run MODE CORNER SIDE
define model_check_run
	STAGE_DIR=$(MODEL_CHECK_DIR) STAGE_DB=$(FINAL_DIR)/$(TOP).odb VIEWS_DIR=$(VIEWS_DIR) \
	MODE=$(1) CORNERS=$(2) SIDE=$(3) REPORT=$(MODEL_CHECK_DIR)/$(3).$(1).$(2).txt \
	$(call pnr_run,scripts/model_check.tcl,$(MODEL_CHECK_DIR)/$(3).$(1).$(2).log) \
	    || { tail -20 $(MODEL_CHECK_DIR)/$(3).$(1).$(2).log; exit 1; }

endef

.PHONY: model-check
model-check: $(VIEWS_DIR)/manifest.sha256 scripts/model_check.tcl scripts/model_check.py
	rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)
	$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,flat model, \
	    $(call model_check_run,$(mode),$(corner),$(side)))))
	python3 scripts/model_check.py --dir $(MODEL_CHECK_DIR) --modes $(MODEL_CHECK_MODES) \
	    --corners $(VIEW_CORNERS) > $(MODEL_CHECK_DIR)/model_check.txt; \
	    status=$$?; cat $(MODEL_CHECK_DIR)/model_check.txt; exit $$status

# Setup endpoints of the final layout under PATH_SLACK ps with their
# startpoints, from which the run records take the path classes
PATH_SLACK ?= 141
.PHONY: path-classes
path-classes:
	STAGE_DIR=$(FINAL_DIR) STAGE_DB=$(FINAL_DIR)/$(TOP).odb SPEF=$(FINAL_DIR)/$(TOP).spef MODE=func \
	SLACK_BOUND=$(PATH_SLACK) REPORT=$(FINAL_DIR)/path_classes.tsv \
	$(call pnr_run,scripts/path_classes.tcl,$(FINAL_DIR)/path_classes.log) || { tail -20 $(FINAL_DIR)/path_classes.log; exit 1; }
	@tail -1 $(FINAL_DIR)/path_classes.log

# ----------------------------------------------------------------------------
# Picture and sign-off
# ----------------------------------------------------------------------------
# The floorplan is drawn by the open tools, without the wiring.
picture: $(FINAL_DEF) scripts/layout_picture.py
	DESIGN_DEF=$(FINAL_DEF) PICTURE=$(PICTURE) PICTURE_WIDTH=600 $(if $(ECO_SRC),ECO_SPARES=$(ROUTE_DIR)/eco1_spares.csv) \
	    klayout -zz -r scripts/layout_picture.py > $(FINAL_DIR)/picture.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	@tail -1 $(FINAL_DIR)/picture.log

# Gcell usage of the global route that detailed routing starts from, drawn
# over the floorplan, with the band between the macro rows summed up.
# CONGESTION_WINDOWS adds windows to the summary, such as
# --window NAME X1 Y1 X2 Y2 or --unit NAME 'u_exit\.u_header7'.
CONGESTION_PICTURE := $(patsubst doc/layout%,doc/congestion%,$(PICTURE))
CONGESTION_WINDOWS ?=

$(ROUTE_DIR)/congestion.csv: $(ROUTE_DIR)/global.def scripts/congestion_map.tcl
	$(call stage_run,congestion_map,scripts/congestion_map.tcl,$(ROUTE_DIR)/global.odb,CONGESTION_MAP=$@)
	@sed -n '/^congestion map:/,$$p' $(@D)/congestion_map.log

.PHONY: congestion
congestion: $(ROUTE_DIR)/congestion.csv scripts/congestion_picture.py
	python3 scripts/congestion_picture.py --map $< --def $(ROUTE_DIR)/global.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --band $(CONGESTION_WINDOWS) --out $(CONGESTION_PICTURE) \
	    > $(ROUTE_DIR)/congestion.txt
	@cat $(ROUTE_DIR)/congestion.txt

# The whole sign-off run, then the project's own checks on the final views.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_STEPS := signoff-run power-window scan-sim mbist-netlist ir-shift reset-x bench-probes model-check cell-report clock-report
FINAL_VIEWS   := DFT_NETLIST=$(FINAL_DIR)/$(TOP).v DFT_CHAINS=$(VIEWS_DIR)/$(TOP).scan.def \
    IR_DB=$(FINAL_DIR)/$(TOP).odb IR_SPEF=$(FINAL_DIR)/$(TOP).spef IR_DIR=$(FINAL_DIR)/ir

signoff: $(FINAL_GDS) $(VIEWS_DIR)/$(TOP).lef $(FINAL_DIR)/clock_report.txt $(ECO_CHECKS)
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step $(FINAL_VIEWS); then echo "--- $$step: pass"; \
	    else echo "--- $$step: FAIL"; status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff-run signoff-release signoff-timing reset-x bench-probes cell-report clock-report

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-run:
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff

# The release bars on the layout that make signoff built
signoff-release:
	signoff run signoff/$(CONFIG).toml --release --out $(BUILD)/signoff_release

# Slack and electrical alone, between layouts
signoff-timing:
	signoff run signoff/$(CONFIG).toml --only slack,electrical --out $(BUILD)/signoff_timing

# The ECO configuration runs its patched copy of the RTL, bench, macro models
# and vectors.
ifdef PATCHED_SRC
ECO_COPY     := $(abspath $(PATCHED_SRC))
RESET_VARS   := RTL="$(abspath $(RTL))"
PROBES_VARS  := ROOT=$(ECO_COPY) TOOLS_MK=$(abspath tools/tools.mk) DESIGN=$(abspath $(DESIGN_FILE)) \
    VECTORS=$(ECO_COPY)/tests/cases/vectors_s$(SLOTS)_eco1
signoff-run signoff-release signoff-timing reset-x bench-probes: $(PATCHED_SRC)/applied
signoff-run signoff-release signoff-timing: $(NETLIST)
endif

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------
# Sign-off power and the static drop average the workload run over the
# configuration's window. A dump of the same run on the RTL, which the
# netlist follows cycle for cycle, shows that the window holds sustained
# traffic alone.
WINDOW_DIR := $(BUILD)/power_window
WINDOW_SRC := $(if $(PATCHED_SRC),$(PATCHED_SRC),.)

.PHONY: power-window
power-window: $(if $(PATCHED_SRC),$(PATCHED_SRC)/applied) scripts/power_window.py
	@mkdir -p $(WINDOW_DIR)
	@{ echo +incdir+$(WINDOW_SRC)/tb; echo +define+$(DEFINES); printf '%s\n' $(RTL); \
	   ls $(WINDOW_SRC)/sim/macros/*.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v; \
	   echo $(WINDOW_SRC)/tb/sugarbird_axe_tb.sv; } > $(WINDOW_DIR)/files.f
	$(call sim_run,$(WINDOW_DIR)/files.f,sugarbird_axe_tb,$$(python3 scripts/power_window.py --config signoff/$(CONFIG).toml --plusargs),$(WINDOW_DIR)/workload.log,$(call sim_dump,$(WINDOW_DIR)/workload.vcd))
	@grep -q '^BENCH PASS' $(WINDOW_DIR)/workload.log || { tail -5 $(WINDOW_DIR)/workload.log; exit 1; }
	python3 scripts/power_window.py --config signoff/$(CONFIG).toml --vcd $(WINDOW_DIR)/workload.vcd
	@rm -f $(WINDOW_DIR)/workload.vcd

reset-x:
	$(MAKE) -C tests/reset_x SLOTS=$(SLOTS) BUILD=$(abspath $(BUILD))/reset_x $(RESET_VARS)

# Bench runs with the probes on macro accesses and counter clock gates
bench-probes:
	$(MAKE) -C tb SLOTS=$(SLOTS) DESIGN_FILE=$(DESIGN_FILE) BUILD=$(abspath $(BUILD))/probes $(PROBES_VARS)

# SLVT share and utilization of the final layout
cell-report:
	STAGE_DIR=$(FINAL_DIR) STAGE_DB=$(FINAL_DIR)/$(TOP).odb REPORT=$(FINAL_DIR)/cells.txt SLVT_LIMIT_PCT=$(SLVT_MAX_PCT) \
	$(call pnr_run,scripts/cell_report.tcl,$(FINAL_DIR)/cell_report.log) || { tail -20 $(FINAL_DIR)/cell_report.log; exit 1; }
	@cat $(FINAL_DIR)/cells.txt

# Skew and insertion at the port registers and between the groups
clock-report:
	@cat $(FINAL_DIR)/clock_report.txt

ifdef GRADE
# ----------------------------------------------------------------------------
# Clock insertion of the grade against the derivative's
# ----------------------------------------------------------------------------
# The chip's clock tree is balanced to run d5's insertion at the interface
# registers, so the grade's mean at each interface must stay within 10 ps of
# it in the clock report at both corners, and its Liberty clock tree paths
# within 10 ps in every mode and corner.
INSERTION_TOLERANCE_PS := 10

$(FINAL_DIR)/clock_report_%.txt: $(FINAL_DEF) scripts/clock_report.tcl
	$(call stage_run,clock_report_$*,scripts/clock_report.tcl,$(FINAL_DIR)/$(TOP).odb, \
	    MODE=func SPEF=$(FINAL_DIR)/$(TOP).spef CORNERS=$* REPORT=$@)

.PHONY: clock-insertion liberty-insertion
clock-insertion: $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/clock_report_$(corner).txt) \
    scripts/compare_insertion.py runs/d5_clock_insertion.txt
	@status=0; for corner in $(VIEW_CORNERS); do \
	    python3 scripts/compare_insertion.py --report $(FINAL_DIR)/clock_report_$$corner.txt --corner $$corner \
	        --reference runs/d5_clock_insertion.txt --tolerance $(INSERTION_TOLERANCE_PS) || status=1; \
	done; exit $$status

liberty-insertion: $(VIEWS_DIR)/manifest.sha256 scripts/compare_liberty_insertion.py runs/d5_liberty_insertion.txt
	python3 scripts/compare_liberty_insertion.py --views $(VIEWS_DIR) --reference runs/d5_liberty_insertion.txt \
	    --tolerance $(INSERTION_TOLERANCE_PS)

SIGNOFF_STEPS += clock-insertion liberty-insertion
endif

# ----------------------------------------------------------------------------
# CI flow
# ----------------------------------------------------------------------------
# The grade's bump feed points must be the derivative's.
FEED_CHECK := $(if $(GRADE),--feed-points $(GRID_DIR)/power_sources.toml \
    --feed-reference signoff/sugarbird_axe_s6.bumps.toml)

ci-flow: place
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/placed.def --settings $(SETTINGS) \
	    --floorplan $(FP_DIR)/floorplan.txt --scan $(PLACE_DIR)/scan_chains.json \
	    --limits signoff/$(CONFIG).limits.toml --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FEED_CHECK)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQ_DIR := $(BUILD)/equivalence
ifndef ECO_SRC
equivalence: $(PLACE_DIR)/placed.def
	$(call equivalence_run,$(EQ_DIR),$(PLACE_DIR)/$(TOP).v)
else
# The ECO's netlist against the patched RTL. Registers are paired by name,
# so the copy that is checked names the used spare flip-flop as synthesis
# names the RTL register that it carries.
equivalence: $(FINAL_DEF)
	python3 tools/strip_ports.py $(FINAL_DIR)/$(TOP).v $(BUILD)/equivalence_net.v --port test_scan_out \
	    --registers $(ROUTE_DIR)/eco1_registers.txt
	$(call equivalence_run,$(EQ_DIR),$(BUILD)/equivalence_net.v)
endif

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
	$(MAKE) -C tests/scan $(DFT_VIEWS) BUILD=$(abspath $(DFT_DIR))/scan

mbist-netlist:
	$(MAKE) -C tests/mbist_netlist NETLIST=$(abspath $(DFT_NETLIST)) SLOTS=$(SLOTS) BUILD=$(abspath $(DFT_DIR))/mbist \
	    $(if $(GRADE),CORE_PERIOD_NS=0.909)

# Shift supply of the slow corner, each SRAM's power in shift, and each feed
# point of the grid stage as a 1 um source on the top strap
IR_DB         ?= $(PLACE_DIR)/placed.odb
IR_SPEF       ?=
IR_DIR        ?= $(DFT_DIR)/ir
IR_SOURCES    ?= $(if $(ECO_SRC),$(START_BUILD)/grid,$(GRID_DIR))/power_sources.toml
IR_SUPPLY_V   := 0.63
IR_SRAM_MW    := 0.1
IR_FEED_LAYER := M9
IR_FEED_SIZE  := 1
IR_LIMIT      := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(CONFIG).limits.toml)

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
