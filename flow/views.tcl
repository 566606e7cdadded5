# ============================================================================
# views.tcl: abstract, timing model, parasitics and constraints
# ============================================================================

source flow/load.tcl
open_stage
set ::clock_tree_built 1
set corner [lindex $corners 0]

# The timing model would count the ports' driving cell into every arc, so the
# constraints are read without it.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_mode func

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $stage_dir/$block_name.$corner.spef
read_spef $stage_dir/$block_name.$corner.spef
write_timing_model -library_name ${block_name}_$corner $stage_dir/$block_name.$corner.lib

if {$corner ne [lindex $views_corners 0]} return

# ----------------------------------------------------------------------------
# Abstract and constraints
# ----------------------------------------------------------------------------
write_abstract_lef $stage_dir/$block_name.lef

# The constraints as the layout resolves them, the port budgets at the built
# tree. The first new mode replaces the default one, so func goes first.
write_sdc $stage_dir/$block_name.func.sdc
foreach mode $views_modes {
    if {$mode eq "func"} continue
    read_sdc -mode $mode constraints/$mode.sdc
    write_sdc -mode $mode $stage_dir/$block_name.$mode.sdc
}
