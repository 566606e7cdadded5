.. ===========================================================================
.. g1_speed_grade.rst: the derivative at 1.1 GHz, runs g1 to g7
.. ===========================================================================

=====================================================================
Runs g1 to g7: the derivative at 1.1 GHz, a drop-in on its outline
=====================================================================

1. Result
=========

The grade ``sugarbird_axe_s6_g1100`` is the derivative with ECO 1's rule,
implemented again from synthesis for ``core_clk`` at 0.909 ns. Its flow
is a copy of the derivative's in ``flow/g1100/`` with the grade's
constraints in ``constraints/g1100/``, so release 1.2's scripts are
unchanged, and the derivative's rebuild still matches the committed
digest (193,895 components, 16 base layers). Setup was met without a
Vt plan or an RTL change: synthesis against 0.909 ns and the flow's own
repair put every class of section 2 above the bar. The work went into
the drop-in: the clock insertion at the interfaces, a routing hot spot
that the new placement made, and the supply (section 6). Run g7, the
clean-clone sign-off of commit fe825c9, failed on clock slew alone
(section 7).

The table gives the stage figures of the runs that reached them
(``make`` stage summaries, slow corner, both corners for hold from the
tree on).

========  ==========  ==========  ===========  ==========  =========  ==================
Run       Placement   Tree        Global       Final       Hold, FF   Overflow, routing
========  ==========  ==========  ===========  ==========  =========  ==================
g1        +29.1 ps    +49.6 ps    +9.7 ps      not routed             4 tracks
g2        +29.1 ps    +49.6 ps    +9.7 ps      +58.2 ps    +16.8 ps   4 tracks, routed
g3        +29.1 ps    +50.4 ps    +24.0 ps     +58.0 ps    +14.5 ps   7 tracks, routed
g4        +29.1 ps    +44.3 ps    +39.8 ps     stopped                2 tracks, 1,004
                                                                      violations left
g5        -6.5 ps     +24.1 ps    +20.4 ps     +57.0 ps    +16.4 ps   2 tracks, routed
g6        not kept    not kept    not kept     stopped                8 violations left
g7        +21.5 ps    +55.8 ps    +15.2 ps     +56.8 ps    +14.3 ps   3 tracks, routed
========  ==========  ==========  ===========  ==========  =========  ==================

Run g6 built a grid change that was in the working files, from the grid
stage on, and its stage figures were not kept (section 7).

Run g2's layout was signed off for timing alone (``signoff run --only
slack,electrical``): setup +59.1 ps and hold +16.4 ps at 0.909 ns, and
one failure, a port without a buffer (section 5). Its power and drop
run (``--only power,ir``) gave 74.09 mW and 1.17% on VDD and 1.50% on
VSS. Run g7's whole sign-off gave setup +55.9 ps and hold +14.2 ps.

2. Plan by path class
=====================

The classes come from the derivative's final layout at 1.0 ns (the
rebuild of run d5, ``make path-classes CONFIG=sugarbird_axe_s6
PATH_SLACK=141``): 2,079 setup endpoints lie under +141 ps, and every
one of them misses the +50 ps bar at 0.909 ns unless the grade gains on
it. The table groups them by start and end register bank and names the
lever that the plan put on each. It was drawn up while run g1, the
derivative's flow at the new period, was running; the grade's column is
run g5's final layout at 0.909 ns (``PATH_SLACK=100``, 172 endpoints).

=======================================  =========  ========  =========  ========  ================================
Class                                    d5 ends    d5 worst  g5 ends    g5 worst  Lever
                                         < 141 ps   1.0 ns    < 100 ps   0.909 ns
=======================================  =========  ========  =========  ========  ================================
c7 set-field slots into ``u_port``       375        +60.3     0          >= +100   synthesis at the period, sizing
c3 apply-list read into ``u_op4``        171        +60.4     50         +60.1     Vt by slack, no useful skew (it
                                                                                   charges the c2 path)
c5 slot lookup (field table, context)    58         +60.6     5          +88.4     placement of the field table
c6 header into ``u_header7``             484        +60.7     0          >= +100   sizing
c5 tag into ``u_header6``                91         +60.9     0          >= +100   sizing
c4 merge into ``u_context5``             184        +61.0     11         +91.9     sizing
c5 ``u_header5`` into ``u_header6``      231        +64.2     0          >= +100   sizing
``dp`` outputs                           252        +60.9     47         +77.7     drive at the pins, clock branch
``nxt_hdr`` outputs                      114        +61.7     39         +73.8     drive at the pins, clock branch
handle ports and free list               31         +68.6     8          +65.3     none needed
configuration into the exit              33         +74.0     5          +77.4     none needed
BIST select into the banks               41         +112.4    6          +76.5     none needed
=======================================  =========  ========  =========  ========  ================================

Synthesis against 0.909 ns (59,189 cells, against 59,431 at 1.0 ns for
the same RTL) rebuilt the c6 and c7 cones, which left the wall, and the
flow's repairs, the ECO's aimed at +60 ps as in the derivative, did the
rest. The c3 class stays the grade's worst:
the apply bank's 240 ps read and the operand decode, now 60 ps above
the bar, where the plan had expected it to need SLVT. No Vt plan,
useful skew or RTL restructuring was applied, because none was needed
for the bar; SLVT was 7.6% of the placed cells in run g1.

3. Clock insertion at the interfaces
====================================

The chip balances its tree to run d5's insertion at the interface
registers (integration notes, section 5), so the grade must keep each
interface's mean within 10 ps. Run g2's layout missed it on two rows at
SS: the AHB registers arrived 73.5 ps late and ``shift_clk0``'s test
port 17.3 ps late.

- AHB, 73 ps late. The AHB tree of run g2 had 334 sinks and its root
  buffer stood 100 um west of the registers: one spare flip-flop in the
  south-west corner had taken the AHB clock, its nearest register's, and
  the tree reached out to it. Spare flip-flops now join a core group,
  the one with most registers within the spare reach of 45 um; the
  first rule, the nearest core register's group, made the core trees
  30 ps later in trial t1. The placer had also put the five clock
  multiplexers 40 um west of the derivative's, and they now stand at
  the derivative's places, which made the AHB tree a further 16 ps
  earlier in trial t3 and left the core trees as they were.
- The trees vary. From one placement to the next the core tree came out
  between 300 and 356 ps at the tree stage (depth 8 to 12), and the
  repairs before routing move the insertion by some tens of
  picoseconds. An SLVT tree (trial t2, run g3) was 25 ps early and
  would have let a delay at the port set the insertion, but in run g3's
  layout, set at SS by a port delay, its interfaces were 10 to 17 ps
  late at FF against d5's, because its ratio of FF to SS delay
  is the wire's more than the cells', so the trees stay the derivative's
  LVT buffers.
- The insertion stage. After routing, a session with the slow corner
  alone measures each interface's mean as the clock report does and
  moves each clock port: a late port's tree takes SLVT buffers level by
  level, an early one a delay cell chosen from six sizes, step by step,
  while the larger offset falls. Where the two test interfaces of
  ``test_clk`` drift apart, the later registers of the early one take a
  delay of their own. The ECO's repair then runs in every mode, so any
  hold that a delay takes is mended. On run g2's layout the stage
  brought the AHB row from +73.5 to +44.6 ps (18 buffers swapped); on
  run g5 it left every row at SS between -5.7 and +5.5 ps in its own
  session.

Run g5's clock report (slow corner) against d5:

============  ==========  ========  ========  ==========
Clock         Interface   d5        g5        Difference
============  ==========  ========  ========  ==========
core_clk      west        299.2     302.0     +2.8
core_clk      east        294.1     299.6     +5.5
core_clk      test        300.2     299.2     -1.0
ahb_hclk      AHB         204.1     198.4     -5.7
test_clk      test        349.0     351.0     +2.0
shift_clk0    test        536.0     539.1     +3.1
============  ==========  ========  ========  ==========

The fast corner of run g5 was not measured: its clock reports at FF and
the Liberty comparison are steps of ``make signoff`` (``clock-insertion``
and ``liberty-insertion``) and are judged in run g7. On run g2's layout
after the insertion stage the FF rows were within 2.4 ps on
``core_clk`` and +20.7 ps on ``shift_clk0``, the test port's shift tree
being more wire than cells.

4. Routing
==========

Every grade run kept a few gcells one track over the adjusted capacity,
where the derivative had none: 4 tracks in g1 and g2, 7 in g3, 2 in g4
and g5. They lie on M6 at the east edge of context banks 5 and 6 and on
M4 south of bank 3, where the banks block M2 and M4 and the traffic to
the ``dp`` pins must cross them on M6; the router reports free tracks
in each, and detailed routing closed around them in g2, g3 and g5. A
routability-driven global placement (run g2) changed nothing, not a cell
moved, and was taken out again. The target stays open (section 7).

Run g4's detailed routing stopped with 1,004 violations at the foot of
the action-list channel, x 70 to 80 um and y 25 to 35 um. Timing-driven
placement at the new period had pulled the field-offset table and its
330 OA332 read multiplexers next to the apply bank's data pins, 75 to
88% full, where the derivative had left the channel empty. A density cap
of 60% on the channel below its mouth during global placement spread
them (run g5: 0 to 21%), and run g5 routed without a violation. The cap
was first made with the blockage command, which cut the rows under it
and failed legalization on the 668 taps and edge cells there, and is
now made in the database and taken away before legalization.

5. Ports
========

Sign-off's electrical check of run g2 failed on ``ahb_hresetn``, which
met its synchronizer's first stage with no buffer: setup repair had
taken out the buffer that the port got at placement. The ECO's last
session now gives a buffer back to any port that meets a cell other than
a buffer or inverter, straps and scan inputs held by case analysis
aside; run g5 put one back at ``ahb_hresetn``.

6. Supply
=========

The chip's share of the drop is 3% less 1.25 times the block's drop,
and the grade draws more current through the same bumps. On the
derivative's grid run g2 gave 74.09 mW (k = 1.089) and dropped 1.17% on
VDD and 1.50% on VSS, where the rails may take (3 - k x 1.65) / 1.25 =
0.96% and (3 - k x 1.24) / 1.25 = 1.32%. The worst paths ran 52% of
VDD's drop in M8 and 27% in the rails, and 50% of VSS's in M9 far from
its bumps, with M8 at its widest already. The grid below M8 was
strengthened where both rails peak: a second M6 pair over the context
row, M7 pairs midway between the core pairs over the two peaks (x 50 to
92 um and 125 to 160 um), clear of every pin channel, and short straps
at rail ends past their last M5 strap. Run g7 on that grid gave 74.00 mW
and 0.87% on VDD and 1.22% on VSS, so the sums are 2.88% and 2.87%
against 3%. The same change first left 8 routing violations at
register-file pins in run g6, a build that started from the grid stage
on a working copy; run g7's build of the committed grid routed clean.

7. Open and unchecked
=====================

- Run g7 failed the sign-off's clock slew check at TT: 68.7 ps on 32
  clock pins (at ``u_goto.allocated[30]``) against 60 ps, in every mode.
  It was not diagnosed within this release.
- The Liberty models' clock tree paths differ from d5's by more than
  10 ps at 226 table points, the largest on the min paths (+55 ps),
  while the clock reports at SS and FF are within 10 ps; the min path of
  a Liberty pin is its earliest register, which the insertion stage does
  not aim at.
- Global-route overflow of 3 tracks in run g7 (section 4).
- Run g7's placement left a register 48 um from every spare cluster,
  against 45 um. The flow now adds clusters for such registers (810
  spares in CI's placement, every register within reach), after g7.
- Run g6 was not planned: a grid change was in the working files while
  a clock report was asked of make, which rebuilt the layout from the
  grid stage.
- The release run was not made.

The clock slew, the views' insertion and the release are taken up in the
run record of runs g8 and g9.
