.. ===========================================================================
.. r7_dense_top_straps.rst: the layout that passed the whole sign-off
.. ===========================================================================

==========================================
Run r7: dense top straps, sign-off passed
==========================================

1. Result
=========

The layout of commit d341d86, built from an empty build folder, passed
the whole sign-off run in every mode at SS, TT and FF, and the run was
recorded in ``runs/signoff.csv``. The last lines of the run:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 321 s
   PASS  ir           2 of 2 items passed, 819 s
   PASS  clocks       50 of 50 items passed, 1364 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sugarbird_axe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same final views: the scan shift
simulation (16 chains, 10,004 flops, 4,686 shift cycles), MBIST on the
netlist (two runs, signature 0xE4FE18E9), the shift IR drop (0.17% on VDD,
0.21% on VSS), the four-state reset simulation and the cell report (SLVT
4.2% of 67,033 cells).

``make signoff`` at commit ebeccc3, after a change to the tool recipes that
restamped every stage, rebuilt the layout from synthesis to the same
figures (setup +49.7 ps and hold +10.9 ps in the flow, 67,033 cells) and
ended in ``SIGNOFF PASS sugarbird_axe: 29 passed``, the record compared,
with every project check passed.

2. Causes and fixes
===================

Between r6 and r7 the fixes listed in the r6 record went in, and the
first whole run after them (not recorded) failed three checks:

.. code-block:: text

   fail output_hold/shift/SS: -0.027016 ns (at least 0), u_test.u_phase0/Y to test_phase
   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_test.port_rst (test_clk) to u_test.u_start_sync.meta
   fail drop/VDD: 5.1341 % (at most 2.4), 35.9 mV at u_context.g_bank[3].u_bank.u_macro

The forwarded clock ``test_phase`` is aimed by the tree stage against the
test port's registers in func. In shift and capture every group 0
register counts, whose clocks arrive later, so its hold failed there. The
ECO now buffers the port in the test modes until the hold is met with
20 ps (two buffers).

The drop peaked over the context band, between bumps. With one 1.6 um
strap a net every 50 um, M8 and M9 each spread current at about 12 ohm a
square, against about 8 for the M7 straps. The M8 and M9 straps are now
2 um wide, the layers' widest, with VDD and VSS alternating every
3.125 um, and every strap of a bump's net under its pad gets feed points.

The table gives the drop in the sign-off check before and after the
change, at the workload's power.

=============  ==================  ==================
Rail           50 um straps        6.25 um straps
=============  ==================  ==================
VDD            5.13% (35.9 mV)     1.71% (12.0 mV)
VSS            5.33% (37.3 mV)     1.99% (14.0 mV)
=============  ==================  ==================

Setup slack at SS was +68 ps in r6 and +61 ps in r7; hold slack at FF was
+2 ps in r6 and +10 ps in r7.

The detailed route of this layout kept 6 violations at context bank 3,
on the M4 wire to ``rdata_out[50]``, whose pin lies 24 nm below a supply
bar of the macro. The stage now takes the wires of the nets named in the
violations out and routes them again with another seed, up to four
times; the second pass closed it.

3. Not checked
==============

The sign-off run compares the netlist with the RTL in the functional mode
only; the scan modes rest on the project's scan shift simulation. SRAM
timing and power rest on typical-only abstract views and are estimates.
