.. ===========================================================================
.. g8_grade_clock_trees.rst: the grade's clock slew and Liberty insertion
.. ===========================================================================

=====================================================================
Runs g8 and g9: clock slew and the views' insertion of the grade
=====================================================================

1. Result
=========

Run g7 left the grade with two clock faults: the sign-off's clock slew
check failed at TT, and 226 clock tree path points of the Liberty views
lay more than 10 ps from d5's. Run g8 mended the slew and the earliest
paths in the tree stage, and trials on g8's routed database brought the
Liberty faults from 126 to 70 in the insertion stage. Run g9 is the
clean-clone sign-off of the result (section 5).

The table gives the stage figures (``make`` stage summaries, slow
corner, and hold at both corners from the tree on).

========  ==========  ==========  ===========  ==========  =========  ==========
Run       Placement   Tree        Global       Final       Hold, FF   Overflow
========  ==========  ==========  ===========  ==========  =========  ==========
g7        +21.5 ps    +55.8 ps    +15.2 ps     +56.8 ps    +14.3 ps   3 tracks
g8        +21.5 ps    +29.9 ps    +18.1 ps     +50.4 ps    +15.4 ps   4 tracks
g8 trial  as g8       as g8       as g8        +50.5 ps    +15.4 ps   4 tracks
========  ==========  ==========  ===========  ==========  =========  ==========

Run g8 was built in the working folder from the tree stage on, with the
tree stage of commit 1444374 and an insertion stage that held
``test_clk`` and started its SLVT levels below the port's own buffer,
but still delayed the later half of an interface's registers together.
The trial ran the insertion stage of commit 2fbf3e1 on g8's routed
database, in a copy of its build folder.

2. Clock slew
=============

Sign-off's clock check of run g7::

    slew/func/TT  fail  68.725 ps (at most 60), u_goto.allocated[30]$_DFFE_PP_/CLK; 32 of 10780 pins over

The 32 pins hung on one leaf, ``clknet_leaf_9__012295_``, whose driver
stood at y 158.8 um, south of the context row, while its registers lay at
y 196 to 217 um. The tree builder had given it three registers 37 um
away, and the tree stage's port-register step then moved 30 ``hnd_take``
registers onto it from 45 to 59 um, because the leaf's arrival, read
before its new load, lay near the mean. After the move they arrived 15 ps
later than before (358 to 374 ps before, 370 to 373 ps after), and the
routed net, 102 um of wire on a BUFx6f, slewed 68.7 ps at TT. The
placement estimate had read 33 ps at SS for the same net.

Two rules were added to the grade's tree stage. A moved register whose
estimated arrival after all moves lies no nearer the mean than before
goes back to its own leaf (two passes; in g8, 40 of 68 moves went back),
and a leaf takes a moved register only while the half perimeter of its
pins stays within the largest that the tree builder gave any leaf of the
same root. A shorter reach of 30 um gave the same 28 moves and was not
kept. Run g8's clock check::

    slew/func/TT  pass  57.756 ps (at most 60), u_goto.reserved[8]$_DFFE_PP_/CLK; 0 of 10782 pins over

Its timing check gave setup +54.4 ps at SS (the flow read +50.4 ps) and
hold +13.3 ps, both passed. The worst setup path is ``hnd_take`` into
``u_goto.handles_live[7]``, whose capture clock is 20 ps before the
mean, where g7 had +55.9 ps at sign-off on the same path; fewer moved
registers left the tree stage at +29.9 ps instead of +55.8 ps, and the
ECO's repair recovered it.

3. Liberty insertion
====================

The views' clock tree paths are the earliest and latest arrival at any
register of a clock pin, for rise and fall. Three causes were found in
run g7's views.

- ``test_clk`` min paths, +44 to +64 ps. The earliest registers are the
  divider's. In d5 one of them hangs on the root buffer; in g7 the tree
  builder gave both leaves of their own, and the insertion stage put a
  BUFx8 at the port to raise the test interface. The divider's registers
  now hang on the root buffer's net in the tree stage, and ``test_clk``
  is a held port, which takes no delay at its net.
- ``ahb_hclk`` min rise at 318 ps of input transition, -14.7 ps. The
  SLVT levels had started at the port's own root buffer, whose slope to
  the input transition the tables follow. They now start one level
  below it.
- ``test_clk`` max paths, +32 to +49 ps in g8. With the port held, the
  later half of each test interface's registers took a shared delay to
  raise the mean, and so became later than d5's latest. A held port's
  registers are now delayed one by one towards the arrival that puts
  their interface at its aim, the divider's registers aside.
- Shift and capture mode, max paths -57 ps. The core and AHB trees carry
  the shift clocks behind the clock multiplexers, and in shift mode g8's
  groups arrived 52 to 110 ps before d5's (clock report in shift mode),
  because the shift side of the grade's tree is faster. The shift input
  of each multiplexer now takes delay cells until its group's mean in
  shift mode is d5's, which the architecture names: delay taken out of
  a shared branch is put back above the clock multiplexer.

The Liberty comparison (``make liberty-insertion``) by step:

==============================================  ===========  =====================
Views                                           Points over  Worst
==============================================  ===========  =====================
g7                                              226          +63.9 ps, test_clk min
g8                                              126          +49.2 ps, test_clk max
g8 trial, registers one by one                  82           -57.3 ps, shift max
g8 trial, shift inputs (commit 2fbf3e1)         70           +36.0 ps, shift max fall
==============================================  ===========  =====================

The last views' tables at 0 ps of input transition, slow corner, against
d5's:

==========  ========  ===============  ===============  ===============  ===============
Clock       Mode      Min rise         Min fall         Max rise         Max fall
==========  ========  ===============  ===============  ===============  ===============
core_clk    func      247.8 (250.4)    259.3 (259.4)    315.6 (310.7)    342.0 (325.5)
ahb_hclk    func      177.9 (181.0)    187.6 (187.7)    206.0 (199.8)    216.6 (214.6)
test_clk    func      19.7 (20.5)      22.4 (23.2)      527.8 (534.3)    567.6 (560.8)
test_clk    shift     19.7 (20.5)      22.4 (23.2)      586.0 (585.0)    621.0 (585.5)
==========  ========  ===============  ===============  ===============  ===============

What is left are max fall paths: ``core_clk`` +16.5 ps, ``test_clk``
+36 ps in shift and capture and +10.6 ps in func at the largest input
transition. The delay cells and SLVT levels are chosen on the rising
edge, which the registers use, and their chains lengthen the fall more
than the rise (``u_test.u_ahb_mux``'s shift input took five buffers).
The clock reports at SS and FF, which take the rising edge as the port
budgets do, are within 10 ps of d5's at every interface (``make
clock-insertion`` on the trial: SS -4.1 to +4.7 ps, FF -2.3 to +8.9 ps).
In shift mode the groups lie 2.7 to 15 ps before d5's after the stage,
because the functional SLVT levels, chosen after the shift delays, speed
the shared trees up again.

4. Routing
==========

Run g8's global route left 4 tracks of overflow, one in each of four
gcells: M3 at x 145.9 y 63.8 um, M4 at x 140.2 y 152.2 um, and M6 at
x 86.1 y 126.5 um and x 148.8 y 131.7 um (``make congestion``). Before
the repair there were 2, after it 5, and after the full reroute 4; the
router reports free tracks in every one, and detailed routing closed
around them. Two more attempts were made on copies of run g9's build,
judged at global route:

- Hold repair at global route to no margin (``gr_hold_margin`` 0), since
  the repair there put in 2,484 hold buffers and took the overflow from 2
  to 5 tracks, leaving the margin to the ECO's sessions on extracted
  wires: 5 tracks after the full reroute, worse than g8.
- The context row's added M6 pair narrower, since two of the four
  gcells lie on M6 in the row. Half width (0.144 um) stopped the grid
  stage, because the kit allows M6 widths of 0.032, 0.160, 0.288, 0.416
  and 0.544 um only (PDN-0114); at 0.160 um, rebuilt from the grid
  stage, the global route had 3 tracks before the repair, 8 after it and
  4 after the full reroute, the same as g8. The drop of that grid was
  not run.

With the routability-driven placement of run g2 that makes three
attempts, none of which removed the overflow, so the target stays open
with g8's and g9's figure of 4 tracks. What limits it is the hold repair
at global route, whose buffers add 2 to 5 tracks in every run, beside
macro edges where the tracks are fewest.

One trial of the insertion stage ran the shift delays in a session of
their own after the functional one. Its ECO then repaired 116 setup ends
and left 4 routing violations at a pin of context bank 6 beside the M4
supply bar (net4980), which three repair passes did not clear, so that
order was given up for the one above, which routed clean.

5. Sign-off, run g9
===================

Run g9 is ``make signoff CONFIG=sugarbird_axe_s6_g1100
SIGNOFF_FLAGS=--record`` in a clean clone of commit 914e21a (layout
stages ``THREADS=8``). Its grade layout came out as the trial's, stage
by stage (the same insertion report and final figures), and the rebuilt
derivative served as the frozen start.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 316 s
   PASS  slack        72 of 72 items passed, 738 s
   PASS  power        5 of 5 items passed, 1010 s
   PASS  ir           2 of 2 items passed, 1206 s
   PASS  clocks       50 of 50 items passed, 2500 s
   SIGNOFF PASS sugarbird_axe_s6_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   --- clock-insertion: pass
   compare_liberty_insertion: 70 faults, tolerance 10 ps
   --- liberty-insertion: FAIL

=========================  ==============  ==============  ==============
Figure                     g7              g8              g9
=========================  ==============  ==============  ==============
Setup, SS                  +55.9 ps        +54.4 ps        +53.3 ps
Hold                       +14.2 ps        +13.3 ps        +15.2 ps
Clock slew, TT             68.7 ps, fail   57.8 ps         57.8 ps
Port skew, core_clk        29.7 ps         not read        23.8 ps
Power                      74.00 mW        not run         74.07 mW
Drop, VDD and VSS          0.87%, 1.22%    not run         0.87%, 1.22%
Liberty points over        226             126             70
Overflow                   3 tracks        4 tracks        4 tracks
=========================  ==============  ==============  ==============

Every other project step passed in g9: scan shift through the 16
chains (10,731 flip-flops), MBIST on the netlist at 0.909 ns with the
signature 0xE4FE18E9, the shift drop (0.16% VDD, 0.17% VSS), the
four-state reset, the bench with its probes, the model check (112 of
112), the cell report (SLVT 5.9% of 81,063 cells) and the clock report.
The release run on g9's build is in the release record of release 1.4.

6. Open and unchecked
=====================

- The max fall paths of the views (section 3).
- Global-route overflow of 4 tracks (section 4).
- The shift-mode groups are not checked by a project step; the figures
  above come from the clock report in shift mode, run by hand.
- Found on the way: make's stage stamps take a settings section only up
  to its first comment line, so a settings section that opens with a
  comment, as every section of the grade's settings does, is left out of
  its stage's stamp, and a change there alone does not rebuild the
  stage. Clean builds are not affected (g9 was one), but a build in a
  used folder can be stale after such a change. The stamps were not
  changed in this release.
