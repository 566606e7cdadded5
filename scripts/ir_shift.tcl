# ============================================================================
# ir_shift.tcl: static IR drop of scan shift with random fill
# ============================================================================

source $::env(FLOW_LOAD)

set block_file $::env(IR_DB)
if {[file extension $block_file] eq ".def"} {
    read_def $block_file
} else {
    read_db $block_file
}
read_mode shift

set block [ord::get_db_block]
set report {}
lappend report "Static IR drop, scan shift with random fill" ""
lappend report [format "%-12s %s" database $block_file]

# ----------------------------------------------------------------------------
# Wire resistance and parasitics
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which the grid analysis refuses.
# 0.01 per um is 0.4 ohm a square on the 40 nm minimum width of M9.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    set wires "extracted ($::env(IR_SPEF))"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    set wires "extracted from the routed wires"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement, no wires: the drop is only an estimate"
}
lappend report [format "%-12s %s" parasitics $wires]

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The simulator counts toggles by net, and the power analysis reads them by
# pin, so each net's counts are written again for the pin that drives it in
# the simulated netlist. Instances keep their names from the database to the
# netlist, while a net can be renamed on the way. Ports and macro pins carry
# their net's name and are read from the simulator's own file.
proc saif_name {name} { regsub -all {([^A-Za-z0-9_])} $name {\\\1} }
proc plain_name {name} { string trim [regsub -all {\\(.)} [string trim $name] {\1}] }

set db [ord::get_db]
array set odb_name {}
foreach inst [$block getInsts] { set odb_name([plain_name [$inst getName]]) [$inst getName] }

array set outputs {}
array set driver {}
set cell {}
set file [open $::env(IR_NETLIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$} $line -> master instance line]} {
        if {![info exists outputs($master)]} {
            set outputs($master) {}
            set found [$db findMaster $master]
            if {$found ne "NULL"} {
                foreach mterm [$found getMTerms] {
                    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
                        lappend outputs($master) [$mterm getName]
                    }
                }
            }
        }
        set cell $master
        set inst [plain_name $instance]
    }
    if {$cell eq ""} continue
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $line] {
        if {$pin in $outputs($cell) && [string trim $net] ne ""} {
            set driver([plain_name $net]) [list $inst $pin]
        }
    }
    if {[string match *)\; [string trim $line]]} { set cell {} }
}
close $file

set scope    [split $::env(IR_SCOPE) /]
set path     {}
set in_nets  0
set duration 0
set header   {}
set entries  {}
set nets_read 0
array set annotated {}

set file [open $::env(IR_SAIF)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DIVIDER|TIMESCALE|DURATION)} $line]} {
        lappend header $line
        regexp {^\(DURATION\s+(\d+)\)} $line -> duration
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [plain_name $name]
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} { set in_nets 0 } else { set path [lrange $path 0 end-1] }
    } elseif {$in_nets && $path eq $scope
              && [regexp {^\((\S+)\s+(\(T0.*\))\)$} $line -> name counts]} {
        incr nets_read
        set name [plain_name $name]
        if {![info exists driver($name)]} continue
        lassign $driver($name) inst pin
        if {![info exists odb_name($inst)]} { error "instance $inst of $::env(IR_NETLIST) is not in the database" }
        set inst $odb_name($inst)
        lappend entries "(INSTANCE [saif_name $inst] (PORT ($pin $counts)))"
        set annotated($inst/$pin) 1
    }
}
close $file
if {$duration == 0 || $nets_read == 0} { error "no net activity under $::env(IR_SCOPE) in $::env(IR_SAIF)" }

set file [open $stage_dir/driver_pins.saif w]
puts $file [join $header \n]
foreach level $scope { puts $file "(INSTANCE [saif_name $level]" }
puts $file [join $entries \n]
puts $file "[string repeat ) [llength $scope]])"
close $file

# Every cell output in the database that drives a net must have its counts.
set missing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        if {![info exists annotated($name)]} { lappend missing $name }
    }
}
if {[llength $missing] > 0} {
    error "[llength $missing] cell outputs have no activity, such as [lrange $missing 0 4]"
}

read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
read_saif -scope $::env(IR_SCOPE) $stage_dir/driver_pins.saif
report_activity_annotation > $stage_dir/annotation.rpt
lappend report [format "%-12s %s, %.1f us, %d nets, %d driver pins" activity $::env(IR_SAIF) \
                    [expr {$duration * 1e-6}] $nets_read [llength $entries]]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power > $stage_dir/power.rpt
set total [lindex [sta::design_power [sta::cmd_corner]] 3]

set sram_w [expr {$::env(IR_SRAM_MW) * 1e-3}]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_w
    incr macros
}

# design_power lists internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set macro_w [lindex [sta::design_power [sta::cmd_corner]] 19]
set cells_w [expr {$total - $macro_w}]
lappend report [format "%-12s cells %.2f mW, SRAMs %d x %.2f mW, total %.2f mW" power \
                    [expr {$cells_w * 1e3}] $macros [expr {$sram_w * 1e3}] \
                    [expr {($cells_w + $macros * $sram_w) * 1e3}]]

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
set feeds(VDD) {}
set feeds(VSS) {}
set net {}
set file [open $::env(IR_SOURCES)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} continue
    if {[regexp {^\s*\]} $line]} { set net {}; continue }
    if {$net eq "" || ![regexp {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} continue
    if {$layer ne $::env(IR_FEED_LAYER)} { error "$net feed point on $layer, not $::env(IR_FEED_LAYER)" }
    lappend feeds($net) [list $x $y]
}
close $file
foreach net {VDD VSS} {
    if {[llength $feeds($net)] == 0} { error "no feed point for $net in $::env(IR_SOURCES)" }
}

# ----------------------------------------------------------------------------
# Grid analysis
# ----------------------------------------------------------------------------
set limit_pct $::env(IR_LIMIT_PCT)
lappend report "" [format "%-5s  %7s  %9s  %8s  %9s  %s" rail sources "drop (mV)" "drop (%)" "limit (%)" result]
set failed {}
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $::env(IR_SUPPLY_V) : 0.0}]
    set vsrc $stage_dir/$net.vsrc
    set file [open $vsrc w]
    foreach point $feeds($net) {
        puts $file [format "%.3f, %.3f, %.1f, %.3f" {*}$point $::env(IR_FEED_SIZE) $volts]
    }
    close $file

    sta::with_output_to_variable result {
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $stage_dir/$net.voltage.csv \
            -error_file $stage_dir/$net.errors.rpt
    }
    puts $result
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $result -> drop]
        || ![regexp {Supply voltage\s*:\s*(\S+)\s*V} $result -> supply]} {
        error "no drop reported for $net"
    }
    if {abs($supply - $volts) > 1e-3} { error "$net analysed at $supply V, not at $volts V" }
    set percent [expr {100.0 * $drop / $::env(IR_SUPPLY_V)}]
    set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { lappend failed $net }
    lappend report [format "%-5s  %7d  %9.2f  %8.2f  %9.2f  %s" $net [llength $feeds($net)] \
                        [expr {$drop * 1e3}] $percent $limit_pct $verdict]
}

set file [open $stage_dir/ir_shift.rpt w]
puts $file [join $report \n]
close $file
puts [join $report \n]

if {[llength $failed] > 0} { error "static drop above $limit_pct% on [join $failed { and }]" }
