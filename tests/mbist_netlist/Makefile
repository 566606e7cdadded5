# ============================================================================
# Makefile: memory BIST of the netlist against the reference signature
# ============================================================================

ROOT     := $(abspath ../..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
include $(TOOLS_MK)

ifndef sim_run
$(error $(TOOLS_MK) gives no sim_run recipe, so the BIST simulation cannot run)
endif

# Paths may be given from the repository root
from_root = $(abspath $(if $(filter /%,$(1)),$(1),$(ROOT)/$(1)))

NETLIST ?= build/place/sugarbird_axe.v
BUILD   ?= build/dft/mbist
SLOTS   ?= 4
CORE_PERIOD_NS ?= 1.0

NETLIST_FILE := $(call from_root,$(NETLIST))
OUT          := $(call from_root,$(BUILD))

.PHONY: all stuck stuck-run clean FORCE

all: $(OUT)/mbist.log

include $(ROOT)/tests/scan/kit_cells.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
MACRO_MODELS := $(sort $(wildcard $(ROOT)/sim/macros/*.sv))
BENCH        := $(ROOT)/tests/mbist_netlist/tb_mbist.sv
REFERENCE    := $(ROOT)/tests/mbist_signature.py

# files_list FILE MACRO_MODELS
define files_list
	@test -f $(NETLIST_FILE) || { echo "no netlist $(NETLIST_FILE)"; exit 1; }
	@mkdir -p $(dir $(1))
	@{ cat $(CELL_LIST); printf '%s\n' $(2) $(NETLIST_FILE) $(BENCH); } > $(1)
endef

# ----------------------------------------------------------------------------
# Runs from AHB and from the test pins
# ----------------------------------------------------------------------------
# The reference at the netlist's slot count, which the bench reads back from ID
$(OUT)/expected.txt: $(REFERENCE) FORCE
	@mkdir -p $(@D)
	python3 $(REFERENCE) --slots $(SLOTS) > $@

$(OUT)/files.f: $(CELL_LIST) FORCE
	$(call files_list,$@,$(MACRO_MODELS))

$(OUT)/mbist.log: $(OUT)/files.f $(OUT)/expected.txt FORCE
	@echo "netlist $(NETLIST_FILE) $$(sha256sum < $(NETLIST_FILE) | cut -c1-12)"
	$(call sim_run,$<,tb_mbist,+expected=$(OUT)/expected.txt +core_period_ns=$(CORE_PERIOD_NS),$@,$(SIM_GATE))
	@sed -n '/^ *start /,/^MBIST/p' $@
	@grep -q '^MBIST PASS' $@

# ----------------------------------------------------------------------------
# A stuck cell in a copy of one macro model
# ----------------------------------------------------------------------------
# The runs must fail against the fault-free result, and match the reference
# model given the same fault. A fault in every context bank reaches the
# signature only with an odd number of banks (seven at six slots). The six
# equal errors at four slots cancel in the fold, and FAIL alone shows them.
STUCK_MODEL   ?= fakeregfile_128x64
STUCK_GROUP   ?= ctx
STUCK_ADDRESS ?= 37
STUCK_BIT     ?= 5
STUCK_VALUE   ?= 1
STUCK_DIR     := $(OUT)/stuck
STUCK_SOURCE  := $(ROOT)/sim/macros/$(STUCK_MODEL).sv
STUCK_COPY    := $(STUCK_DIR)/$(STUCK_MODEL).sv

$(STUCK_COPY): $(STUCK_SOURCE) FORCE
	@mkdir -p $(@D)
	sed -E 's/(\w+) <= mem\[(\w+)\];/begin \1 <= mem[\2]; if (\2 == $(STUCK_ADDRESS)) \1[$(STUCK_BIT)] <= $(STUCK_VALUE); end/' \
	    $< > $@
	@test "$$(grep -c '== $(STUCK_ADDRESS))' $@)" = 1 || { echo "no single read in $<"; exit 1; }

stuck: $(STUCK_COPY) $(CELL_LIST)
	$(call files_list,$(STUCK_DIR)/files.f,$(filter-out $(STUCK_SOURCE),$(MACRO_MODELS)) $(STUCK_COPY))
	python3 $(REFERENCE) --slots $(SLOTS) > $(STUCK_DIR)/fault_free.txt
	python3 $(REFERENCE) --slots $(SLOTS) --stuck $(STUCK_GROUP):$(STUCK_ADDRESS):$(STUCK_BIT):$(STUCK_VALUE) \
	    > $(STUCK_DIR)/faulty.txt
	@if $(MAKE) --no-print-directory stuck-run STUCK_EXPECT=fault_free; then \
	    echo "the BIST check passed a macro with a stuck bit"; exit 1; fi
	@grep -q '^MBIST FAIL' $(STUCK_DIR)/fault_free.log
	@grep -m 4 '^ERROR' $(STUCK_DIR)/fault_free.log
	$(MAKE) --no-print-directory stuck-run STUCK_EXPECT=faulty
	@echo "stuck bit detected, and its signature is the reference model's"

stuck-run:
	$(call sim_run,$(STUCK_DIR)/files.f,tb_mbist,+expected=$(STUCK_DIR)/$(STUCK_EXPECT).txt,$(STUCK_DIR)/$(STUCK_EXPECT).log,$(SIM_GATE))
	@sed -n '/^ *start /,/^MBIST/p' $(STUCK_DIR)/$(STUCK_EXPECT).log
	@grep -q '^MBIST PASS' $(STUCK_DIR)/$(STUCK_EXPECT).log

FORCE:

clean:
	rm -rf $(OUT)
