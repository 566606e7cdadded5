# ============================================================================
# detail_place.tcl: grade, repair, legalization and placement checks
# ============================================================================

source flow/g1100/load.tcl
open_stage
read_mode func
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair on placement parasitics
# ----------------------------------------------------------------------------
# Every port that switches gets its own buffer, placed at the pin. A
# forwarded clock gets its buffer from the clock tree stage instead.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set forwarded_buffers {}
foreach port $cts_forwarded_ports {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        if {[$pin isOutputSignal]} { lappend forwarded_buffers [[$pin getInst] getName] }
    }
}
if {[llength $forwarded_buffers] != [llength $cts_forwarded_ports]} {
    error "no port buffer found on $cts_forwarded_ports"
}
remove_buffers {*}$forwarded_buffers

# The scan outputs are constant in the functional mode, which buffer_ports
# leaves out.
foreach port [$block getBTerms] {
    if {![string match test_scan_out* [$port getName]]} continue
    insert_buffer -net [[$port getNet] getName] -buffer_cell $port_buffer \
        -buffer_name scan_out_buffer -net_name scan_out_net
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $rp_setup_margin

# ----------------------------------------------------------------------------
# Spare cells and legalization
# ----------------------------------------------------------------------------
source flow/g1100/spares.tcl

# Clock multiplexers
# The placer puts the five clock multiplexers by their few data nets, which
# left them 40 um west of the derivative's in run g4, and each tree starts
# from its multiplexer. They stand where the derivative's stood, so that
# the trunks from the clock ports are the derivative's: in a trial this
# made the AHB tree 16 ps earlier and left the core trees as they were.
foreach {name x y} $cts_mux_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no clock multiplexer $name" }
    $inst setLocation [expr {round($x * [$block getDefUnits])}] [expr {round($y * [$block getDefUnits])}]
    $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $dp_max_displacement
optimize_mirroring

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal" }

foreach inst [$block getInsts] {
    if {[$inst isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro [$inst getName] is not fixed"
    }
}

# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------
set dbu [$block getDefUnits]
set counts [dict create cells 0 cell_area 0.0 taps 0 spares 0 spare_area 0.0 macros 0 macro_area 0.0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts taps
    } elseif {[string match spare_* [$inst getName]]} {
        dict incr counts spares
        dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
    } else {
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        dict incr counts [lindex [split [$master getName] _] end]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set file [open $stage_dir/cells.txt w]
puts $file [format "cells %d\ncell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f\ntaps %d\nspare_cells %d\nspare_area_um2 %.1f" \
    [dict get $counts cells] [dict get $counts cell_area] [dict get $counts macros] \
    [dict get $counts macro_area] [dict get $counts taps] [dict get $counts spares] [dict get $counts spare_area]]
puts $file [format "core_area_um2 %.1f\nutilization_pct %.1f" $core_area \
    [expr {100 * ([dict get $counts cell_area] + [dict get $counts spare_area] + [dict get $counts macro_area]) / $core_area}]]
foreach vt {L R SL} {
    puts $file [format "cells_%s_pct %.1f" $vt [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
close $file

save_stage placed
write_verilog $stage_dir/$block_name.v
