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
# new pins becomes a port of the net, where the router starts. Each staying
# pin moves to a held net of its own, with the kept shapes that lie on it
# (its vias down to M1 and their pads), so that the router sees every kept
# shape and takes none for another net's. Left out of the copy, they were
# hidden from the router, and a copy that left out more of them gave a
# short with one at extraction; as blockages, they cut the access to pins
# beside them.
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
set kept_group [dict create]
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

    # The staying pin under each shape: one whose area a box of the shape
    # on M1 or the bottom layer overlaps. A via down to M1 that lies on no
    # staying pin is dropped from the copy.
    set out {}
    foreach item $shapes_of_net {
        set on_pin -1
        set lowest [tcl::mathfunc::min {*}[lmap box [lindex $item 4] { [lindex $box 0] getRoutingLevel }]]
        foreach box [lindex $item 4] {
            if {[[lindex $box 0] getRoutingLevel] > $bottom_level} continue
            lassign $box layer bx1 by1 bx2 by2
            foreach area $staying number [lsearch -all $staying *] {
                lassign $area px1 py1 px2 py2
                if {$on_pin < 0 && $bx1 < $px2 && $px1 < $bx2 && $by1 < $py2 && $py1 < $by2} { set on_pin $number }
            }
        }
        if {$on_pin < 0 && $lowest < $bottom_level} { set on_pin none }
        lappend out $on_pin
    }

    set special [odb::dbSWire_create $net ROUTED]
    set pin_wires {}
    foreach area $staying number [lsearch -all $staying *] {
        set pin_net [odb::dbNet_create $block eco1_stay_${index}_$number]
        $pin_net setSigType SIGNAL
        $pin_net setSpecial
        lappend pin_wires [odb::dbSWire_create $pin_net ROUTED]
    }
    set anchor {}
    set anchor_distance {}
    set on_pins 0
    foreach item $shapes_of_net pin $out {
        lassign $item kind object x y boxes
        if {$pin eq "none"} continue
        set held_wire [expr {$pin < 0 ? $special : [lindex $pin_wires $pin]}]
        if {$kind eq "via"} {
            odb::dbSBox_create $held_wire $object $x $y NONE
        } else {
            lassign [lindex $boxes 0] layer x1 y1 x2 y2
            odb::dbSBox_create $held_wire $layer $x1 $y1 $x2 $y2 NONE
        }
        if {$pin >= 0} {
            incr on_pins
            continue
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

    dict set kept_group $name $index
    set term [odb::dbBTerm_create $net eco1_kept_$index]
    $term setSigType SIGNAL
    $term setIoType INOUT
    set port [odb::dbBPin_create $term]
    odb::dbBox_create $port {*}$anchor
    $port setPlacementStatus FIRM

    set number 0
    foreach pin $pins {
        lassign $pin status instance pin_name
        if {$status ne "stays"} continue
        set iterm [[$block findInst $instance] findITerm $pin_name]
        if {[$iterm getNet] ne $net} { error "eco1 route: $instance/$pin_name is not on $name" }
        $iterm disconnect
        $iterm connect [$block findNet eco1_stay_${index}_$number]
        incr number
    }
    puts [format "eco1 route: %s routed from its kept wiring at %s (%.3f %.3f) to %d pins, %d kept shapes held on its %d staying pins" \
        $name [[lindex $anchor 0] getName] [expr {[lindex $anchor 1] / double($dbu)}] \
        [expr {[lindex $anchor 2] / double($dbu)}] [llength $targets] $on_pins $number]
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

# Only the wiring routed here is new. A violation whose shapes are all
# held or kept (a kept shape cut from the part on its pin, beside a held
# wire, say) lies in the start layout as well, where those shapes are one
# net, and is not counted; the final layout's DRC judges it. Nor is one
# between a kept net and the held nets of its staying pins, which are one
# net in the layout. Any other violation counts where a shape of the new
# wiring lies within a nanometre of it.
proc new_wiring {} {
    set boxes [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach name $::routed {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    dict lappend boxes $name [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                dict lappend boxes $name [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

rename route_violations route_violations_all
proc route_violations {report {widen 0}} {
    set file [open $report]
    set text [read $file]
    close $file
    set dbu [[ord::get_db_block] getDefUnits]
    set boxes [new_wiring]
    set pattern {violation type: [^\n]*\n\s+srcs:([^\n]*)\n(?:[^\n]*comment[^\n]*\n)?\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
    set found [regexp -all -line {^violation type} $text]
    set parsed 0
    set count 0
    set nets {}
    foreach {match sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
        incr parsed
        set vx1 [expr {round($x1 * $dbu) - 1}]
        set vy1 [expr {round($y1 * $dbu) - 1}]
        set vx2 [expr {round($x2 * $dbu) + 1}]
        set vy2 [expr {round($y2 * $dbu) + 1}]
        set groups {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set name [string map {\\ {}} $name]
            if {[regexp {^eco1_stay_(\d+)_\d+$} $name -> group]} {
                lappend groups $group
            } elseif {[dict exists $::kept_group $name]} {
                lappend groups [dict get $::kept_group $name]
            } else {
                lappend groups $name
            }
        }
        if {[llength $groups] > 1 && [llength [lsort -unique $groups]] == 1} continue
        set new 0
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            set name [string map {\\ {}} $name]
            if {![dict exists $boxes $name]} continue
            foreach box [dict get $boxes $name] {
                lassign $box box_layer bx1 by1 bx2 by2
                if {$box_layer eq $layer && $bx1 <= $vx2 && $vx1 <= $bx2 && $by1 <= $vy2 && $vy1 <= $by2} { set new 1 }
            }
        }
        if {!$new} continue
        incr count
        foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
            if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
        }
    }
    if {$parsed != $found} { error "eco1 route: $found violations in $report, $parsed of them understood" }
    if {$found > $count} { puts "eco1 route: [expr {$found - $count}] violations on unchanged shapes or within one kept net not counted" }
    return [list $count $nets]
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
