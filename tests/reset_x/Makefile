# ============================================================================
# Makefile: four-state reset check of sugarbird_axe
# ============================================================================

ROOT     := $(abspath ../..)
TOOLS_MK ?= $(ROOT)/tools/tools.mk
include $(TOOLS_MK)

ifndef sim_run
$(error $(TOOLS_MK) gives no sim_run recipe, so the reset check cannot run)
endif

SLOTS    ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT_SIM  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

ifeq ($(SLOTS),4)
BUILD ?= $(ROOT)/build/reset_x
else
BUILD ?= $(ROOT)/build/s$(SLOTS)/reset_x
endif

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Packages first, the kit's cell models for the clock gates and multiplexers
PACKAGES := $(ROOT)/rtl/axe_pkg.sv $(filter-out %/axe_pkg.sv,$(wildcard $(ROOT)/rtl/*_pkg.sv))
RTL      ?= $(PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODELS   := $(sort $(wildcard $(ROOT)/sim/macros/*.sv))
CELLS    := $(sort $(wildcard $(KIT_SIM)/asap7sc7p5t_*.v))
BENCH    := $(CURDIR)/tb_reset_x.sv

ifeq ($(CELLS),)
$(error no cell models in $(KIT_SIM))
endif

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# core_first releases core, AHB and test resets in that order after power-up,
# test_first the reverse. Both then pulse each reset alone.
.PHONY: all clean

all: $(BUILD)/core_first.log $(BUILD)/test_first.log

$(BUILD)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' +define+AXE_SET_FIELD_SLOTS=$(SLOTS) $(RTL) $(MODELS) $(CELLS) $(BENCH) > $@

$(BUILD)/core_first.log: $(BUILD)/files.f FORCE
	$(call sim_run,$<,tb_reset_x,+slots=$(SLOTS),$@)
	@grep '^RESET-X PASS' $@

$(BUILD)/test_first.log: $(BUILD)/files.f FORCE
	$(call sim_run,$<,tb_reset_x,+slots=$(SLOTS) +reverse,$@)
	@grep '^RESET-X PASS' $@

FORCE:

clean:
	rm -rf $(BUILD)
