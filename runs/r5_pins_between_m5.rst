.. ===========================================================================
.. r5_pins_between_m5.rst: register file pins midway between M5 tracks
.. ===========================================================================

================================
Run r5: pins between M5 tracks
================================

1. Result
=========

Detailed routing closed with no violation in 48 s, and the routed database
was extracted, repaired by the ECO stage and written out for the first
time. Setup at the slow corner still misses by 189 ps on the u_goto path
that the RTL is being changed for.

2. Cause and fix
================

In run r3 the violations sat only at banks 0, 4 and 6, at the pin edge:

.. code-block:: text

   16 at ( 139.43 123.89 ) - ( 139.50 125.21 ): pins or wires hemmed in by
   obstructions or supply wires

The register file pins are 24 nm squares at the west edge, many of them
48 nm apart. The banks that failed had an M5 track within 8 nm of their pin
centres; the others had none over the pin, or, at bank 5, a supply strap on
that track. Where the track was free the router dropped V4 vias onto
neighbouring pins and could not space them. Run r4 moved every macro so that
an M5 track ran through the middle of its pins, and all seven banks failed.
Run r5 moved every macro by less than 24 nm so that its pins lie midway
between two M5 tracks (``fp_between_layer``), and the pins are then reached
along M4.

The table gives the runs.

=====  =============================  ===================
Run    M5 track against pin centre    Violations left
=====  =============================  ===================
r3     as placed, 4 to 36 nm          739
r4     0 nm, on every macro           2,110
r5     24 nm, on every macro          0
=====  =============================  ===================

3. Not checked
==============

The DRC deck and LVS of the sign-off command were not run on this layout.
