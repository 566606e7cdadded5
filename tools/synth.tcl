# ============================================================================
# synth.tcl: gate-level synthesis of the block
# ============================================================================
# Called by tools.mk with the design inputs in the environment.

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Standard cells first, so that their units (ps, fF) hold for the session.
foreach lib $::env(SYNTH_CELL_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $threads

# ----------------------------------------------------------------------------
# Sources and register policy
# ----------------------------------------------------------------------------
set defines {}
foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
read_rtl -top $top {*}$defines {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity so that the netlist pairs with the
# RTL in equivalence checking and in the sign-off register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild $::env(SYNTH_REBUILD)

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/timing.rpt
report_estimate -path_count 10 > $out_dir/estimate.rpt
write_register_record -flat $out_dir/registers.txt
write_netlist -flat $out_dir/$top.v
