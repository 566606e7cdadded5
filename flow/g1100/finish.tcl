# ============================================================================
# finish.tcl: grade, checks, extraction, final timing, DEF and netlist
# ============================================================================

source flow/g1100/load.tcl
open_stage
set ::clock_tree_built 1
read_mode func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "final placement is not legal" }

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $stage_dir/$block_name.spef
read_spef $stage_dir/$block_name.spef

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/timing_final.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 >> $stage_dir/timing_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical_final.rpt
report_clock_skew -digits 1 > $stage_dir/clock_skew.rpt
report_clock_latency -digits 1 >> $stage_dir/clock_skew.rpt
write_summary final

# ----------------------------------------------------------------------------
# Hand-over
# ----------------------------------------------------------------------------
write_db  $stage_dir/$block_name.odb
write_def $stage_dir/$block_name.def
write_verilog $stage_dir/$block_name.v
