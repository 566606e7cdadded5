# ============================================================================
# eco1_route.tcl: route the ECO's nets with every other wire held
# ============================================================================

source flow/load.tcl
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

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

# ----------------------------------------------------------------------------
# Kept wiring
# ----------------------------------------------------------------------------
# A net that keeps its wiring is routed from that wiring to the pins that
# joined it. In this copy the wiring is held as the net's special wiring,
# the pins that it reaches leave the net, and the kept shape nearest to the
# new pins becomes a port of the net, where the router starts. The vias down
# to M1 are left out of the copy with the pins that they reach, since the
# router would take their pads for shapes of their own.
set file [open $::env(ECO_KEPT)]
set kept [dict create]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    dict lappend kept [lindex $line 0] [lrange $line 1 end]
}
close $file

set bottom_level [[[ord::get_db_tech] findLayer $eco1_bottom_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $eco1_top_layer] getRoutingLevel]

proc box_distance {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {max($x1 - $x, 0, $x - $x2) + max($y1 - $y, 0, $y - $y2)}]
}

set index 0
dict for {name pins} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || $name ni $routed} { error "eco1 route: kept net $name is not an ECO net" }
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco1 route: kept net $name has no wiring" }

    set targets {}
    foreach pin $pins {
        lassign $pin status instance pin_name x1 y1 x2 y2
        if {$status eq "joins"} { lappend targets [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] }
    }
    if {![llength $targets]} { error "eco1 route: no pin joins kept net $name" }

    set special [odb::dbSWire_create $net ROUTED]
    set anchor {}
    set anchor_distance {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco1 route: kept net $name has a via that is not a tech via" }
            if {[[$via getBottomLayer] getRoutingLevel] < $bottom_level} continue
            odb::dbSBox_create $special $via $x $y NONE
            set boxes {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < $bottom_level} continue
            odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            set boxes [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
            set level [[lindex $box 0] getRoutingLevel]
            if {$level < $bottom_level || $level > $top_level} continue
            set distance 0
            foreach target $targets { set distance [expr {$distance + [box_distance [lrange $box 1 4] {*}$target]}] }
            if {$anchor eq "" || $distance < $anchor_distance} {
                set anchor $box
                set anchor_distance $distance
            }
        }
    }
    if {$anchor eq ""} { error "eco1 route: kept net $name has no shape on the ECO's layers" }
    odb::dbWire_destroy $wire

    set term [odb::dbBTerm_create $net eco1_kept_$index]
    $term setSigType SIGNAL
    $term setIoType INOUT
    set port [odb::dbBPin_create $term]
    odb::dbBox_create $port {*}$anchor
    $port setPlacementStatus FIRM

    foreach pin $pins {
        lassign $pin status instance pin_name
        if {$status ne "stays"} continue
        set iterm [[$block findInst $instance] findITerm $pin_name]
        if {[$iterm getNet] ne $net} { error "eco1 route: $instance/$pin_name is not on $name" }
        $iterm disconnect
    }
    puts [format "eco1 route: %s routed from its kept wiring at %s (%.3f %.3f) to %d pins" $name \
        [[lindex $anchor 0] getName] [expr {[lindex $anchor 1] / double($dbu)}] \
        [expr {[lindex $anchor 2] / double($dbu)}] [llength $targets]]
    incr index
}

foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco1 route: no net $name" }
    if {[$net getWire] ne "NULL"} { error "eco1 route: net $name still has wires" }
}
puts "eco1 route: $held nets held as $shapes special shapes, [llength $routed] nets to route, [dict size $kept] of them from kept wiring"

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
