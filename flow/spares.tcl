# ============================================================================
# spares.tcl: spare-cell clusters for metal-only fixes
# ============================================================================

# Sourced by the detailed placement stage after its repairs, before the
# legalizer. Each cluster is inserted at one point and spread by the
# legalizer. Every spare input is tied low, every spare output is left open,
# and the spare flip-flops take the clock of the nearest register that is
# clocked straight from its group's clock multiplexer. Spares and their tie
# nets are marked do-not-touch, because repair would otherwise give every
# tied pin a tie cell of its own and resize or remove the spares.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Areas without standard cells
# ----------------------------------------------------------------------------
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set size [expr {round($fp_keepout * $dbu)}]
lappend blocked [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]

proc spare_point_free {x y} {
    set clearance [expr {round($::spare_clearance * $::dbu)}]
    set core $::core
    if {$x < [$core xMin] + $clearance || $x > [$core xMax] - $clearance
        || $y < [$core yMin] + $clearance || $y > [$core yMax] - $clearance} {
        return 0
    }
    foreach box $::blocked {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
            return 0
        }
    }
    return 1
}

# A point on a macro moves to the nearest free point within reach, searched
# in rings of one micron.
proc spare_nearest_free {x y reach} {
    set step $::dbu
    for {set ring 0} {$ring <= $reach} {incr ring} {
        set best ""
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                if {[spare_point_free $px $py]} { return [list $px $py] }
            }
        }
    }
    return ""
}

# Cell area of the global placement in bins, so that a cluster can stand
# where the logic around it is thinnest and adds the least to the wiring
set bin [expr {round($spare_bin * $dbu)}]
array set load {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set load($key) [expr {[info exists load($key)] ? $load($key) + $area : $area}]
}

proc spare_load {x y} {
    set total 0
    set column [expr {$x / $::bin}]
    set row [expr {$y / $::bin}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists ::load($key)]} { incr total $::load($key) }
        }
    }
    return $total
}

# The free point of least load within reach, searched on a one-micron grid,
# away from the clusters already placed where there is room
proc spare_quiet {x y reach {apart 0}} {
    set best ""
    set best_load Inf
    set step $::dbu
    set apart [expr {round($apart * $::dbu)}]
    for {set dx [expr {-$reach}]} {$dx <= $reach} {incr dx} {
        for {set dy [expr {-$reach}]} {$dy <= $reach} {incr dy} {
            set px [expr {$x + $dx * $step}]
            set py [expr {$y + $dy * $step}]
            if {![spare_point_free $px $py]} continue
            set near 0
            foreach point $::points {
                if {abs([lindex $point 1] - $px) + abs([lindex $point 2] - $py) < $apart} { set near 1; break }
            }
            if {$near} continue
            set here [spare_load $px $py]
            if {$here < $best_load} {
                set best [list $px $py]
                set best_load $here
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# A regular grid over the core. A point on a macro or the keep-out moves off
# it by up to a third of the pitch, or is dropped.
set points {}
set pitch [expr {round($spare_pitch * $dbu)}]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set free [spare_nearest_free $x $y [expr {int($spare_pitch / 3)}]]
        if {$free ne ""} { lappend points [concat grid [spare_quiet {*}$free $spare_grid_reach]] }
    }
}
set grid_points [llength $points]

# More beside the units that late fixes are likeliest to touch: the unit's
# cells are split at their median x, and each half gets a cluster near its
# centre.
foreach unit $spare_units {
    set cells {}
    foreach inst [$block getInsts] {
        if {![string match "$unit.*" [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
    }
    if {[llength $cells] < 2 * $spare_unit_clusters} { error "spares: unit $unit has [llength $cells] cells" }
    set cells [lsort -integer -index 0 $cells]
    set share [expr {[llength $cells] / $spare_unit_clusters}]
    for {set part 0} {$part < $spare_unit_clusters} {incr part} {
        set sum_x 0
        set sum_y 0
        set members [lrange $cells [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
        foreach cell $members {
            incr sum_x [lindex $cell 0]
            incr sum_y [lindex $cell 1]
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        set free [spare_nearest_free $x $y 40]
        if {$free eq ""} { error "spares: no free point within 40 um of the centre of $unit part $part" }
        set quiet [spare_quiet {*}$free $spare_unit_reach $spare_unit_apart]
        if {$quiet eq ""} { set quiet [spare_quiet {*}$free $spare_unit_reach] }
        lappend points [concat $unit $quiet]
    }
}

# Registers out of reach
# The derivative's placement of run d8 left u_goto.in_flight[27] 46.0 um
# from every cluster, against the 45 um that the spares must reach. A
# cluster is added at the free point nearest the register farthest from
# every cluster, until each lies within spare_fill_reach, where the
# settings give one.
if {$spare_fill_reach ne ""} {
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match $cts_register_pattern [[$inst getMaster] getName]]} { lappend registers [$inst getLocation] }
    }
    for {set added 0} {1} {incr added} {
        set worst ""
        set worst_distance 0
        foreach register $registers {
            lassign $register rx ry
            set near Inf
            foreach point $points {
                lassign $point origin px py
                set distance [expr {abs($px - $rx) + abs($py - $ry)}]
                if {$distance < $near} { set near $distance }
            }
            if {$near > $worst_distance} { lassign [list $near $register] worst_distance worst }
        }
        if {$worst_distance <= $spare_fill_reach * $dbu} break
        if {$added == $spare_fill_limit} { error "spares: a register stays [expr {$worst_distance / $dbu}] um from every cluster" }
        set free [spare_nearest_free {*}$worst 40]
        if {$free eq ""} { error "spares: no free point within 40 um of the register at $worst" }
        set quiet [spare_quiet {*}$free $spare_unit_reach]
        lappend points [concat fill [expr {$quiet eq "" ? $free : $quiet}]]
    }
}

# ----------------------------------------------------------------------------
# Group clocks
# ----------------------------------------------------------------------------
# Registers whose clock net comes straight from a clock multiplexer, not
# through a clock gate. A spare flip-flop takes the net of the nearest one.
set clocked {}
foreach inst [$block getInsts] {
    if {![string match $cts_register_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [[$pin getInst] getMaster] }
    }
    if {$driver eq "" || [string match ICG* [$driver getName]] || [string match BUF* [$driver getName]]} continue
    lassign [$inst getLocation] x y
    lappend clocked [list $x $y $net]
}
if {![llength $clocked]} { error "spares: no register clocked straight from a group clock" }

proc spare_clock {x y} {
    set best ""
    set best_distance Inf
    foreach register $::clocked {
        lassign $register rx ry net
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set db [ord::get_db]
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} { error "spares: no cell $spare_tie_cell" }
set count 0
set index 0
set untouched {}
foreach point $points {
    lassign $point origin x y
    set prefix [format "spare_%02d" $index]
    set ties 0
    set tie_net NULL
    set tie_load $spare_tie_fanout
    set clock [spare_clock $x $y]
    foreach {cell copies} $spare_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no cell $cell" }
        set kind [string tolower [lindex [split $cell _] 0]]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend untouched $inst
            incr count
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock
                    continue
                }
                # A new tie cell once the last one has its fanout
                if {$tie_load >= $spare_tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    lappend untouched $tie
                    set tie_net [odb::dbNet_create $block ${prefix}_low_$ties]
                    lappend untouched $tie_net
                    foreach pin [$tie getITerms] {
                        if {[$pin isOutputSignal]} { $pin connect $tie_net }
                    }
                    incr ties
                    incr count
                    set tie_load 0
                }
                $iterm connect $tie_net
                incr tie_load
            }
        }
    }
    incr index
}
global_connect
foreach object $untouched { $object setDoNotTouch 1 }

puts [format "spares: %d clusters (%d on the grid, %d beside units), %d cells" \
          [llength $points] $grid_points [expr {[llength $points] - $grid_points}] $count]
set file [open $stage_dir/spares.txt w]
puts $file [format "spare_clusters %d\nspare_grid_clusters %d\nspare_cells %d" \
                [llength $points] $grid_points $count]
close $file
