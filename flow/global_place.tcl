# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source flow/load.tcl
open_stage
read_mode func

global_placement -timing_driven -density $gp_density -random_seed $gp_seed

save_stage global
