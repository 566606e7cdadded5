# ============================================================================
# load.tcl: kit views, settings and stage hand-over
# ============================================================================

source flow/settings.tcl

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }

set stage_dir $::env(STAGE_DIR)
set block_name $::env(TOP)

proc open_stage {} {
    if {[info exists ::env(STAGE_DB)]} {
        read_db $::env(STAGE_DB)
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(TOP)
    }
}

proc read_mode {mode} {
    read_sdc constraints/$mode.sdc
    source $::env(KIT)/setRC.tcl
}

proc save_stage {name} {
    write_db  $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# Checks whose every line must be understood
proc expect_clean {report text patterns} {
    set file [open $report w]
    puts $file $text
    close $file
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        set known 0
        foreach pattern $patterns {
            if {[regexp -- $pattern $line]} { set known 1; break }
        }
        if {!$known} { error "unexpected line in $report: $line" }
    }
}
