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
# router would take their pads for shapes of their own. So are the kept
# shapes that lie on a staying pin: a scan flip-flop's SE pin has M2 shapes,
# which the router takes for another net's once the pin leaves the copy's
# net (run e5: shorts on the scan enable net19355).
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
set kept_boxes [dict create]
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

    set staying {}
    foreach pin $pins {
        lassign $pin status instance pin_name x1 y1 x2 y2
        if {$status eq "stays"} { lappend staying [list $x1 $y1 $x2 $y2] }
    }

    # Shapes of the copy: via or segment, and its routing boxes
    set shapes_of_net {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco1 route: kept net $name has a via that is not a tech via" }
            if {[[$via getBottomLayer] getRoutingLevel] < $bottom_level} continue
            set boxes {}
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            lappend shapes_of_net [list via $via $x $y $boxes]
        } else {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] < $bottom_level} continue
            set boxes [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            lappend shapes_of_net [list segment $layer 0 0 $boxes]
        }
    }

    # Shapes whose bottom-layer box lies on a staying pin are left out
    set out {}
    foreach item $shapes_of_net {
        set on_pin 0
        foreach box [lindex $item 4] {
            if {[[lindex $box 0] getRoutingLevel] != $bottom_level} continue
            lassign $box layer bx1 by1 bx2 by2
            foreach area $staying {
                lassign $area px1 py1 px2 py2
                if {$bx1 < $px2 && $px1 < $bx2 && $by1 < $py2 && $py1 < $by2} { set on_pin 1 }
            }
        }
        lappend out $on_pin
        foreach box [lindex $item 4] { dict lappend kept_boxes $name [lrange $box 1 4] }
    }

    set special [odb::dbSWire_create $net ROUTED]
    set anchor {}
    set anchor_distance {}
    set left_out 0
    foreach item $shapes_of_net left $out {
        if {$left} {
            incr left_out
            continue
        }
        lassign $item kind object x y boxes
        if {$kind eq "via"} {
            odb::dbSBox_create $special $object $x $y NONE
        } else {
            lassign [lindex $boxes 0] layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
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
    puts [format "eco1 route: %s routed from its kept wiring at %s (%.3f %.3f) to %d pins, %d kept shapes on its pins left out of the copy" \
        $name [[lindex $anchor 0] getName] [expr {[lindex $anchor 1] / double($dbu)}] \
        [expr {[lindex $anchor 2] / double($dbu)}] [llength $targets] $left_out]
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

# A kept shape cut short in this copy (a via or a stub beside a left-out
# shape) can fail the minimum area here, while the splice puts its whole
# kept wiring back. Such a violation, on a kept net and inside one of its
# kept shapes, is not counted; the final layout's DRC judges the shapes.
rename route_violations route_violations_all
proc route_violations {report {widen 0}} {
    set file [open $report]
    set text [read $file]
    close $file
    set pattern {violation type: Min Area\s+srcs: net:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
    set dbu [[ord::get_db_block] getDefUnits]
    set accepted 0
    foreach {match name x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
        if {![dict exists $::kept_boxes $name]} continue
        set inside 0
        foreach box [dict get $::kept_boxes $name] {
            lassign $box kx1 ky1 kx2 ky2
            if {round($x1 * $dbu) >= $kx1 && round($x2 * $dbu) <= $kx2 && round($y1 * $dbu) >= $ky1 && round($y2 * $dbu) <= $ky2} {
                set inside 1
            }
        }
        if {$inside} { incr accepted }
    }
    lassign [route_violations_all $report $widen] count nets
    if {$accepted} { puts "eco1 route: $accepted minimum areas inside kept shapes not counted" }
    if {$accepted == $count} { return [list 0 {}] }
    return [list [expr {$count - $accepted}] $nets]
}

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
