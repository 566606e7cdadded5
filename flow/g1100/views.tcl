# ============================================================================
# views.tcl: grade, abstract, timing model, parasitics and constraints
# ============================================================================

source flow/g1100/load.tcl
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
read_sdc -mode ${mode}_model $::sdc_dir/$mode.sdc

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
# Keep-out
# The writer merges the keep-out's routing obstructions with the shapes
# around them. Each obstruction rectangle on a layer that carries nothing
# there loses the keep-out, so that the top level can place and wire in it.
# The check of the views confirms those layers against the layout.
proc cut_rectangle {rect box} {
    lassign $rect x1 y1 x2 y2
    lassign $box bx1 by1 bx2 by2
    if {$x2 <= $bx1 || $bx2 <= $x1 || $y2 <= $by1 || $by2 <= $y1} { return [list $rect] }
    set pieces {}
    if {$x1 < $bx1} { lappend pieces [list $x1 $y1 $bx1 $y2] }
    if {$x2 > $bx2} { lappend pieces [list $bx2 $y1 $x2 $y2] }
    set left  [expr {max($x1, $bx1)}]
    set right [expr {min($x2, $bx2)}]
    if {$y1 < $by1} { lappend pieces [list $left $y1 $right $by1] }
    if {$y2 > $by2} { lappend pieces [list $left $by2 $right $y2] }
    return $pieces
}

# The first corner's functional session writes it.
if {$mode eq "func" && $first_corner} {
    set abstract $stage_dir/$block_name.lef
    write_abstract_lef $abstract

    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set size [expr {round($fp_keepout * $dbu)}]
    set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]

    set file [open $abstract]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set in_obstruction 0
    set layer ""
    set cut 0
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            OBS   { set in_obstruction 1 }
            END   { set in_obstruction 0 }
            LAYER { set layer [lindex $words 1] }
        }
        if {!$in_obstruction || $layer ni $views_keepout_free || [lindex $words 0] ni {RECT POLYGON}} {
            lappend out $line
            continue
        }
        if {[lindex $words 0] eq "POLYGON"} { error "abstract has a polygon on $layer, which the cut can't take" }
        set rect [lmap value [lrange $words 1 4] { expr {round($value * $dbu)} }]
        set pieces [cut_rectangle $rect $keepout]
        if {$pieces eq [list $rect]} {
            lappend out $line
            continue
        }
        incr cut
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach piece $pieces {
            lappend out "${indent}RECT  [join [lmap value $piece { format %.3f [expr {double($value) / $dbu}] }]] ;"
        }
    }
    set file [open $abstract w]
    puts -nonewline $file [join $out \n]
    close $file
    puts "views: keep-out cut out of $cut obstruction rectangles on $views_keepout_free"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The list that an ECO starts from: each spare's cell, lower-left corner and
# orientation, and the clock net of the spare flip-flops.
if {$mode eq "func" && $first_corner} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spares {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set clock ""
        set pin [$inst findITerm CLK]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock [[$pin getNet] getName] }
        lappend spares [list [$inst getName] [[$inst getMaster] getName] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient] $clock]
    }
    if {![llength $spares]} { error "views: no spare cells in the layout" }
    set file [open $stage_dir/$block_name.spares.csv w]
    puts $file "instance,cell,x_um,y_um,orientation,clock_net"
    foreach spare [lsort -dictionary -index 0 $spares] { puts $file [join $spare ,] }
    close $file
    puts "views: [llength $spares] spare cells listed"
}
