.. ===========================================================================
.. r1_first_route.rst: first detailed route, SRAM pins off the M4 tracks
.. ===========================================================================

==========================
Run r1: first route
==========================

1. Result
=========

The first run through the clock tree and global routing met hold at both
corners, and global routing converged with 115 tracks over the adjusted
capacity and none over the real one. Detailed routing stopped at once:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_fetch.g_ib\[0\].u_bank.u_macro/rd_out[0]
   (fakeram_256x128). 2538 pins have none (... fakeram_256x128/addr_in[0] FN: 2,
   N: 2, ... fakeregfile_128x64/raddr_in[0] N: 7, ...). 2538 pins of blocks lie
   on no track of their layer

2. Cause and fix
================

The SRAM pins are 24 nm squares on M4, whose tracks lie on a 48 nm pitch.
The action banks stand at y = 0 and were reachable. The instruction banks
stand flush with a die height that was a whole number of rows (0.27 um),
and the context banks on a row boundary, so neither origin was a multiple
of 48 nm. The core height and the band's y are now rounded to eight rows
(2.16 um, 45 M4 pitches), ``fp_macro_rows`` in the floorplan settings.

The table compares the two runs.

=====  ==========================  ===========================
Run    SRAM pins without access    Detailed route
=====  ==========================  ===========================
r1     2,538                       stopped (DRT-0073)
r2     0                           658 violations left
=====  ==========================  ===========================
