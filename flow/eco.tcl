# ============================================================================
# eco.tcl: last repair on the routed database, on extracted parasitics
# ============================================================================

source flow/load.tcl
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
set slew_failing  [expr {$mode eq "func" ? [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] : 0}]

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
set failing [expr {$setup_failing + $setup_short + $hold_failing + $hold_short + $slew_failing + $forwarded_failing}]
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
    # Rebuffering by the earlier repairs can leave a slew over the limit on
    # extracted wires.
    if {$slew_failing} { repair_design -slew_margin $eco_slew_margin }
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
