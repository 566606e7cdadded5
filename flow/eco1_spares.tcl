# ============================================================================
# eco1_spares.tcl: expiring TTL drops the packet, on spare cells
# ============================================================================

source flow/load.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
# c6: expired6 = dec && ttl <= 1, from the complement of the TTL byte's bits
# 7 to 1, which drive a few inverters each, rather than the byte itself,
# which fans out to every header position. The flag's flip-flop stands by
# that logic, and its output crosses the block to the port bank through two
# buffers, since the flip-flop alone gave a 0.52 ns slew at the far end
# (limit 0.32 ns at SS). c7: the flag sets the drop bit and clears the three
# valid bits at the port bank's D pins.
# Each gate: name (of its output), function, inputs, anchor (where its spare
# is sought): the centre of its inputs, a port bank bit, or the midpoint of
# two anchors.
set gates {
    ttl_76       NAND2 {~ttl[7] ~ttl[6]}          inputs
    ttl_54       NAND2 {~ttl[5] ~ttl[4]}          inputs
    ttl_32       NAND2 {~ttl[3] ~ttl[2]}          inputs
    ttl_1        NAND2 {~ttl[1] dec}              inputs
    ttl_high     NOR2  {ttl_76 ttl_54}            inputs
    ttl_low      NOR2  {ttl_32 ttl_1}             inputs
    expired6     AND2  {ttl_high ttl_low}         inputs
    expired7_n   DFF   {expired6}                 inputs
    expired7_a   BUF   {expired7_n}               inputs
    expired7_b   BUF   {expired7_a}               {mid expired7_a port:99}
    drop7_n      INV   {drop7}                    port:99
    drop         NAND2 {drop7_n expired7_b}       port:99
    port         AND2  {port_valid7 expired7_b}   port:98
    group_n      NAND2 {group_valid7 expired7_b}  port:65
    group        INV   {group_n}                  port:65
    queue_n      NAND2 {queue_valid7 expired7_b}  port:32
    queue        INV   {queue_n}                  port:32
}

# The port bank's bits that the last gates drive, and the signal that each
# D pin carries now
set port_bits {drop 99 port 98 group 65 queue 32}
set port_signals {99 drop7 98 port_valid7 65 group_valid7 32 queue_valid7}

# Spare realizations: cell kind and pin map. Pins left out stay on their
# tie-low net. Realizations that would need a tie-high input are left out:
# the tie-high spares have no connection at all in the start netlist, so
# wiring one up reads as an added cell.
set realizations {
    NAND2 {{nand2x1 {A a B b}} {aoi21x1 {A1 a A2 b}} {oai21x1 {A1 a B b}} {aoi22x1 {A1 a A2 b}}
           {oai22x1 {A1 a B1 b}}}
    NOR2  {{nor2x1 {A a B b}}}
    AND2  {{ao22x1 {A1 a A2 b}}}
    INV   {{invx2 {A a}} {nor2x1 {A a}} {aoi21x1 {B a}}}
    BUF   {{bufx4 {A a}} {bufx2 {A a}}}
    DFF   {{sdfhx1 {D a}}}
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} { return [expr {double($value) / $::dbu}] }

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc find_net {name} {
    set net [$::block findNet [string map {\\ {}} [string trim $name]]]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getBBox]] }
    }
    error "eco1: net [$net getName] has no driver"
}

proc weak_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach pattern $::eco1_weak_drivers {
            if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} { return 1 }
        }
    }
    return 0
}

proc sinks {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

# Every net whose pins change is routed again, and only those.
set changed {}
set moves [dict create]
proc touch {net} {
    if {$net ne "NULL" && [$net getName] ni $::changed} { lappend ::changed [$net getName] }
}

# Spares and their tie nets are do-not-touch, so that no repair takes them.
# The ECO lifts that on what it rewires, and on nothing else.
proc lift_dont_touch {object name pattern} {
    if {![$object isDoNotTouch]} return
    if {![string match $pattern $name]} { error "eco1: $name is do-not-touch and no spare" }
    $object setDoNotTouch 0
}

proc rewire {iterm net} {
    set inst [$iterm getInst]
    lift_dont_touch $inst [$inst getName] spare_*
    foreach wired [list [$iterm getNet] $net] {
        if {$wired ne "NULL"} { lift_dont_touch $wired [$wired getName] spare_*_low_* }
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        dict lappend ::moves [[$iterm getNet] getName] [list leaves $iterm]
        $iterm disconnect
    }
    $iterm connect $net
    dict lappend ::moves [$net getName] [list joins $iterm]
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco1: net $name exists already" }
    return [odb::dbNet_create $::block $name]
}

# ----------------------------------------------------------------------------
# Tapped nets
# ----------------------------------------------------------------------------
# The taps file lists every net that carries a wanted signal or its
# complement, found by simulating the start netlist. Of several copies the
# one nearest the TTL byte's drivers and with the fewest sinks is taken,
# unless its driver is a weak cell.
set taps {}
set file [open $::env(ECO_TAPS)]
foreach line [split [read $file] \n] {
    if {[string match #* $line] || [llength $line] != 3} continue
    lassign $line signal polarity net
    dict lappend taps $signal $polarity $net
}
close $file

proc tap_nets {signal polarity} {
    set nets {}
    if {[dict exists $::taps $signal]} {
        foreach {kind net} [dict get $::taps $signal] {
            if {$kind eq $polarity} { lappend nets $net }
        }
    }
    return $nets
}

set signals {}
foreach bit {1 2 3 4 5 6 7} { dict set signals ~ttl\[$bit\] [list ttl\[$bit\] complement] }
dict set signals dec {dec true}

set byte_points {}
dict for {name entry} $signals {
    foreach net_name [tap_nets {*}$entry] { lappend byte_points [driver_point [find_net $net_name]] }
}
if {![llength $byte_points]} { error "eco1: the taps file names no net for the TTL byte" }
set byte_centre [mean $byte_points]

set source {}
dict for {name entry} $signals {
    set best ""
    set best_cost Inf
    foreach net_name [tap_nets {*}$entry] {
        set net [find_net $net_name]
        if {[weak_driver $net]} continue
        set cost [expr {[um [distance [driver_point $net] $byte_centre]] + $eco1_sink_cost_um * [sinks $net]}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco1: no net carries $name" }
    dict set source $name $best
    puts [format "eco1: %-8s tapped on %-10s (%d sinks, driver %.1f um from the byte's centre)" $name \
        [$best getName] [sinks $best] [um [distance [driver_point $best] $byte_centre]]]
}

# The port bank's D nets, which the taps file must name as the signals
foreach {bit name} $port_signals {
    set port_flop [find_inst "u_exit.u_port.q\[$bit\]\$_DFF_P_"]
    set net [[$port_flop findITerm D] getNet]
    if {[$net getName] ni [tap_nets $name true]} {
        error "eco1: D of u_exit.u_port.q\[$bit\] is [$net getName], which does not carry $name"
    }
    dict set source $name $net
    dict set port_flops $bit $port_flop
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# The placement stage puts the grid clusters first and then two clusters for
# each unit of spare_units, in order.
set file [open $::env(SPARE_RECORD)]
regexp {spare_grid_clusters (\d+)} [read $file] -> grid_count
close $file
set unit_index [lsearch $spare_units $eco1_unit]
if {$unit_index < 0} { error "eco1: $eco1_unit has no spare clusters" }
set unit_first [expr {$grid_count + $unit_index * $spare_unit_clusters}]
set unit_clusters {}
for {set index 0} {$index < $spare_unit_clusters} {incr index} { lappend unit_clusters [expr {$unit_first + $index}] }

set cluster_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind copy]} continue
    dict lappend cluster_cells [scan $cluster %d] $inst
}
set cluster_points {}
dict for {cluster cells} $cluster_cells {
    dict set cluster_points $cluster [mean [lmap inst $cells { centre [$inst getBBox] }]]
}

# A spare is free while every input sits on a tie net and no output is
# connected.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc candidate_clusters {anchor} {
    set found {}
    dict for {cluster point} $::cluster_points {
        if {$cluster >= $::grid_count && $cluster ni $::unit_clusters} continue
        set reach [um [distance $point $anchor]]
        if {$cluster ni $::unit_clusters && $reach > $::eco1_reach} continue
        lappend found [list $cluster $reach]
    }
    return [lsort -real -index 1 $found]
}

proc spare_of {cluster kind} {
    foreach inst [dict get $::cluster_cells $cluster] {
        if {[regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] && [$inst getName] ni $::used && [spare_free $inst]} {
            return $inst
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Gates onto spares
# ----------------------------------------------------------------------------
set used {}
set spare_rows {}
set placed {}

proc signal_net {name} {
    if {[dict exists $::source $name]} { return [dict get $::source $name] }
    if {[dict exists $::outputs $name]} { return [dict get $::outputs $name] }
    error "eco1: no net for $name"
}

proc signal_point {name} {
    if {[dict exists $::placed $name]} { return [dict get $::placed $name] }
    return [driver_point [signal_net $name]]
}

proc anchor_point {anchor inputs} {
    if {$anchor eq "inputs"} { return [mean [lmap input $inputs { signal_point $input }]] }
    if {[regexp {^port:(\d+)$} $anchor -> bit]} { return [centre [[dict get $::port_flops $bit] getBBox]] }
    if {[lindex $anchor 0] eq "mid"} {
        return [mean [lmap part [lrange $anchor 1 2] { anchor_point $part [list $part] }]]
    }
    if {[dict exists $::outputs $anchor]} { return [signal_point $anchor] }
    error "eco1: no anchor $anchor"
}

# Every gate drives a net of its own.
set outputs {}
foreach {name function inputs anchor} $gates { dict set outputs $name [new_net eco1_$name] }

foreach {name function inputs anchor} $gates {
    set point [anchor_point $anchor $inputs]
    set chosen ""
    foreach entry [candidate_clusters $point] {
        lassign $entry cluster reach
        foreach realization [dict get $realizations $function] {
            lassign $realization kind pins
            set inst [spare_of $cluster $kind]
            if {$inst ne ""} {
                set chosen [list $inst $pins $cluster $reach]
                break
            }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { error "eco1: no spare for $name ($function) within reach" }
    lassign $chosen inst pins cluster reach
    lappend used [$inst getName]

    foreach {pin value} $pins {
        switch -- $value {
            a  { set net [signal_net [lindex $inputs 0]] }
            b  { set net [signal_net [lindex $inputs 1]] }
        }
        rewire [$inst findITerm $pin] $net
    }
    rewire [$inst findITerm [expr {$function eq "DFF" ? "QN" : "Y"}]] [dict get $outputs $name]
    if {$function eq "DFF"} { set flop $inst }
    dict set placed $name [centre [$inst getBBox]]
    lappend spare_rows [list [$inst getName] [[$inst getMaster] getName] $name $function $inputs]
    puts [format "eco1: %-9s %-6s on %-20s cluster %2d, %.1f um from its anchor" $name $function \
        [$inst getName] $cluster $reach]
}

# The last gates drive the port bank's D pins.
foreach {name bit} $port_bits {
    rewire [[dict get $port_flops $bit] findITerm D] [dict get $outputs $name]
}

# ----------------------------------------------------------------------------
# Expiry flag flip-flop
# ----------------------------------------------------------------------------
# Its clock group, traced up the tree to the group's clock multiplexer
set net [[$flop findITerm CLK] getNet]
set group ""
while {$group eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "eco1: clock net [$net getName] of [$flop getName] has no driver" }
    if {[regexp {^u_test\.g_core_mux\[(\d)\]\.u_mux\.u_mux$} [string map {\\ {}} [$driver getName]] -> group]} break
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
        error "eco1: the clock of [$flop getName] comes from [$driver getName], not a group multiplexer"
    }
    set net [[$driver findITerm A] getNet]
}
if {$group != $eco1_flop_group} {
    error "eco1: [$flop getName] is clocked from group $group, but the patched RTL clocks the flag from group $eco1_flop_group"
}

puts "eco1: [$flop getName] is clocked from group $group"

# The register of the patched RTL that the flip-flop carries, for the
# equivalence check, which pairs registers by name
set file [open $stage_dir/eco1_registers.txt w]
puts $file "[$flop getName] $eco1_flag_register"
close $file

# ----------------------------------------------------------------------------
# Scan stitch
# ----------------------------------------------------------------------------
# The flag's flip-flop goes into the chain of its own shift group, ahead of
# the nearest flip-flop there, whose scan input and enable it takes over.
set flop_point [centre [$flop getBBox]]
set best ""
set best_distance Inf
set file [open $::env(SCAN_FLOPS)]
foreach line [split [read $file] \n] {
    if {[llength $line] != 3} continue
    lassign $line chain clock name
    if {$clock ne "shift_clk$group"} continue
    set here [distance [centre [[find_inst $name] getBBox]] $flop_point]
    if {$here < $best_distance} {
        set best [list $chain $name]
        set best_distance $here
    }
}
close $file
if {$best eq ""} { error "eco1: the stitch plan has no chain on shift_clk$group" }
lassign $best chain next_name
set next [find_inst $next_name]
rewire [$flop findITerm SI] [[$next findITerm SI] getNet]
rewire [$flop findITerm SE] [[$next findITerm SE] getNet]
rewire [$next findITerm SI] [dict get $outputs expired7_n]
puts [format "eco1: scan     chain %d, ahead of %s, %.1f um away" $chain $next_name [um $best_distance]]

set file [open $stage_dir/eco1_scan.txt w]
puts $file "$chain $next_name [$flop getName]"
close $file

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# A net with wiring above the ECO's top layer keeps its wiring, since those
# masks are frozen. The wiring is trimmed back from the pins that left the
# net, and the router joins the new pins to what is left. Every other
# changed net loses its wiring and is routed again.
proc wire_top_level {wire} {
    set top 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}

set top_level [[[ord::get_db_tech] findLayer $eco1_top_layer] getRoutingLevel]
set kept {}
foreach name $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[wire_top_level $wire] > $top_level} {
        lappend kept $net
    } else {
        odb::dbWire_destroy $wire
    }
}

# Each kept net's pins: those that stay, leave or join, with their boxes
proc pin_line {net status iterm} {
    set box [$iterm getBBox]
    return [list [$net getName] $status [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set file [open $stage_dir/eco1_kept.txt w]
puts $file "# net status instance pin x_min y_min x_max y_max (database units)"
foreach net $kept {
    set left {}
    set joined {}
    foreach move [expr {[dict exists $moves [$net getName]] ? [dict get $moves [$net getName]] : {}}] {
        lassign $move status iterm
        if {$status eq "leaves" && [$iterm getNet] ne $net} { lappend left $iterm }
        if {$status eq "joins" && [$iterm getNet] eq $net} { lappend joined $iterm }
    }
    foreach iterm [$net getITerms] {
        puts $file [join [pin_line $net [expr {$iterm in $joined ? "joins" : "stays"}] $iterm]]
    }
    foreach iterm $left { puts $file [join [pin_line $net leaves $iterm]] }
    if {[llength [$net getBTerms]]} { error "eco1: kept net [$net getName] has a port" }
    puts [format "eco1: %s keeps its wiring, %d pins join, %d leave" [$net getName] [llength $joined] [llength $left]]
}
close $file

set file [open $stage_dir/eco1_nets.txt w]
foreach name [lsort $changed] { puts $file [string map {[ \\[ ] \\]} $name] }
close $file

set file [open $stage_dir/eco1_spares.csv w]
puts $file "instance,cell,signal,function,inputs"
foreach row $spare_rows { puts $file [join [lmap field $row { join $field " " }] ,] }
close $file

puts [format "eco1: %d spares used, %d nets to route" [llength $used] [llength $changed]]
save_stage eco1_edit
