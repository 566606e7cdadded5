.. ===========================================================================
.. r2_macros_on_m4.rst: context bank channels too narrow to route
.. ===========================================================================

==============================
Run r2: SRAMs on the M4 pitch
==============================

1. Result
=========

With every SRAM origin on the M4 pitch the router reached all pins, but
658 violations were left after four rounds, 490 of them spacing faults and
shorts on M4. All lay in the context band, x 40 to 100 um and y 100 to
160 um:

.. code-block:: text

   ('Metal Spacing', 'M4') 344
   ('Short', 'M4') 146
   ('Lef58EolKeepOut', 'M4') 94
   [((40, 120), 210), ((80, 120), 207), ((40, 140), 96), ((80, 140), 78), ...]

2. Cause and fix
================

Each register file carries 212 pins on its west edge, 33.6 um high, and the
seven banks stood 5 um apart, so each bank's pins had to leave through a
5 um channel, less the 2 um halo on either side. The gap is now 12 um
(``fp_ctx_gap``). The row then spans 130 um and is centred on the north
row, so it runs from x = 17 to 148 um.

The table compares the runs.

=====  =========  ===================  ==============================
Run    Gap (um)   Violations left      Where
=====  =========  ===================  ==============================
r2     5          658                  all context channels
r3     12         739                  banks 0, 4 and 6 only
=====  =========  ===================  ==============================

Run r3 did not close either, which led to run r5.
