# ============================================================================
# cts_repair.tcl: grade, setup and hold repair on the built tree, both corners
# ============================================================================

source flow/g1100/load.tcl
open_stage

# Port budgets now count from the mean arrival of the registers.
set ::clock_tree_built 1
set_wire_rc -clock -layer $cts_wire_layer

# ----------------------------------------------------------------------------
# Scan shift hold
# ----------------------------------------------------------------------------
# Shift has hold checks that the functional mode does not see: scan inputs
# and chain links across trees. Its repair goes first, because a session
# times one mode after another and the functional mode must come last.
read_mode shift
estimate_parasitics -placement
write_summary shift_tree
repair_timing -hold -hold_margin $cr_hold_margin
write_summary shift_repaired

# ----------------------------------------------------------------------------
# Functional repair
# ----------------------------------------------------------------------------
switch_mode func
estimate_parasitics -placement
write_summary tree
repair_design
repair_timing -setup -setup_margin $cr_setup_margin
repair_timing -hold -hold_margin $cr_hold_margin
detailed_placement -max_displacement $dp_max_displacement

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal after repair" }

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/timing_repaired.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 >> $stage_dir/timing_repaired.rpt
write_summary repaired

save_stage repaired
