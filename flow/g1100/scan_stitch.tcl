# ============================================================================
# scan_stitch.tcl: grade, scan chains by location, scan-out gates, enable tree
# ============================================================================

source flow/g1100/load.tcl
open_stage
read_mode shift

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Scan flip-flops by shift clock
# ----------------------------------------------------------------------------
# The shift mode's constraints tell which shift clock reaches each flip-flop,
# so no chain can cross from one shift clock to another.
foreach group [lsearch -all -inline [lmap clock [all_clocks] { get_full_name $clock }] shift_clk*] {
    set members($group) {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks] {
        get_full_name $clock
    }]
    if {[llength $clocks] != 1 || ![info exists members($clocks)]} {
        error "scan flip-flop $name has shift clocks {$clocks}"
    }
    lassign [$inst getLocation] x y
    lappend members($clocks) [list $inst $x $y]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each group is cut into horizontal slices of equal count, and each slice is
# walked column by column, up one column and down the next.
set column [expr {round(10.0 * $dbu)}]
set chains {}
for {set group 0} {$group < $scan_groups} {incr group} {
    set flops [lsort -integer -index 2 $members(shift_clk$group)]
    set count [llength $flops]
    for {set chain 0} {$chain < $scan_chains_per_group} {incr chain} {
        set first [expr {$chain * $count / $scan_chains_per_group}]
        set last  [expr {($chain + 1) * $count / $scan_chains_per_group - 1}]
        set slice {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set band [expr {$x / $column}]
            lappend slice [list $inst $band [expr {$band % 2 ? -$y : $y}]]
        }
        set order [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $slice]] { lindex $flop 0 }]

        # A chain never ends on a synchronizer, whose output would then reach a port.
        set tail [lindex $order end]
        foreach pattern $scan_not_last {
            if {![string match $pattern [$tail getName]]} continue
            for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
                set other [lindex $order $index]
                set free 1
                foreach check $scan_not_last { if {[string match $check [$other getName]]} { set free 0 } }
                if {$free} {
                    set order [lreplace $order $index $index $tail]
                    set order [lreplace $order end end $other]
                    break
                }
            }
        }
        lappend chains [list $group [expr {4 * $group + $chain}] $order]
    }
}

set test_mode [port_net test_mode]
set summary {}
foreach entry $chains {
    lassign $entry group bit order
    set previous [port_net "test_scan_in\[$bit\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }

    # Scan-out gate: the RTL's constant driver of the port goes.
    set out_name "test_scan_out\[$bit\]"
    set out_net [port_net $out_name]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach pin [$driver getITerms] { $pin disconnect }
            odb::dbInst_destroy $driver
        }
    }
    lassign [[[$block findBTerm $out_name] getBBox] xMin] pin_x
    set pin_box [[$block findBTerm $out_name] getBBox]
    set gate [new_cell $scan_gate_cell scan_out_gate_$bit [$pin_box xMin] [expr {round($dbu)}]]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net

    set inverted [expr {[llength $order] % 2}]
    lappend summary [list $bit shift_clk$group [llength $order] $inverted \
                         [lmap inst $order { $inst getName }]]
}

# Constant drivers left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    set loads 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$net getBTerms]]
    }
    if {$loads == 0} {
        foreach pin [$inst getITerms] { $pin disconnect }
        odb::dbInst_destroy $inst
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Leaves serve runs of consecutive flip-flops of one chain, branches serve
# groups of leaves, and the port drives the branches.
proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc drive {buffer insts pin name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$buffer findITerm Y] connect $net
    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
}

set enable [port_net test_scan_en]
set leaves {}
set index 0
foreach entry $chains {
    set order [lindex $entry 2]
    for {set first 0} {$first < [llength $order]} {incr first $scan_enable_leaf} {
        set run [lrange $order $first [expr {$first + $scan_enable_leaf - 1}]]
        set leaf [new_cell $scan_enable_buffer scan_enable_leaf_$index {*}[centroid $run]]
        drive $leaf $run SE scan_enable_leaf_net_$index
        lappend leaves $leaf
        incr index
    }
}
set index 0
for {set first 0} {$first < [llength $leaves]} {incr first $scan_enable_branch} {
    set run [lrange $leaves $first [expr {$first + $scan_enable_branch - 1}]]
    set branch [new_cell $scan_enable_buffer scan_enable_branch_$index {*}[centroid $run]]
    drive $branch $run A scan_enable_branch_net_$index
    [$branch findITerm A] connect $enable
    incr index
}

global_connect

# ----------------------------------------------------------------------------
# Scan definition
# ----------------------------------------------------------------------------
set file [open $stage_dir/scan_chains.json w]
set records {}
foreach chain $summary {
    lassign $chain bit clock length inverted flops
    set names [join [lmap name $flops { format {"%s"} [string map {\\ ""} $name] }] ", "]
    lappend records [format {  {"chain": %d, "scan_in": "test_scan_in[%d]", "scan_out": "test_scan_out[%d]", "clock": "%s", "length": %d, "inverted": %s, "gate": "scan_out_gate_%d", "flops": [%s]}} \
        $bit $bit $bit $clock $length [expr {$inverted ? "true" : "false"}] $bit $names]
}
puts $file "\[\n[join $records ",\n"]\n\]"
close $file

foreach chain $summary {
    lassign $chain bit clock length inverted
    puts [format "scan chain %2d: %-10s %5d flip-flops, %s" $bit $clock $length \
              [expr {$inverted ? "inverted" : "not inverted"}]]
}

save_stage stitched
