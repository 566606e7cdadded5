.. ===========================================================================
.. release_1_5.rst: release 1.5 sign-off runs of the four configurations
.. ===========================================================================

============================================================================
Release 1.5: repaired RTL and sustained-traffic power in every configuration
============================================================================

1. Runs
=======

Release 1.5 carries two RTL repairs, the exit's tag push at tag offsets
56 to 63 and the test register port's captures after its own START, into
all four configurations, and takes sign-off power over the workload's
sustained traffic. Each layout was built again from the repaired RTL in
the working folder, with its layout stages on four to six threads. The
flow's results do not depend on the thread count: the derivative rebuilt
on eight threads matched its digest. The layout sources are those of
commit ee1ce7d. The sign-off runs went one at a time, each by ``make
signoff CONFIG=... SIGNOFF_FLAGS=--record THREADS=4``:

1. Run r15, ``sugarbird_axe``: ``SIGNOFF PASS sugarbird_axe: 28 passed;
   not applicable: frozen, antenna, rebuilt, levels, faults, record``,
   with every project step passed. The sign-off run took 48 minutes.
2. Run d7, ``sugarbird_axe_s6``: ``SIGNOFF PASS sugarbird_axe_s6: 28
   passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record``, with every project step passed.
3. Run g10, ``sugarbird_axe_s6_g1100``: ``SIGNOFF PASS
   sugarbird_axe_s6_g1100: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record``, with frozen judged. Every project step passed but ``clock-insertion`` (``core_clk`` west +12.4 ps at FF) and
   ``liberty-insertion`` (192 points), so the make target failed.
4. Run e4, ``sugarbird_axe_s6_eco1``, the ECO with the layout sources
   of commit d749696, whose nets keep their wiring on the frozen layers:
   ``SIGNOFF PASS sugarbird_axe_s6_eco1: 29 passed; not applicable:
   antenna, rebuilt, levels, faults, record``, with frozen judged and
   every project step passed (run record e4 and g11). Its first layout,
   run e3, changed V5 to M7, and its mask comparison stopped ``make
   signoff`` ahead of the sign-off run.

The release bars (``make signoff-release CONFIG=sugarbird_axe_s6_eco1``)
passed on run e4: ``SIGNOFF PASS sugarbird_axe_s6_eco1: 30 passed; not
applicable: antenna, rebuilt, levels, faults``, with frozen 15 of 15,
goals 8 of 8 and record 18 of 18. They were not run on r15, d7 and g10.
The landing check ran on clean clones of commits cb67f65 and 564a1e2
with an empty home folder, and passed every step of the four
configurations each time.

2. Open at the release
======================

- ``chip_share_sugarbird_axe``, ``chip_share_sugarbird_axe_s6``, ``chip_share_sugarbird_axe_s6_eco1``:
  the chip's share over the sustained traffic is below release 1.1's.
- ``supply_sum_g1100``: 3.16% on VDD against 3%; run g11's M7 pair over
  the west edge left 3.07% and was not kept (run record e4 and g11).
- ``overflow_sugarbird_axe_s6`` and ``overflow_g1100``.
- ``clock_insertion_g1100`` and ``liberty_insertion_g1100``: the grade's
  trees against d5's (run record, section 1).

3. README against the runs
==========================

The README's columns come from each run's sign-off record
(``runs/signoff.csv``), the steps of its ``make signoff`` and the
floorplan check on its placement.
