# ============================================================================
# load.tcl: kit views, settings and stage hand-over
# ============================================================================

foreach settings $::env(SETTINGS) { source $settings }

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement times the slow corner alone. Later stages name their corners in
# CORNERS; the macros have one typical view, read at every corner.
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        set cell_libs [dict get {slow CELL_LIBS fast FAST_CELL_LIBS} $corner]
        foreach lib [concat $::env($cell_libs) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
} else {
    set corners {}
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
}

set stage_dir $::env(STAGE_DIR)
set block_name $::env(TOP)

proc open_stage {} {
    if {[info exists ::env(STAGE_DB)]} {
        read_db $::env(STAGE_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
    }
}

proc read_mode {mode} {
    read_sdc constraints/$mode.sdc
    source $::env(KIT)/setRC.tcl
}

# A later mode replaces the constraints of the one before.
proc switch_mode {mode} {
    read_sdc -mode $mode constraints/$mode.sdc
}

proc save_stage {name} {
    write_db  $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# Checks whose every line must be understood
proc expect_clean {report text patterns} {
    set file [open $report w]
    puts $file $text
    close $file
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        set known 0
        foreach pattern $patterns {
            if {[regexp -- $pattern $line]} { set known 1; break }
        }
        if {!$known} { error "unexpected line in $report: $line" }
    }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Wires may leave the tracks at the register-file pins, which sit between M5
# tracks; without that, one run kept 31 violations at a bank's pin edge.
#
# The router now and then leaves a few violations at register-file pins that
# lie level with or 24 nm from one of the macro's M4 supply bars, which can
# be reached only along M4 from the west. Layout changes moved them from bank
# to bank but none removed them (run r8), so a route that does not close
# gets repair passes: the wires of the nets named in its violations are
# taken out and routed again around the rest, each pass with another seed.
#
# From the second pass on, the nets of the macro's pins within a micron of
# each violation are taken out too, so that a pin beside a supply bar gets
# room: one run kept the same three violations at a register file's pin
# through four passes of its own net alone (run d3).
proc route_violations {report {widen 0}} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
    if {$widen} {
        set block [ord::get_db_block]
        set dbu [$block getDefUnits]
        set reach [expr {round(1.0 * $dbu)}]
        set pattern {inst:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)}
        foreach {match name x1 y1 x2 y2} [regexp -all -inline $pattern $text] {
            set inst [$block findInst [string map {\\ {}} $name]]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set box [$iterm getBBox]
                if {[$box yMax] < round($y1 * $dbu) - $reach || [$box yMin] > round($y2 * $dbu) + $reach} continue
                if {[$box xMax] < round($x1 * $dbu) - $reach || [$box xMin] > round($x2 * $dbu) + $reach} continue
                if {[$net getName] ni $nets} { lappend nets [$net getName] }
            }
        }
    }
    return [list [regexp -all -line {^violation type} $text] $nets]
}

# Edge strips
# The router would run wires and pin patches on the last tracks between the
# pins and the die edge. While it routes, each of its layers carries an
# obstruction as wide as the layer's edge margin along every edge, so that
# every wire and via stays that far inside the die. The pins stand far
# enough inside for the layer's spacing to the strip. The strips are taken
# away again, so that the abstract does not carry them.
proc edge_strips {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set low  [[$tech findLayer $::dr_bottom_layer] getRoutingLevel]
    set high [[$tech findLayer $::dr_top_layer] getRoutingLevel]
    set strips {}
    foreach entry $::fp_edge_margin {
        lassign $entry name number margin
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
        set width [expr {round($margin * [$block getDefUnits])}]
        set x1 [$die xMin]
        set y1 [$die yMin]
        set x2 [$die xMax]
        set y2 [$die yMax]
        foreach box [list [list $x1 $y1 [expr {$x1 + $width}] $y2] [list $x1 $y1 $x2 [expr {$y1 + $width}]] \
                         [list [expr {$x2 - $width}] $y1 $x2 $y2] [list $x1 [expr {$y2 - $width}] $x2 $y2]] {
            lappend strips [odb::dbObstruction_create $block $layer {*}$box]
        }
    }
    return $strips
}

proc route_detailed {report} {
    set strips [edge_strips]
    set options [list -output_drc $report -bottom_routing_layer $::dr_bottom_layer \
        -top_routing_layer $::dr_top_layer -spread_off_track -verbose 1]
    detailed_route {*}$options
    set block [ord::get_db_block]
    for {set pass 1} {$pass <= $::dr_repair_passes} {incr pass} {
        lassign [route_violations $report [expr {$pass > 1}]] count nets
        if {!$count} break
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
            if {$net eq "NULL"} { error "net $name of the router's report not found" }
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "detailed route: repair pass $pass, $count violations, [llength $nets] nets routed again"
        detailed_route {*}$options -or_seed $pass
    }
    lassign [route_violations $report] count nets
    if {$count} { error "$count routing violations left, on $nets" }
    foreach strip $strips { odb::dbObstruction_destroy $strip }
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# Timing by corner, and the cell counts and areas that the runs table keeps
proc write_summary {name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set lines {}
    foreach corner [expr {[llength $::corners] ? $::corners : {{}}}] {
        set scene [expr {$corner eq "" ? {} : [list -scene $corner]}]
        set label [expr {$corner eq "" ? "" : "_$corner"}]
        lappend lines [format "setup_wns%s_ps %.1f" $label [worst_slack -max {*}$scene]]
        lappend lines [format "setup_tns%s_ps %.1f" $label [total_negative_slack -max {*}$scene]]
        lappend lines [format "hold_wns%s_ps %.1f" $label [worst_slack -min {*}$scene]]
        lappend lines [format "hold_tns%s_ps %.1f" $label [total_negative_slack -min {*}$scene]]
    }
    lappend lines [format "setup_failing %d" [sta::endpoint_violation_count max]]
    lappend lines [format "hold_failing %d" [sta::endpoint_violation_count min]]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set spares 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[string match spare_* [$inst getName]]} {
            incr spares
            set cell_area [expr {$cell_area + $area}]
        } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    lappend lines "cells $cells" "spare_cells $spares" [format "cell_area_um2 %.1f" $cell_area] \
        [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    set file [open $::stage_dir/summary_$name.txt w]
    puts $file [join $lines \n]
    close $file
    puts "$name: [join $lines {, }]"
}
