# ============================================================================
# ports_test.sdc: test pins on the shift clocks
# ============================================================================

# Scan ports, four chains per shift clock
foreach group {0 1 2 3} {
    set scan_in  {}
    set scan_out {}
    foreach chain {0 1 2 3} {
        set bit [expr {4 * $group + $chain}]
        lappend scan_in  test_scan_in\[$bit\]
        lappend scan_out test_scan_out\[$bit\]
    }
    set outside [at_mean_arrival shift_clk$group]
    set_input_delay  {*}$outside -max 5000 [get_ports $scan_in]
    set_input_delay  {*}$outside -min 0    [get_ports $scan_in]
    set_output_delay {*}$outside -max 5000 [get_ports $scan_out]
    set_output_delay {*}$outside -min 0    [get_ports $scan_out]
}

# Test register port, straps and test reset
set tdr_outside [at_mean_arrival shift_clk0]
set tdr_inputs  [get_ports {test_tdr_sel test_tdr_in test_mode test_scan_en}]
set tdr_outputs [get_ports {test_tdr_out test_phase}]
set_input_delay  {*}$tdr_outside -max 5000 $tdr_inputs
set_input_delay  {*}$tdr_outside -min 0    $tdr_inputs
set_output_delay {*}$tdr_outside -max 5000 $tdr_outputs
set_output_delay {*}$tdr_outside -min 0    $tdr_outputs

# Forwarded shift clock
# The tester takes its shift timing from the rising edge of test_phase, so the
# falling edge carries no data to check.
set_false_path -fall_to [get_ports test_phase]
