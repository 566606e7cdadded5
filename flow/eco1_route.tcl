# ============================================================================
# eco1_route.tcl: route the ECO's nets with every other wire held
# ============================================================================

source flow/load.tcl
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set routed {}
foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} { lappend routed [string map {\\ {}} [string trim $line]] }
}
close $file

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# The router moves the wires of neighbouring nets, clock trunks among them,
# whatever their wire type. In this scratch copy every other routed net
# becomes a special net, its segments and vias special wires, which the
# router leaves as they are. Only the ECO's nets come out of this session.
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1 route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "eco1 route: net $name still has wires" }
}
puts "eco1 route: $held nets held as $shapes special shapes, [llength $routed] nets to route"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $eco1_bottom_layer-$eco1_top_layer
foreach {layers adjustment} $fp_layer_adjustment {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $gr_iterations -congestion_report_file $stage_dir/eco1_congestion.rpt

set ::dr_bottom_layer $eco1_bottom_layer
set ::dr_top_layer $eco1_top_layer
route_detailed $stage_dir/eco1_route_drc.rpt

foreach name $routed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "eco1 route: net $name was not routed"
    }
}
write_def $stage_dir/eco1_route.def
