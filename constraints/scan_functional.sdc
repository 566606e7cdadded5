# ============================================================================
# scan_functional.sdc: scan inputs in the functional modes
# ============================================================================

# Scan inputs
# test_scan_en is held low, so no flip-flop selects its scan data input. The
# scan-in pins are then held low as well, which changes no function and keeps
# the test clocks' port budgets off the functional clocks' registers.
set_case_analysis 0 [get_ports {test_scan_in[*]}]
