.. ===========================================================================
.. d1_six_slots.rst: the six-slot derivative from first synthesis to sign-off
.. ===========================================================================

======================================================
Run d1: derivative ``sugarbird_axe_s6``, six slots
======================================================

1. Result
=========

The derivative is the same RTL with six set-field slots (seven context
banks, 13 macros), built by ``make CONFIG=sugarbird_axe_s6`` into a build
folder of its own. Run d1 is the first whole run, ``make signoff
SIGNOFF_FLAGS=--record`` at commit ece2dfd from an empty build folder. It
gave ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``. The project checks that
followed passed: the scan shift simulation of 16 chains and 10,730 flops in
4,966 shift cycles, MBIST on the netlist with 13 macros (signature
0xE4FE18E9), the shift drop (0.18% VDD, 0.22% VSS), the four-state reset
and the bench with probes. The ECO's settings were changed in the same
checkout while these ran (section 6), so the model check, cell report and
clock report that came last ran on a layout that make rebuilt from the ECO
stage; they passed, but they are not figures of d1, and the ECO stage's
summaries of d1 were overwritten (the runs table gives d1's sign-off
figures instead). Run d2 repeats every check. The setup slack of d1 at SS
was +44.0 ps, below the +50 ps that the derivative must keep, so run d1 is
not the release. Sections 6 and 9 give the fix and run d2, which is.

2. First synthesis and outline
==============================

The first synthesis at six slots (commit b8559f4) gave 59,327 cells and
10,736 registers, 21,172.9 um2 with the macros. The floorplan counts
8,239 um2 of cells and 13,170 um2 of macros, so 48% needs 44,602 um2, or
271.9 um at release 1.0's width of 164.052 um. Rounded up to whole
eight-row steps (2.16 um) that is 126 steps, 272.160 um. The outline is
fixed at 164.052 x 272.160 um (44,648 um2, aspect 1.66) in the
derivative's floorplan settings, and the floorplan reports 47.9% at d1.
The floorplan target check holds it: run on the derivative's placed layout
with release 1.0's settings, it failed as it must:

.. code-block:: text

   FAIL  die 164.052 x 272.160 um at the origin is the fixed outline 164.052 x 259.200 um
   check_floorplan: 1 faults

The seven context banks stand 12.5 um apart. The grid stage's strap check
passed, and the target check reads pin channels of 12.47 to 12.52 um.

3. Scan balance
===============

The first placement at six slots failed the target check:

.. code-block:: text

   FAIL  chain lengths 648 to 715 within 5% (10.3%)

Register group 2 had gained the seventh context bank's and the exit's slot
registers (groups of 2,613, 2,664, 2,860 and 2,593 flops). The instruction
banks' BIST compare registers (132 flops) now take group 3's clock at more
than four slots, which gives 653 to 682 (4.4%). Release 1.0 keeps 613 to
642.

4. Routing
==========

The global route's first pass left one gcell edge one track over its
adjusted capacity, and the router's repair of the routes around it left
none, which was read in its log before detailed routing started.
Detailed routing then closed without a repair pass. Release 1.0 keeps one
or two tracks at the same stage. The derivative's band is 13 um taller and
its row's gaps 0.5 um wider; no congestion map was drawn for it, so where
the released layout's last tracks went was not examined.

5. Static drop
==============

Without reinforcement (the first layout of the derivative, at commit
db455e0) the drop was 1.69% VDD at context bank 3 and 1.86% VSS at
context bank 6. At 1.25 times the power that leaves the chip 0.89% of the
3% on VDD, less than release 1.0's 1.06%. The context banks then took four
M5 strap pairs each over their supply bars instead of one or two. An
experimental layout with only that change gave 1.53% VDD and 1.44% VSS,
and run d1 1.32% VDD and 1.42% VSS, which leave the chip 1.35% and 1.23%,
more than release 1.0 on both rails. The peak moved from the banks' pins
to the clock buffers beside bank 4.

6. Setup margin
===============

The worst setup paths at SS in ``func`` and ``mbist`` were c3 paths from
the apply-list bank into the apply stage's action registers:

.. code-block:: text

   slack 44.0 ps, start u_fetch.u_apply_bank.u_macro, end u_apply.u_op4.q[86]
   largest stages: 240 ps macro read (rd_out[117]), 63 and 58 ps clock buffers, 56 ps AND2

Release 1.0's run r10 had its worst path on the same stage (+50.4 ps). The
paths that grow with the slot count were not the limit. Their worst slack
at SS (the flow's timer on the final layouts, func mode) is given below for
the release layouts of both configurations, r11 and d2, and for r10. The
same query on d1's build ran after that build had been rebuilt from the
ECO stage (section 1), so d1 has no column.

==========================================  ==========  ==========  ==========
Stage                                       r10         r11         d2
==========================================  ==========  ==========  ==========
c4 merge and bypass pick (into c5 context)  +86.5 ps    +86.5 ps    +71.7 ps
c5 slot lookup (into the exit's slots)      +60.5 ps    +59.9 ps    +59.7 ps
c7 set-field slots (into ``dp``)            +58.5 ps    +60.8 ps    +60.5 ps
==========================================  ==========  ==========  ==========

No work moved between stages. The ECO aimed at 45 ps of setup by the
flow's timer, which it reached (45.0 ps), and the sign-off timer read
44.0 ps. Aiming at 60 ps changed 0.7 um2 of cells on the derivative's
layout and gave +60.3 ps in a sign-off slack run on that experimental
layout (hold +14.5 ps at FF), so the ECO now aims at 60 ps in both
configurations (commit b1405ff).

9. Run d2 and before and after
==============================

Run d2 is the derivative at commit b1405ff, built by ``make signoff
CONFIG=sugarbird_axe_s6 SIGNOFF_FLAGS=--record`` from an empty build folder
in a clean checkout. It gave ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``,
and every project check passed on its final views. Its worst setup path at
SS is the same c3 path, now at +60.3 ps (``u_fetch.u_apply_bank`` to
``u_apply.u_op4.q[181]``), in ``func`` and ``mbist``. The table compares the
derivative's first layout, run d1 and run d2 with release 1.0's release
layout, run r11.

============================  ==================  ==================  ==================  ==================
Figure                        first layout        d1                  d2                  r11 (4 slots)
============================  ==================  ==================  ==================  ==================
Commit                        db455e0             ece2dfd             b1405ff             b1405ff
Synthesized cells             59,120              59,120              59,120              53,185
Scan chains                   653 to 682          653 to 682          653 to 682          613 to 642
Global route overflow         0                   0                   0                   1 track
Routing repair passes         none                none                none                2
Setup slack, SS               not signed off      +44.0 ps            +60.3 ps            +67.5 ps
Hold slack, FF                not signed off      +15.0 ps            +14.5 ps            +16.1 ps
Port skew at SS               not signed off      19.2 ps             19.2 ps             16.5 ps
Static drop VDD / VSS         1.69% / 1.86%       1.32% / 1.42%       1.32% / 1.42%       1.55% / 1.96%
Chip's share VDD / VSS        0.89% / 0.68%       1.35% / 1.23%       1.35% / 1.23%       1.07% / 0.55%
Power, func                   not measured        67.9 mW             67.9 mW             61.5 mW
Placed cells                  not measured        79,887              79,887              70,113
============================  ==================  ==================  ==================  ==================

The chip's share is 3% less 1.25 times the block's drop. The first
layout's drop was measured by the sign-off IR check alone, and its other
figures by the flow. The SRAMs' power comes from the kit Liberty (55.7 mW
of the derivative's 67.9 mW) and is an estimate.

7. Clock tree
=============

The clock tree stage moved three port registers of the derivative
(``hit_ready``, ``valid1``, ``nxt_valid``) from 59 to 67 ps off their
root's mean to 10 to 15 ps (run record r10 gives the cause). The sign-off
port skew was 19.2 ps, and the clock check passed.

8. Not checked
==============

The SRAM power and timing rest on typical-only views, so the drop, power
and every path through a macro are estimates. The figures of section 6's
experimental layout come from a sign-off slack run only.
