# ============================================================================
# report_timing.tcl: grade, placed timing by mode at the slow corner
# ============================================================================

source flow/g1100/load.tcl
open_stage
set mode $::env(MODE)
read_mode $mode
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# Every line that check_setup prints is a fault: untimed ends, missing port
# delays, clocks without a master or unclocked registers.
with_output_to_variable setup_text { check_setup -verbose }
expect_clean $stage_dir/check_setup_$mode.rpt $setup_text {}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $stage_dir/timing_$mode.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_properties >> $report

set wns [worst_slack -max]
set tns [total_negative_slack -max]
set whs [worst_slack -min]
set file [open $stage_dir/summary_$mode.txt w]
puts $file [format "mode %s\nsetup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nendpoints_failing %d" \
    $mode $wns $tns $whs [sta::endpoint_violation_count max]]
close $file
puts [format "timing %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $wns $tns $whs]
