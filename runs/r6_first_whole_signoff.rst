.. ===========================================================================
.. r6_first_whole_signoff.rst: first whole sign-off on the routed block
.. ===========================================================================

=======================================
Run r6: first whole sign-off, six misses
=======================================

1. Result
=========

The layout of commit 90f1137 (scan groups rebalanced, a buffer on every
switching port, the ECO run one mode at a time) routed with no violation,
and setup and hold met in the flow at both corners. The whole sign-off run
on it ended in SIGNOFF FAIL with 23 checks passed. Slack passed in all 72
items, every mode at SS, TT and FF. The six misses were these:

.. code-block:: text

   FAIL  structure    fail unread_input: 1 unread inputs not listed ...: ahb_htrans[0]
   FAIL  electrical   fail slew/func/SS: 14 pins over; worst rebuffer293/A 0.3364 ns (at most 0.32)
                      fail port_buffers: 16 ports meet logic with no buffer or pad between: test_scan_out[0] ...
   FAIL  crossings    fail unlisted/func: 1134 crossings with no [[crossing]] entry ...
   FAIL  gatesim      fail synth/test=mbist_fault...: BENCH FAIL
   ERROR ir           error drop/VDD: power.sources: ['M9', 21.0, 19.0] lies on no wire of VDD
   ERROR record       error run: runs/signoff.csv has no row for sugarbird_axe

2. Causes and fixes
===================

The table gives each miss, its cause and the fix that followed.

============  ==========================================  ==========================================
Check         Cause                                       Fix
============  ==========================================  ==========================================
structure     ``ahb_htrans[0]`` is not read, since SEQ    Listed with its reason.
              and NONSEQ are served alike.
electrical    One net from ``rebuffer261`` drove 12       The functional ECO runs ``repair_design``
              rebuffers at 336 ps of slew, on extracted   where a slew or load limit fails.
              wires, after the global-route repair.
electrical    ``buffer_ports`` leaves out ports that are  Placement gives each scan output a buffer
              constant in the functional mode, so the     of its own.
              scan outputs had none.
crossings     No ``[[crossing]]`` entries, and the AHB    Entries by scheme, with reasons. The AHB
              slave sampled the raw ``ahb_hresetn`` in    slave no longer samples the raw reset: a
              one register that fed ``ahb_hreadyout``.    transfer taken in reset is held until the
                                                          synchronized reset ends.
gatesim       The flattened netlist names a bank          The macro models also match a path that
              ``u_u_fetch.u_apply_bank.u_macro``, so the  follows an underscore.
              stuck cell was never placed.
ir            The grid stage wrote feed points at strap   Feed points on the nearest drawn M9 strap
              centres of its own reckoning, 0.8 um off    of the bump's net, read from the database.
              the straps that pdngen drew.
record        No recorded run.                            The next whole run is recorded.
============  ==========================================  ==========================================

The first layout after these fixes kept 31 routing violations at the
west pin edge of context bank 3 (``Lef58EolKeepOut`` and spacing on M4,
x = 88.5 um, y = 113 to 133 um), where the earlier layout had none. Routed
again from the same global route, it closed with ``-spread_off_track``,
which lets wires leave the tracks at pins that sit between M5 tracks, and
also with another router seed. The first is kept, because it addresses
the pin access rather than the draw.

3. Not checked
==============

The shift IR drop of the project was not run on this layout. The scan
shift simulation (16 chains, 10,003 flops, 4,686 shift cycles) and the
netlist MBIST run (two runs, signature 0xE4FE18E9, FAIL low) passed on its
final netlist.
