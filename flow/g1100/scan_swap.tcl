# ============================================================================
# scan_swap.tcl: grade, flip-flops to scan flip-flops
# ============================================================================

source flow/g1100/load.tcl
open_stage
read_mode shift

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Swap by master
# ----------------------------------------------------------------------------
# ASAP7's SDFH has only QN, as DFFHQN, so D, CLK and QN keep their nets. Scan
# enable joins test_scan_en now, scan input at stitching.
set enable_net [$block findNet test_scan_en]

# The divider and its reset synchronizer run on the test clock itself. Clocks
# are read for all flip-flops before the first edit, which would time anew.
set plain_masters [dict keys $scan_swap]
set kept {}
set targets {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set plain [lsearch -inline -glob $plain_masters [regsub {[A-Z]+$} $master *]]
    if {$plain eq ""} continue
    set name [$inst getName]
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "name == CLK"]
    set clocks [lmap clock [get_property $clock_pin clocks] { get_full_name $clock }]
    if {$scan_exclude_clock in $clocks} { lappend kept $name } else { lappend targets $inst }
}

foreach inst $targets {
    set master [[$inst getMaster] getName]
    set vt [lindex [split $master _] end]
    set plain [string range $master 0 end-[string length $vt]]
    set new_master [$db findMaster [dict get $scan_swap $plain]$vt]
    if {$new_master eq "NULL"} { error "no scan twin for [$inst getName] ($master)" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
}
set swapped [llength $targets]
puts "scan swap: $swapped flip-flops swapped, [llength $kept] kept: $kept"

# Every remaining plain flip-flop must be one of the excluded ones.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master] && [$inst getName] ni $kept} {
        error "flip-flop [$inst getName] ($master) has no scan twin"
    }
}

global_connect
save_stage scan_swap
