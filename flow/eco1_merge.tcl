# ============================================================================
# eco1_merge.tcl: ECO database from the spliced layout
# ============================================================================

source flow/load.tcl
read_def $::env(STAGE_DEF)

check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "the ECO's placement is not legal" }

save_stage eco
