# ============================================================================
# views.tcl: abstract, timing model, parasitics and constraints
# ============================================================================

source flow/load.tcl
open_stage
set ::clock_tree_built 1
set corner [lindex $corners 0]
set mode $::env(MODE)
set first_corner [expr {$corner eq [lindex $views_corners 0]}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# As the layout resolves them, with the port budgets at the built tree
read_mode $mode
if {$first_corner} { write_sdc $stage_dir/$block_name.$mode.sdc }

# The timing model would count the clock ports' driving cell into every arc,
# so the model's copy of the mode is read again without the drivers.
proc set_driving_cell {args} {}
read_sdc -mode ${mode}_model constraints/$mode.sdc

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------
# The functional session of each corner extracts, and the other modes read
# its file.
set spef $stage_dir/$block_name.$corner.spef
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

write_timing_model -library_name ${block_name}_${mode}_$corner $stage_dir/$block_name.$mode.$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# The first corner's functional session writes it.
if {$mode eq "func" && $first_corner} {
    write_abstract_lef $stage_dir/$block_name.lef
}
