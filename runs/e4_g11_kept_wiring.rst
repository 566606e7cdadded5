.. ===========================================================================
.. e4_g11_kept_wiring.rst: ECO keeps frozen wiring, grade west-edge pair
.. ===========================================================================

=====================================================================
Runs e4 and g11: the ECO's frozen wiring and the grade's west supply
=====================================================================

1. Result
=========

Run e4 is the functional ECO on run d7's layout, made again so that the
nets it routes keep their wiring on the frozen layers. Its mask
comparison finds V5 to M9 unchanged, and its whole sign-off run
(``make signoff CONFIG=sugarbird_axe_s6_eco1 SIGNOFF_FLAGS=--record
THREADS=4`` in the working folder, layout sources of commit d749696)
gave ``SIGNOFF PASS sugarbird_axe_s6_eco1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record``, with frozen 15 of 15. Every
project step of the target passed.

Run g11 was one attempt at the grade's VDD supply sum and at its clock
insertion at FF. It missed both and lost setup, so the grade keeps run
g10's layout sources (section 4).

2. ECO wiring on the frozen layers
==================================

The ECO routes again every net whose pins change. In run e3 three of
those nets (``_026392_``, the port bank's queue valid input, and the
tapped nets ``_055430_`` and ``_055606_``) had wiring on M6 and M7 in run
d7's layout, and the ECO's routing on M2 to M5 replaced it, so V5, M6,
V6 and M7 changed.

Now a changed net whose start wiring reaches above M5 keeps that wiring.
``scripts/keep_wiring.py`` removes only what reaches a pin that left the
net: from each element on such a pin, neighbour by neighbour, as long as
the elements that must stay (those on a pin that stays, those above M5
and those touching them) remain joined. The routing copy holds the kept
wiring as the net's special wiring, with the kept shape on M2 to M5
nearest the new pins as a port of the net, so the router routes only
from that shape to the pins that joined. The splice then adds the routed
paths to the kept ones.

===========  ==========================  ===============================
Net          Kept wiring                 Routed from the kept shape
===========  ==========================  ===============================
_026392_     14 of 20 elements; the leg  to the spare NAND2 in cluster
             down to the port bank's D   17, from the M5 stub under the
             pin removed (6 elements)    M6 run, at (94.03, 138.14) um
_055430_     41 of 41                    to the spare OAI21 in cluster
                                         20, from M2 at (50.79, 161.33)
_055606_     38 of 38                    to the spare AOI21 in cluster
                                         20, from M2 at (51.37, 160.76)
===========  ==========================  ===============================

The table gives the mask comparison of runs e3 and e4 against d7's GDS
(``scripts/compare_masks.py``, shapes of the top cell added and removed).

======  ==================  ==================  ===============================
Layer   e3                  e4                  Status in e4
======  ==================  ==================  ===============================
M2      +158 -104           +149 -94            changed
M3      +172 -82            +149 -72            changed
M4      +97 -24             +81 -15             changed
M5      +32 -17             +35 -5              changed
V5      6 vias removed      none                unchanged
M6      -4, 8 vias removed  none                unchanged
V6      2 vias removed      none                unchanged
M7      -1, 2 vias removed  none                unchanged
======  ==================  ==================  ===============================

The script stops where the trimmed wiring would still reach a pin that
left the net, or would no longer reach a pin that stays. It was seen to
stop on a pin list in which the driver of ``_026392_`` left the net and
the spare's input stayed::

    keep: net _026392_'s wiring does not reach spare_17_nand2x1_0/A, which stays

3. Faults in e4's first sign-off runs
=====================================

The first whole sign-off run failed the frozen check on its pending
row alone, ``nothing fails under the pending row
sugarbird_axe_s6_eco1:frozen: remove the row``. The row and the mask
row were removed and the run started again.

The second failed the parasitics check::

    fail SS: 1 of 82257 loaded nets have no or partial parasitics (unrouted or open?): _055606_

The routed branch ended inside a kept M2 segment, and the sign-off's
extraction joins a net's wiring only at vertices. The splice now cuts
each segment at every vertex of the joined wiring that lies inside it,
which leaves every shape as it was. The same check failed again: the
router's last M2 segment ran back along the kept one, the extraction
took the pair for a loop, and the spare's branch (three resistors from
its pin) was left apart from the rest of the net. Routed segments that
lie along a kept segment and within it are now left out, which also
changes no shape. The sign-off's extraction, run on the spliced layout
before the next sign-off run, then reached the spare's pin on all three
nets.

The third run passed every check. The table gives its figures beside
run e3's partial runs, which were taken on the layout with V5 to M7
changed.

=========================  ==================  ==================
Figure                     e3                  e4
=========================  ==================  ==================
Frozen                     fail, V5 to M7      15 of 15
Setup at SS, hold          +56.8, +15.7 ps     +56.8, +15.7 ps
Power over the traffic     88.93 mW            88.93 mW
Drop, VDD and VSS          1.38%, 2.11%        1.38%, 2.11%
DRC, LVS                   not run             pass, pass
Parasitics                 not run             pass
Model check                112 of 112          112 of 112
=========================  ==================  ==================

Its lines::

    PASS  frozen       15 of 15 items passed, 557 s
    PASS  parasitics   3 of 3 items passed, 911 s
    PASS  drc          3 of 3 items passed, 1646 s
    SIGNOFF PASS sugarbird_axe_s6_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release bars on the same build (``make signoff-release``) gave
``SIGNOFF PASS sugarbird_axe_s6_eco1: 30 passed; not applicable:
antenna, rebuilt, levels, faults``, with goals 8 of 8 and record 18 of 18.

4. Grade attempt g11
====================

Run g10 over the sustained traffic dropped most in the column of match
input buffers along the west edge (1.41% VDD, 1.95% VSS in the first
10 um), against about 1.1% elsewhere. The first core M7 pair stands at
x 6.7 um, so the column is fed over 6 um of M6. Run g10's ``core_clk``
west interface also lay 12.4 ps after d5's at FF, with its test and east
interfaces earlier at both corners. Run g11 added a full-height M7 pair
at x 1.5 um and a branch delay on ``core_clk``'s one test register. A
branch delay on the later half of the east registers stopped the
insertion stage, since a trial buffer could not be found after its
insertion on one of their many leaf nets, and it was left out.

======================================  ===============  ===============
Figure                                  g10              g11
======================================  ===============  ===============
Setup at 0.909 ns, flow's final         +55.6 ps         +40.8 ps
Global-route overflow                   8 tracks         7 tracks
Power over the traffic                  97.53 mW         98.28 mW
Drop, VDD and VSS                       1.41%, 1.95%     1.33%, 2.01%
Supply sum on VDD                       3.16%            3.07%
``core_clk`` west, SS and FF            +8.4, +12.4 ps   +27.2, +32.0 ps
``core_clk`` east, SS and FF            +2.5, +4.2 ps    +11.5, +12.5 ps
======================================  ===============  ===============

The insertion figures are against d5's means. The pair lowered the VDD
peak by 0.08 points only, and the column stayed the peak of both rails,
so the drop there is in the rails and straps below M6 more than in the
path to the bumps. The pair took the M7 tracks that the west pins' nets
and the clock branches to the west registers climb to: the west
interface came 19 ps later against the others than in g10, and setup
fell 15 ps. The grade keeps g10's sources, and its supply sum and clock
insertion stay listed (rows ``supply_sum_g1100`` and
``clock_insertion_g1100``). The g11 figures are the flow's and a partial
sign-off run of power and IR drop; no whole sign-off run was made on it.

5. Not checked
==============

- Run e4 was built and signed off in the working folder, not in a clean
  clone from an empty build folder.
- Run g11 had no whole sign-off run, and its Liberty views were not
  compared with d5's.
