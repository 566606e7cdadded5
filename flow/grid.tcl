# ============================================================================
# grid.tcl: power grid from the rails to the bump straps
# ============================================================================

source flow/load.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set width  [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Strap offsets are set from the die's origin and counted by pdngen from the
# core's edge, which is inset. Straps keep their places on the die.
set core_origin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
if {[[$block getCoreArea] yMin] != [[$block getCoreArea] xMin]} { error "core inset differs in x and y" }
proc from_core {offset pitch} {
    return [expr {fmod(fmod($offset - $::core_origin, $pitch) + $pitch, $pitch)}]
}

add_pdn_stripe -grid core -layer M1 -width $pg_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pg_rail_width -followpins
foreach layer {M5 M6 M7} {
    set strap [set pg_[string tolower $layer]]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [from_core [dict get $strap offset] [dict get $strap pitch]]
}

# Bump straps: VDD and VSS alternate on M8 and M9 at an eighth of the bump
# pitch, at the layers' widest, so that straps of each net pass under every
# bump and the two top layers spread the current between the bumps.
set bump_offset [expr {fmod($pg_bump_pitch / 2 - $pg_strap_offset - $pg_strap_width / 2, $pg_strap_pitch)}]
set bump_spacing [expr {2 * $pg_strap_offset - $pg_strap_width}]
foreach layer {M8 M9} {
    add_pdn_stripe -grid core -layer $layer -width $pg_strap_width -spacing $bump_spacing \
        -pitch $pg_strap_pitch -offset [from_core $bump_offset $pg_strap_pitch]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pg_cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pg_cut_pitch_m8_m9

# Added M7 pairs
# Full-height M7 pairs, with the first strap centred at each x of
# pg_m7_added, carry current from the bump rows to the context banks'
# supply pins where a rail peaks. Each keeps out of every pin channel
# (the halo on a macro's pin side) and pg_m7_pin_clearance beyond it, and
# keeps the core pairs' spacing from them.
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set edge [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
        break
    }
    set box [$inst getBBox]
    if {$edge - [$box xMin] / double($dbu) < [$box xMax] / double($dbu) - $edge} {
        lappend keep_out [list [expr {$edge - $fp_halo - $pg_m7_pin_clearance}] [expr {$edge + $pg_m7_pin_clearance}] [$inst getName]]
    } else {
        lappend keep_out [list [expr {$edge - $pg_m7_pin_clearance}] [expr {$edge + $fp_halo + $pg_m7_pin_clearance}] [$inst getName]]
    }
}
set m7_width   [dict get $pg_m7 width]
set m7_spacing [dict get $pg_m7 spacing]
set m7_pitch   [dict get $pg_m7 pitch]
set m7_offset  [dict get $pg_m7 offset]
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
foreach centre $pg_m7_added {
    set left  [expr {$centre - $m7_width / 2}]
    set right [expr {$left + $m7_pair}]
    set core_left [expr {$m7_offset + floor(($centre - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_width / 2}]
    if {$left < $core_left + $m7_pair + $m7_spacing || $right > $core_left + $m7_pitch - $m7_spacing} {
        error "added M7 pair at x $left to $right um comes within $m7_spacing um of a core pair"
    }
    foreach zone $keep_out {
        lassign $zone low high name
        if {$right > $low && $left < $high} { error "added M7 pair at x $left to $right um enters the pin channel of $name" }
    }
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset [expr {$centre - $core_origin}] -number_of_straps 1
}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run on M4 and are joined by the M5 straps above them.
set halo [lrepeat 4 $pg_macro_halo]

# Context banks
# Where pg_ctx_m5 is set, the context banks take M5 straps of their own,
# denser than the core's, because both rails peak at their supply bars. The
# first pair stands clear of the pin edge.
if {[llength $pg_ctx_m5]} {
    define_pdn_grid -name context -voltage_domains CORE -macro -cells $fp_ctx_master -halo $halo \
        -orient {R0}
    add_pdn_stripe -grid context -layer M5 -width [dict get $pg_ctx_m5 width] \
        -spacing [dict get $pg_ctx_m5 spacing] -pitch [dict get $pg_ctx_m5 pitch] \
        -offset [dict get $pg_ctx_m5 offset]
    add_pdn_connect -grid context -layers {M4 M5}
    add_pdn_connect -grid context -layers {M5 M6}
}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $halo \
    -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}

# M5 clear of the pin channels
# Every macro pin is on M4 at the macro's west or east edge, and the router
# reaches the pins beside the macro's supply bars only along M4 or from M5
# next to the edge. An M5 strap pair 1.5 um from the pins of context bank 3
# left violations there, so core M5 straps are kept out of the channel
# between the rows and each pin edge while pdngen draws the grid.
set channel_obstructions {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        break
    }
    # The channel is the halo, and reaches 0.1 um over the pins.
    set halo [expr {round($fp_halo * $dbu)}]
    set over [expr {round(0.1 * $dbu)}]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x1 [expr {[$box xMin] - $halo}]
        set x2 [expr {[$box xMin] + $over}]
    } else {
        set x1 [expr {[$box xMax] - $over}]
        set x2 [expr {[$box xMax] + $halo}]
    }
    lappend channel_obstructions [odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer M5] \
        $x1 [$box yMin] $x2 [$box yMax]]
}
# Rails that run on past their last M5 strap, as they do in the channels
# beside the macros, get short straps of their own. Without them, cells at
# a row's end beside a bank hung on up to 4 um of rail, and both rails
# peaked there.
source tools/grid_hook.tcl
generate_grid
foreach obstruction $channel_obstructions { odb::dbObstruction_destroy $obstruction }

# M5 and M7 straps clear of the macro pin edges
# Every macro pin is on M4 at the macro's edge. An M7 strap pair over a
# register file's pin edge, with its vias down to the M6 straps, left the
# router no room for the pins beside the macro's supply bars. The M7 offset
# sets the pairs between the pin edges, and this check holds it.
set m7_straps {}
set m5_straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getDX] > [$box getDY]} continue
            set strap [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
                           [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            switch [[$box getTechLayer] getName] {
                M5 { lappend m5_straps $strap }
                M7 { lappend m7_straps $strap }
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        break
    }
    foreach strap $m7_straps {
        lassign $strap left right
        if {$edge > $left - $pg_m7_pin_clearance && $edge < $right + $pg_m7_pin_clearance} {
            error "M7 strap at x $left to $right um lies within $pg_m7_pin_clearance um of the pin edge of [$inst getName]"
        }
    }
    set box [$inst getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top    [expr {[$box yMax] / double($dbu)}]
    if {$edge - [$box xMin] / double($dbu) < [$box xMax] / double($dbu) - $edge} {
        set channel [list [expr {$edge - $fp_halo}] $edge]
    } else {
        set channel [list $edge [expr {$edge + $fp_halo}]]
    }
    foreach strap $m5_straps {
        lassign $strap left right low high
        if {$high <= $bottom || $low >= $top} continue
        if {$right > [lindex $channel 0] && $left < [lindex $channel 1]} {
            error "M5 strap at x $left to $right um lies in the pin channel of [$inst getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Bumps alternate VDD and VSS in a checkerboard at the bump pitch. Each feeds
# every M9 strap of its own net that lies under its pad, as pdngen drew it,
# at several points.
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] > [$box getDY]} continue
            lappend straps($net) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        }
    }
}

set sources(VDD) {}
set sources(VSS) {}
set half_pad [expr {$pg_bump_pad / 2}]
for {set column 0} {($column + 0.5) * $pg_bump_pitch + $half_pad <= $width} {incr column} {
    for {set row 0} {($row + 0.5) * $pg_bump_pitch + $half_pad <= $height} {incr row} {
        set x [expr {($column + 0.5) * $pg_bump_pitch}]
        set y [expr {($row + 0.5) * $pg_bump_pitch}]
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set fed 0
        foreach strap $straps($net) {
            lassign $strap left right
            if {$left < $x - $half_pad || $right > $x + $half_pad} continue
            foreach shift $pg_feed_points {
                lappend sources($net) [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] [expr {$y + $shift}]]
            }
            incr fed
        }
        if {!$fed} { error "no $net strap under the bump at $x $y" }
    }
}
set file [open $stage_dir/power_sources.toml w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join $sources($net) ",\n    "]\n\]"
}
close $file

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    file delete $stage_dir/grid_$net.rpt
    if {[catch {check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt} message]
        || [file exists $stage_dir/grid_$net.rpt]} {
        error "supply $net has unconnected parts: $message"
    }
}

save_stage grid
