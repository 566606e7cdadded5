# ============================================================================
# settings.tcl: grade at 1.1 GHz, over the derivative's settings
# ============================================================================

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The bumps and M9 stay the derivative's, while the grade draws more current
# through them. Both rails drop most over the context row, so the grid below
# M8 is strengthened there (M8 is at its widest and densest already).
# Context row M6, core offset plus half a pitch
set pg_row_m6            {width 0.288 spacing 0.096 pitch 5.4 offset 3.213}
# Added M7 pairs, by the centre of the first strap (um). They stand midway
# between the core pairs where VDD peaks, over the VSS bump column at x 75,
# and where VSS peaks, east of its last bump column at x 125. Those that
# would enter a pin channel are moved out of it, and bank 3's channel has
# one on each side.
set pg_m7_added          {58.324 66.116 74.548 79.156 87.716 130.916 141.716 152.516}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Highest cell density in the action-list channel below its mouth, percent,
# while the cells spread
set fp_ab_channel_density 60
# Clusters added where a register lies farther than this from every one
# (um), at most spare_fill_limit of them
set spare_fill_reach     40.0
set spare_fill_limit     6
# Spare flip-flops take the net of a core clock group, never the AHB clock's
set spare_clock_sources  u_test.g_core_mux*
# Places of the clock multiplexers in the derivative's final layout (um)
set cts_mux_places       {
    {u_test.g_core_mux\[0\].u_mux.u_mux} 70.740 18.360
    {u_test.g_core_mux\[1\].u_mux.u_mux} 70.470 17.550
    {u_test.g_core_mux\[2\].u_mux.u_mux} 70.740 18.090
    {u_test.g_core_mux\[3\].u_mux.u_mux} 70.578 15.930
    u_test.u_ahb_mux.u_mux             70.524  1.080
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Registers hung on the net of their port's root buffer (port, pattern)
set cts_root_registers   {test_clk u_test.johnson*}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The derivative's mean insertion at each interface (run d5, integration
# notes, section 5), by clock port, and the delay cells that the last
# session puts in front of a port whose registers arrive early
set eco_insertion_targets {
    core_clk {core_clk west 299.2 core_clk east 294.1 core_clk test 300.2}
    ahb_hclk {ahb_hclk ahb 204.1}
    test_clk {test_clk test 349.0 shift_clk0 test 536.0}
}
set eco_insertion_tolerance 10.0
# Corrections to an interface's aim at SS (ps), by clock and interface.
# core_clk's east registers arrive 5 ps later against d5's at FF than at SS
# (run g15: +5.0 ps at SS, +10.2 at FF), and SLVT buffers below their clock
# gate take them about three times as far forward at SS as at FF (g15's
# final layout with the gate's buffer and the level below it in SLVT:
# -11.6 ps at SS, -3.6 at FF). Aimed 6 ps early at SS, they end about as
# far inside the tolerance at both corners. The test port's two registers
# at the test pins (shift_reg[0] and [35]) arrive 10 ps after the port's
# others at FF and with them at SS (run g14: 317.3 and 314.8 ps against
# 305 ps at FF), and set the views' test_clk max rise 11.7 to 14.4 ps
# after d5's at FF, so the port's shift_clk0 interface aimed 5 ps early.
# With balanced delays its latest register's fall came 8.3 ps after the
# views' d5 figure at SS (569.1 ps against 560.8 in run g26), and
# the root buffer adds 4.5 ps more at the largest input transition, so the
# interface aims 8 ps early.
# The test port's four reset registers carry test_clk's latest falling edge,
# which must lie within 566.9 ps at SS and 296.4 ps at FF for the views to
# stay within run g9's offsets from d5's. With their chain in SLVT they end
# nearest both at 498 ps of rising arrival at SS (views' figures, trial on
# run g25's routed database: 561 and 292 ps), 6 ps before the 504 ps that
# meets the test_clk aim, so that interface aims 4 ps early.
set eco_insertion_corrections {
    {core_clk east}    -6.0
    {shift_clk0 test}  -8.0
    {test_clk test}    -4.0
}
# Delay cells in each flavour, so that a step can end nearer its aim. With
# LVT cells alone the test port's shift_clk0 registers ended 7 ps before and
# 10 ps after their goal (run g13), and the latest set the views' test_clk
# max rise 11.6 ps after d5's at SS and 18.3 ps at FF.
set eco_insertion_cells     {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
                             BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_L
                             BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set eco_insertion_buffers   8
# Delay cells of the test clocks, whose fall lags their rise least: at SS
# HB1xp67 adds about as much to either edge and BUFx2 a tenth more to the
# fall, where the BUFx4 that the rising edge alone chose added a fifth more.
set eco_balanced_cells      {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL
                             BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
# Upper tree levels that may take SLVT buffers where a port arrives late,
# from the first below the port's own buffer
set eco_insertion_levels    12
set eco_insertion_first_level 1
# Ports whose net takes no delay: test_clk's divider hangs at its root and
# sets the views' earliest test clock path, which a port delay would move
# (run g7: 44 ps later than d5's with a BUFx8 at the port)
set eco_insertion_held_ports {test_clk}
# test_clk's registers at the test pins are the divider, at the root, and
# four reset registers that the tree balances against the shift clocks, so
# the means of test_clk and shift_clk0 there move against each other from
# run to run. The later registers of either may take a delay of their own
# (port, clock, interface). core_clk's one test register arrives 20 ps
# before its east registers at both corners (run g12, against d5's: -11.1
# and +9.1 ps at SS, -9.3 and +11.5 ps at FF), which no port delay or SLVT
# level can mend, so it takes a branch delay towards the other interfaces.
set eco_insertion_branches  {test_clk test_clk test test_clk shift_clk0 test core_clk core_clk test}
# Held registers on a chain of buffers of their own (port, clock, interface,
# buffers taken out at its foot). The tree builder balanced test_clk's
# four reset registers against the shift clocks with 17 BUFx4 of LVT in a
# row, whose fall lags the rise by 79 ps at SS (run g25: the views' latest
# fall 597.2 ps against d5's 560.8, rise 505.4). The chain takes SLVT, whose
# fall lags least, and its lowest 4 buffers give way to a delay of balanced
# cells, which keeps the ratio of FF to SS delay near the chain's own: with
# SLVT alone the fall met d5's at SS but lay 8 ps late at FF.
set eco_held_chains         {test_clk test_clk test 4}
# Interfaces whose registers hang below clock buffers of their own, which
# may take SLVT level by level (port, clock, interface). core_clk's east
# registers are the port bank's, behind its clock gate.
set eco_insertion_subtrees  {core_clk core_clk east}
# Macros whose clock buffer takes the SLVT flavour. The apply list's read
# into u_apply.u_op4 (class c3) is the grade's worst path, and the apply
# bank's clock comes 64 ps after that register's (run g12: +43.8 ps at
# 0.909 ns), while the paths into the bank keep 165 ps. An SLVT buffer
# takes 8 ps off the bank's clock and brings the class to +52.1 ps.
set eco_early_macros        {u_fetch.u_apply_bank.u_macro}
# The derivative's mean insertion of each clock multiplexer's registers in
# shift mode (run d5's final layout, clock report in shift mode at SS, in
# ps from the test clock's first edge), aimed at by delays on the
# multiplexers' shift inputs
set eco_shift_targets       {
    {u_test.g_core_mux\[0\].u_mux.u_mux}  510.4
    {u_test.g_core_mux\[1\].u_mux.u_mux} 3064.0
    {u_test.g_core_mux\[2\].u_mux.u_mux} 5482.5
    {u_test.g_core_mux\[3\].u_mux.u_mux} 8022.9
    u_test.u_ahb_mux.u_mux              8024.6
}
# Early and late derates of the constraints
set eco_derate_early        0.95
set eco_derate_late         1.05
# Straps and scan inputs, held by case analysis, which keep no port buffer
set eco_held_ports          {test_mode test_scan_en test_scan_in*}
# The insertion stage's delays on the shift inputs of the clock
# multiplexers leave up to 490 hold ends in each test mode (run g10), which
# the last repair mends in that mode's session.
set eco_max_endpoints       600

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# The outline is the derivative's, so a larger synthesis would raise the
# starting utilization: it is held within a point of the derivative's 48.4%.
set fp_start_utilization            48.4
set fp_start_utilization_tolerance  1.0
