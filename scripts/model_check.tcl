# ============================================================================
# model_check.tcl: port slack of the flat block or its model
# ============================================================================

source $::env(FLOW_LOAD)
set corner [lindex $corners 0]
set mode $::env(MODE)
set side $::env(SIDE)
set views_dir $::env(VIEWS_DIR)
set test_clocks {test_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Both sides take the port budgets from the clock's edge at its port. A
# reference pin would need a register inside the model, so ::clock_tree_built
# is left unset. The shift clocks would add the latency of their dividers,
# which the model's clocks lack, so each port delay is marked as holding it.
rename set_input_delay block_input_delay
rename set_output_delay block_output_delay
proc set_input_delay {args} { block_input_delay -source_latency_included {*}$args }
proc set_output_delay {args} { block_output_delay -source_latency_included {*}$args }
if {$side eq "flat"} {
    open_stage
    read_mode $mode
    set_propagated_clock [all_clocks]
    read_spef $views_dir/$block_name.$corner.spef
} else {
    read_lef $views_dir/$block_name.lef
    read_liberty -corner $corner $views_dir/$block_name.$mode.$corner.lib

    # Wrapper with one port for each of the model's, buses kept whole
    set master [[ord::get_db] findMaster $block_name]
    set widths [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[(\d+)\]$} $name -> name bit
        set direction [string tolower [$mterm getIoType]]
        set top [expr {[dict exists $widths $name] ? max([lindex [dict get $widths $name] 1], $bit) : $bit}]
        dict set widths $name [list $direction $top]
    }
    set wrapper ${block_name}_wrapper
    set declarations {}
    set connections {}
    dict for {name shape} $widths {
        lassign $shape direction top
        set range [expr {$top < 0 ? "" : "\[$top:0\] "}]
        lappend declarations "    $direction $range$name;"
        lappend connections "        .$name\($name\)"
    }
    set file [open $::stage_dir/$wrapper.v w]
    puts $file "module $wrapper ([join [dict keys $widths] {, }]);"
    puts $file [join $declarations \n]
    puts $file "    $block_name u_block (\n[join $connections ,\n]\n    );"
    puts $file "endmodule"
    close $file
    read_verilog $::stage_dir/$wrapper.v
    link_design $wrapper

    # The shift clocks are made inside the block, where the model has no
    # pins. Each is put on the model's test_clk pin instead, beside the
    # others, and paths between two of them are cut below.
    rename get_pins block_get_pins
    proc get_pins {args} {
        if {[string match {u_test.u_phase*/Y} [lindex $args end]]} { return [block_get_pins u_block/test_clk] }
        block_get_pins {*}$args
    }
    rename create_generated_clock block_generated_clock
    proc create_generated_clock {args} { block_generated_clock -add -master_clock test_clk {*}$args }
    read_mode $mode
    set_propagated_clock [all_clocks]
    foreach from $test_clocks {
        foreach to $test_clocks {
            if {$from ne $to && [llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
                set_false_path -from [get_clocks $from] -to [get_clocks $to]
            }
        }
    }

    # The model's clock-to-output arcs carry no derate, so the block's own
    # derates stay on, as they will at the top.
}

# ----------------------------------------------------------------------------
# Slack at every port
# ----------------------------------------------------------------------------
# Worst setup and hold slack of the paths through each port, "none" where no
# constrained path passes
proc slack_text {port property} {
    set slack [get_property $port $property]
    expr {$slack eq "INF" || abs($slack) > 1e20 ? "none" : [format %.2f $slack]}
}

set lines {}
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output inout}} continue
    lappend lines [format "%-20s %-6s %10s %10s" [get_full_name $port] [get_property $port direction] \
        [slack_text $port slack_max] [slack_text $port slack_min]]
}
set file [open $::env(REPORT) w]
puts $file [join [lsort -dictionary $lines] \n]
close $file
puts "$side $mode $corner: [llength $lines] ports"
