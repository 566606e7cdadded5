# ============================================================================
# clocks_test.sdc: test clock and the four divided shift clocks
# ============================================================================

create_clock -name test_clk -period 2500 [get_ports test_clk]

# Shift clocks, a quarter period apart
# Each is defined on the gate after the Johnson counter, because a clock on
# the register's own output stops the clock tree builder.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} \
    [get_pins u_test.u_phase0/Y]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} \
    [get_pins u_test.u_phase1/Y]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} \
    [get_pins u_test.u_phase2/Y]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} \
    [get_pins u_test.u_phase3/Y]

set_clock_uncertainty -setup 30 [get_clocks {test_clk shift_clk*}]
set_clock_uncertainty -hold  8  [get_clocks {test_clk shift_clk*}]
