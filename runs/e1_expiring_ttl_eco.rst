.. ===========================================================================
.. e1_expiring_ttl_eco.rst: functional ECO 1 on the derivative's spares
.. ===========================================================================

===================================================================
Runs d6 and e0 to e2: an expiring TTL drops the packet, metal only
===================================================================

1. Result
=========

Functional ECO 1 gives the derivative ``sugarbird_axe_s6`` OpenFlow's
invalid-TTL rule (specification, section 13) in the metal and via layers
alone. Seventeen spare cells that release 1.2 placed carry it: 16 gates
and one flip-flop. No cell is added, removed, moved or resized, 38 nets
are routed (21 existing nets whose pins changed and 17 new ones), every
other net keeps its wiring, the 1,026 clock nets among them, and 9 masks
change (M1 to M5 and V1 to V4).

Run e2 is ``make signoff CONFIG=sugarbird_axe_s6_eco1
SIGNOFF_FLAGS=--record THREADS=8`` from an empty build folder in a clean
clone of commit ef88749. It rebuilt the derivative from the release 1.2
scripts, checked it against the committed digest, made the ECO and ran
the sign-off and every project check. The release record of release 1.3
gives its verdict lines and those of the release run. Run e1, the same
command at commit 346d8f1, failed three sign-off checks (section 7).

2. Start
========

The start is the derivative's final layout as its own flow rebuilds it.
The build folders of run d5 were lost with an earlier machine, so run d6
rebuilt release 1.2 (commit 7afd0a7, ``make views
CONFIG=sugarbird_axe_s6 THREADS=8`` in a clean clone). Its stage figures
equal d5's in every row of the runs table, and its floorplan picture is
the same file as the one committed from d5 (MD5 3608618072fe). The
committed digest of the placement and of the 16 base layers of the GDS
(``eco/base_digest.txt``, 193,895 components) was written from d6 by
``scripts/base_digest.py``. The ECO checks every rebuilt start against it
and stops on any difference. Moving one spare by one site in a copy of the
start DEF made the check fail:

.. code-block:: text

   FAIL  components block 181 (remap23392 to spare_12_aoi21x1_0) differs
   base_digest: 1 differences from eco/base_digest.txt

The development build rebuilt the derivative once more with four threads
instead of eight, after a change to a synthesis input. The digest matched
that rebuild as well.

3. Tapped nets
==============

Synthesis keeps register names but no combinational names, so the c6 TTL
byte had to be found. ``scripts/eco_taps.py`` simulates every net of the
start netlist on 512 random register states, with header and tag bytes
small half of the time, and compares each net with the TTL byte, its
held decrement, the planned DEC_TTL and the port bank's inputs, as the
RTL's equations give them from the same registers. Every bit of ``ttl``
and ``ttl_less`` was found, in both polarities, on two to five nets each
(the repair buffers' copies). The port bank's D nets of ``dp_drop`` and
the three valid bits matched the RTL's ``drop7`` and valid terms, which
the stage requires.

The ECO taps the complement of TTL bits 7 to 1, each the input of the
inverter that drives the byte to every header position, with one to five
sinks, rather than the byte itself, which has 15 to 44. ``plan6.dec`` is
tapped on its buffered true copy. Of several copies, the one with the
least distance from the byte's centre plus 5 um for each sink is taken.

=========  ==========  =====  ===========================
Signal     Net         Sinks  Setup slack through it (ps)
=========  ==========  =====  ===========================
~ttl[1]    _053916_    5      65.4 before, 57.5 after
~ttl[2]    _053959_    3      62.3 before, 51.8 after
~ttl[3]    _053904_    3      83.2 before, 72.5 after
~ttl[4]    net12236    1      95.2 before, 61.1 after
~ttl[5]    _053975_    2      71.3 before, 59.8 after
~ttl[6]    _054043_    4      74.6 before, 64.6 after
~ttl[7]    _053977_    4      89.5 before, 80.5 after
dec        _012396_    5      98.6 before, 72.3 after
=========  ==========  =====  ===========================

The slacks are the flow's own timing at the slow corner on the final
extraction, one session for the start and one for the ECO (diagnostic
runs, not sign-off).

4. Spares and logic
===================

The gates are mapped one at a time onto the nearest free spare of a
fitting kind. The candidates are the exit rewrite's own two clusters and
the grid clusters within 45 um of the gate's anchor (the centre of its
inputs, the port bank bit that it drives, or a midpoint). Grid cluster 20
stands 7 um from the TTL byte and the exit's clusters 31 um and more, so
the c6 logic went to cluster 20, the second NOR to cluster 15, and the c7
logic to cluster 13, 9 to 23 um from the port bank's bits.

==================  ====================  ======  ========================
Signal              Spare                 Kind    Inputs
==================  ====================  ======  ========================
ttl_76              spare_20_nand2x1_0    NAND2   ~ttl[7], ~ttl[6]
ttl_54              spare_20_aoi21x1_0    NAND2   ~ttl[5], ~ttl[4]
ttl_32              spare_20_oai21x1_0    NAND2   ~ttl[3], ~ttl[2]
ttl_1               spare_20_aoi22x1_0    NAND2   ~ttl[1], dec
ttl_high            spare_20_nor2x1_0     NOR2    ttl_76, ttl_54
ttl_low             spare_15_nor2x1_0     NOR2    ttl_32, ttl_1
expired6            spare_20_ao22x1_0     AND2    ttl_high, ttl_low
expired7 (QN)       spare_20_sdfhx1_0     DFF     expired6
expired7_a          spare_20_bufx4_0      BUF     expired7_n
expired7_b          spare_17_bufx4_0      BUF     expired7_a
drop7_n             spare_13_invx2_0      INV     drop7
drop                spare_13_nand2x1_0    NAND2   drop7_n, expired7_b
port                spare_13_ao22x1_0     AND2    port valid, expired7_b
group_n             spare_13_aoi21x1_0    NAND2   group valid, expired7_b
group               spare_13_invx2_1      INV     group_n
queue_n             spare_13_oai21x1_0    NAND2   queue valid, expired7_b
queue               spare_13_nor2x1_0     INV     queue_n
==================  ====================  ======  ========================

AOI and OAI spares stand in for NAND2 and NOR2 with their extra inputs
left on the tie-low net. The flip-flop is clocked from group 2, traced by
the stage up the tree to ``u_test.g_core_mux[2]``, and the patched RTL
clocks ``expired7`` from the same group, so that the equivalence check
compares like clocks. It is stitched into chain 10 of ``shift_clk2``
ahead of ``u_exit.past_tag[58]``, 2.2 um away, whose scan input and
enable it takes over. Chain 10 has 683 flip-flops, and the 16 chains run
from 653 to 683 (4.6%). The stitch plan, scan DEF and protocol are
written again, and the scan shift simulation passes on them.

5. Wiring
=========

The router moves the wires of neighbouring nets, clock trunks among them,
when it routes on a routed database. The ECO therefore routes in a scratch
copy read from the edited DEF, in which every other routed net (78,728
nets, 1.9 million segments and vias) is turned into a special net with
the same shapes, which the router leaves alone. Only the 38 changed nets
are routed there, on M2 to M5, and only their wiring is copied back into
the edited DEF. The router ended with no violation in about ten seconds.

``scripts/compare_wiring.py`` then compares every net of the ECO's DEF
with the start's before any timing:

.. code-block:: text

   nets compared                  79253
   clock nets compared             1026
   nets rerouted                     21
   nets added                        17
   changed outside the ECO            0
   clock nets changed                 0
   special nets changed               0

The same comparison failed on a copy of the start DEF whose clock net
``clknet_0_core_clk`` had its first point moved by 18 nm:

.. code-block:: text

   FAIL  clock nets changed: clknet_0_core_clk
   compare_wiring: 1 clock nets changed, 1 nets changed outside the ECO

The changed masks come from ``scripts/compare_masks.py``, layer by layer
between the two GDS files. The first trial routed on M2 to M7 and changed
13 masks. Capping the ECO's nets at M5 kept V5, M6, V6 and M7 unchanged:

====================  ========  ============================================
Layers                Status    Top-cell shapes added, removed
====================  ========  ============================================
FEOL, V0              same      0, 0
M1, V1                changed   vias only (57 placed, 39 removed)
M2                    changed   153, 98
M3                    changed   151, 74
M4                    changed   92, 19
M5                    changed   38, 2
V2, V3, V4            changed   vias only
V5 to M9              same      0, 0
====================  ========  ============================================

6. Timing and the trials
========================

Run e0 (commit f5075eb, the development build) drove the flag from the
spare flip-flop straight across the block to cluster 13. The sign-off's
electrical check failed on slew at the far end:

.. code-block:: text

   fail slew/func/SS: 6 pins over; worst spare_13_ao22x1_0/A2 0.5208 ns (at most 0.32)

Two spare buffers now carry it, one beside the flip-flop and one in
cluster 17, midway, and with them slack and electrical passed in the
sign-off (setup +63.8 ps, hold +13.3 ps). That version also used a tie-high spare to make
one more NOR2 out of an OAI22 in cluster 20. The sign-off counted that
as an added cell (``cells_added=1``), because a tie-high spare has no
connection at all in the start netlist. The NOR2 now comes from cluster
15, 31 um away, on a path with 174 ps of slack, and ``cells_added`` is 0.

The table gives the flow's final timing and the sign-off figures.

=================================  ==========  ==========  ==========
Figure                             d6 (start)  e0          e2
=================================  ==========  ==========  ==========
Setup, flow, SS                    +60.3 ps    +52.3 ps    +51.8 ps
Hold, flow, FF                     +14.1 ps    +14.1 ps    +14.1 ps
Setup, sign-off, SS                +65.6 ps    +63.1 ps    +64.4 ps
Hold, sign-off                     +13.3 ps    +13.3 ps    +13.3 ps
Slew, sign-off                     pass        0.52 ns     pass
Spares used                        0           16          17
Nets routed                        0           35          38
Masks changed                      0           9           9
=================================  ==========  ==========  ==========

d6's sign-off figures are d5's record, and e0's come from a sign-off run
of slack and electrical alone. The worst flow path after the ECO runs
from the header into ``u_exit.u_header7`` through ``~ttl[2]``, whose
net gained a spare input and a new route (62.3 to 51.8 ps through it).

7. Function
===========

The patched bench adds the run ``+test=expiry`` with one directed case
for each row of the rule (TTL 0, 1, 2 and 255, a TTL copied in from an
outer TTL of 1, moved by a push and by a pop, inside a pushed tag,
zero-filled by a pop, outside the header, DEC_TTL cleared by a later
Clear-Actions, DEC_TTL in an apply list, an expired TTL with an output,
a group and a queue, with an illegal goto and with no output, expired
and live packets on alternate cycles, a core reset in mid-traffic and a
packet just after it), checked against the patched bench model, and an
assertion that ``dp_drop`` never comes with a valid port or group. The
released directed case of a TTL zero-filled by a pop now expects a drop,
and the ECO has its own vector files from the patched generator (3 of
1,200 expected lines differ).

On release 1.2's RTL the patched bench failed in ten of its twelve runs,
every one of the 162 errors an expiry mismatch, for example:

.. code-block:: text

   expiry: 3828000 ERROR dp of handle 0: drop 0, expected 1 port 1:00000001, expected 0:00000001
   expiry: 3828000 ERROR directed packet 1: queue, group and port valid 001, expected 000
   expiry: BENCH FAIL

On the patched RTL it passes in the sign-off (bench 17 of 17, lines
99.7%, branches 99.0%, mutants 96.7% and 90%). The mutation run drew no
mutant in the new logic, and its three survivors are release 1.2's. The
released derivative's bench still passes on the released files. The
ECO's netlist was proved equal to the patched RTL by the project's
equivalence check (the used spare flip-flop named after ``expired7`` in
the checked copy) and by the sign-off's equivalence and RTL checks.

8. Sign-off
===========

Run e1 (commit 346d8f1) built the derivative and the ECO and passed 26
sign-off checks and every project check, but the sign-off's size,
equivalence and gate simulation checks could not run:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 60 s
           error run: files.synth: there is no file build/s6_eco1/synth/sugarbird_axe.v
   SIGNOFF FAIL sugarbird_axe_s6_eco1 (not signed off): 26 passed; failed: gatesim, size, equiv; not applicable: antenna, rebuilt, levels, faults, record

The layout never reads the patched RTL's synthesis, so no make rule
built it; the development build had it from a run by hand. Commit ef88749
makes ``make signoff`` build it. Run e2 repeated e1 at that commit, from
an empty build folder in a clean clone. Its digest check, wiring and mask
comparisons and every stage figure equal e1's and the development
build's, and it passed:

.. code-block:: text

   PASS  frozen       15 of 15 items passed
   PASS  goals        8 of 8 items passed, 0 s
   figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59431 die_area_um2=44648 core_area_um2=44178 cell_area_um2=10237 wire_length_um=8.9258e+05 power_mw=68.021 period_ns=1 setup_slack_ns=0.064393 hold_slack_ns=0.013303 timed_endpoints=97712 exceptions=22 excepted_endpoints=5092 max_delays_ns=1
   SIGNOFF PASS sugarbird_axe_s6_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were cells added, removed, moved and resized 0 each, nets
rerouted 38 (at most 38), die 44,648 um2 (at most 44,700), hit rate 100%
and latency 8 cycles. Every project check passed on e2's views: scan
shift through 16 chains of 653 to 683 flip-flops (10,731 in all), MBIST
on the netlist (signature 0xE4FE18E9), shift drop 0.19% VDD and 0.22%
VSS, the four-state reset, the bench with its probes, the model check
(112 comparisons within 5 ps or excepted), the cell report (3.2% SLVT)
and the clock report. Static drop is 1.08% VDD (7.55 mV) and 1.41% VSS
(9.84 mV), d5's figures, which leave the chip 1.65% and 1.24%.

9. Not done or open
===================

- The digest was written from run d6, a rebuild of release 1.2, not from
  run d5 itself, whose files no longer exist. d6 matched d5 in every
  recorded stage figure and in its picture.
- The ECO's timing was not repaired: setup and hold met their bars
  without it.
- The scratch routing copy reads the edited layout as DEF. It was not
  tried from the database.
