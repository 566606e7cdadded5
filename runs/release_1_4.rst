.. ===========================================================================
.. release_1_4.rst: release 1.4 sign-off runs of the speed grade
.. ===========================================================================

==============================================================
Release 1.4: the derivative at 1.1 GHz, a drop-in speed grade
==============================================================

1. Runs
=======

Release 1.4 adds the configuration ``sugarbird_axe_s6_g1100``. It was
built at commit 914e21a from an empty build folder in a clean clone, with
its layout stages on eight threads, and signed off there. The two
sign-off runs went one at a time:

1. ``make signoff CONFIG=sugarbird_axe_s6_g1100 SIGNOFF_FLAGS=--record
   THREADS=8`` (run g9). It patched the sources into the grade's build
   folder, built the grade, rebuilt the derivative from release 1.2's
   scripts for the frozen start, and gave ``SIGNOFF PASS
   sugarbird_axe_s6_g1100: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record``, with frozen judged (5 of 5 items). Of the
   project's steps, scan-sim, mbist-netlist, ir-shift, reset-x,
   bench-probes, model-check, cell-report, clock-report and
   clock-insertion passed, and liberty-insertion failed (70 points), so
   the make target failed. The whole target took 64 minutes.
2. ``make signoff-release CONFIG=sugarbird_axe_s6_g1100 THREADS=8`` on
   g9's build. Its last lines:

   .. code-block:: text

      PASS  frozen       5 of 5 items passed, 333 s
      PASS  sdc          44 of 44 items passed, 2307 s
      PASS  goals        3 of 3 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59176 die_area_um2=44648 core_area_um2=44178 cell_area_um2=10462 wire_length_um=9.1133e+05 power_mw=74.069 period_ns=0.909 setup_slack_ns=0.053268 hold_slack_ns=0.015225 timed_endpoints=97712 exceptions=22 excepted_endpoints=5028 max_delays_ns=0.909
      SIGNOFF PASS sugarbird_axe_s6_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

   It took 39 minutes, and the recorded figures compared (record 18 of
   18).

2. Open at the release
======================

- ``liberty_insertion_g1100``: 70 clock tree path points of the views lie
  more than 10 ps from d5's, on max paths (run record g8 and g9,
  section 3).
- ``overflow_g1100``: the global route keeps 4 tracks over the adjusted
  capacity (run record g8 and g9, section 4).
- The rows of earlier releases stand (``chip_share_sugarbird_axe``).

3. Released configurations
==========================

Releases 1.2 and 1.3 were not signed off again. Their RTL, flow scripts,
settings, constraints, synthesis script and tool recipes are unchanged
by this release: the grade's stages, constraints and settings are its own
copies under ``flow/g1100/`` and ``constraints/g1100/``, and the rules
that name them apply only to the grade. Run g9 rebuilt the derivative
from release 1.2's scripts as the frozen start, and the sign-off's frozen
check compared the grade with it.

4. README against the runs
==========================

The README's grade column comes from g9's sign-off record
(``runs/signoff.csv``) and from the steps of its ``make signoff``: setup
+53.3 ps at 0.909 ns and hold +15.2 ps (``setup_slack_ns=0.053268``,
``hold_slack_ns=0.015225``), power 74.07 mW, drop 0.87% VDD and 1.22%
VSS, shift drop 0.16% and 0.17%, 16 chains of 653 to 683 flip-flops,
MBIST signature 0xE4FE18E9 at 0.909 ns, 112 model comparisons, coverage
99.7% and 99.0%, mutants 96.7% and 90.0%, die 44,648 um2, SLVT 5.9% of
81,063 cells, clock slew 57.8 ps at TT. The floorplan figures (48.43%
starting utilization, 152 feed points equal to the derivative's, 810
spares with every register within 39.4 um) come from the floorplan check
run on g9's placement. The picture ``doc/layout_s6_g1100.png`` is drawn
from g9's final layout.
