# ============================================================================
# settings.tcl: layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set fp_die_width         164.052
set fp_die_height        259.200
set fp_utilization       0.48
set fp_aspect            1.6
set fp_site              asap7sc7p5t
set fp_core_inset        0.540
set fp_macro_inset       0.576
set fp_pin_inset         0.060
set fp_west_field        35.0
set fp_north_row_end     130.0
set fp_ib_channel        12.0
set fp_ab_channel        30.0
set fp_ctx_gap           12.0
set fp_ctx_channel       10.0
set fp_ctx_mouth         3.0
# The context row stands one eight-row step south of the band's middle:
# the band's north half, with the exit's tag shifter, was the fuller one
# in every global route, and its last tracks of overflow lay there.
set fp_ctx_shift         -2.16
set fp_band_margin       10.0
set fp_keepout           30.0
set fp_keepout_gap       4.0
set fp_halo              2.0
set fp_macro_rows        8
set fp_between_layer     M5
set fp_mouth_depth       12.0
set fp_pin_layers_we     {M4 M6}
set fp_pin_layers_sn     {M5 M7}
set fp_pin_margin        1.0
set fp_tap_distance      25
set fp_tap_cell          TAPCELL_ASAP7_75t_R
set fp_signal_layers     M2-M7
set fp_layer_adjustment  {M2-M4 0.25 M5-M7 0.10}
set fp_clock_layers      M4-M7
set fp_keepout_layers    {M1 M2 M3 M4 M5 M6 M7}

# Shapes keep half the KLayout deck's largest same-layer spacing from the
# die edge, so an abutted block keeps the rule (0 where the deck has none)
set fp_edge_margin       {
    {nwell       1  0.0540}
    {fin         2  0.0175}
    {gate        7  0.0500}
    {dummy       8  0.0000}
    {gcut       10  0.0175}
    {active     11  0.0460}
    {nselect    12  0.0000}
    {pselect    13  0.0000}
    {lig        16  0.0155}
    {lisd       17  0.0135}
    {sdt        88  0.0150}
    {slvt       97  0.0000}
    {lvt        98  0.0000}
    {sramdrc    99  0.0000}
    {sramvt    110  0.0000}
    {LVTN        -  0.0000}
    {LVTP        -  0.0000}
    {RVTN        -  0.0000}
    {RVTP        -  0.0000}
    {SLVTN       -  0.0000}
    {SLVTP       -  0.0000}
    {V0         18  0.0150}
    {M1         19  0.0155}
    {V1         21  0.0150}
    {M2         20  0.0155}
    {V2         25  0.0150}
    {M3         30  0.0155}
    {V3         35  0.0150}
    {M4         40  0.0200}
    {V4         45  0.0165}
    {M5         50  0.0200}
    {V5         55  0.0165}
    {M6         60  0.0200}
    {V6         65  0.0225}
    {M7         70  0.0200}
    {V7         75  0.0225}
    {M8         80  0.5000}
    {V8         85  0.0285}
    {M9         90  0.5000}
    {V9         95  0.0285}
    {Pad        96  0.0000}
    {BOUNDARY  100  0.0000}
    {DIEAREA   235  0.0000}
}

set fp_ib_master         fakeram_256x128
set fp_ab_master         fakeram7_256x256
set fp_ctx_master        fakeregfile_128x64

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pg_rail_width        0.018
set pg_m5                {width 0.12  spacing 0.072 pitch 5.4  offset 0.3}
set pg_m6                {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set pg_m7                {width 0.544 spacing 0.4   pitch 10.8 offset 6.716}
set pg_m7_pin_clearance  0.5
set pg_bump_pitch        50.0
set pg_bump_pad          16.0
set pg_strap_width       2.0
set pg_strap_pitch       6.25
set pg_strap_offset      1.5625
set pg_feed_points       {-6.0 -2.0 2.0 6.0}
set pg_cut_pitch_m6_m7   {0.078 0.078}
set pg_cut_pitch_m8_m9   {0.114 0.114}
set pg_macro_halo        2.0
set pg_ctx_m5            {}
# Added M7 pairs, by the centre of the first strap (um). Release 1.0's VSS
# peaks at the supply pin of context bank 0, which one core pair crosses
# (run r17: 2.25%), and the added pair stands over the bank's east half,
# clear of the pin channels. A pair just east of bank 3, for its VDD pin,
# left that pin's drop as it was (run r18).
set pg_m7_added          {33.716}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_swap            {DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_ DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
                          DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_}
set scan_exclude_clock   test_clk
set scan_not_last        {*sync*}
set scan_groups          4
set scan_chains_per_group 4
set scan_balance         0.05
set scan_gate_cell       AND2x2_ASAP7_75t_R
set scan_enable_buffer   BUFx4_ASAP7_75t_R
set scan_enable_leaf     32
set scan_enable_branch   16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set gp_density           0.60
set gp_seed              1
set dp_max_displacement  {40 10}
set rp_setup_margin      0
set port_buffer          BUFx2_ASAP7_75t_R

# Spare cells: one cluster every spare_pitch um, and more beside the units
# that late fixes are likeliest to touch
set spare_pitch          30.0
set spare_clearance      3.0
set spare_bin            2.0
set spare_grid_reach     4
set spare_unit_reach     10
set spare_unit_apart     10.0
set spare_units          {u_exit u_aset u_goto u_config}
set spare_unit_clusters  2
set spare_tie_cell       TIELOx1_ASAP7_75t_R
set spare_tie_fanout     12
set spare_reach          45.0
# Clusters added where a register lies farther than this from every one
# (um), at most spare_fill_limit of them; none where it is empty
set spare_fill_reach     {}
set spare_fill_limit     6
set spare_share_min      0.008
set spare_share_max      0.015
set spare_cells          {INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 BUFx4_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1
                          AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1
                          AO22x1_ASAP7_75t_R 1 XOR2x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1 TIEHIx1_ASAP7_75t_R 1
                          TIELOx1_ASAP7_75t_R 1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_wire_layer       M5
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
                          BUFx16f_ASAP7_75t_L}
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set cts_max_skew         25
set cts_max_slew         50
set cts_cluster_size     24
set cts_ndr              root_only
set cts_register_pattern SDFH*
set cts_macro_clock_pins {clk rclk wclk}
set cts_forwarded_ports  {test_phase}
set cts_hang_buffer      BUFx8_ASAP7_75t_L
set cts_hang_gap         2.5
set cts_hang_trials      8
set cts_hang_passes      2
set cts_forwarded_hold   25
set cts_forwarded_buffer BUFx4_ASAP7_75t_R
set cts_sequential       {^(SDF|DFF|DHL|DLL|ICG)}
set cts_port_patterns    {hit_* nxt_* hnd_* dp_* ahb_*}
set cts_port_exclude     {ahb_hclk}
set cts_port_window      20
set cts_port_reach       60
set cts_port_leaf_sinks  32

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------
set cr_setup_margin      40
set cr_hold_margin       10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set gr_iterations        50
set gr_setup_margin      5
set gr_hold_margin       5
# Share of the nets that the last route, after repair, routes by timing.
# The first route goes without timing. Run r16 kept 2 tracks of overflow
# with both routes timed and none with this one; with neither timed it kept
# none, but detailed routing left 3 violations at a pin of context bank 3.
set gr_last_critical     10

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set dr_fill_cells        {DECAPx*_ASAP7_75t_L DECAPx*_ASAP7_75t_R DECAPx*_ASAP7_75t_SL
                          FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
set dr_bottom_layer      M2
set dr_top_layer         M7
set dr_repair_passes     4

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
set clock_report_registers {^(SDFH|DFFH)}
set clock_report_interfaces {west {hit_* nxt_* hnd_*} east dp_* ahb ahb_* test test_*}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_max_endpoints    200
set eco_setup_margin     60
set eco_hold_margin      14
set eco_slew_margin      5
set eco_forwarded_hold   20
set eco_forwarded_buffer BUFx2_ASAP7_75t_R
set eco_forwarded_limit  12
set eco_pair_span        0.5

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set views_corners        {slow fast}
set views_keepout_free   {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7}
