.. ===========================================================================
.. e7_g24_kept_pins_east_subtree.rst: ECO routing copy, grade east clocks
.. ===========================================================================

======================================================================
Runs e7, e8 and g22 to g25: the ECO on d9 and the grade's east clocks
======================================================================

1. Result
=========

Two layouts of release 1.6 had fallen short. The ECO configuration had
no layout on the derivative's run d9, because its routing stage stopped
on 3 violations (run e6), and the grade's ``core_clk`` east interface lay
10.2 ps after run d5's at FF (run g15), over the 10 ps tolerance. The
ECO's routing copy and the grade's insertion stage were changed, and
each configuration was built again in a clean clone with an empty build
folder and signed off there by ``make signoff CONFIG=...
SIGNOFF_FLAGS=--record THREADS=4``, one sign-off run at a time.

The table gives the flow's final figures (setup at SS, the worst hold at
FF) and the sign-off verdicts. Runs e7 and g22 to g24 were made in a
working clone on the start databases of d9 and g15, and e8 and g25 are
their clean-clone builds, which gave the same figures.

========  ===========  ===========  ============================  ====================
Run       Final        Hold         Decided                       Sign-off
========  ===========  ===========  ============================  ====================
e6        no layout                 3 violations, route stops     not run
e7        +60.3 ps     +14.6 ps     routes on d9                  layout checks only
e8        +60.3 ps     +14.6 ps     clean clone of e7             PASS, 28 passed
g15       +54.7 ps     +16.5 ps     east +10.2 ps at FF           PASS, 28 passed
g22       not read                  east +15.4 ps at FF           not run
g23       +52.3 ps     +16.5 ps     Liberty ``core_clk`` +11.6    not run
g24       +54.6 ps     +16.5 ps     every interface within 10     not run
g25       +54.6 ps     +16.5 ps     clean clone of g24            PASS, 28 passed
========  ===========  ===========  ============================  ====================

2. ECO routing copy
===================

The ECO routes its nets in a copy of the layout in which every other
net's wiring is held as special wiring. Two tapped nets (``_054044_``
and ``_054267_``) have wiring above M5, whose masks the ECO keeps, so
they keep their wiring and the router joins the new pin to it. In the
copy their staying pins left the net, and the kept shapes on those pins
(M2 pads and the vias down to M1) were left out, since the router would
have taken them for shorts with pins of no net.

On d9 (run e6) the route stopped on 3 counted violations:

::

  violation type: Corner Spacing
      srcs: net:_026381_ net:_054267_
      bbox = (54.2390, 167.7600) - (54.2470, 167.7780) on Layer M2
  violation type: Lef58SpacingEndOfLine
      srcs: net:_026381_ net:_054267_
      bbox = (54.2390, 167.7420) - (54.2470, 167.7960) on Layer M2

with a minimum area on the same shape. ``_026381_`` is not an ECO net:
its wiring is held as it was. The shape of ``_054267_`` is the M2
enclosure of a via at (54.261, 167.787), whose wire to the pin of
``_102686_`` was left out, so the copy showed an end of line where the
layout has none. Each violation lay between shapes that the start
layout holds unchanged. Left out of the copy, such shapes were also
hidden from the router, and an earlier change that left out more of them
gave a short with one at extraction.

The copy now keeps every shape. Each staying pin moves to a held net of
its own, with the kept shapes on it, vias down to M1 included, so the
router sees them all. Cutting a net's wiring into pieces still shows
ends and shorts where the pieces meet, so the stage counts a violation
only where the new wiring lies within a nanometre of it, and not between
a kept net and its staying pins' nets. The first run of the change,
which counted the latter, stopped on a short between the new wiring of
``_054044_`` and its own staying pin's pad, so the count was seen to
stop the route. In run e7 the copy routes the 38 ECO nets with 73
violations on unchanged shapes or within one kept net not counted and
none counted. The wiring comparison finds no change outside the ECO's
21 rerouted and 17 new nets and no clock net changed, and the masks that
change are M1 to M5 and V1 to V4. The sign-off's routing, DRC and LVS
checks passed on e7's GDS before the clean-clone build.

3. Grade's east interface
=========================

The grade's insertion stage swaps the upper levels of a port's tree to
SLVT level by level, which moves every interface of the port alike. In
g15 ``core_clk``'s west interface was -1.5 ps against d5's at SS and
+0.1 ps at FF, the east one +5.0 ps and +10.2 ps. The east interface's
619 registers of 621 hang below the port bank's clock gate, whose
subtree (``clkbuf_0__012218_``, 5 buffers below it and 35 leaf buffers)
serves no other interface. A probe on g15's final database swapped that
subtree's levels to SLVT and read the east means at both corners:

========================  ===========  ===========
SLVT in the subtree       SS, vs d5    FF, vs d5
========================  ===========  ===========
none (g15)                +5.0 ps      +10.2 ps
gate's buffer             -0.5 ps      +8.6 ps
and the level below       -6.6 ps      +6.6 ps
========================  ===========  ===========

SLVT moves SS about three times as far as FF here, so an east aim 6 ps
before d5's at SS ends both corners 3.4 ps inside the tolerance. The
stage now finds the highest buffer that serves one listed interface
alone and swaps it and each level below it to SLVT while the interface
nears its aim, and the port's levels are judged without that interface.

- g22 aimed the east interface 6 ps early with the port's levels alone.
  The port then took two SLVT levels and a port delay, and FF read +5.6
  ps west and +15.4 ps east.
- g23 put the subtree step ahead of the port's levels. The subtree took
  all 41 buffers (SS -7.8 ps, FF +5.7 ps east), and the port's first
  level was then refused, so ``core_clk``'s latest register in the
  Liberty views lay 11.6 ps after d5's (max fall at SS) and ``test_clk``
  worsened to +51.0 ps.
- g24 judges the port's levels without the east interface, as g15 did
  with it, and then the subtree. The port took its first level and the
  subtree 6 buffers, as in the probe.

==============  ==========  ==========  ==========  ==========
Interface       g15, SS     g24, SS     g15, FF     g24, FF
==============  ==========  ==========  ==========  ==========
core_clk west   -1.5        -1.5        +0.1        +0.1
core_clk east   +5.0        -6.6        +10.2       +6.6
core_clk test   +1.9        +1.9        -1.5        -1.6
ahb_hclk        -7.4        -7.4        -3.4        -3.4
test_clk        +1.2        +1.2        -0.3        -0.2
shift_clk0      -4.1        -4.1        +0.9        +0.9
==============  ==========  ==========  ==========  ==========

The east registers now clock 11.6 ps earlier at SS, which the paths
into them lose. After the last repair the flow's setup is +54.6 ps
(g15: +54.7 ps). The Liberty views keep 68 points
more than 10 ps from d5's, all on ``test_clk`` as in g15, and
``core_clk`` lies within +7.1 ps.

4. Sign-off
===========

Run e8 (commit 22e9c5c) and run g25 (commit b022aa8) were each built in
a clean clone and signed off there, the grade's run after the ECO's.

::

  SIGNOFF PASS sugarbird_axe_s6_eco1: 28 passed; not applicable: lock,
      antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sugarbird_axe_s6_g1100: 28 passed; not applicable: lock,
      antenna, rebuilt, levels, faults, record

===========================  ======================  ======================
Figure                       e8                      g25
===========================  ======================  ======================
Setup, SS                    +65.6 ps at 1.0 ns      +60.0 ps at 0.909 ns
Hold, FF                     +12.5 ps                +16.0 ps
Power, sustained traffic     88.89 mW                97.24 mW
Static drop, VDD and VSS     1.50%, 2.04%            1.38%, 1.81%
Scan chains                  654 to 683              654 to 683
Frozen items                 15 of 15                5 of 5
Project steps                all passed              all but
                                                     ``liberty-insertion``
===========================  ======================  ======================

In g25 the clock reports match g24's, and ``liberty-insertion`` fails on
68 points of ``test_clk``, the worst +46.6 ps on max fall in shift and
capture at SS, as in g15. The landing check (``.ci/run``) passed all four
configurations on a clean clone of b022aa8 with an empty HOME (7, 7, 3
and 8 steps).

5. Not done
===========

The derivative's 1 track of global-route overflow (d9) was not worked
on: a change of its layout would have moved the ECO's start and needed
three sign-off runs more. The grade's ``test_clk`` Liberty points and
its 4 tracks of overflow stay at g15's figures.
