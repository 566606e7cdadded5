# ============================================================================
# eco.tcl: grade, last repair on the routed database, on extracted parasitics
# ============================================================================

source flow/g1100/load.tcl
open_stage
set ::clock_tree_built 1

# One session a mode, the test modes first and the functional mode last. The
# scan inputs and the chain links between shift trees are timed only in the
# test modes, where the ECO repairs hold alone.
set mode $::env(MODE)
set name [expr {$mode eq "func" ? "eco" : "eco_$mode"}]
read_mode $mode

proc extract {name} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    write_spef $::stage_dir/$name.spef
    read_spef $::stage_dir/$name.spef
}

# ----------------------------------------------------------------------------
# SRAM clock buffers onto strap pairs
# ----------------------------------------------------------------------------
# An SRAM clock buffer draws about 40 uA. The tree stage sets it beside the
# pin edge, where the rails end at the pin channel, which no M5 strap enters,
# so they are fed from one side only. In the derivative that dead end set the
# block's peak drop. The first session moves each buffer onto the nearest
# core strap pair beyond the channel, and places and routes it there.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set m5_straps {}
foreach supply {VDD VSS} {
    foreach wire [[$block findNet $supply] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] > [$box getDY]} continue
            lappend m5_straps [list $supply [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
}
set macro_boxes [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]

proc over_macro {x y} {
    foreach box $::macro_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# Middle of the nearest VDD and VSS strap pair past edge, going west (-1) or
# east (1), at height y
proc pair_beside {y edge direction} {
    set near ""
    foreach strap $::m5_straps {
        lassign $strap net x low high
        set distance [expr {($x - $edge) * $direction}]
        if {$y < $low || $y > $high || $distance <= 0 || [over_macro $x $y]} continue
        if {$near eq "" || $distance < [lindex $near 0]} { set near [list $distance $x $net] }
    }
    if {$near eq ""} { error "no M5 strap beside the pin edge at $edge" }
    lassign $near distance x net
    set partner ""
    foreach strap $::m5_straps {
        lassign $strap other other_x low high
        if {$other eq $net || $y < $low || $y > $high} continue
        if {$partner eq "" || abs($other_x - $x) < abs($partner - $x)} { set partner $other_x }
    }
    if {$partner eq "" || abs($partner - $x) > $::eco_pair_span * $::dbu} { error "no strap pair beside the pin edge at $edge" }
    expr {($x + $partner) / 2}
}

set hang_moves {}
if {$mode eq "shift"} {
    set halo [expr {round($fp_halo * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match clock_hang_buffer_* [$inst getName]]} continue
        set pin ""
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { set pin $load }
        }
        if {$pin eq ""} continue
        set edges [[$pin getInst] getBBox]
        set box [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set middle [expr {$y + [[$inst getMaster] getHeight] / 2}]
        if {$pin_x - [$edges xMin] < [$edges xMax] - $pin_x} {
            set target [expr {[pair_beside $middle [expr {[$edges xMin] - $halo}] -1] - $width / 2}]
        } else {
            set target [expr {[pair_beside $middle [expr {[$edges xMax] + $halo}] 1] - $width / 2}]
        }
        lappend hang_moves [list $inst $target $y]
    }
}

if {[llength $hang_moves]} {
    remove_fillers
    global_route -start_incremental
    foreach move $hang_moves {
        lassign $move inst x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement $dp_max_displacement
    global_route -end_incremental
    filler_placement $dr_fill_cells
    global_connect
    route_detailed $stage_dir/route_drc.rpt
    check_placement -report_file_name $stage_dir/placement_faults.rpt
    if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal after moving the SRAM clock buffers" }
    foreach move $hang_moves {
        lassign $move inst
        lassign [$inst getLocation] x y
        puts [format "eco: %s at x %.3f y %.3f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

extract ${name}_start
write_summary ${name}_start

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# A round runs only where a few ends fail: the new and resized cells are
# placed, their nets rerouted, and the rows filled again. Many failing ends
# are for the placement and the tree to mend, not for an ECO.
# Setup is repaired in the functional mode and hold in every mode to a
# margin at the flow's extraction, which sign-off reads about 10 ps better
# for setup and 2 ps worse for hold at FF (run r8).
set setup_failing [expr {$mode eq "func" ? [sta::endpoint_violation_count max] : 0}]
set setup_short   [expr {$mode eq "func" && [worst_slack -max] < $eco_setup_margin}]
set hold_failing  [sta::endpoint_violation_count min]
set hold_short    [expr {[worst_slack -min] < $eco_hold_margin}]

# Sign-off also judges slew on the nets that the straps hold constant, such
# as the scan enable tree, which case analysis hides from the count and the
# repair, so the functional session counts and repairs with the straps free.
set straps [get_ports {test_mode test_scan_en test_scan_in[*]}]
proc slew_violations {} {
    unset_case_analysis $::straps
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 $::straps
    return $count
}
set slew_failing  [expr {$mode eq "func" ? [slew_violations] : 0}]

# The forwarded clock is data at its port, which repair_timing leaves alone.
# The tree stage aims its hold in func, where only the test port's registers
# count; in the test modes every group 0 register does, so the ECO puts
# buffers in front of the port until its hold is met with a margin.
set forwarded_failing 0
if {$mode ne "func"} {
    foreach port $cts_forwarded_ports {
        if {[get_property [get_ports $port] slack_min] < $eco_forwarded_hold} { incr forwarded_failing }
    }
}
# Setup repair may take out the buffer that a port got at placement, where
# the port meets a register directly (ahb_hresetn in run g2), and sign-off
# wants a buffer between every port and its logic. Such ports get one back.
set bare_ports {}
if {$mode eq "func"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $cts_forwarded_ports} continue
        set held 0
        foreach pattern $eco_held_ports { if {[string match $pattern [$bterm getName]]} { set held 1 } }
        if {$held} continue
        foreach pin [$net getITerms] {
            if {![regexp {^(BUF|HB|INV)} [[[$pin getInst] getMaster] getName]]} {
                lappend bare_ports [$bterm getName]
                break
            }
        }
    }
}
set failing [expr {$setup_failing + $setup_short + $hold_failing + $hold_short + $slew_failing + $forwarded_failing
    + [llength $bare_ports]}]
if {$failing == 0} {
    puts "eco: nothing to repair"
} elseif {$failing > $eco_max_endpoints} {
    puts "eco: $failing failing ends, over $eco_max_endpoints, left for earlier stages"
} else {
    puts "eco: repairing $setup_failing setup and $hold_failing hold ends and $slew_failing slew or load pins in $mode"
    remove_fillers
    global_route -start_incremental
    foreach port $cts_forwarded_ports {
        for {set added 0} {[get_property [get_ports $port] slack_min] < $eco_forwarded_hold} {incr added} {
            if {$added == $eco_forwarded_limit} { error "hold of $port is not met with $added buffers" }
            set net [[[ord::get_db_block] findBTerm $port] getNet]
            insert_buffer -net [$net getName] -buffer_cell $eco_forwarded_buffer \
                -buffer_name forwarded_hold_buffer -net_name forwarded_hold_net
        }
        if {$added} { puts "eco: $added buffers in front of $port" }
    }
    foreach port $bare_ports {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
        puts "eco: buffer put back at port $port"
    }
    # Rebuffering by the earlier repairs can leave a slew over the limit on
    # extracted wires.
    if {$slew_failing} {
        unset_case_analysis $straps
        repair_design -slew_margin $eco_slew_margin
        set_case_analysis 0 $straps
    }
    if {$hold_failing || $hold_short} { repair_timing -hold -hold_margin $eco_hold_margin }
    if {$setup_failing || $setup_short} { repair_timing -setup -setup_margin $eco_setup_margin }
    detailed_placement -max_displacement $dp_max_displacement
    global_route -end_incremental
    filler_placement $dr_fill_cells
    global_connect
    route_detailed $stage_dir/route_drc.rpt

    check_placement -report_file_name $stage_dir/placement_faults.rpt
    if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal after the ECO" }
    extract $name
    write_summary $name
}

save_stage $name
