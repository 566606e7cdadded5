# ============================================================================
# load.tcl: grade, the derivative's loader with the grade's constraints
# ============================================================================

source flow/load.tcl

# The grade's modes keep the derivative's constraints, with core_clk and its
# bounds at the grade's period.
set sdc_dir constraints/g1100

proc read_mode {mode} {
    read_sdc $::sdc_dir/$mode.sdc
    source $::env(KIT)/setRC.tcl
}

proc switch_mode {mode} {
    read_sdc -mode $mode $::sdc_dir/$mode.sdc
}
