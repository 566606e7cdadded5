# ============================================================================
# detail_route.tcl: grade, fill cells and detailed routing
# ============================================================================

source flow/g1100/load.tcl
open_stage
read_guides [file join [file dirname $::env(STAGE_DB)] global.guide]
set ::clock_tree_built 1
read_mode func

# Fillers go in first, so that the router sees every row filled.
filler_placement $dr_fill_cells
global_connect
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal with fillers" }

route_detailed $stage_dir/route_drc.rpt

save_stage routed

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
write_summary routed
