# ============================================================================
# grid_hook.tcl: grid generation with the layout tool's own options
# ============================================================================

# laypnr's pdngen feeds rails that run on past their last strap with short
# straps of their own (-feed_rail_ends). With OpenROAD's pdngen, which lacks
# the option, such straps must be added as stripes before the call.
proc generate_grid {} {
    pdngen -feed_rail_ends
}
