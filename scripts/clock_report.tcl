# ============================================================================
# clock_report.tcl: insertion and skew by group and at the ports
# ============================================================================

source $::env(FLOW_LOAD)
open_stage
set ::clock_tree_built 1
read_mode $::env(MODE)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register arrivals
# ----------------------------------------------------------------------------
# A register's latency is taken midway between its early and late rising
# arrival, as the port budgets take it. Its group is the clock mux or divider
# gate found by going up the tree through buffers and clock gates.
proc group_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return [$driver getName]
        }
    }
    return ""
}

set latency [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp $clock_report_registers [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {[llength $clocks] != 1} continue
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set latency [get_full_name $pin] [list [lindex $clocks 0] $time]
    dict lappend groups [list [lindex $clocks 0] [group_of $inst]] $time
}

proc stats {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set file [open $::env(REPORT) w]
puts $file "Clock insertion in mode $::env(MODE), corners [expr {[llength $corners] ? $corners : {slow}}], in ps"
puts $file ""

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
puts $file [format "%-12s %-36s %7s %8s %8s %8s %8s" clock group registers min mean max spread]
foreach key [lsort [dict keys $groups]] {
    lassign $key clock group
    lassign [stats [dict get $groups $key]] count low mean high
    puts $file [format "%-12s %-36s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group $count $low $mean $high \
        [expr {$high - $low}]]
    dict lappend clock_means $clock $mean
    dict lappend clock_all $clock {*}[dict get $groups $key]
}
puts $file ""
dict for {clock means} $clock_means {
    if {[llength $means] < 2} continue
    puts $file [format "%-12s group means spread over %.1f ps" $clock \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# Registers that a port reaches or that reach a port, against the mean of
# all registers of their clock.
puts $file ""
puts $file [format "%-12s %-10s %7s %8s %8s %8s %10s" clock ports registers min mean max "worst off"]
dict for {clock values} $clock_all {
    dict set clock_mean $clock [lindex [stats $values] 2]
}
foreach {label pattern} $clock_report_interfaces {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    set pins [lmap cell $cells { format %s/CLK [get_full_name $cell] }]
    set by_clock [dict create]
    foreach pin [lsort -unique $pins] {
        if {![dict exists $latency $pin]} continue
        lassign [dict get $latency $pin] clock time
        dict lappend by_clock $clock $time
    }
    dict for {clock values} $by_clock {
        lassign [stats $values] count low mean high
        set mean_all [dict get $clock_mean $clock]
        set off [expr {max(abs($high - $mean_all), abs($low - $mean_all))}]
        puts $file [format "%-12s %-10s %7d %8.1f %8.1f %8.1f %10.1f" $clock $label $count $low $mean $high $off]
    }
}
puts $file ""
dict for {clock mean} $clock_mean {
    puts $file [format "%-12s mean of all registers %.1f ps" $clock $mean]
}
close $file
