.. ===========================================================================
.. integration.rst: chip integration notes for Sugarbird-AXE
.. ===========================================================================

=================================
Sugarbird-AXE Integration Notes
=================================

1. Match side
=============

The match engines send hits on ``hit`` and take every ``nxt`` transfer in
the cycle it is valid. The executor has no way to hold ``nxt``, because
the match side drains its returns only by sending further hits, and a stop
there would close the loop. The match side limits the packets in the loop
by taking handles from ``hnd``: every packet holds one handle, so at most
128 packets circulate.

A packet enters with a table-0 hit on a handle just taken from ``hnd``.
A packet that misses in a later table never returns to the executor, and
the match side reuses its handle for its next new packet, again with a
table-0 hit. Only one hit of a packet may be in the executor at a time. The
next hit may be offered in the cycle after the ``nxt`` transfer.

When the executor's core reset is asserted, every handle is freed. The
match side must drop every packet that it holds for this executor and take
new handles after the reset.

2. Deparser
===========

The deparser raises ``dp_stop`` while it has room for 16 or fewer
transfers. At most 11 transfers arrive after the edge at which ``dp_stop``
is first seen high. ``dp_valid`` is a single-cycle strobe, and the
deparser cannot hold it.

3. Configuration
================

Software loads the field-offset table, CONFIG and the tables over AHB-Lite
before traffic, and again after every memory BIST run, which overwrites
every bank. A bank word is written lane by lane, last lane last. Every
write of a last lane costs one cycle of hit bandwidth.

4. Test
=======

``test_clk`` must run while ``test_rst_n`` is low, so that the divider and
the test register port see their reset. ``test_phase`` carries
``shift_clk0`` to the tester, and the scan and test register pins are
timed against the shift clocks, so the tester aligns to ``test_phase``
rather than counting ``test_clk`` edges.

``test_scan_en`` must not change while the shift clocks run, because the
four groups shift 2.5 ns apart. Between shift and capture the tester
stops ``test_clk`` after a ``shift_clk3`` rise, changes ``test_scan_en``,
waits at least 20 ns for the enable to settle at every register, and
starts ``test_clk`` again.

Memory BIST is started and read through the test register, from AHB or
from the test pins. It takes the whole block out of service for its run.
