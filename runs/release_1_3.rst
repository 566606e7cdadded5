.. ===========================================================================
.. release_1_3.rst: release 1.3 sign-off runs of the ECO configuration
.. ===========================================================================

==============================================================
Release 1.3: functional ECO 1 on the derivative, metal only
==============================================================

1. Runs
=======

Release 1.3 adds the configuration ``sugarbird_axe_s6_eco1``. It was built
at commit ef88749 from an empty build folder in a clean clone, with its
layout stages on eight threads, and signed off there. The two sign-off
runs went one at a time:

1. ``make signoff CONFIG=sugarbird_axe_s6_eco1 SIGNOFF_FLAGS=--record
   THREADS=8`` (run e2). It rebuilt the derivative from release 1.2's
   scripts, checked the rebuild against the committed digest (``base
   digest: 193895 components, 16 base layers match``), made the ECO, and
   gave ``SIGNOFF PASS sugarbird_axe_s6_eco1: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record``, with frozen judged (15 of
   15 items). Every project check passed (scan-sim, mbist-netlist,
   ir-shift, reset-x, bench-probes, model-check, cell-report,
   clock-report). The whole target took 42 minutes.
2. ``make signoff-release CONFIG=sugarbird_axe_s6_eco1 THREADS=8`` on
   e2's build. Its last lines:

   .. code-block:: text

      PASS  frozen       15 of 15 items passed, 347 s
      PASS  sdc          44 of 44 items passed, 2294 s
      PASS  goals        8 of 8 items passed, 0 s
      PASS  record       18 of 18 items passed, 0 s
      figures: bench_hit_rate_pct=100 bench_cycles=3000 bench_latency_cycles=8 synth_cells=59431 die_area_um2=44648 core_area_um2=44178 cell_area_um2=10237 wire_length_um=8.9258e+05 power_mw=68.021 period_ns=1 setup_slack_ns=0.064393 hold_slack_ns=0.013303 timed_endpoints=97712 exceptions=22 excepted_endpoints=5092 max_delays_ns=1
      SIGNOFF PASS sugarbird_axe_s6_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   It took 38 minutes, and the recorded figures compared (record 18 of
   18).

Run e1, the same ``make signoff`` at commit 346d8f1, failed the size,
equivalence and gate simulation checks because no rule built the patched
RTL's synthesis (run record e0 to e2, section 8). Commit ef88749 adds the
rule and changes no other build input.

2. Released configurations
==========================

Release 1.2's configurations were not signed off again. Their RTL, flow
scripts, settings, constraints, synthesis script and tool recipes are
those of commit 7afd0a7, so no stage stamp of theirs changes. Run d6
rebuilt the derivative at 7afd0a7 and matched run d5 in every stage
figure of the runs table and in its picture, and the derivative that e2
rebuilt matched the committed digest of d6's placement and base layers.
CI built both released configurations through placement, with their
equivalence and early sign-off, at commit 75d3c6a, and passed.

3. README against the runs
==========================

The README's target table takes the ECO's column from e2's sign-off
record (``runs/signoff.csv``) and from the steps of its ``make signoff``:
setup +64.4 ps and hold +13.3 ps (``setup_slack_ns=0.064393``,
``hold_slack_ns=0.013303``), power 68.02 mW, drop 1.08% VDD and 1.41% VSS,
shift drop 0.19% and 0.22%, 16 chains of 653 to 683 flip-flops, MBIST
signature 0xE4FE18E9, 112 model comparisons, coverage 99.7% and 99.0%,
mutants 96.7% and 90%, die 44,648 um2. The ECO's own figures (17 spares,
38 nets, 9 masks, no cell added, removed, moved or resized) come from
e2's ECO stage, wiring and mask reports and from the sign-off's frozen
figures.
