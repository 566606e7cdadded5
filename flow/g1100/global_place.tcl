# ============================================================================
# global_place.tcl: grade, timing-driven global placement
# ============================================================================

source flow/g1100/load.tcl
open_stage
read_mode func

# The placer's room for wires is judged on the router's capacities.
foreach {layers adjustment} $fp_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -timing_driven -density $gp_density -random_seed $gp_seed

save_stage global
