# ============================================================================
# congestion_map.tcl: gcell usage and capacity after global route
# ============================================================================

source $::env(FLOW_LOAD)
open_stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Gcell grid of the saved routes
# ----------------------------------------------------------------------------
# Global routing leaves its last congestion map in the database, so the map
# is that of the routes saved with the stage (after repair), and nothing is
# routed again here. Capacity is the layer's tracks across the gcell, and
# usage counts the tracks taken by wires, blockages and the layer adjustment
# together, so a gcell is over capacity where usage exceeds capacity.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "no gcell grid in $::env(STAGE_DB): the stage holds no global routes" }
set columns [$grid getGridX]
set rows    [$grid getGridY]
if {[llength $columns] < 2 || [llength $rows] < 2} { error "gcell grid of $::env(STAGE_DB) is empty" }

set die [$block getDieArea]
lappend columns [$die xMax]
lappend rows [$die yMax]

# Layers outside the routing range have no capacity in any gcell.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set tracks 0
    for {set column 0} {$column < [llength $columns] - 1} {incr column} {
        set tracks [expr {$tracks + [$grid getCapacity $layer $column 0]}]
    }
    if {$tracks > 0} { lappend layers $layer }
}
if {![llength $layers]} { error "gcell grid of $::env(STAGE_DB) has no capacity on any layer" }

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
set header {column row x1_um y1_um x2_um y2_um}
foreach layer $layers {
    lappend header [$layer getName]_capacity [$layer getName]_usage
}

set lines [list [join $header ,]]
foreach layer $layers {
    set name [$layer getName]
    set capacity_sum($name) 0
    set usage_sum($name)    0
    set over_gcells($name)  0
    set over_tracks($name)  0
}
for {set row 0} {$row < [llength $rows] - 1} {incr row} {
    set y1 [expr {[lindex $rows $row] / double($dbu)}]
    set y2 [expr {[lindex $rows [expr {$row + 1}]] / double($dbu)}]
    for {set column 0} {$column < [llength $columns] - 1} {incr column} {
        set x1 [expr {[lindex $columns $column] / double($dbu)}]
        set x2 [expr {[lindex $columns [expr {$column + 1}]] / double($dbu)}]
        set line [list $column $row $x1 $y1 $x2 $y2]
        foreach layer $layers {
            set name [$layer getName]
            set capacity [expr {round([$grid getCapacity $layer $column $row])}]
            set usage    [expr {round([$grid getUsage $layer $column $row])}]
            lappend line $capacity $usage
            incr capacity_sum($name) $capacity
            incr usage_sum($name) $usage
            if {$usage > $capacity} {
                incr over_gcells($name)
                incr over_tracks($name) [expr {$usage - $capacity}]
            }
        }
        lappend lines [join $line ,]
    }
}

set used 0
foreach layer $layers { incr used $usage_sum([$layer getName]) }
if {!$used} { error "gcell grid of $::env(STAGE_DB) has no usage: the stage holds no global routes" }

set file [open $::env(CONGESTION_MAP) w]
puts $file [join $lines \n]
close $file

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------
set overflow 0
puts [format "congestion map: %d x %d gcells, %s" [expr {[llength $columns] - 1}] \
          [expr {[llength $rows] - 1}] $::env(CONGESTION_MAP)]
puts [format "%-6s %10s %10s %7s %14s %15s" layer capacity usage used_pct gcells_over overflow_tracks]
foreach layer $layers {
    set name [$layer getName]
    puts [format "%-6s %10d %10d %7.1f %14d %15d" $name $capacity_sum($name) $usage_sum($name) \
              [expr {100.0 * $usage_sum($name) / $capacity_sum($name)}] $over_gcells($name) $over_tracks($name)]
    incr overflow $over_tracks($name)
}
puts "overflow_tracks $overflow"
