# ============================================================================
# crossings.sdc: bounds on the grade's asynchronous crossings
# ============================================================================

# AHB request and acknowledge handshake
# The two domains are asynchronous. Each direction is bounded to one
# core_clk period so that the synchronizers see settled data, and hold is
# not checked across the crossing.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# Test register port and BIST engine
# START crosses from shift_clk0 into the core, and the engine's status and
# signature cross back. Both are synchronized, so they take the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks shift_clk0] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks shift_clk0]
set_false_path -hold -from [get_clocks shift_clk0] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks shift_clk0]

# Test register port reset into START's synchronizer
# The port reset (test_clk) only clears START ahead of the synchronizer's
# first stage, which is a crossing like START itself: it takes the same
# bound and no hold check, on this one path alone.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_test.port_rst*}] \
    -to [get_pins {u_test.u_start_sync.meta*/D}]
set_false_path -hold -from [get_cells {u_test.port_rst*}] -to [get_pins {u_test.u_start_sync.meta*/D}]
