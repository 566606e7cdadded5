# ============================================================================
# synthesis.sdc: grade, functional mode as synthesis reads it
# ============================================================================

source constraints/g1100/func.sdc

# Clock muxes
# Synthesis cuts paths at a held port but carries no constant through cells,
# so the shift clocks would reach every register group. Their mux inputs are
# cut here, as the held test_mode does in timing analysis.
set_disable_timing -from A1 -to Y [get_cells {u_test.g_core_mux*.u_mux.u_mux u_test.u_ahb_mux.u_mux}]
