# ============================================================================
# tools.mk: tool names, options and run recipes
# ============================================================================

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQCHECK  := eqcheck

THREADS  ?= 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, scan flops come in at layout, and the fractional
# drive strengths crowd the pins.
SYNTH_DONT_USE := DFFHQx4_* DFFLQx4_* SDF* DFFASRHQN* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_EFFORT   ?= 3
SLVT_MAX_PCT   := 32

# The free-handle search is a priority chain over 128 bits, which is rebuilt
# as a tree, and so are the other long single-bit chains.
SYNTH_REBUILD  ?= choices chains

# synth_run OUT_DIR: RTL in $(RTL) with the macros $(DEFINES), constraints in $(SYNTH_SDC)
define synth_run
	mkdir -p $(1)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) \
	SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_REBUILD="$(SYNTH_REBUILD)" \
	SYNTH_RTL="$(RTL)" SYNTH_DEFINES="$(DEFINES)" SYNTH_SDC=$(SYNTH_SDC) \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
	awk '$$3 ~ /_ASAP7_75t_(L|R|SL)$$/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } \
	    END { printf "SLVT %.1f%% of %d cells\n", 100 * slvt / cells, cells; \
	          exit (100 * slvt / cells > $(SLVT_MAX_PCT)) }' $(1)/cells.rpt
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Messages that fail a stage: constraints that match nothing or do nothing,
# and any error
PNR_LOG_FAULTS := \[WARNING STA-|\[ERROR |names nothing|not found

# Warnings that are understood: the typical SRAM views are read once for each
# corner, the fast SIMPLE libraries add non-unate XOR and XNOR arcs that the
# slow ones, which link the netlist, lack, and a stage that repairs in two
# modes drops the first mode's constraints when it reads the second.
PNR_LOG_KNOWN := \[WARNING STA-1140\] .*fake(ram|regfile)|\[WARNING STA-1122\] .*X(N)?OR2
PNR_LOG_KNOWN := $(PNR_LOG_KNOWN)|\[WARNING STA-3451\] all that was set under the first mode is dropped

PNR_EFFORT ?= high

# pnr_run SCRIPT LOG
define pnr_run
	$(PNR) -threads $(THREADS) -effort $(PNR_EFFORT) -no_init -no_splash -exit $(1) > $(2) 2>&1
endef

# pnr_overflow LOG MARKER OUT: the tracks over the adjusted capacity that the
# last global route after the line MARKER left, as 'overflow_tracks N'. The
# router reports overflow only where there is some.
define pnr_overflow
	@awk -v marker='$(2)' 'index($$0, marker) { on = 1; tracks = 0 } \
	    on && match($$0, /exceed the adjusted capacity by [0-9]+/) { tracks = substr($$0, RSTART + 32, RLENGTH - 32) } \
	    END { if (!on) exit 1; print "overflow_tracks", tracks + 0 }' $(1) > $(3) \
	    || { echo "no line '$(2)' in $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_THREADS ?= 4

# Netlists run on the kit's cell models with their specify blocks off
SIM_GATE := -nospecify

# sim_activity FILE SCOPE FROM_NS: toggle counts of SCOPE from FROM_NS on, as SAIF
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)000

# sim_dump FILE: every signal's changes, as VCD
sim_dump = -vcd $(1)

# sim_run FILE_LIST TOP PLUSARGS LOG [OPTIONS]
define sim_run
	$(SIM) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    $(5) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links, so
# it runs in the real folder with its inputs one level below. The scan outputs
# leave both designs, and scan enable is held low.
comma := ,
EQ_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)'))

# equivalence_run OUT_DIR NETLIST
define equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH) ref --top $(TOP) $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach define,$(DEFINES),-D $(define)) \
	    --remove-port test_scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) \
	    > $(1)/ref.log 2>&1
	python3 tools/strip_ports.py $(2) $(1)/in/net.v --port test_scan_out
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@LIBERTY@|$(EQ_LIBERTY)|" \
	    tools/eqcheck_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
endef
