.. ===========================================================================
.. r12_d3_inside_outline.rst: core inset, edge margins and spare cells
.. ===========================================================================

===================================================================
Runs r12 and d3: every shape inside the outline, and spare cells
===================================================================

1. Result
=========

Runs r12 (``sugarbird_axe``) and d3 (``sugarbird_axe_s6``) are ``make
signoff SIGNOFF_FLAGS=--record`` from empty build folders in clean clones,
r12 at commit 4c553f5 (with ``THREADS=6`` for the layout stages) and d3 at
commit d76a6d6. Both layouts keep every shape of the GDS and of the
abstract inside the die by its layer's edge margin, and both carry 774
spare cells. The two commits differ in the clock tree's port-register step
of section 6, which moved three of d3's registers onto leaves of 3 and 10
sinks, far below the new cap of 32, so 4c553f5 builds d3's layout too. The sign-off verdicts and figures are in section 7.

2. Shapes outside the outline
=============================

In a clean rebuild of release 1.1 (commit 1d38d30) the core was the die.
The first and last rows' cells and rails straddled the north and south
edges, the M9 straps ended 9 nm past them, the router's wires at the SRAM
pins next to those edges ended up to 23 nm past them, and every pin, rail
end and M8 strap end touched the west and east edges. The new check
(``scripts/check_boundary.py``, run by ``make views``) holds each layer's
shapes at least half the deck's largest same-layer spacing inside the die.
On release 1.1's views it failed:

.. code-block:: text

   check_boundary: abstract .../sugarbird_axe.lef: 9 of 15 layers fail, 6088 shapes
   check_boundary: GDS .../sugarbird_axe.gds: 22 of 34 layers fail, 58713 shapes

The derivative's release 1.1 views failed likewise (6,275 and 60,997
shapes). On r12 and d3 it passed:

.. code-block:: text

   check_boundary: abstract build/final/views/sugarbird_axe.lef: 15 layers inside their margins
   check_boundary: GDS build/final/views/sugarbird_axe.gds: 33 layers inside their margins

The fix has four parts. The core is inset 0.54 um on every side (the M8
and M9 straps need 0.5 um, and 0.54 um is ten sites and two rows). The
macro rows stand 0.576 um inside the edge, the least number of M4 pitches
inside the core (the placer refuses a macro outside the core). The pins
stand 0.060 um inside the edge. While the router works, each routing layer
carries an obstruction as wide as its margin along every edge, which is
taken away before the views are written. Two trial layouts found the last
two parts: without the strips the router ran M5 wires on the last track
between the east pins and the edge (80 GDS shapes failed, up to 19 nm
inside the 20 nm margin), and with strips only on the layers without pins
it left M4 patches 9 nm inside the margin at two east pins, so the pins
moved from 0.048 to 0.060 um and every layer got its strip. Strap offsets
are set on the die's grid, so the straps keep their places.

The table gives the floorplan before and after.

=================================  ==================  ==================  ==================  ==================
Figure                             r11 (1.1)           r12                 d2 (1.1)            d3
=================================  ==================  ==================  ==================  ==================
Die (um)                           164.052 x 259.200   164.052 x 259.200   164.052 x 272.160   164.052 x 272.160
Core (um)                          the die             162.972 x 258.120   the die             162.972 x 271.080
Core area (um2)                    42,522              42,066              44,648              44,178
Start utilization                  47.7%               48.3%               47.9%               48.4%
Placed utilization (placement)     n/a                 51.8%               n/a                 52.1%
Cells at placement (no spares)     n/a                 60,088              n/a                 67,165
Final cells (no spares)            70,113              70,377              79,887              76,459
Spare cells                        none                774                 none                774
=================================  ==================  ==================  ==================  ==================

3. Spare cells
==============

Each configuration has 43 clusters of 18 cells: 35 on a 30 um grid and 8
beside the exit rewrite, the action-set merge, the handle map and the AHB
register block. The target check passed on both:

.. code-block:: text

   ok    774 spare cells, 1.29% of 60088 placed cells (wanted 0.8 to 1.5%)
   ok    43 spare clusters, each with the full mix ([])
   ok    spare inputs on their own tie cells, outputs open, flops on a clock ([])
   ok    every register within 45 um of a spare cluster (farthest 43.0 um, u_apply.g_field[33].u_entry.q[1]$_DFF_P_)

(d3: 1.15% of 67,165 cells, farthest register 41.3 um). With a wrong
reach, pin inset and core inset given to it, the check failed on r12's
placed layout as it must (``FAIL  every register within 40 um of a spare
cluster (farthest 43.0 um ...)``, and the pin and core lines). The first
trial inserted the spares before the placement repair, which gave every
tied pin a tie cell of its own (1,206 cells in place of 684), so the
spares now come after the repair and are marked do-not-touch. In the
second trial the two clusters of the AHB register block stood in its
densest spot and the derivative's global route kept two tracks of
overflow there, so each cluster now stands at the point of least cell
area within its reach, and a unit's clusters keep 10 um from the others.

The structure check of sign-off finds no constant output at the spares
(it reads the cells as black boxes, and their outputs are open), and an
``[[allow]]`` entry that matches no finding fails it: with the entry
``constant_output`` for ``spare_*`` on a trial netlist it reported ``1
[[allow]] names that match no finding``. The configuration therefore
lists none and says why in a comment.

4. Congestion
=============

The congestion map (``make congestion``, pictures ``doc/congestion.png``
and ``doc/congestion_s6.png``) is read from the gcell usage that global
routing leaves in its database. In release 1.1 (r11 rebuilt) release
1.0's last track of overflow was on M2 at x 64.4 to 65.0 um, y 156.8 to
157.3 um, 11 um above context bank 2 and inside the window of the exit
rewrite's tag shifter, where 35% of the gcells were 90% full or more.

Shrinking the band by 1.15 um for the macro insets brought more overflow
there. Trial global routes of release 1.0's configuration gave the tracks
below, after the first route, after the incremental route that follows
the repair, and after a full route of every net.

==============================================  =====  ===========  ==========
Trial                                           First  Incremental  Full route
==============================================  =====  ===========  ==========
insets, spares, strips on layers without pins   1      3            3
pins at 0.060 um, strips on every layer         1      2            2
the same without spares                         3      3            4
macro rows 0.048 um from the edge               4      6            1
placement density 0.55, not 0.60                3      5            1
context row one step (2.16 um) south            1      1            0
the same, port-register leaf cap (r12)          0      0            1
==============================================  =====  ===========  ==========

The count moves by two or three tracks with small changes, but the window
of the tag shifter stayed at 84 to 85% mean use on the horizontal layers
in every trial, also with the lower density, and the band's south half
was the emptier one (67% against 73% in r12). Moving the context row one
eight-row step south gives the north half 2.16 um, and the trial routed
without overflow after the full route. In r12, whose clock tree differs
from the trial's (section 6), the full route left one track on M4 at x
64.4 to 65.0 um, y 152.2 to 152.8 um, 8 um above context bank 2 and at the
same x as release 1.1's last track, in the window of the tag shifter,
which is still the fullest part of the block (86% mean, 37% of gcells at
90% or more). That is release 1.0's one track, which it may keep. Rows
with macros outside the core were not kept, because the placer refuses
them.

The derivative's band is 12.96 um taller. With its row in the middle, d3
had 3 tracks after the first route, 2 after the incremental one and none
after the full route. Its tag shifter stands north of context bank 1
(cells within x 34.5 to 53.9 um, y 147.8 to 184.7 um), where use is 77%
mean and 12% of the gcells are 90% full or more, with no gcell over
capacity, so it has room.

5. Routing
==========

r12's detailed route closed after one repair pass (173 violations after the
first route, at register-file pins, taken out with 112 nets). d3's first
build at b8a1ddb kept three violations at context bank 6's pin
``rdata_out[42]`` beside the macro's VSS bar through all four repair
passes, which routed only that net again:

.. code-block:: text

   violation type: Lef58SpacingEndOfLine
   	srcs: net:_012187_ inst:u_context.g_bank\[6\].u_bank.u_macro
   	bbox = (140.9880, 124.8560) - (141.0040, 124.9600) on Layer M4
   Error: detail_route.tcl, 17 3 routing violations left, on _012187_

From the second pass on, the nets of the macro's pins within 1 um of each
violation are routed again too (commit d76a6d6). d3 closed in the second
pass, with 15 nets.

6. Clock tree
=============

The first r12 build (commit b8a1ddb) failed sign-off on clock slew alone:

.. code-block:: text

   FAIL  clocks       46 of 50 items passed, 1628 s
           fail slew/func/TT: 78.097 ps (at most 60), u_goto.reserved[53]$_DFFE_PP_/CLK; 53 of 10053 pins over

The clock tree stage had moved 53 port registers onto one leaf of
``core_clk`` group 0 (``clknet_leaf_23__011504_``), whose arrival lay
nearest the mean, so that leaf drove 54 sinks. A leaf now takes moved
registers only while it has fewer than 32 sinks (commit ce4e0db, and
4c553f5 for a slip in it), and the next-best leaf within reach takes the
rest: 31 went to that leaf and 22 to its neighbour.

7. Static drop and sign-off
===========================

Both runs passed the whole sign-off (``SIGNOFF PASS sugarbird_axe: 28
passed`` and ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``) and every
project check of ``make signoff``. The table gives their figures against
release 1.1's. The chip's share is 3% less 1.25 times the drop.

=========================  ==============  ==============  ==============  ==============
Figure                     r11 (1.1)       r12             d2 (1.1)        d3
=========================  ==============  ==============  ==============  ==============
Setup, SS                  +67.5 ps        +79.6 ps        +60.3 ps        +60.6 ps
Hold, FF                   +16.1 ps        +15.7 ps        +14.5 ps        +13.3 ps
Power, functional          61.5 mW         61.8 mW         67.9 mW         68.0 mW
Drop VDD, functional       10.8 mV         10.9 mV         9.26 mV         10.7 mV
Drop VSS, functional       13.7 mV         13.8 mV         9.93 mV         11.5 mV
Chip's share VDD, VSS      1.07%, 0.55%    1.06%, 0.54%    1.35%, 1.23%    1.09%, 0.95%
Drop, shift VDD, VSS       0.17%, 0.20%    0.20%, 0.25%    0.18%, 0.22%    0.19%, 0.22%
Global-route overflow      1 track         1 track         none            none
Routing repair passes      2               1               none            2
Chains                     613 to 642      613 to 642      653 to 682      653 to 682
=========================  ==============  ==============  ==============  ==============

The drop stays within the 2.4% limit, but the chip's share is smaller
than release 1.1's in both configurations, slightly in r12 and by 0.26%
VDD and 0.28% VSS in d3. Both rails of d3 peak where d2's did, at a clock
buffer between context banks 3 and 4 at (96.7, 150.4) um. Its grid and
bump feed points are d2's but for the strap pair at the die edge that the
inset removed, and its power is 0.1 mW higher, so the cause of the 1.4 mV
rise was not found in this run. A trial of release 1.0's configuration
with the derivative's context straps (four M5 pairs over each bank) left
2 tracks of global-route overflow and was stopped before detailed
routing. The item stays open.
