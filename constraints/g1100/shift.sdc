# ============================================================================
# shift.sdc: grade, scan shift on the four staggered shift clocks
# ============================================================================

source constraints/g1100/period.sdc
source constraints/clocks_test.sdc

# Shift straps
# test_mode high passes shift_clkN to register group N and the AHB registers.
set_case_analysis 1 [get_ports test_mode]
# Scan enable high selects the scan inputs of every flip-flop and opens the
# clock gates.
set_case_analysis 1 [get_ports test_scan_en]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl
source constraints/ports_test.sdc
source constraints/ports_scan_modes.sdc

set reset_clocks {core_rst_n shift_clk0 ahb_hresetn shift_clk3 test_rst_n test_clk}
source constraints/g1100/resets.sdc
