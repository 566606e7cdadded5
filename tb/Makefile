# ============================================================================
# Makefile: bench runs with the macro and clock gate probes
# ============================================================================

ROOT     := $(abspath ..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
include $(TOOLS_MK)

ifndef sim_run
$(error $(TOOLS_MK) gives no sim_run recipe, so the bench cannot run)
endif

BUILD     ?= $(ROOT)/build/probes
FLOW_HOME ?= /opt/orfs/flow
KIT_SIM   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TOP       := sugarbird_axe_tb

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# RTL_DIR may point at a changed copy of the RTL outside the repository
RTL_DIR  ?= $(ROOT)/rtl
RTL      := $(addprefix $(RTL_DIR)/,$(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROOT)/design.json"))["files"]))')))
MODELS   := $(sort $(wildcard $(ROOT)/sim/macros/*.sv))
CELLS    := $(sort $(wildcard $(KIT_SIM)/asap7sc7p5t_*.v))
BENCH    := $(ROOT)/tb/sugarbird_axe_tb.sv $(ROOT)/tb/axe_tb_probes.sv

ifeq ($(RTL),)
$(error design.json lists no RTL)
endif
ifeq ($(CELLS),)
$(error no cell models in $(KIT_SIM))
endif

# Plusargs of a run, as design.json gives them
plusargs = $(shell python3 -c 'import json; print(" ".join(p for p in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"] if p.split()[0] == "+test=$(1)"))')

# Every run of design.json by default
RUNS ?= $(shell python3 -c 'import json; print(" ".join(p.split()[0][6:] for p in json.load(open("$(ROOT)/design.json"))["bench"]["plusargs"]))')

# Runs with a complete BIST run, judged on all 12 macros at least once
MARCH_RUNS   := mbist mbist_fault
MARCH_JUDGED := 12

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
.PHONY: all verilator clean FORCE

all: $(foreach run,$(RUNS),$(BUILD)/sim/$(run).log)

$(BUILD)/sim/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +incdir+$(ROOT)/tb $(RTL) $(MODELS) $(CELLS) $(BENCH) > $@

$(BUILD)/sim/%.log: $(BUILD)/sim/files.f FORCE
	@test -n "$(call plusargs,$*)" || { echo "design.json has no run $*"; exit 1; }
	cd $(ROOT) && $(call sim_run,$<,$(TOP),$(call plusargs,$*) +period_ns=1.0,$@,$(SIM_GATE))
	$(call verdict,$*,$@)

# verdict RUN LOG
define verdict
	@grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2) || { grep -m 20 'ERROR' $(2); echo "$(1): BENCH FAIL"; exit 1; }
	@if echo ' $(MARCH_RUNS) ' | grep -q ' $(1) '; then \
	    judged=$$(grep -c 'March C- access counts met' $(2)); \
	    test $$judged -ge $(MARCH_JUDGED) || { echo "$(1): $$judged macro runs judged, $(MARCH_JUDGED) at least"; exit 1; }; \
	fi
	@echo "$(1): BENCH PASS"
endef

# ----------------------------------------------------------------------------
# Verilator, as the sign-off bench builds it
# ----------------------------------------------------------------------------
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY=

verilator: $(foreach run,$(RUNS),$(BUILD)/verilator/$(run).log)

$(BUILD)/verilator/V$(TOP): FORCE
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) -j 4 --top-module $(TOP) --Mdir $(@D)/obj -o $@ -I$(ROOT)/tb \
	    $(RTL) $(MODELS) $(CELLS) $(BENCH) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(BUILD)/verilator/%.log: $(BUILD)/verilator/V$(TOP) FORCE
	@test -n "$(call plusargs,$*)" || { echo "design.json has no run $*"; exit 1; }
	cd $(ROOT) && $< $(call plusargs,$*) +period_ns=1.0 > $@ 2>&1 || { tail -20 $@; exit 1; }
	$(call verdict,$*,$@)

FORCE:

clean:
	rm -rf $(BUILD)
