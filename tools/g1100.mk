# ============================================================================
# g1100.mk: tool settings of the 1.1 GHz grade
# ============================================================================

# gatesyn lets an SDC read below its own folder and below DESIGN_DIR. The
# grade's constraints source the derivative's from the folder above them.
export DESIGN_DIR := $(CURDIR)/constraints
