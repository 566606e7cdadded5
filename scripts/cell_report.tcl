# ============================================================================
# cell_report.tcl: cell count, utilization and Vt shares
# ============================================================================

source $::env(FLOW_LOAD)
open_stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Count by kind
# ----------------------------------------------------------------------------
# Fill, decap and tap cells count neither as cells nor as used area.
set counts [dict create cells 0 cell_area 0.0 macros 0 macro_area 0.0 L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        dict incr counts cells
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        dict incr counts [lindex [split $name _] end]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used [expr {[dict get $counts cell_area] + [dict get $counts macro_area]}]
set slvt [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]
set limit $::env(SLVT_LIMIT_PCT)

set file [open $::env(REPORT) w]
puts $file [format "cells             %d" [dict get $counts cells]]
puts $file [format "cell_area_um2     %.1f" [dict get $counts cell_area]]
puts $file [format "macros            %d" [dict get $counts macros]]
puts $file [format "macro_area_um2    %.1f" [dict get $counts macro_area]]
puts $file [format "core_area_um2     %.1f" $core_area]
puts $file [format "utilization_pct   %.1f" [expr {100.0 * $used / $core_area}]]
foreach vt {L R SL} {
    puts $file [format "%-18s%.1f" cells_${vt}_pct [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $file [format "slvt_limit_pct    %.1f" $limit]
close $file

if {$slvt > $limit} { error [format "SLVT share %.1f%% is over %.1f%%" $slvt $limit] }
