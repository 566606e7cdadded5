.. ===========================================================================
.. r16_run_toggle.rst: run toggle, untimed routes, ECO taps, grade clocks
.. ===========================================================================

==========================================================================
Runs r16, d8, e5 and g12 to g20: the run toggle and the layouts behind it
==========================================================================

1. Result
=========

The test register port now learns from a run toggle, and not from BUSY,
that a run began after its own START. The change is in logic that all
four configurations share, so each was laid out again, each in a clean
clone of the repository with an empty build folder, and signed off there
by ``make signoff CONFIG=... SIGNOFF_FLAGS=--record THREADS=4``, one
sign-off run at a time. The new layouts had to meet the figures that
releases 1.2 to 1.4 had met: no global-route overflow in the derivative,
at most 4 tracks in the grade, and the grade's interface clock insertion
and Liberty clock tree paths no further from run d5's than run g9's.

The table gives the stage figures of each final build (the flow's
summaries, setup at SS and the worst hold at FF) and the sign-off
verdicts.

========  ===========  ===========  ==========  ============  =========================
Run       Global       Final        Hold        Overflow      Sign-off
========  ===========  ===========  ==========  ============  =========================
r16       +30.7 ps     +60.3 ps     +15.5 ps    none          PASS, 27 passed
d8        -9.5 ps      +60.2 ps     +16.8 ps    none          PASS, 27 passed
d9        -30.1 ps     +60.3 ps     +14.6 ps    1 track       PASS, 27 passed
e5        as d8        +60.2 ps     +16.8 ps    as d8         not run
e6        as d9        no layout                as d9         not run
g15       +27.5 ps     +54.7 ps     +16.5 ps    4 tracks      PASS, 28 passed
========  ===========  ===========  ==========  ============  =========================

The sign-off runs read +65.8 ps of setup in r16, +73.3 ps in d8,
+65.6 ps in d9 and +60.0 ps in g15 (at 0.909 ns). Every project step of ``make signoff``
passed on r16 and d8, on d9 all passed, and on g15 every one but ``clock-insertion`` and
``liberty-insertion``. Run d8 was replaced by d9 after the landing check
(section 3), and e5 by e6, which has no layout (section 4).

The grade's setup is at 0.909 ns.

2. Test register port
=====================

The port ended the hold of its own START when its synchronized BUSY had
been seen low and then high. Between two runs BUSY can be low for 1 to 3
core cycles, within one ``shift_clk0`` period, so a pin START that
reached the engine just after a run ended began a second run that the
port never saw begin: its hold outlived that run, and every capture read
DONE 0 and a signature of 0 until a later run. A START from AHB in the
cycles after a run ended, while the hold of an ignored pin START stood,
was hidden the same way.

A run toggle in the core domain now flips one core cycle after each rise
of BUSY, when DONE has already fallen. It crosses to ``shift_clk0``
through a two-flop synchronizer, and the hold ends when the synchronized
toggle differs from its value at the port's START. The toggle takes the
test reset through a synchronizer of its own on ``core_gclk[3]``, so a
core reset never moves it. Interface section 2.1 states the hold as the
port keeps it, with the run that began in the two ``shift_clk0`` periods
before the START, which may also end it.

The bench's ``mbist`` run ends with a directed case. It starts a run over
AHB, times the pin sequence from the measured core, AHB and
``shift_clk0`` periods so that the port takes START 2 to 4 core cycles
before ``hit_ready`` rises, checks that a second run begins, and reads
DONE 1 and the signature through the pins after it. The case reports an
error when no run can be placed so. It placed the edge 3.55 core cycles
before the end at 1.0 ns and 3.81 cycles before it at 0.909 ns, with
``hit_ready`` high for one cycle between the runs.

==========  ==============================  ==============================
Run         Port of release 1.5             Port with the run toggle
==========  ==============================  ==============================
mbist       FAIL at 4 slots and at 0.909    PASS at 4 and 6 slots, at
            ns, 2 errors                    0.909 ns and under Verilator
==========  ==============================  ==============================

The errors on the port of release 1.5::

    ERROR pins, START at the end of a run from AHB, after the second run: test register read 000000000 from the pins, expected BUSY 0 DONE 1 FAIL 0
    ERROR pins, START at the end of a run from AHB, after the second run: signature 00000000 from the pins, expected e4fe18e9

Every other run of the bench passed at 4 and 6 slots. The first sign-off
run on the new RTL (release 1.0's configuration) failed crossings on the
toggle, which no ``[[crossing]]`` entry named::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test.run_toggle (core_clk) to u_test.u_run_sync.meta (test_clk).

The toggle joined the synchronizer entry of the BIST status levels, and
that run was stopped and started again.

3. Global-route overflow
========================

The new RTL moved every placement. With the layout sources of release
1.5 the global route kept 2 tracks in release 1.0's configuration (run
r16, target at most 1) and 2 in the derivative (run d8, target none), at
the edge of context bank 0 beside the west pins and in the standard cells
at (53.6, 150.5) um. Each was one track over the adjusted capacity of a
gcell, with free tracks beside it. Both global routes of the stage were
timing-driven. The table gives the tracks after the last route, and the
setup slack at SS and the worst hold slack at global route, in ps, for
each way of routing, from the same placed database.

==============================  ===================  ===================
Timing-driven routes            r16                  d8
==============================  ===================  ===================
First and last (release 1.5)    2, +22.3, +11.3      2, +34.5, +10.4
First only                      2                    1
Last only                       0, +30.7, +6.4       9
Neither                         0, +13.5, +9.4;      0, -9.5, +2.7
                                3 detailed-route
                                violations
==============================  ===================  ===================

The first route is no longer timing-driven, and the last one takes its
share of timed nets from the settings (``gr_last_critical``): 10% for
release 1.0's configuration and none for the derivative. With neither
route timed, release 1.0's detailed routing left 3 violations at a pin of
context bank 3 that four repair passes did not clear, and the derivative
kept 9 tracks with the last route timed. The setup that the untimed route
costs was taken back by the later repairs: r16 and d8 end at +60.3 and
+60.2 ps at the flow's final timing, as r15 and d7 did (+60.3, +60.5).

The landing check's floorplan step then failed on the derivative's
placement, which left a register beyond the spares' reach::

    FAIL  every register within 45 um of a spare cluster (farthest 46.0 um, u_goto.in_flight[27]$_DFFE_PP_)

The grade's spare stage already added a cluster at the free point nearest
a register beyond reach. That step now runs in the common spare stage
wherever the settings give a reach, which the derivative's do (40 um, as
the grade's) and release 1.0's do not, so r16's placement is unchanged
(its placed DEF compared equal). Run d9 has 44 clusters (792 spare cells)
and its farthest register lies 39.4 um from one. Its global route keeps 1
track of overflow at context bank 0's west edge, in the gcell where d8
had kept 2 with timed routes. On d9's placement the four ways of timing
the stage's two routes kept 1 (neither, kept), 2 (both), 1 (the first
only) and 5 tracks (the last only), so the derivative's overflow stays
open (row ``overflow_sugarbird_axe_s6``). Run d8 was signed off (``SIGNOFF
PASS sugarbird_axe_s6: 27 passed``, every project step passed) before the
landing check found the spare reach, and d9 replaces it.

4. ECO on the derivative
========================

The ECO checks the derivative's rebuilt layout against a committed digest,
which was written again from run d8 (198,942 components) and then from
run d9 (196,426). On d8 the ECO met two faults that run e4 on d7 had not;
run e5 was built on d8 and run e6 is the same ECO on d9.

The ECO keeps the wiring of nets that reach above M5. One of them is now
the scan enable net ``net19355``, whose flip-flop SE pins have M2 shapes.
In the routing copy the staying pins leave the net, so that the router
does not route to them again, and the router then took their M2 shapes
for another net's and left 12 shorts and minimum areas::

    Error: eco1_route.tcl, 165 12 routing violations left, on net19355

Kept shapes whose M2 box lies on a staying pin are now left out of the
copy. The splice puts the whole kept wiring back, so a minimum area that
lies inside a kept shape of a kept net is not counted in the copy (9 in
run e5); the sign-off DRC judges the final layout.

The tap choice took ``~ttl[4]`` on a net driven by an INVxp33, the
nearest copy to the TTL byte. With the tap's load that inverter took 97
ps on the c6 header path into ``u_exit.u_header7`` and left +28.0 ps of
setup at the flow's final timing, against the ECO's bar of +50 ps. Taps
now skip drivers named in ``eco1_weak_drivers`` (the xp33 cells), which
moved ``~ttl[3]`` and ``~ttl[4]`` to stronger copies, and run e5 ends at
+60.2 ps, as d8.

On run d9 the ECO (run e6) taps the same signals, and two tapped nets
keep their wiring above M5. Its routing copy ended with 3 violations
that four repair passes did not clear, a corner spacing and an
end-of-line spacing on M2 between the routed net ``_026381_`` and a kept
shape of ``_054267_``, and a minimum area on that kept shape::

    Error: eco1_route.tcl, 237 3 routing violations left, on _026381_ _054267_ _054044_

Three changes to the copy were tried and not kept. Leaving out every M2
shape that touches a left-out shape or a pin's via left one spacing
between kept and held nets, which the copy's cuts made, and once that
was not counted the router ran a new wire through a left-out shape of
``_054044_``, so the final extraction found a short (``Net _054044_
touches metal of another net``). Keeping the left-out shapes as
blockages left 10 violations. The ECO configuration therefore has no
layout at this release's commit; its scripts build run e5 on d8 at
commit a75c6a6, whose flow figures are +60.2 ps of setup and +16.8 ps of
hold, and e5 was not signed off (its sign-off run was stopped when the
landing check moved the derivative to d9). The row
``eco_layout_sugarbird_axe_s6_eco1`` lists the miss.

5. Grade
========

The grade was built again from the new RTL (run g12) and attempted until
its interface clocks met run g9's figures. The table gives each run's
setup at the flow's final timing at 0.909 ns, the insertion of the
interfaces against d5's at SS and FF (the worst of each corner), and the
Liberty clock tree path points more than 10 ps from d5's.

======  ==============================  ========  =============  =============  ========
Run     Change                          Setup     Worst at SS    Worst at FF    Liberty
======  ==============================  ========  =============  =============  ========
g12     run-toggle RTL on release       +43.8 ps  core_clk test  core_clk east  102
        1.5's sources                             -11.1 ps       +11.5 ps
g13     SLVT apply-bank clock buffer,   +54.4 ps  within, east   core_clk east  96
        branch on core_clk's test                 +5.3 ps        +10.4 ps
        register
g14     delay cells in every flavour    +54.7 ps  within         core_clk east  84
                                                                 +10.2 ps
g15     SS aims corrected (kept)        +54.7 ps  within, ahb    core_clk east  68
                                                  -7.4 ps        +10.2 ps
g16     levels tried past the first     as g15    as g15         as g15         as g15
        that does not help
g17     a level's buffers one at a      +54.5 ps  within         core_clk east  172
        time, then a port delay                                  +15.4 ps
g18     as g17 without the port delay   +54.5 ps  within, test   within, east   84
                                                  -7.3 ps        +7.2 ps
g19     g18 with a guard on the         as g15    as g15         as g15         as g15
        earliest register
g20     g19 with the leaf levels        as g15    as g15         as g15         68
g21     g20 with 3 ps of allowance      as g15    as g15         as g15         as g15
======  ==============================  ========  =============  =============  ========

Every run kept 4 tracks of global-route overflow, as g9. Runs g16, g19
and g21 changed no cell against g15 (the same insertion record), and
their views were not compared again.

Run g12 ended the apply list's read into ``u_apply.u_op4`` (class c3) at
+43.8 ps. The apply bank's clock arrived 64 ps after that register's,
and the paths into the bank kept 165 ps, so the buffer that drives the
bank's clock pin takes the SLVT flavour in the insertion stage (8 ps
earlier, +52.1 ps on the same database). ``core_clk``'s one test
register arrived 20 ps before its east registers, so it takes a branch
delay towards the other interfaces.

From run g14 on, the delay steps have BUFx2 and BUFx4 in every flavour.
With LVT cells alone the port's ``shift_clk0`` registers ended 7 ps
before and 10 ps after their goal, and the latest set the Liberty views'
``test_clk`` max rise 18.3 ps after d5's at FF. Run g15 moves two aims at
SS: ``core_clk`` east 3 ps early, because it arrives 2 to 5 ps later
against d5's at FF than at SS, and the port's ``shift_clk0`` interface 5
ps early, because its two registers at the test pins arrive 10 ps after
the others at FF. That left 68 Liberty points over 10 ps, all on max
fall and on ``test_clk``'s max rise at FF, as g9's 70, and ``core_clk``
east 10.2 ps after d5's at FF.

The SLVT levels of the tree move every interface alike and too far for
the last 0.2 ps. Run g17 tried a level's buffers one at a time and then
a port delay, which moved every ``core_clk`` clock tree path of the views
(172 points); run g18 kept the buffers without the port delay and met
every interface at both corners, but one buffer put ``core_clk``'s
earliest register 13.7 ps before d5's min rise. A buffer now keeps its
flavour where its swap would bring a register below the port's earliest
(run g19, which then kept g15's result), the leaf levels were tried one
buffer at a time as well (run g20), and 3 ps of allowance was given to
the earliest register (run g21). Neither changed g15's result, so the
grade keeps g15's settings and its ``core_clk`` east interface stays
10.2 ps after d5's at FF (row ``clock_insertion_g1100``). Run g15's
Liberty points match g9's in count and kind (68 against 70), and its
overflow matches g9's (4 tracks).

6. Not checked
==============

- The release bars (``make signoff-release``) were not run.
- The ECO configuration was not signed off: e6 has no layout, and e5's
  sign-off run was stopped.
- The lock check was not applicable in the clean clones, which have no
  copy of the locked limits beside them; ``signoff lock`` passed in the
  working folder.
- Runs g16 to g21 were judged at the insertion stage's record, and only
  g17, g18 and g20 through their views.
- The overflow variants of section 3 were judged at global route, and
  routed in detail only where kept and for release 1.0's untimed routes.
