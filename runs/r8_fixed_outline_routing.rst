.. ===========================================================================
.. r8_fixed_outline_routing.rst: fixed outline, routing capacity, margins
.. ===========================================================================

=====================================================
Run r8: fixed outline, routing capacity and margins
=====================================================

1. Result
=========

The layout of commit 491babe, built by ``make signoff`` from an empty build
folder, passed the whole sign-off in every mode at SS, TT and FF, with the
outline goal, and every project check passed on the same final views. The
run was recorded in ``runs/signoff.csv``. Its last lines:

.. code-block:: text

   PASS  goals        3 of 3 items passed
   PASS  ir           2 of 2 items passed, 726 s
   PASS  mutants      2 of 2 items passed, 737 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sugarbird_axe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goal items read ``die_area_um2: 42522 (at most 42600)``,
``bench_hit_rate_pct: 100 (at least 99.9)`` and
``bench_max_latency_cycles: 8 (at most 10)``. The project checks were the
scan shift simulation on the handed-off scan DEF (16 chains, 10,004 flops,
4,686 shift cycles), MBIST on the netlist (two runs, signature
0xE4FE18E9), the shift IR drop (0.18% VDD, 0.19% VSS), the four-state reset
simulation, the bench with its macro and clock-gate probes, the model check
(112 comparisons within 5 ps or excepted), the cell report and the clock
report.

2. Fixed outline
================

From RTL freeze the die is an input of the floorplan (164.052 by 259.200 um,
42,522 um2), no longer sized from the synthesized area. The floorplan
reports the utilization that results (47.7% of synthesized area), and the
floorplan target check in CI holds the placed die to those figures and to
the outline goal of 42,600 um2. The check failed on a copy of the placed DEF
widened by 2 um (die, outline goal, keep-out and east pins), and the
floorplan DEF of r7 came out unchanged.

3. Global routing overflow
==========================

Run r7 started detailed routing with 130 tracks of overflow on 128 gcell
edges, almost all horizontal. Mapped over the placement, it sat in the
header band in three places: over the context-bank row, where the register
files close M2 to M4 and M6 is the only horizontal layer left; at the
banks' pin edges, where each bank's 210 M4 pins take every third M4 track;
and in the exit rewrite's tag shifter between the context row and the
instruction-bank row, which carries the header both east to ``dp`` and back
west to ``nxt``. The verbose router report put 144 of 205 tracks on M6, 34
on M4 and 17 on M2.

Every layer was derated by 25%. That room is kept for pin access, which M5
to M7 do not need here: the cells' pins are on M1 and the macros' pins on
M4. M2 to M4 keep 25% and M5 to M7 now 10%, and the placer judges its room
for wires on the same capacities. The table gives the overflow that each
attempt left after the repair at global route (tracks). Those marked kept
are in the flow.

=====================================================  ========  ======
Attempt                                                Overflow  Kept
=====================================================  ========  ======
r7, 25% on every layer                                 130       
M6 straps cut over the context row                     104       no
placement density 0.55                                 156       no
padding on the exit rewrite's cells, M6 cut            363       no
padding and a 45% density cap north, M6 cut            124       no
routability-driven placement                           130       no
M5 to M7 at 10%, M7 pairs off the pin edges            4         yes
placer on the router's capacities                      2         yes
context row 2.2 um or 4.3 um further south             3 or 5    no
cells near overflow padded before the repair           2         no
all nets routed again after the repair                 3         no
M5 straps out of the pin channels                      1         yes
post-tree repair at 40 ps, with the above              2         yes
=====================================================  ========  ======

The last two tracks are one gcell edge each in the exit rewrite's tag
shifter above context bank 2. The first route of the final layout left
them as well, and detailed routing routed through them without a
violation. The overflow stays open with that figure.

4. Detailed routing
===================

In r7 the router left six violations at context bank 3, on the M4 wire to
``rdata_out[50]``, and a second pass with another seed closed them. That
pin, like 105 of a register file's 210 pins, lies level with or
24 nm from one of the macro's M4 supply bars, which begin 24 nm inside its
edge, so it can be reached only along M4 from the west. Bank 3 alone had an
M7 strap pair over its pin edge, with vias down to the M6 straps above the
pins. The M7 offset now sets every pair at least 0.61 um from all twelve
macros' pin edges, with a check in the grid stage. The next layout still
failed at the same pin: the M4 wire ran past the pin into the supply bar,
and two M5 wires shared the track at the macro's edge, next to the only
core M5 strap pair that lay in a pin channel. The grid stage now keeps core
M5 straps out of every macro's pin channel, also with a check, and that
layout closed in one pass.

The layouts after it (post-tree repair at 40 ps, a global repair at 45 ps)
failed again, with 3 to 32 violations at the same kind of pin in banks 0
and 5. Keeping vias inside the M4 pins did not help either (the router left
487 vias outside them). No layout change removed the failure, so the cause
lies in the router's access to those pins, and the smallest repair stays:
the wires of the nets named in the violations are routed again with another
seed, up to four passes, in one procedure that the detailed-route stage and
the ECO share. In the final layout the first pass left 32 violations at the pin edges
of banks 0 and 5, and one repair pass, on 13 nets, closed them.

5. Setup and hold margins
=========================

The layout of the fixes above (commit 203c897, run r8b) passed
the whole sign-off, with every project check, but with 33.3 ps of setup at
SS and 7.9 ps of hold at FF, below r7's 60.6 and 10.0. Its worst setup path
ran from ``u_config.cfg_ttl_offset[0]`` through a chain of full adders into
``u_exit.u_place5``, 29 ps of it lost to clock skew.

The post-tree repair now aims at 40 ps of setup (59.1 ps in the flow after
it), and the ECO repairs the functional mode to 45 ps of setup and every
mode to 14 ps of hold at the flow's extraction. Sign-off read setup about
8 ps better and FF hold about 2 ps worse than the flow (53.6 and 14.4 ps in
the flow, 61.4 and 12.6 ps at sign-off). The hold repair in the test modes
added the 2,460 cells that the ECO added, most of them on scan paths.

6. Worst paths
==============

The worst paths of the sign-off timing reports, in ps of slack, with what
limits each. Functional and mbist mode share their worst paths, as mbist
differs only by the running test clock.

=================  ======  ==============================================  ==============================================
Check              Slack   Start and end                                   What limits it
=================  ======  ==============================================  ==============================================
setup, func SS     61.4    ``u_test.port_rst`` (test_clk) to               the 1.0 ns bound of the crossing, with two
                           ``u_test.u_start_sync.meta``                    hold buffers (80 ps) that the hold repair put
                                                                           on it
setup, func SS     64.5    ``u_goto.reserved[9]`` to ``u_goto.hnd_id[0]``  the free-handle search (OR4, AND2), 111 ps of
                                                                           clock-to-output at its start
setup, func SS     66.1    ``u_aset.u_context5.q[330]`` to                 the slot merge into the exit's set-field slots
                           ``u_exit.u_slot6.q[45]``                        (OR2, AO32), and the launch clock's leaf
setup, mbist SS    61.4    as func                                         as func
setup, capture SS  690.4   ``core_rst_n`` to ``u_reset_sync.stage1``       the bound on the raw reset in the test modes
hold, func FF      12.6    ``u_apply.u_op4.q[152]`` to                     a short path between two apply stages, held
                           ``u_apply.u_header5.q[66]``                     by skew between their leaves
hold, mbist FF     12.6    as func                                         as func
hold, shift FF     16.1    ``u_aset.u_context5.q[333]`` to ``q[330]``      a scan link inside one gated bank
hold, capture FF   16.1    as shift                                        as shift
=================  ======  ==============================================  ==============================================

The next setup margin lies in the crossing: a path into a synchronizer's
first stage needs no hold check, and with none the two hold buffers would
go, for about 80 ps. After it come the free-handle search, which synthesis
could give a shallower tree, and the skew between the context and exit
groups. The functional hold margin is set by the ECO's 14 ps aim.

7. Before and after
===================

The table compares the sign-off figures of r7 and r8.

============================  ====================  ====================
Figure                        r7                    r8
============================  ====================  ====================
Setup, SS                     +60.6 ps              +61.4 ps
Hold, FF                      +10.0 ps              +12.6 ps
Overflow at detailed routing  130 tracks            2 tracks
Detailed routing passes       2                     2
Static IR drop, func          1.71% VDD, 1.99% VSS  1.55% VDD, 1.96% VSS
Static IR drop, shift         0.17% VDD, 0.21% VSS  0.18% VDD, 0.19% VSS
Power, func                   61.4 mW               61.9 mW
Cells, placed                 67,033                70,340
Cells, synthesized            53,049                53,049
Wire length                   791,812 um            792,756 um
Die                           42,522 um2            42,522 um2, fixed
============================  ====================  ====================

8. Not checked
==============

The overflow of the attempts not kept was read at global route only. SRAM
timing and power rest on typical-only abstract views and are estimates.
The sign-off compares the netlist with the RTL in the functional mode only,
and the scan modes rest on the project's scan shift simulation.
