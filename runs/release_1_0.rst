.. ===========================================================================
.. release_1_0.rst: release 1.0 sign-off run and its figures
.. ===========================================================================

=======================================
Release 1.0: sign-off with release bars
=======================================

1. Runs
=======

Release 1.0 is the layout of commit 491babe. ``make signoff
SIGNOFF_FLAGS=--record`` built it from an empty build folder and passed,
with every project check (run r8). ``make signoff-release`` then ran
``signoff run signoff/sugarbird_axe.toml --release`` on the same build,
which compared the run with the figures that r8 recorded. Its last lines:

.. code-block:: text

   PASS  sdc          44 of 44 items passed, 1506 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=53049 die_area_um2=42522 core_area_um2=42522 cell_area_um2=9216.9 wire_length_um=7.9276e+05 power_mw=61.857 period_ns=1 setup_slack_ns=0.061371 hold_slack_ns=0.012631 timed_endpoints=91576 exceptions=20 excepted_endpoints=5192 max_delays_ns=1
   SIGNOFF PASS sugarbird_axe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, so no item stood open.

2. Figures against the README
=============================

The table compares the release run's figures with those that the README
gives for release 1.0. They agree, since both come from the same build.

=========================  ====================  ====================
Figure                     Release run           README
=========================  ====================  ====================
Setup slack, SS            0.061371 ns           +61.4 ps
Hold slack, FF             0.012631 ns           +12.6 ps
Hit rate                   100%                  100%
Latency                    8 cycles              8
Die area                   42,522 um2            42,522 um2
Cells, synthesized         53,049                53,049
Power, func                61.857 mW             not in the table
=========================  ====================  ====================

The IR drop, coverage, mutants and the project checks of the README's
table come from run r8 (``make signoff``), which the release run repeated
for the sign-off checks with the same result.

3. Not checked
==============

The release run repeats the sign-off checks, not the project's own ones,
which ran once, in ``make signoff``. SRAM timing and power rest on
typical-only abstract views and are estimates.
