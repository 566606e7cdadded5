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

# Below its mouth the action-list channel takes the cells that read the
# apply bank. At the grade's clock the placer packed the field-offset table
# and its read multiplexers into 14 by 16 um at the channel's foot, 75 to
# 88% full, and detailed routing left 1,004 violations there (run g4).
# Their density is held down while the cells spread, and the cap is taken
# away again before legalization, which would fail the taps under it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set south [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $fp_ab_master} continue
    set box [$inst getBBox]
    list [expr {[$box xMax] / double($dbu)}] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}]]
lassign [lindex $south 0] channel_west
set channel_top [expr {[lindex $south 0 2] - $fp_mouth_depth}]

# The blockage is made in the database: the blockage command cuts the rows
# under it, which legalization needs.
set channel [odb::dbBlockage_create $block [expr {round($channel_west * $dbu)}] [[$block getCoreArea] yMin] \
    [expr {round(($channel_west + $fp_ab_channel) * $dbu)}] [expr {round($channel_top * $dbu)}]]
$channel setMaxDensity $fp_ab_channel_density

global_placement -timing_driven -density $gp_density -random_seed $gp_seed
odb::dbBlockage_destroy $channel

save_stage global
