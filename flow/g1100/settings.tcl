# ============================================================================
# settings.tcl: grade at 1.1 GHz, over the derivative's settings
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Spare flip-flops take a core clock group's net, never the AHB clock's
set spare_clock_sources  u_test.g_core_mux*

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The derivative's mean insertion at each interface (run d5, integration
# notes, section 5), by clock port, and the delay cells that the last
# session puts in front of a port whose registers arrive early
set eco_insertion_targets {
    core_clk {core_clk west 299.2 core_clk east 294.1 core_clk test 300.2}
    ahb_hclk {ahb_hclk ahb 204.1}
    test_clk {test_clk test 349.0 shift_clk0 test 536.0}
}
set eco_insertion_tolerance 10.0
set eco_insertion_buffer    BUFx2_ASAP7_75t_L
set eco_insertion_buffers   8

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The outline is the derivative's, so a larger synthesis would raise the
# starting utilization: it is held within a point of the derivative's 48.4%.
set fp_start_utilization            48.4
set fp_start_utilization_tolerance  1.0
