# ============================================================================
# detail_route.tcl: fill cells and detailed routing
# ============================================================================

source flow/load.tcl
open_stage
read_guides [file join [file dirname $::env(STAGE_DB)] global.guide]
set ::clock_tree_built 1
read_mode func

# Fillers go in first, so that the router sees every row filled.
filler_placement $dr_fill_cells
global_connect
check_placement -report_file_name $stage_dir/placement_faults.rpt
if {[file exists $stage_dir/placement_faults.rpt]} { error "placement is not legal with fillers" }

# Wires may leave the tracks at the register-file pins, which sit between M5
# tracks. Without that, one run kept 31 violations at a bank's pin edge.
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $dr_bottom_layer \
    -top_routing_layer $dr_top_layer -spread_off_track -verbose 1

# A route that does not close gets further passes: the wires of the nets
# named in its violations are taken out and routed again around the rest,
# each pass with other random choices. The violations left so far sat at the
# register-file pins that lie 24 nm from a supply bar of the macro.
proc route_violations {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
    return [list [regexp -all -line {^violation type} $text] $nets]
}
set block [ord::get_db_block]
for {set pass 1} {$pass <= $dr_repair_passes} {incr pass} {
    lassign [route_violations $stage_dir/route_drc.rpt] count nets
    if {!$count} break
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "net $name of the router's report not found" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "detail_route: pass $pass, $count violations, [llength $nets] nets routed again"
    detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer $dr_bottom_layer \
        -top_routing_layer $dr_top_layer -spread_off_track -or_seed $pass -verbose 1
}
lassign [route_violations $stage_dir/route_drc.rpt] count nets
if {$count} { error "$count routing violations left, on $nets" }

save_stage routed

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $stage_dir/routed.spef
read_spef $stage_dir/routed.spef
write_summary routed
