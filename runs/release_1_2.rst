.. ===========================================================================
.. release_1_2.rst: release 1.2 sign-off runs of both configurations
.. ===========================================================================

=========================================================
Release 1.2: both configurations, edge margins and spares
=========================================================

1. Runs
=======

Each configuration was built from an empty build folder in a clean clone
and signed off there, one whole sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record`` at commit 4c553f5 (run r12,
   ``sugarbird_axe``, layout stages with ``THREADS=6``):
   ``SIGNOFF PASS sugarbird_axe: 28 passed``, and every project check
   passed (scan-sim, mbist-netlist, ir-shift, reset-x, bench-probes,
   model-check, cell-report, clock-report).
2. ``make signoff CONFIG=sugarbird_axe_s6 SIGNOFF_FLAGS=--record`` at
   commit d76a6d6 (run d3): ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``,
   and every project check passed.
3. ``make signoff-release CONFIG=sugarbird_axe_s6`` on d3's build. Its last
   lines:

   .. code-block:: text

      PASS  sdc          44 of 44 items passed, 1895 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59120 die_area_um2=44648 core_area_um2=44178 cell_area_um2=10237 wire_length_um=8.9208e+05 power_mw=68.016 period_ns=1 setup_slack_ns=0.060571 hold_slack_ns=0.013313 timed_endpoints=97704 exceptions=22 excepted_endpoints=5092 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of ``sugarbird_axe`` on r12's build was not made, so
release 1.0's configuration has the whole sign-off and its project checks
but not the release bars. ``signoff/pending`` is empty. The derivative's
goals check now holds three goals, its die area among them.

A clean clone of commit 2268d10 passed the landing check ``.ci/run`` with
an empty HOME (both configurations, every step).

2. Figures against the README
=============================

The table compares the runs' figures with those that the README gives.
They agree, since both come from the same builds.

=========================  ============  ============  ============  ============
Figure                     r12 run       README r12    d3 release    README d3
=========================  ============  ============  ============  ============
Setup slack, SS            +79.6 ps      +79.6 ps      +60.6 ps      +60.6 ps
Hold slack                 +15.7 ps      +15.7 ps      +13.3 ps      +13.3 ps
Power                      61.77 mW      (notes)       68.02 mW      (notes)
Die area                   42,522 um2    42,522 um2    44,648 um2    44,648 um2
Core area                  42,066 um2    42,066 um2    44,178 um2    44,178 um2
Synthesized cells          53,185        53,185        59,120        59,120
=========================  ============  ============  ============  ============
