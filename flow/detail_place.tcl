# ============================================================================
# detail_place.tcl: repair, legalization and placement checks
# ============================================================================

source flow/load.tcl
open_stage
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair on placement parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $rp_setup_margin
detailed_placement -max_displacement $dp_max_displacement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal" }

foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
}

save_stage placed
write_verilog $stage_dir/$block_name.v
