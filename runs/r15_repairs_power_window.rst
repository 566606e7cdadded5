.. ===========================================================================
.. r15_repairs_power_window.rst: RTL repairs and power over the traffic
.. ===========================================================================

===========================================================================
Runs r15, d7, e3 and g10: the exit push, the test port and sustained power
===========================================================================

1. Result
=========

Two faults shared by every configuration were mended in the RTL, and the
sign-off power of every configuration was moved onto the workload's
sustained traffic. All four layouts were built again from the repaired
RTL: release 1.0's configuration (run r15), the derivative (run d7), the
ECO on the derivative's new layout (run e3) and the speed grade (run g10).

Each layout was built in the working folder and signed off there by
``make signoff ... SIGNOFF_FLAGS=--record THREADS=4``, one sign-off run
at a time. The ECO configuration's mask comparison failed ahead of its
sign-off run (section 5), so its sign-off run and project steps were run
one by one. The table gives the stage figures of the final builds (the
flow's summaries, setup at SS and the worst hold) and the sign-off
verdicts.

========  ==========  ==========  ===========  ==========  =========  ==================
Run       Placement   Tree        Global       Final       Overflow   Sign-off
========  ==========  ==========  ===========  ==========  =========  ==================
r15       +56.4 ps    +22.9 ps    +34.7 ps     +60.3 ps    1 track    PASS, 28 passed
d7        +37.6 ps    +52.8 ps    +31.6 ps     +60.5 ps    1 track    PASS, 28 passed
e3        as d7       as d7       as d7        +60.5 ps    as d7      not run (masks)
g10       +30.1 ps    +44.5 ps    +7.6 ps      +55.6 ps    8 tracks   PASS, 29 passed
========  ==========  ==========  ===========  ==========  =========  ==================

The grade's final figure is at 0.909 ns. Every project step of
``make signoff`` passed on r15 and d7 and on the ECO's views. The
grade's steps passed but ``clock-insertion`` (``core_clk`` west at FF,
+12.4 ps from d5's against 10) and ``liberty-insertion`` (192 points over
10 ps, worst +57.9 ps on ``test_clk``'s max fall in shift and capture at
SS), where run g9 had 70 Liberty points and every interface within
10 ps. The insertion stage was not tuned again on g10's trees. The ECO's
partial sign-off runs gave setup +56.8 ps and hold +15.7 ps, passed
electrical and slack, and failed frozen on layers V5 to M7.

2. Repairs
==========

The exit stage built the one-hot place of the tag's eighth from a 3-bit
sum, ``tag_offset[5:3] + 1``, which wraps to 0 at tag offsets 56 to 63.
A push from the action set then wrote no tag byte (56 to 60) or wrote the
tag's last bytes over header bytes 0 to 2 (61 to 63). The sum is 4 bits
wide now. The RTL was searched for other one-hot places and shift amounts
built from a sum: the apply stage's places are 9-bit signed and the outer
TTL place is 7 bits wide, so neither wraps.

The test register port read BUSY, DONE and FAIL through two-flop
synchronizers on ``shift_clk0``, so the captures at the first and second
edges after its own START showed the earlier run's DONE, FAIL and
signature. The port now holds DONE, FAIL and the signature at 0 from its
own START until it has seen BUSY low and then high.

The bench gained a case at the end of run ``directed`` (a Write-Actions
push of 0xA1A2A3A4 at each tag offset from 55 to 63, every ``dp_hdr``
byte compared) and one at the end of run ``mbist`` (a pin START after a
finished run, captured at the next ``shift_clk0`` edge and one edge
later). The table gives the bench on the RTL before and after the
repairs.

==========  ==============================  ==============================
Run         RTL before the repairs          Repaired RTL
==========  ==============================  ==============================
directed    FAIL at 4 and 6 slots, 16       PASS at 4 and 6 slots
            errors (offsets 56 to 63)
mbist       FAIL at 4 and 6 slots, 2        PASS at 4 and 6 slots, and at
            errors (E1 and E2)              0.909 ns
==========  ==============================  ==============================

Two of the errors before the repairs::

    push at tag offset 61: dp_hdr 4 of 64 bytes differ, byte 0 a4 (expected 80), byte 61 bd (expected a1), byte 62 be (expected a2), byte 63 bf (expected a3)
    pins, START with the capture at E1: read e4fe18e94 (DONE 1 FAIL 0 TR_SIG e4fe18e9), expected DONE 0 FAIL 0 TR_SIG 0

Every other run passed at 4 slots with the same accepted hits as before,
and ``directed``, ``mbist`` and ``expiry`` passed on the ECO's patched
copy.

3. Power window
===============

Sign-off power and the static drop averaged the whole ``workload`` run:
the table loads over AHB-Lite, then 3,048 hits in 11,611 core cycles. The
window is now the bench's 3,000-cycle measurement window, in which a hit
is accepted on every cycle. ``make power-window`` dumps the workload run
on the RTL and checks the window. Its lines for release 1.0's
configuration and for the grade::

    window 8415.0 to 11414.0 ns: 2999 core_clk edges, 2999 hits accepted
    PASS signoff/sugarbird_axe.toml: sustained traffic alone, one hit per cycle, AHB idle, no reset or test access
    window 8327.0 to 11055.0 ns: 2997 core_clk edges, 2997 hits accepted
    PASS signoff/sugarbird_axe_s6_g1100.toml: sustained traffic alone, one hit per cycle, AHB idle, no reset or test access

With the window moved to 6,000 ns, inside the table loading, it fails::

    FAIL 2376 edges without an accepted hit, first at 6000.5 ns
    FAIL ahb_htrans takes 0, 2, 3, not only 0

The table gives sign-off power and the functional drop of each layout
over the window, beside the same figures of the layouts they replace,
which averaged the whole run. The grade runs at 0.909 ns.

======  ===========  ===========  =========  =========  =========
Run     Total        SRAMs        Cells      VDD drop   VSS drop
======  ===========  ===========  =========  =========  =========
r14     61.77 mW     50.16 mW     11.62 mW   1.56%      1.97%
r15     81.51 mW     50.67 mW     30.85 mW   1.68%      2.24%
d5      68.02 mW     55.68 mW     12.34 mW   1.08%      1.41%
d7      88.92 mW     56.17 mW     32.75 mW   1.38%      2.11%
e3      88.93 mW     56.17 mW     32.76 mW   1.38%      2.11%
g9      74.07 mW     60.99 mW     13.08 mW   0.87%      1.22%
g10     97.53 mW     61.57 mW     35.96 mW   1.41%      1.95%
======  ===========  ===========  =========  =========  =========

The SRAMs' power hardly moves, since the kit's views charge each macro
on every clock edge, accessed or not. The cells' power rises about 2.6
times, as the traffic's share of the run does. Every rail stays within
the 2.4% limit at the simulated power. The chip's share of the drop, 3%
less 1.25 times the block's, falls below release 1.1's on every rail, and release 1.0's VSS share
falls to 0.20%.

At 1.25 times the power the chip keeps 0.90% VDD and 0.20% VSS with
release 1.0's configuration and 1.27% and 0.36% with the derivative,
against release 1.1's 1.07% and 0.55%, and 1.35% and 1.23%, which were
taken over the whole run. The grade's sum of its own drop at 1.25 times
and the derivative's share grown by the ratio of their powers (k = 1.097)
is 3.16% on VDD, over the specification's 3%, and 2.83% on VSS. Each
miss is listed in ``signoff/pending``. The grids were not changed: every
rail is within its 2.4% limit, and a grid change would have meant new
layouts and sign-off runs that this release did not make.

Release 1.0's peaks stay at the supply pins of context banks 3 (VDD, at
(92.7, 127.1) um) and 0 (VSS, at (31.6, 126.7) um), as in r14.

4. Global-route overflow
========================

The repaired RTL moved every placement, and the global route's overflow
moved with it: run r15's first build left 4 tracks against release 1.0's
target of at most 1, d7 left 1 against the derivative's 0, and g10 left
8 where g9 had left 4. Each overflow is one track over the adjusted
capacity of one gcell, with free tracks beside it, and detailed routing
closed without a violation in every build. The gcells lie at the context
banks' edges: west of their pins, which face west and gather the banks'
data, the bypass and the hold buffers on their inputs, or in the column
above them (r15 at x 65 and 108 um, d7 at x 35 um beside bank 1, g10 at
banks 0, 1, 3, 5 and 6).

Each attempt ran from the stage that it changed to global route on the
build's own synthesis, in a copy of the build folder. The table gives
the tracks of overflow with the setup slack at SS and the worst hold
slack at global route, in ps.

==============================  ==========  ==========  ==========  ==========
Attempt                         r15         d7          g10         Kept
==============================  ==========  ==========  ==========  ==========
First build                     4, +32.4,   1, +31.6,   8, +7.6,
                                +3.4        +5.8        -9.7
Congestion iterations 100       4           1                       no
(final reroute)
Placement density 0.55          2, +25.3,                           no
                                +10.7
Placement padding, one site     0, +30.3,   3, +20.5,   4, +33.3,   no
each side                       +8.6        +9.1        +10.3
Soft strip of 3 um beside the   1, +34.7,   1, +16.4,   6, +28.2,   r15
context banks' pin edges        +11.4       +9.4        +5.9
==============================  ==========  ==========  ==========  ==========

The strip meets release 1.0's target and keeps the most setup and hold,
so release 1.0's floorplan takes it (``fp_ctx_mouth`` 3.0 um). Padding
left none in r15 but three in d7, which points at the placement's
chance as much as at the cause, and was not kept. The derivative keeps
its track with or without the strip and loses 15 ps of setup with it, so
its settings set no strip. Three attempts (more iterations, padding and
the strip) missed the derivative's target of no overflow, and two
(padding and the strip) missed the grade's, which three earlier attempts
had also missed (run record g8 and g9, section 4). Both stay listed with
their figures.

5. Faults in the first sign-off runs
====================================

The grade's first sign-off on the repaired RTL failed slack in shift and
capture and the port buffer check::

    fail hold/shift/SS: -0.066786 ns (at least 0), test_scan_in[0] to u_input.q[2]$_DFF_P_/SI; 17 of 23210 endpoints miss, by 0.2359 ns in all
    fail output_hold/shift/FF: -0.011319 ns (at least 0), u_test.u_phase0/Y to test_phase; 1 of 1235 endpoints miss, by 0.01132 ns in all
    fail port_buffers: 6 ports meet logic with no buffer or pad between: test_scan_in[0], test_scan_in[10], test_scan_in[12], test_scan_in[13], test_scan_in[14] and 1 more

The insertion stage had delayed the clock multiplexers' shift inputs by
17 to 92 ps to meet d5's shift-mode group means, which left 488 hold ends
in shift mode at the start of the last repair, over its limit of 200 ends
(``eco: 490 failing ends, over 200, left for earlier stages``). The
repair was skipped, so the scan inputs kept neither their hold buffers
nor a port buffer. The grade's limit is now 600 ends. The repair then
mended all 488 (hold at +43.0 ps at SS and +16.6 ps at FF in shift), put
5 buffers in front of ``test_phase``, and the functional session left
+55.6 ps of setup and +14.4 ps of hold at the flow's extraction.

Release 1.0's first sign-off on the repaired RTL failed the slew check on
12 pins in every mode, an INVx1 that an earlier repair had left driving
eleven INVx3 of the scan enable tree::

    fail slew/func/SS: 12 pins over; worst rebuffer20154/A 0.3486 ns (at most 0.32), rebuffer20153/A 0.3486 ns (at most 0.32)

Case analysis holds ``test_mode``, ``test_scan_en`` and the scan inputs
in every mode, and the flow's timer then reports no slew on their trees,
while sign-off judges it. The last repair now counts and repairs slew in
the functional session with these straps free. It found 12 pins in r15
and 12 in d7, and none in the grade, whose database did not change.

The ECO's mask comparison failed on run d7's layout, ahead of the
sign-off run::

    info  60/0 M6: top +0 -4, placements +0 -8, 0 cells changed
    compare_masks: frozen layers changed: V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)

The ECO routes the nets whose pins change again on M2 to M5. Three of
its 21 existing nets (``_026392_``, the port bank's queue valid input,
and the tapped nets ``_055430_`` and ``_055606_``) ran on M6 and M7 in
d7's layout, so their upper wiring is gone. In run e2 none of the
rerouted nets reached M6. The queue valid net has no equivalent net to
tap instead, and keeping a rerouted net's upper wiring needs a router
step that adds to a net's wiring rather than replacing it, which was not
tried. The base layers, placement, clock nets and every other net's
wiring are unchanged (``compare_wiring: ... 21 rerouted, all within the
ECO``). The miss stays listed, and the ECO configuration's sign-off run
and steps were run one by one on its views.

6. Not checked
==============

- The release bars (``make signoff-release``) were not run on these
  layouts.
- The layouts were built in the working folder, not in a clean clone
  from an empty build folder; a clean clone ran the landing check
  through placement and equivalence for all four configurations.
- The ECO configuration changes V5 to M7, which it must not (section 5,
  row ``sugarbird_axe_s6_eco1:frozen``).
- No grid change was tried for the chip's share or the grade's VDD sum.
- The overflow attempts were judged at global route only.
