# ============================================================================
# ir_shift.tcl: static IR drop of scan shift with random fill
# ============================================================================

source flow/load.tcl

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
# pin, so each net's counts are written again for its driving pin. Ports and
# macro pins already carry the net's name and are read from the first file.
proc saif_name {name} { regsub -all {([^A-Za-z0-9_])} $name {\\\1} }

set scope    [split $::env(IR_SCOPE) /]
set path     {}
set in_nets  0
set duration 0
set header   {}
set entries  {}
set nets_read    0
set nets_missing 0
array set driven {}

set file [open $::env(IR_SAIF)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DIVIDER|TIMESCALE|DURATION)} $line]} {
        lappend header $line
        regexp {^\(DURATION\s+(\d+)\)} $line -> duration
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [regsub -all {\\(.)} $name {\1}]
    } elseif {$line eq "(NET"} {
        set in_nets 1
    } elseif {$line eq ")"} {
        if {$in_nets} { set in_nets 0 } else { set path [lrange $path 0 end-1] }
    } elseif {$in_nets && $path eq $scope
              && [regexp {^\((\S+)\s+(\(T0.*\))\)$} $line -> name counts]} {
        incr nets_read
        set net [$block findNet [regsub -all {\\(.)} $name {\1}]]
        if {$net eq "NULL"} { incr nets_missing; continue }
        set driven([$net getName]) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set instance [saif_name [[$iterm getInst] getName]]
            lappend entries "(INSTANCE $instance (PORT ([[$iterm getMTerm] getName] $counts)))"
        }
    }
}
close $file

set file [open $stage_dir/driver_pins.saif w]
puts $file [join $header \n]
foreach level $scope { puts $file "(INSTANCE [saif_name $level]" }
puts $file [join $entries \n]
puts $file "[string repeat ) [llength $scope]])"
close $file

if {$duration == 0 || $nets_read == 0} { error "no net activity under $::env(IR_SCOPE) in $::env(IR_SAIF)" }

# Every net that a cell drives must have been simulated.
set unsimulated 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists driven([$net getName])]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr unsimulated; break }
    }
}
if {$unsimulated > 0 || $nets_missing > 0} {
    error "$unsimulated driven nets have no activity and $nets_missing simulated nets are not in the database"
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
