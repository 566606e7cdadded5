# ============================================================================
# kit_cells.mk: kit cell models for zero-delay netlist simulation
# ============================================================================

KIT_SIM    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_SIM)/asap7sc7p5t_*.v)) $(wildcard $(KIT_SIM)/empty.v)
CELL_DIR   ?= $(ROOT)/build/dft/cells
CELL_LIST  := $(CELL_DIR)/cells.f

ifeq ($(filter %SEQ_RVT_TT_220101.v,$(KIT_MODELS)),)
$(error no sequential cell models in $(KIT_SIM))
endif

# The kit models the RVT flavour only, and LVT and SLVT have the same
# function, so each file is copied under all three names. Flip-flop outputs
# get 20 ps, because a clock that reaches one flip-flop of a chain through
# more zero-delay gates than its neighbour's can otherwise let it take the
# neighbour's new value.
$(CELL_LIST): $(KIT_MODELS) $(ROOT)/tests/scan/kit_cells.mk
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	    for vt in R L SL; do \
	        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
	            $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
	    done; \
	done
	@delayed=$$(grep -c 'buf #0.02' $(@D)/asap7sc7p5t_SEQ_RVT_TT_220101_R.v); \
	    if [ "$$delayed" -lt 20 ]; then echo "only $$delayed flip-flop outputs delayed"; exit 1; fi
	@ls $(@D)/*_R.v $(@D)/*_L.v $(@D)/*_SL.v > $@
