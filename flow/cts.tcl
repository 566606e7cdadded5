# ============================================================================
# cts.tcl: clock trees, SRAM clocks and the forwarded clock
# ============================================================================

source flow/load.tcl
open_stage
read_mode func
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# A clock net is followed up through buffers, and clock gates if asked, to
# the first other cell, the clock mux or divider gate that names its root.
proc tree_root {net {through_gates 0}} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$through_gates && [string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [$driver getName]
        }
        if {$net eq "NULL"} { return "" }
    }
}

# ----------------------------------------------------------------------------
# SRAM clock pins and forwarded clocks off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a tree of their own, clocked far from
# their registers, and a forwarded clock port would keep the root's early
# edge. Both leave their nets now and are hung on the register tree of their
# root once it is built.
set hangers [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $cts_macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend hangers [$inst getName] [list $iterm [tree_root $net]]
        $iterm disconnect
    }
}
foreach port $cts_forwarded_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    dict lappend hangers $port [list $bterm [tree_root $net]]
    $bterm disconnect
    $net rename "${port}_source"
}
puts "cts: [dict size $hangers] SRAMs and ports taken off the tree"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_dont_use $cts_dont_use
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster_size \
    -apply_ndr $cts_ndr

# ----------------------------------------------------------------------------
# SRAMs and forwarded clocks on the register tree
# ----------------------------------------------------------------------------
# Each gets a buffer of its own beside its pin: one register leaf could not
# drive the 25 fF of an SRAM clock pin at the registers' slew. The buffer is
# fed from the net of its root's tree whose arrival brings the pin nearest to
# the mean of the root's registers. A forwarded clock aims at its hold check
# against the registers instead, which shares less of the tree than they do.
proc late_arrival {name} {
    set object [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    get_property $object arrival_max_rise
}

estimate_parasitics -placement

# Ungated register leaves, and the mean arrival of each root's registers,
# gated ones included
set leaves {}
foreach inst [$block getInsts] {
    if {![string match $cts_register_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![info exists root_of($name)]} {
        set root_of($name) [tree_root $net 1]
        set driver [driver_of $net]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
            && [tree_root $net] eq $root_of($name)} {
            lassign [$driver getLocation] x y
            lappend leaves [list $root_of($name) $x $y [[$driver findITerm A] getNet]]
        }
    }
    dict lappend arrivals $root_of($name) [late_arrival "[$inst getName]/CLK"]
}
dict for {root values} $arrivals {
    dict set target $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Tree nets, marked where they reach registers. Only nets that feed buffers
# alone take an SRAM, so that no register leaf takes its load; the light
# input of a forwarded clock's buffer may go on a leaf.
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads [lmap pin [$net getITerms] { if {[$pin isInputSignal]} { [[$pin getInst] getMaster] getName } else continue }]
    set leaf [expr {[lsearch -not -glob $loads BUF*] >= 0}]
    lassign [$inst getLocation] x y
    lappend tree_nets [list [tree_root $net] $x $y $net $leaf]
}

# Buffers beside the pins, fed first from the nearest register leaf's feed
set gap [expr {round($cts_hang_gap * $dbu)}]
set die [$block getDieArea]
set hung {}
set index 0
dict for {name pins} $hangers {
    set roots [lsort -unique [lmap pin $pins { lindex $pin 1 }]]
    if {[llength $roots] != 1} { error "clock pins of $name have several roots: $roots" }
    set root [lindex $roots 0]
    set object [lindex $pins 0 0]
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$block findInst $name]
    if {$macro ne "NULL"} {
        set edges [$macro getBBox]
        set x [expr {$x - [$edges xMin] < [$edges xMax] - $x ? [$edges xMin] - $gap : [$edges xMax] + $gap}]
        set probe "$name/[[$object getMTerm] getName]"
    } else {
        set x [expr {min(max($x, [$die xMin] + $gap), [$die xMax] - $gap)}]
        set y [expr {min(max($y, [$die yMin] + $gap), [$die yMax] - $gap)}]
        set probe $name
    }

    set best ""
    foreach leaf $leaves {
        lassign $leaf leaf_root leaf_x leaf_y feed
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $feed] }
    }
    if {$best eq ""} { error "no register leaf of $root for $name" }

    set master [expr {$macro eq "NULL" ? $cts_forwarded_buffer : $cts_hang_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_hang_buffer_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [expr {$macro eq "NULL" ? $name : "clock_hang_net_$index"}]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 1]
    [$buffer findITerm Y] connect $net
    foreach pin $pins { [lindex $pin 0] connect $net }
    lappend hung [list $name $root $buffer $probe]
    incr index
}
global_connect

# How far a pin is from its aim: an SRAM clock pin from the mean arrival of
# its root's registers, a forwarded clock from a hold slack in hand against
# them, which needs the port budgets of the built tree.
proc miss {name root probe} {
    if {$name in $::cts_forwarded_ports} {
        return [expr {abs([get_property [get_ports $name] slack_min] - $::cts_forwarded_hold)}]
    }
    expr {abs([late_arrival $probe] - [dict get $::target $root])}
}

set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer $cts_wire_layer

# Feeds by timing
# The nearest tree nets of the root are tried in turn, and the one that brings
# the pin nearest to its aim is kept. Buffers that share a feed slow each
# other, so a second pass tries again with all in place.
for {set pass 0} {$pass < $cts_hang_passes} {incr pass} {
    foreach entry $hung {
        lassign $entry name root buffer probe
        lassign [$buffer getLocation] x y
        set input [$buffer findITerm A]
        set nearest {}
        foreach candidate $tree_nets {
            lassign $candidate net_root net_x net_y net leaf
            if {$net_root ne $root || ($leaf && $name ni $cts_forwarded_ports)} continue
            lappend nearest [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
        }
        set trials [concat [list [$input getNet]] \
            [lmap pair [lrange [lsort -integer -index 0 $nearest] 0 [expr {$cts_hang_trials - 1}]] { lindex $pair 1 }]]
        set best ""
        foreach net $trials {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set off [miss $name $root $probe]
            if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $net] }
        }
        $input disconnect
        $input connect [lindex $best 1]
    }
}

estimate_parasitics -placement
set file [open $stage_dir/clock_hangers.txt w]
foreach entry $hung {
    lassign $entry name root buffer probe
    puts $file [format "%-40s %-22s %-32s %6.1f ps late, %6.1f ps off its aim" $name [$buffer getName] \
        [[[$buffer findITerm A] getNet] getName] [late_arrival $probe] [miss $name $root $probe]]
}
close $file

# ----------------------------------------------------------------------------
# Port registers near the mean arrival
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of a clock's registers, and
# sign-off holds every register on a port path within 50 ps of it. The tree
# builder left a few of them, placed mid-die by their fanout, on leaves 60 to
# 90 ps late. Each ungated port register that lies more than cts_port_window
# off its root's mean moves to the register leaf of the same root, within
# cts_port_reach, whose arrival lies nearest the mean.
proc is_register {inst} {
    regexp $::cts_sequential [[$inst getMaster] getName]
}

# Registers reached from the ports through logic, in either direction
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set matched 0
    foreach pattern $cts_port_patterns { if {[string match $pattern $port]} { set matched 1 } }
    if {!$matched || $port in $cts_port_exclude} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set front [list $net]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {[is_register $inst]} {
                    if {[string match $cts_register_pattern [[$inst getMaster] getName]]} {
                        dict set port_registers [$inst getName] $port
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set front $next
    }
}

# Register leaves of each root, with their arrival
set register_leaves {}
foreach candidate $tree_nets {
    lassign $candidate root x y net leaf
    if {!$leaf} continue
    set arrival [late_arrival "[[driver_of $net] getName]/Y"]
    lappend register_leaves [list $root $x $y $net $arrival]
}

# A leaf takes moved registers only up to cts_port_leaf_sinks sinks: run r12's
# first build moved 53 registers onto one leaf, whose clock slew then reached
# 78 ps at TT against sign-off's 60 ps.
set sinks [dict create]
foreach leaf $register_leaves {
    set leaf_net [lindex $leaf 3]
    dict set sinks [$leaf_net getName] [expr {[llength [$leaf_net getITerms]] - 1}]
}

# Nor does a leaf's net grow beyond the largest that the tree builder gave
# its root, by the half perimeter of its pins. The estimate reads a long
# leaf net far below its routed slew (run r17's leaf: 64.7 ps at TT routed,
# with 31 registers moved onto it from 30 to 53 um away), so the bound is
# set by the net's size.
proc pin_box {net} {
    set box {}
    foreach pin [$net getITerms] {
        lassign [[$pin getInst] getLocation] x y
        if {$box eq ""} { set box [list $x $y $x $y]; continue }
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
    return $box
}
proc box_size {box} {
    lassign $box x0 y0 x1 y1
    expr {$x1 - $x0 + $y1 - $y0}
}
set boxes [dict create]
set largest [dict create]
foreach leaf $register_leaves {
    lassign $leaf root x y leaf_net
    set box [pin_box $leaf_net]
    dict set boxes [$leaf_net getName] $box
    if {![dict exists $largest $root] || [box_size $box] > [dict get $largest $root]} {
        dict set largest $root [box_size $box]
    }
}

set moved {}
set reach [expr {round($cts_port_reach * $dbu)}]
dict for {name port} $port_registers {
    set inst [$block findInst $name]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set root [tree_root $net]
    if {![dict exists $target $root]} continue
    set mean [dict get $target $root]
    set before [late_arrival "$name/CLK"]
    if {abs($before - $mean) <= $cts_port_window} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $register_leaves {
        lassign $leaf leaf_root leaf_x leaf_y leaf_net arrival
        if {$leaf_root ne $root || [dict get $sinks [$leaf_net getName]] >= $cts_port_leaf_sinks} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance > $reach} continue
        lassign [dict get $boxes [$leaf_net getName]] x0 y0 x1 y1
        set grown [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        if {[box_size $grown] > [dict get $largest $root]} continue
        set off [expr {abs($arrival - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $leaf_net] }
    }
    if {$best eq "" || [lindex $best 0] >= $cts_port_window} continue
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    dict incr sinks [[lindex $best 1] getName]
    dict set boxes [[lindex $best 1] getName] [pin_box [lindex $best 1]]
    lappend moved [list $name $port $mean $before [[lindex $best 1] getName] $net]
}

estimate_parasitics -placement

# Moves that did not bring a register nearer the mean go back
# A leaf's arrival is read before its new load. In run r17 a leaf 30 to
# 53 um from its new registers took 31 of them, which then arrived about
# 20 ps later than on their own leaves.
for {set pass 0} {$pass < 2} {incr pass} {
    set kept {}
    set returned 0
    foreach entry $moved {
        lassign $entry name port mean before leaf old_net
        set after [late_arrival "$name/CLK"]
        if {abs($after - $mean) < abs($before - $mean)} {
            lappend kept $entry
            continue
        }
        set clock_pin [[$block findInst $name] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old_net
        incr returned
    }
    set moved $kept
    puts "cts: $returned moved registers returned to their leaves"
    if {$returned == 0} break
    estimate_parasitics -placement
}

set file [open $stage_dir/port_registers.txt w]
puts $file "[dict size $port_registers] port registers, [llength $moved] moved"
foreach entry $moved {
    lassign $entry name port mean before leaf
    puts $file [format "%-40s %-16s mean %6.1f ps, %6.1f before, %6.1f after on %s" $name $port $mean $before \
        [late_arrival "$name/CLK"] $leaf]
}
close $file
puts "cts: [llength $moved] of [dict size $port_registers] port registers moved to leaves near the mean"

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------
report_clock_skew -digits 1 > $stage_dir/clock_skew.rpt
report_clock_latency -digits 1 >> $stage_dir/clock_skew.rpt
detailed_placement
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal after the tree" }

save_stage cts
