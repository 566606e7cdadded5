.. ===========================================================================
.. r10_release_rerecord.rst: release 1.0's layout recorded again
.. ===========================================================================

=========================================================
Run r10: release 1.0's configuration recorded again
=========================================================

1. Result
=========

Release 1.0's configuration (four set-field slots) was rebuilt from an empty
build folder at commit ece2dfd by ``make signoff SIGNOFF_FLAGS=--record``.
It passed the whole sign-off in every mode at SS, TT and FF, with the
outline goal, and every project check passed on the same final views.
Its last lines:

.. code-block:: text

   PASS  clocks       50 of 50 items passed, 1483 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sugarbird_axe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   --- scan-sim: pass
   --- mbist-netlist: pass
   --- ir-shift: pass
   --- reset-x: pass
   --- bench-probes: pass
   --- model-check: pass

The layout moved for two reasons, both changes of the flow's inputs that
apply to both configurations: a timing exception on the test port reset,
and a clock tree step for port registers. The RTL of this configuration is
unchanged (the slot count now comes from a macro whose default is 4).

2. Test port reset crossing
===========================

Release 1.0's worst setup path at SS (+61.4 ps, run r8) ran from
``u_test.port_rst`` (``test_clk``) into ``u_test.u_start_sync.meta``
(``core_clk``), and about 80 ps of it were two hold buffers. The port reset
only clears START ahead of the synchronizer's first stage, so it is a
crossing like START itself. The constraints now give this one path the
1.0 ns crossing bound and no hold check in the functional modes. In r10
the path has 691.2 ps of slack against its bound at SS, and it is no longer
among the worst paths.

The two buffers stay. The test modes time the same path from ``test_clk``
into ``shift_clk3``, which clocks the synchronizer in shift and capture,
with a hold check, and the buffers serve that check (41.1 ps of hold slack
at FF in capture). The port reset is static during shift and capture, but
no exception was written for the test modes, because it would need a proof
for two clocks of one source.

3. Port registers and the mean arrival
======================================

A first rebuild with only the exception (run r9, not recorded) reached
+64.2 ps of setup at SS, but the sign-off clock check failed at SS in
``func`` and ``mbist``:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.063297 ns (at most 0.05), u_goto.nxt_valid$_DFF_P_/CLK at 0.3848, mean 0.3215; 11 of 1986 port registers over

The port budgets count from the mean arrival of a clock's registers, and a
register on a port path may lie at most 50 ps from it. ``hit_ready``,
``valid1``, ``nxt_valid`` and the ``handles_live`` counter are placed
mid-die by their fanout, and the tree builder had put them on leaves 60 to
90 ps late. Run r8 had passed with 34 ps by chance of the tree. The clock
tree stage now moves every ungated register on a port path that lies more
than 20 ps off its root's mean to the leaf of the same root, within 60 um,
whose arrival is nearest the mean. In r10 it moved 11 of 2,310 port
registers, from 48 to 53 ps off to 13 to 16 ps off, and the sign-off port
skew is 16.5 ps.

4. Worst paths
==============

The three worst setup paths at SS are the same in ``func`` and ``mbist``.
The first is a c3 path from the apply-list bank, whose clock pin the tree
stage now brings to the mean arrival (0.4 ps off). In r8 it was 17.6 ps
early, which gave the same path more room.

=====  ==============================  ==============================  ======================================
Slack  Start                           End                             Largest stages
=====  ==============================  ==============================  ======================================
50.4   ``u_fetch.u_apply_bank``        ``u_apply.u_op4.q[133]``        240 ps macro read, 85 and 74 ps clock
       (macro read)                                                    buffers, 53 ps OA332
51.8   ``hnd_take`` (input port)       ``u_goto.handles_live[7]``      carry chain of the handle counter
52.6   ``u_fetch.u_apply_bank``        ``u_apply.u_op4.q[132]``        as the first
=====  ==============================  ==============================  ======================================

5. Before and after
===================

The table compares run r8 (release 1.0 as first recorded), run r10 and run
r11. Run r11 is the same configuration at commit b1405ff, after the
derivative's first run (run record d1) showed that the ECO, which aimed at
45 ps of setup by the flow's timer, left the same c3 paths short; the ECO
now aims at 60 ps. Run r11 is release 1.1's layout of this configuration.

============================  ==================  ==================  ==================
Figure                        r8                  r10                 r11
============================  ==================  ==================  ==================
Commit                        491babe             ece2dfd             b1405ff
Setup slack, SS               +61.4 ps            +50.4 ps            +67.5 ps
Worst setup path              ``port_rst`` to     apply-list bank     apply-list bank
                              ``u_start_sync``    to ``u_op4``        to ``u_op4``
Hold slack, FF                +12.6 ps            +16.1 ps            +16.1 ps
Port skew at SS               34 ps               16.5 ps             16.5 ps
Static drop VDD / VSS         1.55% / 1.96%       1.55% / 1.96%       1.55% / 1.96%
Power, func                   61.9 mW             61.5 mW             61.5 mW
Synthesized cells             53,049              53,185              53,185
Placed cells                  70,340              70,113              70,113
SLVT share                    3.3%                4.8%                4.8%
Global route overflow         2 tracks            1 track             1 track
Routing repair passes         1                   2                   2
DRC                           0                   0                   0
Scan chains                   613 to 642          613 to 642          613 to 642
Coverage, lines / branches    99.7% / 99.0%       99.7% / 99.0%       99.7% / 99.0%
Mutants, all / control        96.7% / 90%         96.7% / 90%         96.7% / 90%
============================  ==================  ==================  ==================

The synthesized count in r8 was taken from an earlier count of the same
netlist. Run r10 lost 11 ps of setup margin against r8, because the
apply-list bank's clock pin now sits at the mean arrival where r8's was
17.6 ps early. Run r11's ECO recovered it with 0.5 um2 of cells, and its
worst path is the same c3 path at +67.5 ps.

6. Not checked
==============

Global routing left one gcell edge one track over its adjusted capacity
(the router reports free tracks there), and detailed routing routed
through it. The router needed two repair passes (69 violations on 39 nets,
then 23 on 6, then none); the location of the last track was not read. SRAM timing and power rest on typical-only views and are
estimates.
