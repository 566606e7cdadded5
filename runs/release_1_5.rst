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
4. Run e3, ``sugarbird_axe_s6_eco1``: the mask comparison that ``make
   signoff`` runs first failed on V5 to M7, so the sign-off run did not
   start. Every project step passed on the ECO's views, run one by one.
   Two partial sign-off runs gave these lines:

   .. code-block:: text

      PASS  electrical   25 of 25 items passed, 517 s
      PASS  slack        72 of 72 items passed, 519 s
      SIGNOFF PARTIAL sugarbird_axe_s6_eco1 (not signed off): 2 passed; open: frozen; not run: ...
      SIGNOFF PARTIAL sugarbird_axe_s6_eco1 (not signed off): 2 passed (power, ir); figures: power_mw=88.928

   Setup slack is +56.8 ps and hold slack +15.7 ps. The frozen check
   passed ports, pins, pin order, outline, placement, base layers and
   clock tree, and failed layers V5, M6, V6 and M7. The whole sign-off
   run of the ECO configuration was not made in this release, for want
   of time after the grade's.

The release bars (``make signoff-release``) were not run on these
layouts. The landing check ran on a clean clone of commit cb67f65 with an
empty home folder, and passed every step of the four configurations.

2. Open at the release
======================

- ``sugarbird_axe_s6_eco1:frozen`` and ``eco_masks_sugarbird_axe_s6_eco1``:
  the ECO changes V5 to M7 (run record, section 5).
- ``chip_share_sugarbird_axe``, ``chip_share_sugarbird_axe_s6``, ``chip_share_sugarbird_axe_s6_eco1``:
  the chip's share over the sustained traffic is below release 1.1's.
- ``supply_sum_g1100``: 3.16% on VDD against 3%.
- ``overflow_sugarbird_axe_s6`` and ``overflow_g1100``.
- ``clock_insertion_g1100`` and ``liberty_insertion_g1100``: the grade's
  trees against d5's (run record, section 1).

3. README against the runs
==========================

The README's columns come from each run's sign-off record
(``runs/signoff.csv``), the steps of its ``make signoff``, the floorplan
check on its placement and, for e3, the partial sign-off runs above and
the landing check's sign-off front end (coverage and mutants).
