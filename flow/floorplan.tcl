# ============================================================================
# floorplan.tcl: die, macro rows, keep-out, pins and taps
# ============================================================================

source flow/load.tcl
open_stage
read_mode func

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline was sized at RTL freeze to the starting utilization and aspect
# of the floorplan settings, and is fixed from then on: the chip places this
# outline, so a netlist change moves the utilization, not the die.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } \
    else                   { set cell_area  [expr {$cell_area + $area}] }
}

set ib_lib  [[ord::get_db] findMaster $fp_ib_master]
set ab_lib  [[ord::get_db] findMaster $fp_ab_master]
set ctx_lib [[ord::get_db] findMaster $fp_ctx_master]
foreach {kind master} [list ib $ib_lib ab $ab_lib ctx $ctx_lib] {
    set ${kind}_w [expr {[$master getWidth]  / double($dbu)}]
    set ${kind}_h [expr {[$master getHeight] / double($dbu)}]
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $fp_site]
    if {$found ne "NULL"} { set site $found }
}
set site_w     [expr {[$site getWidth]  / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
# The SRAM pins sit on M4 tracks only where a macro's origin is on the M4
# pitch. A height of whole steps of rows that are also whole M4 pitches keeps
# the north row flush with the die and the band on the rows.
set macro_step [expr {$fp_macro_rows * $row_h}]
set width  $fp_die_width
set height $fp_die_height
foreach {size step} [list $width $site_w $height $macro_step] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "outline $width x $height um is off the grid of $step um"
    }
}

# The north row sets the least width, the two rows and the band the least height.
set min_width  [expr {$fp_north_row_end + $fp_keepout_gap + $fp_keepout}]
set min_height [expr {$ib_h + $ab_h + $ctx_h + 2 * $fp_band_margin}]
if {$width < $min_width || $height < $min_height} {
    error "outline $width x $height um is smaller than the macro rows need ($min_width x $min_height um)"
}

# The core is inset from the die on every side, by whole sites and whole
# pairs of rows, so that the cells keep their tracks and every shape of the
# edge rows, rails, straps and pins stays inside the die.
set inset $fp_core_inset
foreach step [list $site_w [expr {2 * $row_h}]] {
    if {abs($inset / $step - round($inset / $step)) > 1e-6} {
        error "core inset $inset um is off the grid of $step um"
    }
}
set core_width  [expr {$width - 2 * $inset}]
set core_height [expr {$height - 2 * $inset}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $utilization]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]] -site $fp_site
source $::env(KIT)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    return [lsort -dictionary $names]
}

# The macro rows stand a little inside the core edge, by whole M4 pitches,
# so that the SRAM pins stay on the M4 tracks.
set m4_grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
if {abs($fp_macro_inset / $m4_pitch - round($fp_macro_inset / $m4_pitch)) > 1e-6 || $fp_macro_inset < $inset} {
    error "macro inset $fp_macro_inset um is off the M4 pitch or outside the core"
}
set north_y [expr {$height - $fp_macro_inset - $ib_h}]
set south_y $fp_macro_inset

# Instruction banks: two pairs, each facing a shared pin channel, north
set ib_names [instances_of $fp_ib_master]
set pair_gap [expr {$fp_north_row_end - $fp_west_field - 4 * $ib_w - 2 * $fp_ib_channel}]
set x $fp_west_field
foreach name $ib_names orient {MY R0 MY R0} step [list $fp_ib_channel $pair_gap $fp_ib_channel 0] {
    place_macro -macro_name $name -location [list $x $north_y] -orientation $orient -exact
    set x [expr {$x + $ib_w + $step}]
}

# Action banks: one pair facing the decode channel, south
set ab_names [instances_of $fp_ab_master]
set x $fp_west_field
foreach name $ab_names orient {MY R0} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation $orient -exact
    set x [expr {$x + $ab_w + $fp_ab_channel}]
}

# Context banks: a row across the middle of the band, pins west
set ctx_names [instances_of $fp_ctx_master]
set ctx_pitch [expr {$ctx_w + $fp_ctx_gap}]
set ctx_span  [expr {[llength $ctx_names] * $ctx_pitch - $fp_ctx_gap}]
set x [expr {$fp_west_field + ($fp_north_row_end - $fp_west_field - $ctx_span) / 2}]
set y [expr {($south_y + $ab_h + $north_y - $ctx_h) / 2}]
set y [expr {round($y / $macro_step) * $macro_step + $fp_ctx_shift}]
if {abs($fp_ctx_shift / $macro_step - round($fp_ctx_shift / $macro_step)) > 1e-6} {
    error "context row shift $fp_ctx_shift um is off the grid of $macro_step um"
}
foreach name $ctx_names {
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    set x [expr {$x + $ctx_pitch}]
}

# Pins between the vertical tracks
# An SRAM pin is a 24 nm square at the macro's edge, and the register file's
# lie 48 nm apart. Where a track of the vertical layer above ran over them,
# the router dropped vias onto neighbouring pins and left hundreds of spacing
# faults. Each macro moves by less than half a pitch so that its pins lie
# midway between two such tracks and are reached along their own layer.
set above_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $fp_between_layer]]
set above_origin [lindex [$above_grid getGridX] 0]
set above_pitch  [expr {[lindex [$above_grid getGridX] 1] - $above_origin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set box [$iterm getBBox]; break }
    }
    if {$box eq ""} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    set midway [expr {round($above_origin + (round(double($center - $above_origin) / $above_pitch - 0.5) + 0.5) * $above_pitch)}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $midway - $center}] $y
}

# Macros inside the core, apart and fixed
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set die [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-out and channel mouths
# ----------------------------------------------------------------------------
set keepout [list [expr {$width - $fp_keepout}] [expr {$height - $fp_keepout}] $width $height]
create_blockage -region $keepout
set tech [[ord::get_db] getTech]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] x1 y1 x2 y2
foreach layer $fp_keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# No rows under the keep-out, so that no rail or tap is left stranded there
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1} continue
    set site [$row getSite]
    set keep [expr {($x1 - [$box xMin]) / [$site getWidth]}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$keep > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $keep [$site getWidth]
    }
}

# Soft blockages keep the placer's first spread out of the pin channels.
foreach pair {0 2} {
    set left [lindex $ib_names $pair]
    set x1 [expr {[[[$block findInst $left] getBBox] xMax] / double($dbu)}]
    create_blockage -soft -region [list $x1 [expr {$north_y - $fp_mouth_depth}] \
        [expr {$x1 + $fp_ib_channel}] $height]
}
set x1 [expr {[[[$block findInst [lindex $ab_names 0]] getBBox] xMax] / double($dbu)}]
create_blockage -soft -region [list $x1 [expr {$south_y + $ab_h - $fp_mouth_depth}] \
    [expr {$x1 + $fp_ab_channel}] [expr {$south_y + $ab_h + $fp_mouth_depth}]]

# The context banks' pins face west, where their data, the bypass and the
# hold buffers on their inputs meet. Where a strip is set, the first spread
# keeps off it too.
if {$fp_ctx_mouth > 0} {
    foreach name $ctx_names {
        set box [[$block findInst $name] getBBox]
        set x2 [expr {[$box xMin] / double($dbu)}]
        create_blockage -soft -region [list [expr {$x2 - $fp_ctx_mouth}] [expr {[$box yMin] / double($dbu)}] \
            $x2 [expr {[$box yMax] / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] { lappend bits [get_full_name $port] }
    return [lsort -dictionary $bits]
}

# Pins in order along an edge, alternating between two layers on tracks
proc place_edge {names edge from to layers} {
    set tech [[ord::get_db] getTech]
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    foreach layer $layers {
        set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
        set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
        set origin($layer) [expr {[lindex $tracks 0] / double($dbu)}]
        set pitch($layer)  [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    }
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$origin($layer) + round(($along - $origin($layer)) / $pitch($layer)) * $pitch($layer)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $width $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Pins step in from the die edge, far enough that the layer's spacing to the
# router's edge strip of section Detailed routing in load.tcl is kept.
proc inset_pins {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set step [expr {round($::fp_pin_inset * $dbu)}]
    foreach entry $::fp_edge_margin {
        lassign $entry name number margin
        if {$name ni [concat $::fp_pin_layers_we $::fp_pin_layers_sn]} continue
        set spacing [[[[ord::get_db] getTech] findLayer $name] getSpacing]
        if {$step < round($margin * $dbu) + $spacing} {
            error "pin inset $::fp_pin_inset um leaves less than the $name spacing to its edge strip"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set dx 0
                set dy 0
                if {[$box xMin] <= [$die xMin]} { set dx $step }
                if {[$box xMax] >= [$die xMax]} { set dx [expr {-$step}] }
                if {[$box yMin] <= [$die yMin]} { set dy $step }
                if {[$box yMax] >= [$die yMax]} { set dy [expr {-$step}] }
                if {$dx == 0 && $dy == 0} { error "pin [$bterm getName] is not on the die edge" }
                set corners [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                                 [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer {*}$corners
            }
        }
    }
}

# West: hit_hdr[i] beside nxt_hdr[i], controls in the middle
set west_header {}
foreach bit [lsort -integer [lmap name [port_bits hit_hdr*] { scan $name {hit_hdr[%d]} }]] {
    lappend west_header "hit_hdr\[$bit\]" "nxt_hdr\[$bit\]"
}
set west_control [concat [port_bits {hit_valid hit_ready hit_table* hit_index* hit_handle*}] \
                         [port_bits {nxt_valid nxt_table* nxt_handle* nxt_meta*}] \
                         [port_bits {hnd_*}]]
set half [expr {[llength $west_header] / 2}]
set west [concat [lrange $west_header 0 [expr {$half - 1}]] $west_control [lrange $west_header $half end]]
place_edge $west west $fp_pin_margin [expr {$height - $fp_pin_margin}] $fp_pin_layers_we

# East: deparser below the keep-out
set east_header [port_bits dp_hdr*]
set east_control [port_bits {dp_valid dp_handle* dp_drop dp_port* dp_group* dp_queue* dp_stop}]
set half [expr {[llength $east_header] / 2}]
set east [concat [lrange $east_header 0 [expr {$half - 1}]] $east_control [lrange $east_header $half end]]
place_edge $east east $fp_pin_margin [expr {$height - $fp_keepout - $fp_pin_margin}] $fp_pin_layers_we

# South: test pins, clocks and resets west of the action banks, AHB east of them
set south_west [concat [port_bits test_*] [port_bits {core_clk core_rst_n test_clk test_rst_n ahb_hclk ahb_hresetn}]]
set south_east [lsearch -all -inline -not -regexp [port_bits ahb_*] {^ahb_(hclk|hresetn)$}]
set ab_east [expr {[[[$block findInst [lindex $ab_names end]] getBBox] xMax] / double($dbu)}]
place_edge $south_west south $fp_pin_margin [expr {$fp_west_field - $fp_halo}] $fp_pin_layers_sn
place_edge $south_east south [expr {$ab_east + $fp_halo}] [expr {$width - $fp_pin_margin}] $fp_pin_layers_sn
inset_pins

# ----------------------------------------------------------------------------
# Taps, halos and routing layers
# ----------------------------------------------------------------------------
tapcell -distance $fp_tap_distance -tapcell_master $fp_tap_cell -endcap_master $fp_tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo
set_routing_layers -signal $fp_signal_layers -clock $fp_clock_layers

# ----------------------------------------------------------------------------
# Checks and hand-over
# ----------------------------------------------------------------------------
set file [open $stage_dir/floorplan.txt w]
puts $file [format "cell_area_um2 %.2f\nmacro_area_um2 %.2f\ncore_width_um %.3f\ncore_height_um %.3f\nutilization_pct %.2f" \
                $cell_area $macro_area $core_width $core_height $utilization]
close $file

save_stage floorplan
