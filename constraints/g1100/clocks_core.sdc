# ============================================================================
# clocks_core.sdc: functional clocks of the grade at their ports
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period 4000 [get_ports ahb_hclk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_hclk}]
