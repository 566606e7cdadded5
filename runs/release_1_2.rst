.. ===========================================================================
.. release_1_2.rst: release 1.2 sign-off runs of both configurations
.. ===========================================================================

=========================================================
Release 1.2: both configurations, edge margins and spares
=========================================================

1. Runs
=======

Each configuration was built at commit f755e21 from an empty build folder
in a clean clone, with its layout stages on a fixed thread count, and
signed off there. The sign-off runs went one at a time, in this order:

1. ``make signoff SIGNOFF_FLAGS=--record THREADS=6`` (run r14,
   ``sugarbird_axe``): ``SIGNOFF PASS sugarbird_axe: 28 passed``, and
   every project check passed (scan-sim, mbist-netlist, ir-shift,
   reset-x, bench-probes, model-check, cell-report, clock-report).
2. ``make signoff-release THREADS=6`` on r14's build. Its last lines:

   .. code-block:: text

      PASS  sdc          44 of 44 items passed, 3013 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=53185 die_area_um2=42522 core_area_um2=42066 cell_area_um2=9259.6 wire_length_um=7.9784e+05 power_mw=61.771 period_ns=1 setup_slack_ns=0.079594 hold_slack_ns=0.016393 timed_endpoints=91576 exceptions=22 excepted_endpoints=5076 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. ``make signoff CONFIG=sugarbird_axe_s6 SIGNOFF_FLAGS=--record
   THREADS=8`` (run d5): ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``,
   and every project check passed.
4. ``make signoff-release CONFIG=sugarbird_axe_s6 THREADS=8`` on d5's
   build. Its last lines:

   .. code-block:: text

      PASS  sdc          44 of 44 items passed, 4619 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59120 die_area_um2=44648 core_area_um2=44178 cell_area_um2=10237 wire_length_um=8.9211e+05 power_mw=68.018 period_ns=1 setup_slack_ns=0.065615 hold_slack_ns=0.013303 timed_endpoints=97704 exceptions=22 excepted_endpoints=5092 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first attempt at the same builds started both configurations'
``make signoff`` side by side. The layout stages and every project check
passed in both, but the two sign-off runs overlapped, and the kernel's
out-of-memory handler stopped each of them about seven minutes in, after
its crossing check, so each ``make signoff`` failed at its sign-off
step. The runs
above repeated the step, with no layout stage rebuilt, and the sign-off
runs were then kept apart.

Runs r13 and d4 (commit 64e07fa, run record r13 and d4) were the first
builds with the ECO's clock buffer step. Commit f755e21 changes no build
input: it adds the pending row of release 1.0's drop share, a paragraph
of the specification and the derivative's picture. r14 and d5 repeat the
stage figures of r13 and d4 in every row of the runs table, their
sign-off records are the same, and their floorplan pictures are the
same files as r13's and d4's. The build folders of r13 and d4 were lost before d4's
release run had ended, which is why the release was built again.

The pending list holds one row of the project's own
(``chip_share_sugarbird_axe``), which the sign-off does not read as one of
its items.

2. Figures against the README
=============================

The table compares the release runs' figures with those that the README
gives. They agree, since both come from the same builds.

=========================  ============  ============  ============  ============
Figure                     r14 release   README r14    d5 release    README d5
=========================  ============  ============  ============  ============
Setup slack, SS            +79.6 ps      +79.6 ps      +65.6 ps      +65.6 ps
Hold slack                 +16.4 ps      +16.4 ps      +13.3 ps      +13.3 ps
Power                      61.77 mW      (notes)       68.02 mW      (notes)
Die area                   42,522 um2    42,522 um2    44,648 um2    44,648 um2
Core area                  42,066 um2    42,066 um2    44,178 um2    44,178 um2
Synthesized cells          53,185        53,185        59,120        59,120
=========================  ============  ============  ============  ============
