# ============================================================================
# insertion.tcl: grade, clock insertion at the interfaces, slow corner
# ============================================================================

source flow/g1100/load.tcl
open_stage
set ::clock_tree_built 1

# Shift mode first, for the shift clocks, and the functional mode last
read_mode shift

proc extract {name} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    read_spef $::stage_dir/$name.spef
}
extract inserted

# The trial cells join clock nets whose extracted wires lack them, which the
# timer reports once a net and then estimates; the session extracts again
# once the cells are placed and routed.
suppress_message STA 3192

# ----------------------------------------------------------------------------
# Insertion at the interfaces
# ----------------------------------------------------------------------------
# The chip clocks its registers at the block's interfaces with the
# derivative's insertion, so after the last repair each clock port is
# delayed until the mean arrival at the registers behind its interfaces
# lies nearest the derivative's figures, on extracted wires. The session
# loads the slow corner alone, so that the mean of early and late arrival
# is the clock report's. A delay at the port moves every register of the
# clock alike, so no path inside the block and no port budget changes. It
# comes after routing, because the repairs up to then change the trees by
# some tens of picoseconds, and before the last repair, which then mends
# any hold that a branch delay takes.
proc interface_means {} {
    set means [dict create]
    set ::interface_pins [dict create]
    foreach {label pattern} $::clock_report_interfaces {
        set inputs  [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        set cells {}
        if {[llength $inputs]} { lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells] }
        if {[llength $outputs]} { lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells] }
        foreach name [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL" || ![regexp $::clock_report_registers [[$inst getMaster] getName]]} continue
            set pin [get_pins "$name/CLK"]
            set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
            if {[llength $clocks] != 1} continue
            set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
            dict lappend means "[lindex $clocks 0] $label" $time
            dict lappend ::interface_pins "[lindex $clocks 0] $label" [list $name $time]
        }
    }
    dict map {key values} $means { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }
}

# An interface's aim at SS: d5's mean, moved by the interface's correction
proc aim_of {clock label aim} {
    if {[dict exists $::eco_insertion_corrections "$clock $label"]} {
        return [expr {$aim + [dict get $::eco_insertion_corrections "$clock $label"]}]
    }
    return $aim
}

# Offset of each interface of a port from its aim, and the clock pins of the
# registers behind it that arrive after their interface's mean
proc interface_offsets {port} {
    set means [interface_means]
    set offsets [dict create]
    foreach {clock label aim} [dict get $::eco_insertion_targets $port] {
        if {![dict exists $means "$clock $label"]} { error "no registers of $clock at the $label interface" }
        dict set offsets "$clock $label" [expr {[dict get $means "$clock $label"] - [aim_of $clock $label $aim]}]
    }
    return $offsets
}

# The least and the most offset of a port's interfaces from their aims,
# leaving out any interface listed in skip
proc insertion_offsets {port {skip {}}} {
    set means [interface_means]
    set offsets {}
    foreach {clock label aim} [dict get $::eco_insertion_targets $port] {
        if {"$clock $label" in $skip} continue
        if {![dict exists $means "$clock $label"]} { error "no registers of $clock at the $label interface" }
        lappend offsets [expr {[dict get $means "$clock $label"] - [aim_of $clock $label $aim]}]
    }
    list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

# A buffer that insert_buffer put in, found by the name it was given, and
# the same buffer taken out again
proc inserted {given} {
    set block [ord::get_db_block]
    set inst [$block findInst $given]
    if {$inst ne "NULL"} { return $inst }
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] "${given}*"]
    if {[llength $found] != 1} { error "no single buffer named $given after insert_buffer" }
    $block findInst [lindex $found 0]
}

proc take_out {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach pin [$output getITerms] {
        if {[$pin getInst] eq $buffer} continue
        $pin disconnect
        $pin connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# The buffers that serve the given registers alone, from the one that drives
# their clock pins up to the last whose output net has no other load. Empty
# where the registers hang on more than one net.
proc private_chain {registers} {
    set block [ord::get_db_block]
    set net ""
    foreach register $registers {
        set this [[[$block findInst $register] findITerm CLK] getNet]
        if {$net ne "" && [$this getName] ne [$net getName]} { return {} }
        set net $this
    }
    set owned [lmap register $registers { [$block findInst $register] getName }]
    set chain {}
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            } elseif {[[$pin getInst] getName] ni $owned} {
                return $chain
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $chain }
        lappend chain $driver
        set owned [list [$driver getName]]
        set net [[$driver findITerm A] getNet]
    }
}

# Score of a port's interfaces: the larger offset from the aims
proc port_score {port {skip {}}} {
    lassign [insertion_offsets $port $skip] low high
    expr {max(abs($low), abs($high))}
}

# Score of one interface against the rest of its port: how far its offset
# lies from the mean of the others'. A held port's interfaces take no port
# delay, so each branch aims at its own figure.
proc branch_score {port clock label} {
    set offsets [interface_offsets $port]
    if {$port in $::eco_insertion_held_ports} { return [expr {abs([dict get $offsets "$clock $label"])}] }
    set others [lmap key [dict keys $offsets] { if {$key eq "$clock $label"} continue; dict get $offsets $key }]
    expr {abs([tcl::mathop::+ {*}$others] / [llength $others] - [dict get $offsets "$clock $label"])}
}

# One delay step: each cell of eco_insertion_cells is put in and timed in
# turn, and the one that lowers the score most stays. A port's step goes on
# its net, a branch's in front of the given clock pins. Returns the cell
# kept, or nothing where every cell would raise the score.
proc put_delay {where cell name} {
    if {[lindex $where 0] eq "port"} {
        set net [[[ord::get_db_block] findBTerm [lindex $where 1]] getNet]
        insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name $name -net_name ${name}_net
        return [list [inserted $name]]
    }
    # The clock pins of a branch may hang on several leaf nets: each net
    # takes a cell of its own.
    set by_net [dict create]
    foreach pin [lindex $where 1] {
        dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
    }
    set buffers {}
    set part 0
    dict for {net pins} $by_net {
        insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -buffer_name ${name}_$part \
            -net_name ${name}_${part}_net
        lappend buffers [inserted ${name}_$part]
        incr part
    }
    return $buffers
}

proc delay_step {where score_command name {cells {}}} {
    if {![llength $cells]} { set cells $::eco_insertion_cells }
    set best [list [{*}$score_command] ""]
    foreach cell $cells {
        set buffers [put_delay $where $cell ${name}_trial]
        set score [{*}$score_command]
        foreach buffer $buffers { take_out $buffer }
        if {$score < [lindex $best 0] - 0.05} { set best [list $score $cell] }
    }
    set cell [lindex $best 1]
    if {$cell eq ""} { return "" }
    put_delay $where $cell $name
    return $cell
}

set file [open $stage_dir/insertion.txt w]
set index 0
set added_cells {}
set held_delays {}

# ----------------------------------------------------------------------------
# Shift clocks above the clock multiplexers
# ----------------------------------------------------------------------------
# The core and AHB trees carry the shift clocks too, behind the clock
# multiplexers. Trees that meet d5's insertion in the functional mode took
# the shift clocks 52 to 110 ps earlier than d5's in run g8 (clock report
# in shift mode), so each multiplexer's shift input takes delay cells,
# step by step, until its group's mean in shift mode lies nearest d5's.
# The functional path through the multiplexer is left as it is.

# Register clock pins below a multiplexer, through buffers and clock gates
proc group_pins {mux} {
    set block [ord::get_db_block]
    set pins {}
    set front [list [[[$block findInst $mux] findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master] || [string match ICG* $master]} {
                    set out [$inst findITerm [expr {[string match BUF* $master] ? "Y" : "GCLK"}]]
                    if {[$out getNet] ne "NULL"} { lappend next [$out getNet] }
                } elseif {[regexp $::clock_report_registers $master]} {
                    set clock_pin [get_pins "[$inst getName]/CLK"]
                    if {[llength [get_property $clock_pin clocks]] == 1} { lappend pins $clock_pin }
                }
            }
        }
        set front $next
    }
    return $pins
}

# The latest falling arrival at a clock pin less its latest rising one. The
# falling edge's own time is in both the lag and the lag it is compared with,
# so it cancels.
proc fall_lag {pin} {
    expr {[get_property $pin arrival_max_fall] - [get_property $pin arrival_max_rise]}
}

proc mean_lag {pins} {
    expr {[tcl::mathop::+ {*}[lmap pin $pins { fall_lag $pin }]] / [llength $pins]}
}

# Delays on the test clocks are scored on both edges: the distance of the
# rising arrival from its aim, and as much again for each picosecond that
# the fall lags the rise by more than before the first step. Chains of
# BUFx4 lengthen the fall about a fifth more than the rise at SS, and the
# views' latest clock tree paths are the falling ones.
proc group_score {pins aim lag} {
    set times [lmap pin $pins {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2} }]
    expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $aim) + abs([mean_lag $pins] - $lag)}
}

proc mean_offset {pins aim} {
    set times [lmap pin $pins {
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2} }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times] - $aim}
}

# Distance of registers' mean arrival from a goal, with the growth of their
# fall lag
proc goal_score {pins goal lag} {
    set objects [get_pins $pins]
    set times [lmap object $objects {
        expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2} }]
    expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $goal) + abs([mean_lag $objects] - $lag)}
}

# Clock buffers of a port's tree by depth, from the port down, counting
# only buffers: the clock multiplexers and the divider are passed through.
proc tree_levels {port} {
    set block [ord::get_db_block]
    set levels {}
    set front [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $front]} {
        set level {}
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    lappend level $inst
                    lappend next [[$inst findITerm Y] getNet]
                } elseif {[regexp {^(AO22|AND|OR|INV)} $master] && ![string match clock_branch_* [$inst getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        if {[llength $level]} { lappend levels $level }
        set front $next
    }
    return $levels
}

# A level of buffers in another flavour
proc swap_level {level flavour} {
    foreach inst $level {
        set name [[$inst getMaster] getName]
        set other [regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour"]
        $inst swapMaster [[ord::get_db] findMaster $other]
    }
}

foreach {mux aim} $eco_shift_targets {
    set pins [group_pins $mux]
    if {![llength $pins]} { error "no registers below $mux in shift mode" }
    set input ""
    foreach iterm [[[ord::get_db_block] findInst $mux] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins "$mux/[[$iterm getMTerm] getName]"]
        foreach clock [get_property $pin clocks] {
            if {[string match shift_clk* [get_full_name $clock]]} { set input "$mux/[[$iterm getMTerm] getName]" }
        }
    }
    if {$input eq ""} { error "no shift clock at an input of $mux" }
    set before [mean_offset $pins $aim]
    set lag [mean_lag $pins]
    set cells {}
    while {[llength $cells] < $eco_insertion_buffers} {
        set cell [delay_step [list pins [list $input]] [list group_score $pins $aim $lag] clock_shift_buffer_$index \
            $eco_balanced_cells]
        if {$cell eq ""} break
        lappend cells $cell
        incr index
    }
    lappend added_cells {*}$cells
    puts $file [format "%-36s shift input: %s, %d registers %.1f ps from d5's mean before, %.1f after, fall lag %+.1f ps, unrouted" \
        $mux [expr {[llength $cells] ? $cells : "none"}] [llength $pins] $before [mean_offset $pins $aim] \
        [expr {[mean_lag $pins] - $lag}]]
}

switch_mode func

# Early macro clocks
# The buffer that drives each listed macro's clock pin takes the SLVT
# flavour, in place, so that the macro launches earlier. Its footprint is
# the same, so no wire changes.
foreach macro $eco_early_macros {
    set inst [[ord::get_db_block] findInst $macro]
    if {$inst eq "NULL"} { error "no macro $macro" }
    set driver ""
    foreach pin [[[$inst findITerm clk] getNet] getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "no clock buffer drives $macro"
    }
    set before [get_property [get_pins $macro/clk] arrival_max_rise]
    swap_level [list $driver] SL
    puts $file [format "%-36s clock buffer %s made SLVT, clock %.1f ps before, %.1f after" \
        $macro [$driver getName] $before [get_property [get_pins $macro/clk] arrival_max_rise]]
}

# Branches first: where the registers of one interface arrive early
# against the other interfaces of their port, which the port delay
# cannot mend, those of them that come at or after their interface's mean
# take a delay of their own on their clock pins (an interface of one
# register takes it on that register).
# A held port's registers are delayed one by one instead, each towards the
# arrival that puts its interface at its aim, so that the interface keeps
# a spread like d5's and the views' latest clock tree path with it. In run
# g8 a shared delay on the later half of the shift_clk0 test registers met
# the mean, and left the latest 34 ps after d5's. Registers hung at the
# root keep their arrival.
foreach {port clock label} $eco_insertion_branches {
    set before [branch_score $port $clock $label]
    interface_means
    set entries [dict get $::interface_pins "$clock $label"]
    set cells {}
    if {$port in $eco_insertion_held_ports} {
        set aim [lindex [lmap {target_clock target_label value} [dict get $eco_insertion_targets $port] {
            if {"$target_clock $target_label" eq "$clock $label"} { set value } else continue }] 0]
        set aim [aim_of $clock $label $aim]
        set fixed {}
        set free {}
        foreach entry $entries {
            set hung 0
            foreach {root_port pattern} $cts_root_registers {
                if {[string match $pattern [lindex $entry 0]]} { set hung 1 }
            }
            if {$hung} { lappend fixed [lindex $entry 1] } else { lappend free [lindex $entry 0] }
        }
        set goal [expr {([llength $entries] * $aim - [tcl::mathop::+ 0.0 {*}$fixed]) / [llength $free]}]
        set pins [lmap register $free { string cat $register /CLK }]
        foreach {chain_port chain_clock chain_label cut} $eco_held_chains {
            if {"$chain_port $chain_clock $chain_label" ne "$port $clock $label"} continue
            set chain [private_chain $free]
            if {[llength $chain] <= $cut} { error "$clock $label registers have [llength $chain] buffers of their own" }
            set lag [mean_lag [get_pins $pins]]
            swap_level $chain SL
            remove_buffers [get_cells [lmap buffer [lrange $chain 0 [expr {$cut - 1}]] { $buffer getName }]]
            lappend added_cells swapped
            set lag_chain [mean_lag [get_pins $pins]]
            set shared {}
            set buffers {}
            while {[llength $shared] < $eco_insertion_buffers} {
                set cell [delay_step [list pins $pins] [list goal_score $pins $goal $lag_chain] clock_branch_buffer_$index \
                    $eco_balanced_cells]
                if {$cell eq ""} break
                lappend shared $cell
                lappend buffers [[inserted clock_branch_buffer_${index}_0] getName]
                incr index
            }
            lappend held_delays $pins $goal $buffers
            lappend cells {*}$shared
            puts $file [format "%-10s %s %s chain of %d buffers made SLVT, lowest %d taken out, shared delay %s, fall lag %+.1f ps, unrouted" \
                $port $clock $label [llength $chain] $cut [expr {[llength $shared] ? $shared : "none"}] \
                [expr {[mean_lag [get_pins $pins]] - $lag}]]
        }
        foreach pin $pins {
            set lag [fall_lag [get_pins $pin]]
            for {set step 0} {$step < $eco_insertion_buffers} {incr step} {
                set cell [delay_step [list pins [list $pin]] [list goal_score [list $pin] $goal $lag] clock_branch_buffer_$index \
                    $eco_balanced_cells]
                if {$cell eq ""} break
                lappend cells $cell
                incr index
            }
        }
    } else {
        set times [lmap entry $entries { lindex $entry 1 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set pins {}
        foreach entry $entries {
            lassign $entry register time
            if {$time >= $mean} { lappend pins "$register/CLK" }
        }
        while {[llength $cells] < $eco_insertion_buffers} {
            set cell [delay_step [list pins $pins] [list branch_score $port $clock $label] clock_branch_buffer_$index]
            if {$cell eq ""} break
            lappend cells $cell
            incr index
        }
    }
    lappend added_cells {*}$cells
    set against [expr {$port in $eco_insertion_held_ports ? "its aim" : "the other interfaces"}]
    puts $file [format "%-10s %s %s branch on %d registers: %s, %.1f ps from %s before, %.1f after" \
        $port $clock $label [llength $pins] [expr {[llength $cells] ? $cells : "none"}] $before $against \
        [branch_score $port $clock $label]]
}

# Where a port's interfaces arrive late, the tree's upper levels, which all
# its registers share, take the SLVT flavour of their buffers level by
# level, as long as that brings the interfaces nearer their aims. An
# interface with a subtree of its own is left to the next step.
# The port's own first buffer keeps its flavour: it alone sees the chip's
# input transition, and the views' clock tree paths follow its slope. In
# run g7 an SLVT root buffer left ahb_hclk's earliest path at 318 ps of
# input transition 14.7 ps short of d5's.
foreach port [dict keys $eco_insertion_targets] {
    if {$port in $eco_insertion_held_ports} continue
    set skip [lmap {subtree_port clock label} $eco_insertion_subtrees {
        if {$subtree_port ne $port} continue
        string cat $clock " " $label
    }]
    lassign [insertion_offsets $port $skip] low high
    set swapped 0
    if {$low + $high > 0} {
        set first $eco_insertion_first_level
        foreach level [lrange [tree_levels $port] $first [expr {$first + $eco_insertion_levels - 1}]] {
            set before [port_score $port $skip]
            set masters [lmap inst $level { [$inst getMaster] getName }]
            swap_level $level SL
            if {[port_score $port $skip] >= $before - 0.05} {
                foreach inst $level master $masters { $inst swapMaster [[ord::get_db] findMaster $master] }
                break
            }
            incr swapped [llength $level]
        }
    }
    puts $file [format "%-10s port: %d tree buffers made SLVT, offsets %.1f to %.1f ps before, %.1f to %.1f ps after" \
        $port $swapped $low $high {*}[insertion_offsets $port $skip]]
    if {$swapped} { lappend added_cells swapped }
}

# Interface subtrees
# Where one interface's registers hang below clock buffers of their own,
# the highest of them and each level below it take the SLVT flavour in
# turn, as long as that brings the interface nearer its aim.
set clock_tree_cells {^(BUF|ICG|AO22|AND|OR|INV)}
proc downstream_registers {net} {
    set registers {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set sink [$pin getInst]
                set master [[$sink getMaster] getName]
                if {[regexp $::clock_report_registers $master]} {
                    lappend registers [$sink getName]
                    continue
                }
                if {![regexp $::clock_tree_cells $master]} continue
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return $registers
}

# The buffers of the next level below a net, through clock gates
proc buffers_below {net} {
    set buffers {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set sink [$pin getInst]
                set master [[$sink getMaster] getName]
                if {[regexp $::clock_report_registers $master]} continue
                if {[string match BUF* $master]} {
                    lappend buffers $sink
                    continue
                }
                if {![regexp $::clock_tree_cells $master]} continue
                foreach out [$sink getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return $buffers
}

proc interface_offset {port clock label} {
    expr {abs([dict get [interface_offsets $port] "$clock $label"])}
}

foreach {port clock label} $eco_insertion_subtrees {
    interface_means
    set block [ord::get_db_block]
    set own [dict create]
    set other [dict create]
    dict for {key entries} $::interface_pins {
        foreach entry $entries {
            set name [[$block findInst [lindex $entry 0]] getName]
            if {$key eq "$clock $label"} { dict set own $name 1 } else { dict set other $name 1 }
        }
    }
    set root ""
    set most 0
    set level [buffers_below [[$block findBTerm $port] getNet]]
    while {[llength $level]} {
        foreach inst $level {
            set count 0
            set mixed 0
            foreach register [downstream_registers [[$inst findITerm Y] getNet]] {
                if {[dict exists $own $register]} { incr count }
                if {[dict exists $other $register]} { set mixed 1 }
            }
            if {!$mixed && $count > $most} {
                set root $inst
                set most $count
            }
        }
        set level [concat {*}[lmap inst $level { buffers_below [[$inst findITerm Y] getNet] }]]
    }
    if {$root eq ""} { error "no clock buffer serves the $clock $label registers alone" }
    set before [dict get [interface_offsets $port] "$clock $label"]
    set swapped 0
    set level [list $root]
    while {[llength $level]} {
        set score [interface_offset $port $clock $label]
        set masters [lmap inst $level { [$inst getMaster] getName }]
        swap_level $level SL
        if {[interface_offset $port $clock $label] >= $score - 0.05} {
            foreach inst $level master $masters { $inst swapMaster [[ord::get_db] findMaster $master] }
            break
        }
        incr swapped [llength $level]
        set level [concat {*}[lmap inst $level { buffers_below [[$inst findITerm Y] getNet] }]]
    }
    puts $file [format "%-10s %s %s subtree below %s (%d of its registers): %d buffers made SLVT, %.1f ps from its aim before, %.1f after" \
        $port $clock $label [$root getName] $most $swapped $before [dict get [interface_offsets $port] "$clock $label"]]
    if {$swapped} { lappend added_cells swapped }
}

foreach port [dict keys $eco_insertion_targets] {
    if {$port in $eco_insertion_held_ports} continue
    lassign [insertion_offsets $port] low high
    set cells {}
    while {[llength $cells] < $eco_insertion_buffers} {
        set cell [delay_step [list port $port] [list port_score $port] clock_delay_buffer_$index]
        if {$cell eq ""} break
        lappend cells $cell
        incr index
    }
    lappend added_cells {*}$cells
    puts $file [format "%-10s port: %s, offsets %.1f to %.1f ps before, %.1f to %.1f ps after, unrouted" \
        $port [expr {[llength $cells] ? $cells : "none"}] $low $high {*}[insertion_offsets $port]]
}

proc route_delays {} {
    remove_fillers
    global_route -start_incremental
    detailed_placement -max_displacement $::dp_max_displacement
    global_route -end_incremental
    filler_placement $::dr_fill_cells
    global_connect
    route_detailed $::stage_dir/route_drc_insertion.rpt
    check_placement -report_file_name $::stage_dir/placement_faults.rpt
    if {[file exists $::stage_dir/placement_faults.rpt]} { error "placement is not legal after the clock delays" }
    extract inserted
}

if {[llength $added_cells]} {
    route_delays

    # Shared delays aimed again on extracted wires
    # A chain of trial cells is timed on unrouted nets, and routed it comes
    # later: the reset registers' eight HB1xp67 came 29 ps after their goal
    # in run g26. The cells nearest the registers are taken out
    # while each brings them nearer their goal.
    set trimmed {}
    foreach {pins goal buffers} $held_delays {
        set objects [get_pins $pins]
        set offset [expr {[tcl::mathop::+ {*}[lmap object $objects {
            expr {([get_property $object arrival_min_rise] + [get_property $object arrival_max_rise]) / 2} }]] \
            / [llength $objects] - $goal}]
        set out 0
        foreach buffer [lreverse $buffers] {
            set step [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
            if {$offset <= $step / 2} break
            lappend trimmed $buffer
            incr out
            set offset [expr {$offset - $step}]
        }
        puts $file [format "held delay: %d of %d cells taken out after routing, %.1f ps from the goal" \
            $out [llength $buffers] $offset]
    }
    if {[llength $trimmed]} {
        remove_buffers [get_cells $trimmed]
        route_delays
    }
    write_summary inserted
}
foreach port [dict keys $eco_insertion_targets] {
    lassign [insertion_offsets $port] low high
    puts $file [format "%-10s offsets %.1f to %.1f ps, extracted" $port $low $high]
    if {max(abs($low), abs($high)) > $eco_insertion_tolerance} {
        puts "eco: $port interfaces lie [format %.1f $low] to [format %.1f $high] ps off the derivative's insertion"
    }
}
close $file

save_stage inserted
