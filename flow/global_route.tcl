# ============================================================================
# global_route.tcl: global routing, timing on the routes, repair
# ============================================================================

source flow/load.tcl
open_stage
set ::clock_tree_built 1
read_mode func

set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers
foreach {layers adjustment} $fp_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# The first route is not timing-driven, and the last one only as far as
# the settings ask, to keep the fewest tracks of overflow. The repairs after
# detailed routing take back the setup that this costs.
global_route -congestion_iterations $gr_iterations -congestion_report_file $stage_dir/congestion.rpt \
    -critical_nets_percentage 0
estimate_parasitics -global_routing
write_summary routed

# ----------------------------------------------------------------------------
# Repair on the routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $gr_setup_margin
repair_timing -hold -hold_margin $gr_hold_margin
detailed_placement -max_displacement $dp_max_displacement
puts "global route: routes after repair"
global_route -end_incremental

# The incremental router takes three passes at most, which can leave
# overflow beside the repair's buffers, so every net is routed again with
# the congestion iterations of the first route.
puts "global route: every net routed again after repair"
global_route -congestion_iterations $gr_iterations -congestion_report_file $stage_dir/congestion.rpt \
    -critical_nets_percentage $gr_last_critical

check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal after repair" }

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $stage_dir/timing_global.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $stage_dir/timing_global.rpt
write_summary global

write_guides $stage_dir/global.guide
save_stage global
