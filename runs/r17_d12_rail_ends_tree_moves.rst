.. ===========================================================================
.. r17_d12_rail_ends_tree_moves.rst: rail ends, tree moves, grade delays
.. ===========================================================================

=====================================================================
Runs r17 to r20, d10 to d12, e9 and g26 to g28: release 1.7 layouts
=====================================================================

1. Result
=========

Release 1.6's layouts fell behind three figures that earlier layouts of
the same configurations had met: the derivative kept 1 track of
global-route overflow (run d9, where d5 and d8 kept none), release 1.0's
configuration and the derivative left the chip less of the drop than
release 1.5 (r16 0.62% VDD, d9 1.12% VDD), and the grade's Liberty views
put ``test_clk``'s latest falling clock path 46.6 ps after d5's, where g9
left 36.0 ps. Four changes followed: short straps at the rails' ends
beside the macros, an added M7 pair over context bank 0 in release 1.0,
the grade's two bounds on the tree stage's port-register moves in the
shared tree stage, and test clock delays in the grade judged on both
edges. The ECO's taps skip xp67 drivers as well.

The table gives the flow's figures (setup at SS, the worst hold at FF,
the global route's overflow) and what each run decided. Each run was
built in a clean clone, d11 and r20 with a working change, and stages
whose inputs had not changed were copied from an earlier clone's build
folder, where make's content stamps kept them. Runs g26 and g27 were
built in a copy of g25's build from its routed database.

========  ===========  ===========  ==========  ==========================================
Run       Final        Hold, FF     Overflow    Decided
========  ===========  ===========  ==========  ==========================================
r17       +60.6 ps     +16.8 ps     none        rail ends fed; sign-off clock slew fails
d10       +64.6 ps     +15.1 ps     1 track     rail ends fed; overflow at bank 0 again
d11       not built    not built    2 tracks    hit registers by their ports; not kept
r18       +60.3 ps     +14.2 ps     none        moves bounded, two M7 pairs; port skew
r19       +59.5 ps     +16.3 ps     none        moves bounded, bank 0's M7 pair alone
r20       +59.5 ps     +14.0 ps     1 track     moves bounded, no added pair; not kept
d12       +58.0 ps     +14.6 ps     none        tree moves bounded
e9        +48.7 ps     +14.6 ps     kept d12's  ECO on d12, taps skip xp67 drivers
g26       not read                  g25's       test delays on both edges, unrouted aim
g27       +54.9 ps     +14.8 ps     g25's       shared delay aimed again after routing
g28       +54.9 ps     +14.8 ps     g25's       g27 rebuilt at the release commit
========  ===========  ===========  ==========  ==========================================

2. Rail ends
============

Run r16's VDD peak was the clock buffer ``clkbuf_0__011432_`` at (85.8,
113.1) um, at the end of a row beside context bank 3, and run d9's the
clock buffer ``clkbuf_leaf_0__012225_`` at (68.6, 131.0) um, at the
start of a row beside bank 2. Rows that end at a macro's halo run on
past their last M5 strap, so cells there hang on up to 4 um of rail fed
from one side. The grade already fed such ends with short straps of
their own (grid stage option in ``tools/grid_hook.tcl``), and the shared
grid stage now does the same. The derivative's grid gained 227 short M5
straps of each net.

Each layout was judged first by a diagnostic run of the same solver with
the instance powers of the last sign-off (r16 or d9) put on the new
layout by name. These runs are not sign-off runs and read higher than
the sign-off: on r16 itself 2.13% VDD and 2.63% VSS against the
sign-off's 1.90% and 2.25%. The table gives the diagnostic figures.

==========================  ============  ============  ================================
Layout                      VDD           VSS           Peak
==========================  ============  ============  ================================
r16 (sign-off 1.90, 2.25)   2.13%         2.63%         bank 3 pin VDD, bank 0 pin VSS
r17, rail ends fed          2.12%         2.60%         the same pins
r18, two added M7 pairs     2.10%         2.24%         bank 3 pin VDD, bank 4 pin VSS
r19, bank 0's pair          2.12%         2.26%         bank 3 pin VDD, bank 4 pin VSS
r20, no added pair          2.13%         2.61%         bank 3 pin VDD, bank 0 pin VSS
d9 (sign-off 1.50, 2.04)    1.70%         2.09%         clock buffer, input register
d10, rail ends fed          1.39%         1.89%         cells at the west edge
d12, tree moves bounded     1.45%         1.90%         cells at the west edge
==========================  ============  ============  ================================

The fed ends took the cells' peak away in both configurations, but
release 1.0's drop is set by the supply pins of its context banks, which
r13 had found, and its sign-off (r17) read 1.68% VDD and 2.25% VSS. Banks
0 and 3 are each crossed by one core M7 pair. Run r18 added one pair
(the grade's added pairs, moved into the shared stage with a setting)
over bank 0's east half at x 33.7 um and one just east of bank 3 at x
99.3 um. A first place for bank 3's pair at x 95.5 um stopped the grid
stage, because it entered the write bank's pin channel below. Bank 0's
pair took VSS from 2.25% to 1.90% at sign-off, and bank 3's pin stayed
the VDD peak at 11.7 mV, as in r17, so the pair east of the bank does not
reach it. Run r18 also failed the sign-off's port skew (section 3), and
run r19 keeps bank 0's pair alone. The derivative adds no pair.

3. Clock slew of run r17
========================

Run r17's sign-off failed one check::

   fail slew/func/TT: 64.698 ps (at most 60), u_goto.allocated[40]$_DFFE_PP_/CLK; 30 of 10061 pins over

The tree stage's port-register step had moved 31 ``hnd_take`` registers
and ``hit_ready`` onto ``clknet_leaf_10__011512_``, whose buffer stood at
(110.2, 103.7) um while the registers lay at x 140 to 149 um. Their
estimated arrival went from 365 to 370 ps before the move to 387 to 391
ps after it, against a mean of 343.9 ps, so the move made them later as
well as slowing the net. The grade's tree stage has had two rules
against this since run g8, and the shared stage now has them: a leaf
takes a moved register only while the half perimeter of its pins stays
within the largest that the tree builder gave a leaf of the same root,
and a move that leaves a register no nearer the mean goes back. Run d10
had made 22 such moves as well, without a failing slew. In r18, 30 of
108 moves went back, and in d12 28 of 58.

Run r18's sign-off then failed the port skew::

   fail port_skew/func/SS/core_clk: 0.055486 ns (at most 0.05), u_goto.reserved[115]$_DFFE_PP_/CLK at 0.3899, mean 0.3344; 44 of 1986 port registers over

Its clock report put the registers behind ``u_test.g_core_mux[0]`` at a
mean of 368.2 ps against 317.9 to 323.0 ps for the other three groups,
50.3 ps apart, where r17 had them within 4.8 ps. Run r18's placement
differed from r17's with the second added pair, and the tree builder's
group 0 tree came out with a 78.9 ps stage (``clkbuf_leaf_0__011512_``)
and six levels down to ``u_goto``. Run r19, with bank 0's pair alone,
has its groups within 6.5 ps and the west port registers within 32.3 ps
of their mean at SS in the clock report (r18: 56.7 ps). Run r20, built
from r17's grid and placement with the bounded moves and no added pair,
was balanced too (5.5 ps, 35.0 ps) but kept r17's drop and 1 track of
overflow. The tree
builder's group 0 tree is the one that moves most between placements
(its spread within the group is 39.5 to 76.1 ps in these runs), and no
rule bounds it.

4. The derivative's overflow
============================

Run d10 kept 1 track in one gcell at (15.4, 129.4) um, again at context
bank 0's west pin edge, with horizontal capacity 7 and usage 8. The nets
there were the hit's input nets from the west port buffers at x 12.4 um
to the index and table registers ``u_input.q[520]`` to ``[528]``, which
the placer had pulled 55 um east between banks 2 and 3, together with
nets to bank 0's own pins. Run d11 put every input register that lay more
than 20 um from its port buffer beside that buffer (90 registers). It
kept 2 tracks, one at the same edge (x 15.4 um, y 137.9 um, now the read
address nets of the banks and output nets of ``u_context.u_context7``)
and one at bank 1's corner, and the change was not kept.

Run d12, with the tree stage's bounded moves, keeps no overflow. The
moves change which registers share a leaf, and so the repair buffers
and the fine placement after the tree, and the last track at bank 0's
edge went with them. No change aimed at that edge made the difference,
and the next layout change near the context row can bring it back, as
the runs since d7 show.

5. The ECO on d12
=================

The first ECO build on d12 (commit fecc377) tapped ``~ttl[6]`` on
``net6126``, driven by an INVxp67 (``rebuffer6126``), whose delay then
rose to 71.7 ps on the c6 header path into ``u_exit.u_header7.q[62]``,
and the flow read +44.3 ps of setup, under the ECO's +50 ps target. The
tap choice already skipped xp33 drivers for the same reason (run e5),
and now skips xp67 drivers too. ``~ttl[6]`` is tapped on ``_054044_``,
and the flow reads +48.7 ps, on the path from ``u_exit.u_plan6.q[25]``
into ``u_exit.u_header7.q[428]``. The ECO uses 17 spares and routes 38
nets. Its routing copy leaves 29 violations, every one on unchanged
shapes or within one kept net, and none is counted.

6. The grade's Liberty clock paths
==================================

The views' latest falling ``test_clk`` path in func at SS (597.2 ps in
g25 against d5's 560.8 ps) was read on g25's database with the views'
conditions (no derate, no driving cell, 0 ps input transition). It is
the test port's reset register ``u_test.port_rst`` and the three beside
it, whose rise came at 505.4 ps. The tree builder had hung them behind 17
BUFx4 of LVT in a row, each lagging about 4.5 ps on the falling edge,
78.5 ps in all, and their two BUFx4 branch cells added 13.3 ps more. In
shift and capture the latest fall (630.3 ps against 585.5 ps) is a
``shift_clk1`` register, behind the multiplexer's shift input, whose
three BUFx4 and one BUFx2 lag 20.4 ps. The insertion stage had chosen
every delay cell on the rising edge alone. No g9 database was kept, so
the growth since g9 was not traced step by step.

Run g26 scored each test clock delay on both edges (rising arrival from
its aim plus the growth of the fall lag), built them from HB1xp67 and
BUFx2 of each flavour, put the reset registers' chain in SLVT and took
its lowest four buffers out for a shared delay. Its eight HB1xp67,
timed on unrouted nets, came 29 ps after their goal once routed, which
put ``test_clk``'s test interface 17.4 ps late at SS. Run g27 aims the
shared delay again on extracted wires and takes out its cells nearest
the registers while each brings them nearer the goal, and the
``shift_clk0`` test interface aims 8 ps early. The table gives the
views against d5's, by class (worst point, ps).

============================================  =======  =======  =======  =======
Class                                         g9       g25      g26      g27
============================================  =======  =======  =======  =======
Points over 10 ps                             70       68       64       16
test_clk max fall, shift and capture, SS      +36.0    +46.6    +26.4    +26.3
test_clk max fall, func and mbist, SS         +10.6    +40.9    +30.7    +8.6
test_clk max fall, func and mbist, FF         within   +14.5    +17.2    within
test_clk max rise, func and mbist, FF         within   +10.4    +17.3    +6.0
test_clk, shift and capture, FF               +11.1    +14.9    within   within
core_clk max fall                             +16.8    +7.1     +7.1     +7.1
clock-insertion, SS                           pass     pass     fail     pass
============================================  =======  =======  =======  =======

Run g27's clock report lies at SS from -7.4 to +2.1 ps and at FF from
-3.6 to +6.7 ps of d5's at every interface, with +54.9 ps of setup in
func and mbist and +14.8 ps of hold in shift and capture at FF (flow
figures). A partial sign-off run of the frozen check alone compared
g25's layout with the derivative's run d10, whose pins, outline and M9
d12 keeps, and passed 5 of 5. Run g28 is the same stage built again from
the release commit in a clean clone, with a final DEF identical to g27's
and the same figures. Its remaining 16 points are ``test_clk``'s max
fall in shift and capture at SS, set by ``shift_clk1`` at 610.1 ps.

7. Sign-off
===========

Each layout was built in a clean clone and signed off there by ``make
signoff CONFIG=... SIGNOFF_FLAGS=--record THREADS=4``, one sign-off run
at a time.

.. code-block:: text

   r17  SIGNOFF FAIL sugarbird_axe (not signed off): 26 passed; failed: clocks
   r18  SIGNOFF FAIL sugarbird_axe (not signed off): 26 passed; failed: clocks
   d12  SIGNOFF PASS sugarbird_axe_s6: 27 passed
   r19  SIGNOFF PASS sugarbird_axe: 27 passed

Runs d12 (commit fecc377) and r19 (commit 2bf4931) passed, and every
project step passed on both. Runs r17 (commit 2556d71) and r18 (commit
d43eca8) failed only the clock check (section 3), and every project step
of both passed. Run d10's sign-off was stopped (section 8). The ECO's run
e9 and the grade's run g28 were not signed off in this round. A partial
run of the ECO configuration's checks on e9 (``signoff run --only
frozen,slack,drc``, beside the whole runs and not a sign-off) passed
frozen (15 of 15), slack (72 of 72, +62.2 ps of setup at SS and +14.0 ps
of hold at FF, which are d12's own worst paths) and DRC (no violation),
and a second one (``--only power,ir``) read 88.87 mW and a drop of 1.33%
VDD and 1.90% VSS, which leave the chip 1.34% and 0.62%. A first try of
the power and IR checks stopped because the ECO's patched bench had not
been copied into that build folder (``make eco-sources`` writes it).

The table gives the sign-off figures against release 1.6's runs. The
chip's share is 3% less 1.25 times the drop.

=====================  ============  ============  ============  ============  ============  ============
Figure                 r16           r17           r18           r19           d9            d12
=====================  ============  ============  ============  ============  ============  ============
Setup, SS              +65.8 ps      +71.6 ps      +54.8 ps      +61.0 ps      +65.6 ps      +62.2 ps
Hold, FF               +15.1 ps      +16.6 ps      +13.3 ps      +16.0 ps      +12.5 ps      +14.0 ps
Power, functional      81.61 mW      81.74 mW      81.76 mW      81.82 mW      88.88 mW      88.86 mW
Drop VDD, functional   1.90%         1.68%         1.67%         1.68%         1.50%         1.33%
Drop VSS, functional   2.25%         2.25%         1.90%         1.90%         2.04%         1.90%
Chip's share VDD, VSS  0.62%, 0.19%  0.90%, 0.19%  0.91%, 0.62%  0.90%, 0.62%  1.12%, 0.45%  1.34%, 0.62%
Global-route overflow  none          none          none          none          1 track       none
Placed cells           72,095        72,174        70,835        72,762        79,390        81,998
Sign-off               PASS          FAIL, slew    FAIL, skew    PASS          PASS          PASS
=====================  ============  ============  ============  ============  ============  ============

8. Not checked
==============

- The diagnostic solver runs of section 2 use the last sign-off's
  instance powers by name, so cells that the new layouts renamed carry
  no power there; they guided the grid change and are not sign-off
  figures.
- The grade's run g27 was judged by ``make liberty-insertion
  clock-insertion`` and the flow's own timing. Its clock slew at TT was
  not read; the last HB1xp67 on the reset registers' delay slews 51.8 ps
  at SS.
- Run d10's sign-off was stopped after about 35 minutes, with every
  step run so far passed, once the tree stage changed; its drop was not
  read.
