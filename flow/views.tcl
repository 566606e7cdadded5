# ============================================================================
# views.tcl: abstract, timing model, parasitics and constraints
# ============================================================================

source flow/load.tcl
open_stage
set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# The timing model would count the ports' driving cell into every arc, so the
# constraints are read without it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_mode $mode

# The constraints as the layout resolves them, with the port budgets at the
# built tree
write_sdc $stage_dir/$block_name.$mode.sdc

# ----------------------------------------------------------------------------
# Parasitics, timing model and abstract
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    write_spef $stage_dir/$block_name.$corner.spef
    read_spef $stage_dir/$block_name.$corner.spef
    write_timing_model -library_name ${block_name}_$corner $stage_dir/$block_name.$corner.lib
}
if {$mode eq "func" && $corner eq [lindex $views_corners 0]} {
    write_abstract_lef $stage_dir/$block_name.lef
}
