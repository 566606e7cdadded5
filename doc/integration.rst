.. ===========================================================================
.. integration.rst: chip integration notes for Sugarbird-AXE
.. ===========================================================================

=================================
Sugarbird-AXE Integration Notes
=================================

Sugarbird-AXE is delivered to the chip as a flat hard block in ASAP7, with
one supply, three clock inputs, a keep-out for the chip's thermal sensor
and process monitor, and a bump pattern that its power grid expects. The
top level places it unrotated, puts its bumps over it, times it with the
Liberty models and tests it through the pins on its south edge.

The block is built in two configurations from the same RTL. Release 1.0's
configuration ``sugarbird_axe`` has four set-field slots and 12 SRAM
macros. The derivative ``sugarbird_axe_s6`` has six slots and 13 macros
and is 12.96 um taller. Ports, pin edges, clocks, constraints and test
access are the same in both, and where a figure differs the derivative's
is given beside release 1.0's. A third configuration,
``sugarbird_axe_s6_eco1``, is the derivative with a functional ECO in its
metal layers, and section 13 gives what differs for it.

Figures measured on a layout or in a run name that run. Release 1.0's
come from run r19 and the derivative's from run d12, and each of the two
layouts passed the whole sign-off. Runs r19 and d12 keep the outline,
pins, macros, keep-out, M8 and M9 of runs r14 and d5, so the figures of
sections 1 to 4.1 are those measured on r14 and d5 and name those runs.
The model check's single-port figures of section 12 were read on runs
r16 and d9 and were not read again.

1. Outline and placement
========================

1.1 Outline
-----------

The origin of the block is its southwest corner. The core, which holds the
rows and cells, is inset 0.54 um from the die on every side, and the pins
stand 0.060 um inside the die edge (section 1.3). The views are written
for R0, and the block is placed in the chip in R0, with no rotation or
mirroring. Its pin edges and bump pattern are described for that
orientation. The table gives the outline of each configuration (runs r14
and d5).

=================  ==========================================  ==========================================
Item               ``sugarbird_axe`` (r14)                     ``sugarbird_axe_s6`` (d5)
=================  ==========================================  ==========================================
Set-field slots    4                                           6
SRAM macros        12                                          13
Die                (0, 0) to (164.052, 259.2) um               (0, 0) to (164.052, 272.16) um
Die area           42,522 um2                                  44,648 um2
Core               (0.54, 0.54) to (163.512, 258.66) um        (0.54, 0.54) to (163.512, 271.62) um
Core size          162.972 x 258.120 um, 42,066 um2            162.972 x 271.080 um, 44,178 um2
Orientation        R0                                          R0
Keep-out           (134.052, 229.2) to (164.052, 259.2) um     (134.052, 242.16) to (164.052, 272.16) um
Cell name          ``sugarbird_axe``                           ``sugarbird_axe``
=================  ==========================================  ==========================================

The views of both configurations carry the cell name ``sugarbird_axe``,
so a chip can hold only one of them. The derivative is not a drop-in
replacement for release 1.0's block. It needs a slot 12.96 um taller, its
keep-out and north macro row lie 12.96 um higher, and its west and east
pins sit at other positions along the edge (section 2). The top level's
floorplan and its routing to the block are therefore redone when the chip
changes configuration.

1.2 Macros
----------

The SRAM macros are fixed in the layout. Their positions are given below
for reference, in block coordinates in um. MY is the mirror about the
vertical axis. The north and south rows stand 0.576 um inside the die
edge. Release 1.0's context row stands one eight-row step (2.16 um) south
of the middle of the header band, and the derivative's stands in its
middle. The placement rules are in the specification, section 10.2. The
table gives release 1.0's 12 macros (run r14).

========================================  ======================  ======  ====================  ====================
Instance                                  Macro                   Orient  Lower left            Upper right
========================================  ======================  ======  ====================  ====================
``u_fetch.g_ib[0].u_bank.u_macro``        ``fakeram_256x128``     MY      (35.024, 174.624)     (51.744, 258.624)
``u_fetch.g_ib[1].u_bank.u_macro``        ``fakeram_256x128``     R0      (63.720, 174.624)     (80.440, 258.624)
``u_fetch.g_ib[2].u_bank.u_macro``        ``fakeram_256x128``     MY      (84.560, 174.624)     (101.280, 258.624)
``u_fetch.g_ib[3].u_bank.u_macro``        ``fakeram_256x128``     R0      (113.304, 174.624)    (130.024, 258.624)
``u_fetch.u_apply_bank.u_macro``          ``fakeram7_256x256``    MY      (35.006, 0.576)       (68.256, 84.576)
``u_fetch.u_write_bank.u_macro``          ``fakeram7_256x256``    R0      (98.232, 0.576)       (131.482, 84.576)
``u_context.g_bank[0].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (27.432, 110.160)     (35.792, 143.760)
``u_context.g_bank[1].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (47.784, 110.160)     (56.144, 143.760)
``u_context.g_bank[2].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (68.136, 110.160)     (76.496, 143.760)
``u_context.g_bank[3].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (88.488, 110.160)     (96.848, 143.760)
``u_context.g_bank[4].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (108.840, 110.160)    (117.200, 143.760)
``u_context.g_bank[5].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (129.240, 110.160)    (137.600, 143.760)
========================================  ======================  ======  ====================  ====================

The derivative keeps the x positions and orientations of the north and
south rows. Its north row stands 12.96 um higher, 0.576 um inside its own
north edge, and its south row is unchanged. Its seven context banks stand
about 12.5 um apart, 8.64 um higher than release 1.0's six. The table
gives the derivative's 13 macros (run d5).

========================================  ======================  ======  ====================  ====================
Instance                                  Macro                   Orient  Lower left            Upper right
========================================  ======================  ======  ====================  ====================
``u_fetch.g_ib[0].u_bank.u_macro``        ``fakeram_256x128``     MY      (35.024, 187.584)     (51.744, 271.584)
``u_fetch.g_ib[1].u_bank.u_macro``        ``fakeram_256x128``     R0      (63.720, 187.584)     (80.440, 271.584)
``u_fetch.g_ib[2].u_bank.u_macro``        ``fakeram_256x128``     MY      (84.560, 187.584)     (101.280, 271.584)
``u_fetch.g_ib[3].u_bank.u_macro``        ``fakeram_256x128``     R0      (113.304, 187.584)    (130.024, 271.584)
``u_fetch.u_apply_bank.u_macro``          ``fakeram7_256x256``    MY      (35.006, 0.576)       (68.256, 84.576)
``u_fetch.u_write_bank.u_macro``          ``fakeram7_256x256``    R0      (98.232, 0.576)       (131.482, 84.576)
``u_context.g_bank[0].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (15.720, 118.800)     (24.080, 152.400)
``u_context.g_bank[1].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (36.600, 118.800)     (44.960, 152.400)
``u_context.g_bank[2].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (57.480, 118.800)     (65.840, 152.400)
``u_context.g_bank[3].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (78.312, 118.800)     (86.672, 152.400)
``u_context.g_bank[4].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (99.192, 118.800)     (107.552, 152.400)
``u_context.g_bank[5].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (120.024, 118.800)    (128.384, 152.400)
``u_context.g_bank[6].u_bank.u_macro``    ``fakeregfile_128x64``  R0      (140.904, 118.800)    (149.264, 152.400)
========================================  ======================  ======  ====================  ====================

1.3 Boundary
------------

Every shape of the layout and of the abstract stays inside the die by at
least half the largest spacing that the flow's KLayout deck asks between
two shapes of its layer (the specification, section 10.4). A neighbouring
block abutted at an edge, and the top level's own shapes along it, may
therefore come up to the same margin from the edge on their side, and the
two sides together keep the deck's spacing. The exception is the top's
wire to each pin, which crosses the edge on the pin's layer and reaches
0.060 um into the block to meet the pin. The margin is 0.5 um on M8 and
M9, half the 1 um that the deck asks next to a wide strap, and at most
54 nm on the other layers (table below).

The table gives what lies nearest to each edge, in um from the edge
(runs r14 and d5). Where the two runs differ, r14's figure comes first.

=============================  ==============  ==============  ======  ==============  ======
Item                           Layers          West            South   East            North
=============================  ==============  ==============  ======  ==============  ======
Signal pins                    M4, M6          0.060                   0.060
Signal pins                    M5, M7                          0.060
Macros and their obstructions  M1 to M4        27.432, 15.720  0.576   26.452, 14.788  0.576
Rows, standard and tap cells   cell outlines   0.540           0.540   0.540           0.540
Rails                          M1, M2          0.540           0.531   0.540           0.531
Straps                         M5              5.640           0.517   1.500           0.517
Straps                         M6              5.640           5.769   1.500           4.359, 1.119
Straps                         M7              6.444           2.688   4.920           1.387, 1.119
Straps                         M8              2.688           2.688   3.114           1.387, 1.847
Straps                         M9              2.688           0.531   3.114           0.531
=============================  ==============  ==============  ======  ==============  ======

The north and south rows of macros stand 0.576 um inside the die, and
their obstructions cover M1 to M4 over the whole macro. The kit's SRAMs
have no layout of their own, so the GDS holds no shapes of them, and the
abstract carries their obstructions. The cells' own layers reach at most
22 nm past the row edge (gate cut at 0.518 um from the south and north
edges). The M9 straps run from 0.531 um above the south edge to 0.531 um
below the north edge, and the M8 straps end at the outer edges of the
outermost M9 straps.

The next table gives the least distance in um of any shape of each layer
from each edge, measured on the GDS's top cell with every cell and via
flattened into it (runs r14 and d5). The margin is the one that the views
step holds, and for the cell layers it is the largest of them (N-well).
The abstract's pins and obstructions on M1 to M9 lie at the same
distances as the GDS's shapes, and it has no shapes on the via layers.
Where the two runs differ, r14's figure comes first.

====================================  ======  ======  ============  ============  ============
Layers                                Margin  West    South         East          North
====================================  ======  ======  ============  ============  ============
Cell layers, N-well to V0             0.054   0.540   0.518         0.540         0.518
M1                                    0.0155  0.540   0.531         0.540         0.531
V1                                    0.015   0.549   0.531         0.549         0.531
M2                                    0.0155  0.067   0.531, 0.450  0.085, 0.049  0.531
V2                                    0.015   0.072   0.531, 0.450  0.090, 0.054  0.531
M3                                    0.0155  0.072   0.091         0.090, 0.054  0.523
V3                                    0.015   0.072   0.096         0.090         0.528
M4                                    0.020   0.060   0.096         0.049         0.528
V4                                    0.0165  0.096   0.096         0.060         0.528
M5                                    0.020   0.096   0.052         0.060         0.517, 0.500
V5                                    0.0165  0.096   0.064         0.108         1.056, 0.512
M6                                    0.020   0.053   0.064         0.060         1.056, 0.512
V6                                    0.0225  0.064   0.064         0.116         1.056, 0.960
M7                                    0.020   0.064   0.053         0.116         1.045, 0.949
V7                                    0.0225  6.466   2.697         4.942         1.396, 1.856
M8                                    0.500   2.688   2.688         3.114         1.387, 1.847
V8                                    0.0285  2.699   2.756         3.125         1.455, 1.915
M9                                    0.500   2.688   0.531         3.114         0.531
====================================  ======  ======  ============  ============  ============

On M2 to M7 the nearest shapes are the router's wires and vias at the
pins, and a few signal wires that run between the core and the die edge,
such as an M2 wire 0.450 um above the south edge and an M3 wire 0.054 um
from the east edge in run d5. The top level therefore keeps its own
margin on every layer along all four edges, and not only beside the pins.

``make views`` runs the boundary check on the abstract and on the GDS's
top cell, and fails on any shape that lies closer to an edge than its
layer's margin. The views of both runs passed it.

2. Pins
=======

The 1,856 signal pins lie on the west, east and south edges, and the
north edge has none. Along each edge the pins alternate between two
layers, and each sits on a track of its layer. Each pin is a rectangle of
the layer's minimum width, 84 nm deep on M4 and M5 and 70 nm deep on M6
and M7, and stands 0.060 um inside the die edge. The top level's wire
reaches it across that gap on the pin's layer. Groups, counts and layers
are the same in both configurations. The table gives each group with its
pin count per layer (runs r14 and d5).

===========  ============================  =====  ==================
Edge         Ports                         Pins   Layers
===========  ============================  =====  ==================
West         ``hit``, ``nxt``, ``hnd``     1,094  M4 (547), M6 (547)
East         ``dp``                        621    M4 (311), M6 (310)
South, west  test, clocks and resets       44     M5 (22), M7 (22)
South, east  AHB, except clock and reset   97     M5 (49), M7 (48)
===========  ============================  =====  ==================

The west and east pins spread over the height of their edge, so in the
taller derivative they lie farther apart and reach higher. The south pins
have the same positions in both. The table gives the extent along the
edge and the spacing, which is the distance in um between neighbouring
pins on one layer (runs r14 and d5).

===========  ==========================  ============  ==========================  ============
Edge         Extent, r14                 Spacing, r14  Extent, d5                  Spacing, d5
===========  ==========================  ============  ==========================  ============
West         y = 1.116 to 258.064 um     0.43 to 0.51  y = 1.116 to 271.056 um     0.45 to 0.53
East         y = 1.164 to 228.012 um     0.70 to 0.77  y = 1.212 to 240.972 um     0.77 to 0.83
South, west  x = 2.064 to 32.656 um      1.34 to 2.75  x = 2.064 to 32.656 um      1.34 to 2.75
South, east  x = 133.644 to 162.876 um   0.58 to 0.64  x = 133.644 to 162.876 um   0.58 to 0.64
===========  ==========================  ============  ==========================  ============

The pins follow these ordering rules in both configurations:

- On the west edge, header bits 0 to 255 come first from the south, then
  the controls of ``hit``, ``nxt`` and ``hnd``, then header bits 256 to
  511. ``hit_hdr[i]`` and ``nxt_hdr[i]`` are neighbours, ``hit_hdr`` on M4
  and ``nxt_hdr`` on M6, so the match engines can keep the same order and
  run the input and output of each header bit side by side.
- On the east edge, ``dp_hdr`` bits 0 to 255 come first from the south,
  then the other ``dp`` ports, then ``dp_hdr`` bits 256 to 511. The east
  pins end below the keep-out.
- On the south edge, the test pins and then the clock and reset pins
  (``ahb_hclk``, ``ahb_hresetn``, ``core_clk``, ``core_rst_n``,
  ``test_clk``, ``test_rst_n``) lie west of the action-list banks, and
  the AHB pins lie east of them.
- Within a group the ports follow their names in dictionary order, and
  bus bits ascend.

3. Keep-out
===========

The 30 x 30 um square at the northeast corner is left to the chip for
its thermal sensor and process monitor, which the top level places and
wires there. Its corners are given in section 1.1 for each configuration.
The block has no cells, rows, taps or fill in it and no signal wiring.
Its layout holds routing obstructions on M1 to M7 over the square, which
keep the router out and are not part of the abstract.

Power straps cross the keep-out on M8 and M9 only. The table gives the
block's metal inside the keep-out, read from the final DEF and GDS of
each run, which is the same in r14 and d5.

=====================  ===============================================  ============
Layers                 Block metal in the keep-out                      Free for top
=====================  ===============================================  ============
M1 to M7, V1 to V6     none                                             yes
V7                     none, the M8 straps lie above it                 clear of M8
M8                     VDD and VSS straps, 5 of each                    no
V8                     via arrays at the strap crossings, 20 per net    no
M9                     VDD straps (4) and VSS straps (5)                no
=====================  ===============================================  ============

The M5, M6 and M7 straps of the block stop at the edges of the
keep-out. The nearest are M7 VSS straps that end 0.072 um south of it
(runs r14 and d5), and the top's shapes along the west and south edges
of the square keep the layer's spacing from these ends.

The abstract LEF leaves M1 to M7 and V1 to V7 free of pins and
obstructions over the keep-out, and shows the M8 and M9 straps there.
``make views`` fails when a pin or an obstruction of the abstract covers
the keep-out on one of the free layers, and it passed on the views of
both runs.

4. Power
========

4.1 Grid and bumps
------------------

The block has one supply, VDD and VSS. Its grid runs from the M1 and M2
rails through straps on M5 to M7 up to the bump straps on M8
(horizontal) and M9 (vertical). The bump straps are 2 um wide and cover
the whole block, the keep-out included, with VDD and VSS alternating
every 3.125 um. M8 and M9 carry power only, and the top level routes no
signal across the block on them.

The grid expects bumps at a 50 um pitch with VDD and VSS in a
checkerboard. Bump centres lie at (25 + 50 i, 25 + 50 j) um in block
coordinates, for all i and j whose 16 um pad fits within the block.
The top level places the block with its origin 25 um west and 25 um
south of a bump centre of the chip's grid, and with a VDD bump at
(25, 25) um. Both outlines hold three columns and five rows, because a
sixth row at y = 275 um would not fit in the derivative either. The
table gives the net of each bump, which is the same in both
configurations.

==========  ==========  ==========  ==========
Centre      x = 25 um   x = 75 um   x = 125 um
==========  ==========  ==========  ==========
y = 225 um  VDD         VSS         VDD
y = 175 um  VSS         VDD         VSS
y = 125 um  VDD         VSS         VDD
y = 75 um   VSS         VDD         VSS
y = 25 um   VDD         VSS         VDD
==========  ==========  ==========  ==========

No bump of the pattern lies over the keep-out. Each pad feeds the M9
straps of its net that lie wholly under it, at four points 2 um and 6 um
either side of the bump centre along the strap. The derivative's extra
height lies north of the top bump row and adds two M8 straps per net but
no feed point. The table gives the straps and feed points as drawn
(runs r14 and d5).

===================================  ==========================  ==========================
Item                                 VDD                         VSS
===================================  ==========================  ==========================
Strap centres on M8 (y), M9 (x)      6.813 + 6.25 k um           3.688 + 6.25 k um
M8 straps, r14 and d5                41 and 43                   41 and 43
M9 straps, both                      25                          26
Straps under each pad                3                           2
Feed points, both                    96                          56
===================================  ==========================  ==========================

Apart from its height, the derivative's grid differs from release 1.0's
at the context banks. Each of its context banks takes four M5 strap pairs
at a 2.16 um pitch over the height of the bank, in place of the one or
two pairs of the core's 5.4 um pitch that cross each bank in release 1.0.
Release 1.0's drop peaks at the context banks (section 4.3), and the
seventh bank adds about 5.5 mW there. The straps are set in the
derivative's own layout settings (``flow/settings_s6.tcl``) and change
nothing that the top level sees. Release 1.0 instead takes one added M7
pair, beside the core pairs, over the east half of context bank 0 (first
strap centred at x 33.716 um), where its VSS peaked.

In both configurations, rails that run on past their last M5 strap, as
they do where a row ends at a macro's halo, get short M5 straps of their
own, so that no cell hangs on a rail fed from one side.

The clock buffer of each SRAM macro stands on a core M5 strap pair, the
nearest beyond its macro's pin channel. These are ``clock_hang_buffer_0``
to ``clock_hang_buffer_11`` in release 1.0 and ``clock_hang_buffer_0`` to
``clock_hang_buffer_12`` in the derivative. No M5 strap enters the pin
channel, and the rails that end there are fed from one side only, so a
buffer beside the pin edge raised the drop around it. The ECO moves each
buffer onto its strap pair, by at most 3.6 um in release 1.0 and 4.5 um
in the derivative, and routes its nets again.

4.2 Power by workload
---------------------

Two workloads were measured. The functional workload is sustained
four-table traffic at one hit per cycle. The sign-off power analysis
takes it over the testbench's 3,000-cycle measurement window of run
``workload``, from 8,415 to 11,414 ns at a 1.0 ns clock, and
``make power-window`` checks that the window holds one hit per cycle
and no other traffic. The shift workload is 1,000 cycles of scan shift
with random fill on the final netlist, taken by the project's shift IR
run. The SRAM power rests on typical-only views and is an estimate in
both. The functional figure uses the kit's Liberty power of the macros,
which is above the specification's estimate (section 11), and the shift
figure uses the specification's estimate of 0.1 mW per macro. The power
of a memory BIST run was not measured. The table gives both workloads in
each configuration (runs r19 and d12).

======================  ====  ===============  ==============  =========  ===============  =========
Workload                Run   Analysis         Corner, supply  Cells      SRAMs, estimate  Total
======================  ====  ===============  ==============  =========  ===============  =========
Functional traffic      r19   sign-off power   TT, 0.70 V      31.17 mW   50.66 mW         81.82 mW
Functional traffic      d12   sign-off power   TT, 0.70 V      32.64 mW   56.22 mW         88.86 mW
Scan shift              r19   shift IR run     SS, 0.63 V      4.91 mW    1.20 mW          6.11 mW
Scan shift              d12   shift IR run     SS, 0.63 V      5.42 mW    1.30 mW          6.72 mW
======================  ====  ===============  ==============  =========  ===============  =========

4.3 Static IR drop
------------------

The drop of each rail was analysed statically from ideal bumps at the
feed points of section 4.1, at the power of section 4.2. The
specification allows 3% per rail at 1.25 times the workload power
(section 11). Static drop scales with current. The block therefore takes
1.25 times its measured drop of that allowance, and the chip's drop up
to the bumps must fit in the rest. At the block's limit of 2.4% at the
simulated power nothing would be left for the chip, and the chip's budget
comes from the measured drop instead.

The table gives the drop of the block, its share at 1.25 times the power
and what is left for the chip on each rail (runs r19 and d12). Percentages
are of the supply of each analysis.

==========================  ====  ====  ==========  =========  =============  =============
Workload                    Run   Rail  Drop        Of supply  At 1.25 times  Left for chip
==========================  ====  ====  ==========  =========  =============  =============
Functional, sign-off        r19   VDD   11.7 mV     1.68%      2.10%          0.90%
Functional, sign-off        r19   VSS   13.3 mV     1.90%      2.38%          0.62%
Functional, sign-off        d12   VDD   9.3 mV      1.33%      1.66%          1.34%
Functional, sign-off        d12   VSS   13.3 mV     1.90%      2.38%          0.62%
Shift, shift IR run         r19   VDD   1.05 mV     0.17%      0.21%          2.79%
Shift, shift IR run         r19   VSS   1.22 mV     0.19%      0.24%          2.76%
Shift, shift IR run         d12   VDD   1.02 mV     0.16%      0.20%          2.80%
Shift, shift IR run         d12   VSS   1.10 mV     0.17%      0.21%          2.79%
==========================  ====  ====  ==========  =========  =============  =============

Release 1.0 leaves the chip 0.90% on VDD and 0.62% on VSS (run r19),
and the derivative 1.34% and 0.62% (run d12). Release 1.1 left 1.07% and
0.55% with release 1.0's configuration, and 1.35% and 1.23% with the
derivative, and release 1.5 left 0.90% and 0.20%, and 1.27% and 0.36%.
Release 1.1's figures were taken over the whole workload run, at lower
power, so the top level checks its budget against the figures above.

Release 1.0's functional drop peaks at the supply pins of its context
banks: on VDD at bank 3 (11.7 mV) and on VSS at bank 0 (13.3 mV) in run
r19. Banks 0, 3 and 4 are each crossed by one core M5 strap pair, and
bank 0 by the added M7 pair of section 4.1. The derivative's context
banks carry the denser M5 straps of section 4.1, and their supply pins
reach 8.4 mV on VDD (bank 3) and 11.2 mV on VSS (bank 0). The derivative
peaks beside the west pins (run d12), on VDD at ``hold13918`` at
(0.9, 78.0) um and on VSS at ``u_input.q[170]$_DFF_P_`` at (1.3, 131.8) um,
53 um and 49 um from the nearest bump of each net, among the hit's input
registers and their buffers. Every SRAM
clock buffer stands on a strap pair (section 4.1), and the largest drop
at one of them is 7.2 mV on VDD and 8.1 mV on VSS in run r19, and
6.8 mV and 9.6 mV in run d12.

The derivative's drop is lower than release 1.0's on both rails,
although its functional power is 7.0 mW higher. The top level keeps its
drop to the block's bumps, at 1.25 times the workload power, within the
last column for the configuration it uses, which is tightest for
functional traffic on VSS in both.

5. Clocks
=========

The block has three clock inputs on the south edge and makes four shift
clocks from ``test_clk``. Both configurations have the same clocks and
constraints. The table gives the clocks as constrained.

================  ========================  ==========  ================================
Clock             Source                    Period      Registers
================  ========================  ==========  ================================
``core_clk``      port                      1.0 ns      pipeline, BIST engine
``ahb_hclk``      port                      4.0 ns      AHB-Lite slave
``test_clk``      port                      2.5 ns      divider
``shift_clk0-3``  divider on ``test_clk``   10.0 ns     all groups in shift and 
                                                        capture, the test register port
================  ========================  ==========  ================================

``ahb_hclk`` is asynchronous to ``core_clk``, and the crossings between
them are synchronized inside the block. ``shift_clkN`` rises ``2.5 N`` ns
after ``shift_clk0``. With ``test_mode`` high, register group ``N`` runs
on ``shift_clkN`` and the AHB registers join group 3. The test register
port runs on ``shift_clk0`` in all modes. All clocks carry an
uncertainty of 30 ps for setup and 8 ps for hold in the constraints, the
sign-off and the views of the block.

The clock report gives the insertion delay from each clock port to the
registers behind each interface's pins, in the functional mode at SS.
The Liberty models carry the insertion of each mode and corner in their
arcs. The mean insertion of the two configurations differs by up to
36.0 ps (``core_clk`` east), so the top level takes the figures of the
configuration it uses. The table gives the insertion in ps of both (runs
r19 and d12). Where the register counts differ, r19's comes first.

==============  ===========  =========  =========  ===============  =========  ===============
Clock           Interface    Registers  Mean, r19  Range, r19       Mean, d12  Range, d12
==============  ===========  =========  =========  ===============  =========  ===============
``core_clk``    west         1,365      304.6      293.8 to 335.9   335.5      317.5 to 365.2
``core_clk``    east         621        305.7      301.2 to 312.9   341.7      337.5 to 348.2
``core_clk``    test         2          308.2      308.1 to 308.2   326.9      326.8 to 326.9
``ahb_hclk``    AHB          332, 331   186.6      180.3 to 191.5   193.7      189.8 to 195.9
``shift_clk0``  test         7          484.2      464.8 to 491.9   501.8      488.8 to 507.1
``test_clk``    test         6          313.7      50.9 to 441.0    327.4      48.1 to 460.8
==============  ===========  =========  =========  ===============  =========  ===============

6. Port timing
==============

Every port is registered at the boundary except ``hnd_take`` (the
interface specification, section 1). The port budgets are given against
the clock edge at the block's port registers, taken at the register
nearest their mean insertion. The top level clocks its registers at
these interfaces with the insertion of section 5 and fits its paths
within the delays below. The maximum input delay is the time the top
level may take from its clock edge to the pin, and the maximum output
delay is the time it may take from the pin to its capturing register.
The minimum delay is 0 on all ports. The budgets are the same in both
configurations, and the sign-off of each run met them in every mode at
SS, TT and FF. The table gives the budgets by interface and mode.

=======================================  ==============  ==============  ==========  ===========
Ports                                    Modes           Clock           Input, max  Output, max
=======================================  ==============  ==============  ==========  ===========
``hit``, ``nxt``, ``hnd``                func, mbist     ``core_clk``    400 ps      400 ps
``dp``                                   func, mbist     ``core_clk``    500 ps      500 ps
``ahb``                                  func, mbist     ``ahb_hclk``    1,800 ps    1,800 ps
``test_scan_*[4N+k]``                    all             ``shift_clkN``  5,000 ps    5,000 ps
``test_tdr_*``, straps, ``test_phase``   all             ``shift_clk0``  5,000 ps    5,000 ps
``nxt_meta``, ``nxt_hdr``                shift, capture  ``shift_clk2``  5,000 ps    5,000 ps
``hit``, ``hnd``, other ``nxt``          shift, capture  ``shift_clk0``  5,000 ps    5,000 ps
``dp``, ``ahb``                          shift, capture  ``shift_clk3``  5,000 ps    5,000 ps
=======================================  ==============  ==============  ==========  ===========

The straps are ``test_mode`` and ``test_scan_en``. Only the rising edge
of ``test_phase`` is timed. In func and mbist the scan inputs are taken
as held low, which changes no function while ``test_scan_en`` is low.
The raw resets are asynchronous, with a maximum delay of 1,000 ps from
the pin to the first stage of their synchronizer and no hold check.

The constraints drive the inputs with ``BUFx2_ASAP7_75t_R``, the clock
inputs with ``BUFx4_ASAP7_75t_R``, and load the outputs with 10 fF. The
top's drivers should be at least that strong and its loads no larger.
The Liberty models contain no driving cell, and the top level times its
drivers into the block's pins. Cells and wires are derated by 5%
early and late, and the SRAMs by 10%.

7. Resets and clock sequencing
==============================

Each raw reset is active low and asynchronous at its pin and passes a
two-stage synchronizer in its own domain. A reset therefore needs its
clock running. It can be asserted and released alone, and the other
domains keep working (the interface specification, section 3). The table
gives the resets as the specification states them (section 6.3).

=================  ==============  ===========================  ==========================================
Reset              Clock           Clears                       Release
=================  ==============  ===========================  ==========================================
``core_rst_n``     ``core_clk``    pipeline, handles, counters  within 8 ``core_clk`` edges of the rise
                                   and CONFIG
``ahb_hresetn``    ``ahb_hclk``    AHB-Lite slave               two ``ahb_hclk`` edges after the rise
``test_rst_n``     ``test_clk``    divider, test register port  the divider first, and the port can first
                                                                capture at the third ``shift_clk0``
                                                                rising edge after the divider leaves
                                                                reset
=================  ==============  ===========================  ==========================================

A core reset acts from the third ``core_clk`` edge after ``core_rst_n``
falls, and ``core_rst_n`` must stay low past that edge. It also ends AHB
accesses to core resources with ERROR. ``ahb_hresetn`` must stay low across
at least two rising ``ahb_hclk`` edges, and AHB masters keep HTRANS idle
while it is low. ``test_clk`` must run while ``test_rst_n`` is low,
so that the divider and the test register port see their reset. A BIST
start from the test pins is accepted only while both the raw
``test_rst_n`` and the port's own reset are released. ``test_clk`` can
therefore stay stopped in functional operation as long as ``test_rst_n``
is held low.

8. Match side
=============

The match engines send hits on ``hit`` and accept every ``nxt`` transfer
in the cycle it is valid. The executor cannot stall ``nxt``, because the
match side drains its returns only by sending further hits, and a stop
there would close the loop. The match side bounds the packets in the loop
by taking handles from ``hnd``. Each packet holds one handle, and at
most 128 packets circulate.

A packet enters with a table-0 hit on a handle just taken from ``hnd``.
A packet that misses in a later table never returns to the executor, and
the match side reuses its handle for its next new packet, again with a
table-0 hit. Only one hit of a packet may be in the executor at a time,
and the next hit may be offered in the cycle after the ``nxt`` transfer.

A core reset frees all handles. The match side then drops the packets
that it holds for this executor and takes new handles after the reset.

9. Deparser
===========

The deparser raises ``dp_stop`` while it has room for 16 or fewer
transfers. At most 11 transfers arrive after the edge at which ``dp_stop``
is first seen high. ``dp_valid`` is a single-cycle strobe, and the
deparser cannot hold it.

10. Configuration
=================

Software loads the field-offset table, CONFIG and the tables over AHB-Lite
before traffic, and again after each memory BIST run, which overwrites
all banks. A bank word is written lane by lane, last lane last. Each
write of a last lane takes one cycle of hit bandwidth.

11. Test
========

11.1 Scan
---------

The straps ``test_mode`` and ``test_scan_en`` select the mode
(the specification, section 6.2). Full scan uses 16 chains, four on each
shift clock, with ``test_scan_in[4N+k]`` and ``test_scan_out[4N+k]`` on
``shift_clkN``. The scan outputs are gated by ``test_mode`` and stay
constant in the functional modes. The chains of each build, with their
lengths and inversion parity, are listed in the scan DEF and the scan
protocol file (section 12), and the tester takes them from the views of
the configuration in the chip. The spare registers, 43 in release 1.0's
configuration and 45 in the derivative, are left out of the chains and of
these counts. The table gives the chain figures (runs r19 and d12).

========================  ==============  ==============
Figure                    r19             d12
========================  ==============  ==============
Scan flip-flops           10,012          10,738
Chain length              614 to 642      654 to 683
Inverting chains          6               4
========================  ==============  ==============

11.2 Shift and capture
----------------------

``test_phase`` carries ``shift_clk0`` to the tester. The scan and test
register pins are timed against the shift clocks, so the tester aligns
to the rising edge of ``test_phase`` rather than counting ``test_clk``
edges.

``test_scan_en`` must not change while the shift clocks run, because the
four groups shift a quarter of a shift period apart. Between shift and
capture, in either direction, the tester follows these steps:

1. Stop ``test_clk`` after a ``shift_clk3`` rise, so that all four groups
   have taken the same number of edges.
2. Change ``test_scan_en``.
3. Wait at least 20 ns for the enable to settle at every register.
4. Start ``test_clk`` again.

11.3 Memory BIST
----------------

Memory BIST runs in mbist mode, with ``test_mode`` and ``test_scan_en``
low and all clocks running. It takes the whole block out of service for
its run. The match side offers no hit from START until the tables are
loaded again, and drops the packets in the loop, whose contexts the run
destroys. Their handles start new table-0 packets. A run goes as follows:

1. Write START to the test register, from AHB (bit 0 of TR_CTRL) or from
   the test pins through the test register port (the interface
   specification, section 2.1). A start during a run is ignored.
2. The engine holds ``hit_ready`` low for 10 cycles to drain the
   pipeline. Hits accepted before the drain complete normally, and no hit
   is accepted until the run ends. AHB bank accesses during the run end
   with ERROR.
3. The march runs on all macros at once and sets DONE a fixed number of
   ``core_clk`` cycles after START.
4. Read DONE and FAIL in TR_CTRL and the signature in TR_SIG, from AHB
   or through the test register port. A fault-free run has FAIL low and
   the signature of the table below.
5. Load the tables again (section 10).

The netlist BIST simulation of each run measured the cycle count and
signature with START from AHB and from the test pins, read back both
ways. The table gives the figures (runs r19 and d12).

========================  ==============  ==============
Figure                    r19             d12
========================  ==============  ==============
Macros in the march       12              13
START to DONE             2,577 cycles    2,577 cycles
Fault-free signature      0xE4FE18E9      0xE4FE18E9
========================  ==============  ==============

The two configurations give the same cycle count and signature. A test
reset leaves a run in progress to complete, and a core reset stops it.

12. Views
=========

``make views`` writes the hand-off views from the final database of one
build, into ``build/final/views`` for release 1.0's configuration and,
with ``CONFIG=sugarbird_axe_s6``, into ``build/s6/final/views`` for the
derivative. Both sets have the same file names and the same cell name.
The table lists them. MODE is one of func, shift, capture and mbist, and
CORNER is slow (SS) or fast (FF).

=====================================  ===============  ================================================
File                                   Make target      Contents
=====================================  ===============  ================================================
``sugarbird_axe.gds``                  ``make views``   merged GDS of the block with the kit's cells
``sugarbird_axe.lef``                  ``make views``   abstract with outline, pins and obstructions,
                                                        the keep-out free on M1 to M7
``sugarbird_axe.MODE.CORNER.lib``      ``make views``   Liberty timing model of one mode at one corner
``sugarbird_axe.v``                    ``make views``   final netlist
``sugarbird_axe.slow.spef``            ``make views``   parasitics of the final layout for SS
``sugarbird_axe.fast.spef``            ``make views``   parasitics of the final layout for FF
``sugarbird_axe.MODE.sdc``             ``make views``   constraints of one mode, with the port budgets
                                                        resolved at the built clock tree
``sugarbird_axe.scan.def``             ``make views``   scan DEF (SCANCHAINS) of the final netlist
``sugarbird_axe.scan_protocol.rst``    ``make views``   scan protocol with straps, clocks, chains,
                                                        lengths and inversion parity
``sugarbird_axe.def``                  ``make views``   final DEF, for reference
``sugarbird_axe.spares.csv``           ``make views``   spare cells with cell, position, orientation
                                                        and clock net
``manifest.sha256``                    ``make views``   checksums of the views above
=====================================  ===============  ================================================

A set of views is used only with the other files of its own
configuration. The abstract's size tells the two apart (164.052 by
259.2 um or 164.052 by 272.16 um), and the manifest of each set holds
its checksums.

Release 1.0's configuration carries 43 clusters of spare cells, 774
cells in all, and the derivative 45 clusters, 810 cells in all, for later
fixes that need new metal and via masks only (the specification, section
10.5). The derivative's extra clusters keep every register within the
specification's 45 um of a cluster. The farthest register lies 43.0 um
from one in run r19 and 35.8 um in run d12. Each cluster holds two ``INVx2``, one each
of ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``,
``SDFHx1``, ``TIEHIx1`` and ``TIELOx1``, and three tie cells that hold
the inputs of the others. The spares are named ``spare_CLUSTER_KIND_COPY``
(for example ``spare_07_nand2x1_0``), their tie cells
``spare_CLUSTER_tie_N`` and the tie nets ``spare_CLUSTER_low_N``. Every
input is tied low and every output is open, and all are marked
do-not-touch, so that repair neither resizes nor removes them. The spare
registers are clocked from the clock tree of their group, so an ECO that
uses one needs no clock wiring. They are not in the scan chains, and an
ECO that puts one to use stitches it into the chain beside it. An ECO
finds the spares by name in the netlist and the DEF, and
``sugarbird_axe.spares.csv`` gives each one's cell, lower-left corner in
um, orientation and, for a register, its clock net. The list holds for
the layout of its own set of views only.

The two SPEF files come from one set of extraction rules and hold the
same wire parasitics. The SRAM timing in the models rests on the
kit's typical-only views and is an estimate.

The Liberty models time every port against the clock ports of the block.
The arcs of the scan and test register pins refer to ``test_clk``, so the
top level creates ``shift_clk0`` to ``shift_clk3`` on that pin as the
block does and cuts the paths between them. The hand-off SDC names the
block's own pins for its generated clocks and reference pins, so it
documents the budgets and is not read at the top level as it is.

``make model-check`` reads the abstract and the Liberty model as a macro
in a small wrapper with the block's port budgets, and times it against
the flat block in every mode at both corners. The check compares port
groups, not single ports. For each group (``hit``, ``nxt``, ``hnd``,
``dp``, ``ahb``, ``test``, and the raw resets) it takes the worst setup
and the worst hold slack of the model and of the flat block, and it fails
when the two differ by more than 5 ps without a listed reason, or when the
group has no timed path in either. The table interpolation of the model
and its lumped pin loads keep each group within a few ps, while an arc off
by one buffer delay (10 ps or more) must fail. The raw resets and
``test_phase`` are the listed exceptions. The resets are bounded by a
maximum delay that ignores clock latency, which a model arc can't carry,
so that bound stays with the top's constraints. ``test_phase`` forwards
``shift_clk0`` as data, and the model writes no arc for it, so the top
times it from the flat block's figures. In every mode it rises 0.60 to
0.69 ns after the ``test_clk`` edge at SS and 0.31 to 0.36 ns at FF, in
both configurations (runs r14 and d5, final layout with its extracted
parasitics).

A single port is not held to the 5 ps, and it can differ more than its
group where a long port net meets a lumped pin load in the model. The
table gives the results of each run with the largest difference of a
single functional port (``hit``, ``nxt``, ``hnd``, ``dp`` and ``ahb``)
and of a single scan port (``test_scan_in`` and ``test_scan_out``) over
all modes and both corners.

==========================  ======================================  ======================================
Figure                      r16                                     d9
==========================  ======================================  ======================================
Group comparisons passed    112 of 112, 96 within 5 ps and 16       112 of 112, 96 within 5 ps and 16
                            excepted                                excepted
Largest group difference    3.3 ps, ``test`` setup, shift and       2.9 ps, ``nxt`` setup, shift and
                            capture at SS                           capture at SS
Functional port, setup      3.8 ps at ``hit_handle[1]``, shift and  5.5 ps at ``hit_valid``, func and
                            capture at FF                           mbist at FF
Functional port, hold       3.8 ps at ``hit_handle[1]``, shift and  4.6 ps at ``hit_valid``, func and
                            capture at FF                           mbist at FF
Scan port, setup            10.0 ps at ``test_scan_in[10]``, shift  10.5 ps at ``test_scan_in[14]``, shift
                            and capture at SS                       and capture at SS
Scan port, hold             8.4 ps at ``test_scan_in[10]``, shift   8.9 ps at ``test_scan_in[14]``, shift
                            and capture at SS                       and capture at SS
==========================  ======================================  ======================================

The other test ports, apart from ``test_phase``, stay within 2.3 ps in
both runs. At the largest differences the model is optimistic in hold
and pessimistic in setup. On the functional, scan and other test ports
its setup slack lies at most 1.9 ps above the flat block's. Its hold
slack lies at most 3.8 ps above on a functional port and 8.4 ps above on
a scan input in release 1.0, and 4.6 ps and 8.9 ps above in the
derivative. The top level keeps 14 ps of hold margin on the scan inputs.

13. Functional ECO configuration
================================

The configuration ``sugarbird_axe_s6_eco1`` is the derivative with the
expiring-TTL rule (interface, section 1.4), made in the metal and via
layers of the derivative's layout. The figures of this section are those
of run e9, the ECO on the derivative's run d12, as the ECO stage and the
flow measured them. Run e9's whole sign-off was not run, so its masks
were not compared with d12's by GDS.

For the chip the ECO is the derivative with new masks for the layers that
the ECO rewires and the views written again. The die, pins, pin order,
keep-out, bump pattern, clock trees and every base layer are those of the
derivative's layout beneath it, so the floorplan, pin and bump figures
above hold for it. The ECO stage compares its rebuilt start with the
committed digest of d12's placement and base layers, routes only its 38
nets (21 existing nets whose pins changed and 17 new ones) on M2 to M5,
and compares every other net's wiring with d12's, the 1,063 clock nets
among them. The rewired spares' pins take new V1 vias, so the layers it
changes are M1 to M5 and V1 to V4, as in run e8, whose GDS comparison
with d9 listed exactly these.

One of the existing nets (``_054107_``) has wiring above M5 in run d12.
It keeps its wiring whole, and the ECO joins one new pin to it on M2 to
M5.

``make views CONFIG=sugarbird_axe_s6_eco1`` writes the same set of files
as the derivative into ``build/s6_eco1/final/views``, with the Liberty
models, SPEF and SDC of the ECO's own layout. The used spare flip-flop
joins chain 11 of ``shift_clk2`` beside ``u_exit.tag_hot[3]``, as the
scan DEF and protocol state. The spare-cell list adds a column
``eco_signal`` that names what each of the 17 spares used carries, and
the other 793 spares stay free for a later fix.

The flow's timer gives +48.7 ps of setup at SS, on the path from
``u_exit.u_plan6.q[25]`` into ``u_exit.u_header7.q[428]``, and +14.6 ps
of hold at FF. A partial run of the sign-off's frozen, slack and DRC
checks on e9 passed, with +62.2 ps of setup at SS and +14.0 ps of hold
at FF, which are d12's own worst paths, and no DRC violation. Partial
runs of the power and IR checks read 88.87 mW over the sustained traffic
and a static drop of 1.33% on VDD and 1.90% on VSS, so the power and
drop figures of sections 4.2 and 4.3 hold for the ECO as for run d12.

14. Speed grade at 1.1 GHz
==========================

The configuration ``sugarbird_axe_s6_g1100`` is the ECO configuration's
function implemented again for ``core_clk`` at 0.909 ns (1.1 GHz) at SS.
Its outline, pins, pin order, keep-out, M9 straps and bump feed points
are the derivative's, so the chip's floorplan, bumps and routing take it
in the derivative's place. Below M9 its layout is new. The other clocks
and the test modes are the derivative's, and MBIST runs at the grade's
core clock. Run g28 is the grade's layout at this commit. It keeps run
g25's placement and routes and changes the clock insertion stage, and
its sign-off was not run. The clock figures below are g28's, and the
timing, power and view figures are g25's sign-off.

The table lists the drop-in items and what the chip must change.

==========================  ==========================================  ======================
Item                        Grade                                       Chip change
==========================  ==========================================  ======================
Outline, pins, pin order    the derivative's (sign-off frozen check)    none
Keep-out                    the derivative's                            none
M9 straps, feed points      the derivative's (frozen M9, floorplan      none
                            check of the 152 feed points)
Clock insertion             each interface within 10 ps of run d5's     the chip's tree allows
                            at SS and FF; of the Liberty clock tree     for the differences
                            paths, 16 points of ``test_clk`` more       under Clocks below
                            than 10 ps late
Port budgets                the derivative's in absolute time           none at the block's
                                                                        pins; the neighbours'
                                                                        cycle is 0.909 ns
Supply                      more current through the same bumps;        the chip's VDD drop
                            with the chip share of run d12 the rails    to the bumps within
                            sum to 3.19% on VDD, over 3%, and 2.95%     1.17%, under Supply
                            on VSS                                      below
==========================  ==========================================  ======================

Port timing. The budgets of section 6 hold in absolute time: 400 ps on
the match side and 500 ps on the deparser side of a 0.909 ns cycle, so
the block keeps 509 ps of a match cycle instead of 600. The raw resets
and the crossings are bounded to one core period, 909 ps. Sign-off gave
+60.0 ps of setup at SS and +16.0 ps of hold at FF.

Clocks. The trees are built from LVT buffers as the derivative's. The
test clock's divider hangs on the root buffer of ``test_clk``, as in d5.
A stage after routing gives the upper levels of a late tree, below the
port's own buffer, SLVT buffers, delays an early port, and delays the
test registers one by one, until the mean insertion at each interface
lies nearest run d5's. The test clock delays are judged on both edges
and built from HB1xp67 and BUFx2 cells, whose fall lags their rise
least, and the 17-buffer chain that the tree builder gave
``test_clk``'s four reset registers takes SLVT, with a shared delay at
its foot that is aimed again after routing. ``core_clk``'s east registers hang below the port
bank's clock gate, and that subtree's top two levels take SLVT buffers
of their own, which brings the east interface 11.6 ps earlier at SS and
3.6 ps at FF. Its other delay cells are BUFx2 and BUFx4 of every
flavour, and the clock buffer of the apply bank
(``clock_hang_buffer_11``) is given an SLVT cell, which takes 8.3 ps off
that bank's clock. ``test_clk`` takes no delay at its port, so that
its divider keeps d5's arrival. The shift input of each clock
multiplexer takes the delay that the shared trees lost, so that the
groups in shift mode lie near d5's. The table gives the clock report of
run g28 beside run d5's, in ps.

============  ==========  ==========  ==========  ==========  ==========
Clock         Interface   d5, SS      g28, SS     d5, FF      g28, FF
============  ==========  ==========  ==========  ==========  ==========
core_clk      west        299.2       297.9       182.0       182.2
core_clk      east        294.1       287.7       180.9       187.6
core_clk      test        300.2       302.3       182.9       181.5
ahb_hclk      AHB         204.1       196.7       120.7       117.3
test_clk      test        349.0       347.0       200.5       197.3
shift_clk0    test        536.0       530.9       286.3       282.7
============  ==========  ==========  ==========  ==========  ==========

Every interface lies within the 10 ps that the clock insertion check
allows, at both corners, and the check passes.

The Liberty models' clock tree paths, the earliest and latest register
of each clock pin, are compared with the derivative's rebuild
(``runs/d5_liberty_insertion.txt``) at each of their 8 input
transitions. The min paths of every pin, mode and corner, all paths of
``core_clk`` (at most +7.1 ps) and ``ahb_hclk`` (at most 8.9 ps early),
and ``test_clk`` in func and mbist (at most +8.6 ps) lie within 10 ps
(run g28). The check fails on 16 points, ``test_clk``'s max fall in
shift and capture at SS, +24.4 to +26.3 ps later than d5's, set by a
``shift_clk1`` register behind its multiplexer's shift input. A chip tree
balanced to d5's paths therefore sees the latest ``test_clk`` registers
of the grade up to 26 ps later on the falling edge in the test modes at
SS, which no register uses.

Supply. Sign-off power of run g25 is 97.24 mW against run d12's
88.86 mW, 8.37 mW or 12.0 mA more at the typical 0.7 V. The grade's
figure is taken over the bench's window of sustained traffic at its own
clock, from 8,327 to 11,055 ns at 0.909 ns. The table gives its parts.

=============  ==========  ==========
Part           d9          g25
=============  ==========  ==========
Total          88.88 mW    97.24 mW
Internal       72.60 mW    79.67 mW
Switching      14.56 mW    15.80 mW
Leakage        1.73 mW     1.77 mW
Clock          7.13 mW     7.92 mW
Macros         56.22 mW    61.59 mW
=============  ==========  ==========

The SRAMs take 5.38 mW of the 8.35 mW, since the kit's views charge each
macro on every clock edge, and the rest is the cells' internal and
switching power at the faster clock. Leakage is 0.04 mW higher, with
SLVT at 7.2% of the cells against 4.0%.

The grade's grid below M8 is strengthened over the context row and its
peaks, and its static drop is 1.38% on VDD and 1.81% on VSS (run g25),
which leaves the chip 1.28% and 0.74% at 1.25 times the power. The
chip's own drop to these bumps grows with the block's current by k =
1.094. With run d12's chip share of 1.34% and 0.62%, grown to 1.46% and
0.68%, the rails sum to 3.19% on VDD, over the specification's 3%,
and 2.95% on VSS. A chip that takes the derivative's full VDD share
therefore cannot take the grade unchanged: its VDD drop to the bumps
must stay within 1.17% of the supply at the derivative's current.
The derivative's share grew with release 1.7's grid, and the grade's grid
has not yet been strengthened to match (run g25's sum with run d9's
share was 2.96% and 2.75%).

Views. The model check of run g25 passed 112 of 112 group comparisons,
96 within 5 ps (largest 2.0 ps, setup of ``hnd`` in func at SS) and 16
excepted. The largest single-port differences are 14.0 ps in setup and
13.7 ps in hold at ``test_scan_in[14]`` in shift and capture at SS (d9:
10.5 and 8.9 ps). In func and mbist the largest is 4.6 ps in setup and
in hold at ``hit_hdr[361]`` at FF.
