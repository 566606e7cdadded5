# ============================================================================
# Makefile: scan shift and capture simulation of the stitched netlist
# ============================================================================

ROOT     := $(abspath ../..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
include $(TOOLS_MK)

ifndef sim_run
$(error $(TOOLS_MK) gives no sim_run recipe, so the scan simulation cannot run)
endif

# Paths may be given from the repository root
from_root = $(abspath $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1)))

NETLIST ?= build/place/sugarbird_axe.v
CHAINS  ?= build/place/scan_chains.json
BUILD   ?= build/dft/scan
SEED    ?= 1

NETLIST_FILE := $(call from_root,$(NETLIST))
CHAIN_FILE   := $(call from_root,$(CHAINS))
OUT          := $(call from_root,$(BUILD))

.PHONY: all broken activity clean FORCE

all: $(OUT)/scan.log

include $(ROOT)/tests/scan/kit_cells.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
MACRO_MODELS := $(sort $(wildcard $(ROOT)/sim/macros/*.sv))
BENCH        := $(ROOT)/tests/scan/tb_scan.sv

$(OUT)/chains.svh: $(CHAIN_FILE) chain_probes.py chain_file.py FORCE
	@mkdir -p $(@D)
	python3 chain_probes.py $(CHAIN_FILE) -o $@

$(OUT)/files.f: $(CELL_LIST) FORCE
	@test -f $(NETLIST_FILE) || { echo "no netlist $(NETLIST_FILE)"; exit 1; }
	@mkdir -p $(@D)
	@{ echo +incdir+$(OUT); cat $(CELL_LIST); printf '%s\n' $(MACRO_MODELS) $(NETLIST_FILE) $(BENCH); } > $@

# ----------------------------------------------------------------------------
# Flush, random patterns and capture
# ----------------------------------------------------------------------------
$(OUT)/scan.log: $(OUT)/files.f $(OUT)/chains.svh FORCE
	@echo "netlist $(NETLIST_FILE) $$(sha256sum < $(NETLIST_FILE) | cut -c1-12)"
	$(call sim_run,$<,tb_scan,+seed=$(SEED),$@,$(SIM_GATE))
	@sed -n '/^capture:/p; /^chain /,/^SCAN/p' $@
	@grep -q '^SCAN PASS' $@

# ----------------------------------------------------------------------------
# The same check on a copy with one scan input rewired, which must fail
# ----------------------------------------------------------------------------
BROKEN_CHAIN    ?= 5
BROKEN_POSITION ?= 300

broken: FORCE
	@mkdir -p $(OUT)/broken
	python3 break_chain.py --netlist $(NETLIST_FILE) --chains $(CHAIN_FILE) \
	    --chain $(BROKEN_CHAIN) --position $(BROKEN_POSITION) -o $(OUT)/broken/sugarbird_axe.v
	@if $(MAKE) --no-print-directory NETLIST=$(OUT)/broken/sugarbird_axe.v CHAINS=$(CHAIN_FILE) \
	    BUILD=$(OUT)/broken > $(OUT)/broken/make.log 2>&1; then \
	    echo "the scan check passed a netlist with a broken chain"; exit 1; fi
	@grep -q '^SCAN FAIL' $(OUT)/broken/scan.log
	@grep -m 5 '^ERROR' $(OUT)/broken/scan.log
	@sed -n '/^chain /,/^SCAN/p' $(OUT)/broken/scan.log
	@echo "broken chain detected"

# ----------------------------------------------------------------------------
# Random shift activity for the power analysis
# ----------------------------------------------------------------------------
ACTIVITY_FROM_NS ?= 8000
WORKLOAD_CYCLES  ?= 1000

activity: $(OUT)/shift.saif

$(OUT)/shift.saif: $(OUT)/files.f $(OUT)/chains.svh FORCE
	@echo "netlist $(NETLIST_FILE) $$(sha256sum < $(NETLIST_FILE) | cut -c1-12)"
	$(call sim_run,$<,tb_scan,+seed=$(SEED) +workload_cycles=$(WORKLOAD_CYCLES) \
	    +activity_from_ns=$(ACTIVITY_FROM_NS),$(OUT)/workload.log, \
	    $(SIM_GATE) $(call sim_activity,$@.new,tb_scan.dut,$(ACTIVITY_FROM_NS)))
	@grep '^workload:' $(OUT)/workload.log
	@grep -q '^SCAN PASS' $(OUT)/workload.log
	@mv $@.new $@

FORCE:

clean:
	rm -rf $(OUT)
