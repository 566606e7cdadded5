.. ===========================================================================
.. release_1_1.rst: release 1.1 sign-off runs of both configurations
.. ===========================================================================

===================================================
Release 1.1: both configurations with release bars
===================================================

1. Runs
=======

Release 1.1 is commit b1405ff in both configurations. A clean clone of
that commit with an empty build folder ran, one whole sign-off at a time:

1. ``make signoff SIGNOFF_FLAGS=--record`` (run r11, ``sugarbird_axe``):
   ``SIGNOFF PASS sugarbird_axe: 28 passed``, and every project check
   passed (scan-sim, mbist-netlist, ir-shift, reset-x, bench-probes,
   model-check, cell-report, clock-report).
2. ``make signoff CONFIG=sugarbird_axe_s6 SIGNOFF_FLAGS=--record`` (run d2):
   ``SIGNOFF PASS sugarbird_axe_s6: 28 passed``, and every project check
   passed.
3. ``make signoff-release`` on r11's build, which runs ``signoff run
   signoff/sugarbird_axe.toml --release`` and compares the figures that r11
   recorded. Its last lines:

   .. code-block:: text

      PASS  sdc          44 of 44 items passed, 1277 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        3 of 3 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=53185 die_area_um2=42522 core_area_um2=42522 cell_area_um2=9195.8 wire_length_um=7.9288e+05 power_mw=61.535 period_ns=1 setup_slack_ns=0.067525 hold_slack_ns=0.016121 timed_endpoints=91576 exceptions=22 excepted_endpoints=5244 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. ``make signoff-release CONFIG=sugarbird_axe_s6`` on d2's build. Its last
   lines:

   .. code-block:: text

      PASS  sdc          44 of 44 items passed, 1691 s
      N/A   levels       no macro is a hardened block with a gds and no netlist
      PASS  goals        2 of 2 items passed, 0 s
      N/A   faults       no [[fault]] is listed for this run
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59120 die_area_um2=44648 core_area_um2=44648 cell_area_um2=10348 wire_length_um=8.8897e+05 power_mw=67.898 period_ns=1 setup_slack_ns=0.060274 hold_slack_ns=0.014542 timed_endpoints=97704 exceptions=22 excepted_endpoints=5316 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe_s6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so no item stood open. The derivative's
limits carry no die-area goal, so its goals check holds two goals (hit rate
and latency); the floorplan target check holds its fixed outline.

2. Figures against the README
=============================

The table compares the release runs' figures with those that the README
gives. They agree, since both come from the same builds.

=========================  ============  ============  ============  ============
Figure                     r11 release   README r11    d2 release    README d2
=========================  ============  ============  ============  ============
Setup slack, SS            0.067525 ns   +67.5 ps      0.060274 ns   +60.3 ps
Hold slack, FF             0.016121 ns   +16.1 ps      0.014542 ns   +14.5 ps
Hit rate                   100%          100%          100%          100%
Latency                    8 cycles      8             8 cycles      8
Die area                   42,522 um2    42,522 um2    44,648 um2    44,648 um2
Cells, synthesized         53,185        53,185        59,120        59,120
Power, func                61.535 mW     not in table  67.898 mW     not in table
=========================  ============  ============  ============  ============

The IR drop, coverage, mutants and the project checks of the README's
table come from runs r11 and d2 (``make signoff``). The release runs
repeated the sign-off checks with the same results.

3. Not checked
==============

The release runs repeat the sign-off checks, not the project's own ones,
which ran once for each configuration, in ``make signoff``. SRAM timing and
power rest on typical-only abstract views and are estimates.
