# ============================================================================
# mbist.sdc: grade, memory BIST, functional clocks with the test clock running
# ============================================================================

source constraints/g1100/period.sdc
source constraints/g1100/clocks_core.sdc
source constraints/clocks_test.sdc

# Functional straps
# test_mode low selects core_clk and ahb_hclk at the five clock muxes.
set_case_analysis 0 [get_ports test_mode]
# Scan enable low holds the scan flops and clock gates on their function.
set_case_analysis 0 [get_ports test_scan_en]

source constraints/electrical.sdc

source /opt/signoff/sdc.tcl
source constraints/ports_core.sdc
source constraints/ports_ahb.sdc
source constraints/ports_test.sdc
source constraints/g1100/crossings.sdc
source constraints/scan_functional.sdc

set reset_clocks {core_rst_n core_clk ahb_hresetn ahb_hclk test_rst_n test_clk}
source constraints/g1100/resets.sdc
