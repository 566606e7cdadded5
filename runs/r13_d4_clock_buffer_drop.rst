.. ===========================================================================
.. r13_d4_clock_buffer_drop.rst: SRAM clock buffers and the chip's share
.. ===========================================================================

=====================================================================
Runs r13 and d4: SRAM clock buffers off the rails' dead ends
=====================================================================

1. Result
=========

Runs r13 (``sugarbird_axe``) and d4 (``sugarbird_axe_s6``) are ``make
signoff SIGNOFF_FLAGS=--record`` from empty build folders in clean clones
of commit 64e07fa, r13 with ``THREADS=6`` and d4 with ``THREADS=8``, as
r12 and d3 were. The commit adds one step to the ECO, which moves each
SRAM clock buffer onto the nearest core M5 strap pair beyond its macro's
pin channel. Everything before the ECO is built as in r12 and d3, so the
global routes and their overflow are theirs.

Both passed the whole sign-off and every project check (scan-sim,
mbist-netlist, ir-shift, reset-x, bench-probes, model-check, cell-report,
clock-report):

.. code-block:: text

   SIGNOFF PASS sugarbird_axe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sugarbird_axe_s6: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The derivative's drop fell from 10.7 to 7.5 mV on VDD and from 11.5 to
9.8 mV on VSS, so it leaves the chip 1.65% VDD and 1.24% VSS, no less
than release 1.1 (1.35% and 1.23%). Release 1.0's configuration is
unchanged at 1.06% VDD and 0.54% VSS, 0.01% under release 1.1 on each
rail, and that miss stands in the pending list.

2. Cause of the derivative's drop
=================================

Run d3 left the chip 1.09% VDD and 0.95% VSS, against release 1.1's
1.35% and 1.23% (run d2). Both rails peaked at the same cell,
``clock_hang_buffer_4``, the clock buffer of context bank 4, at (96.7,
150.4) um:

.. code-block:: text

   FILLER_554_1781,VDD,M1,96.7680,150.3900,0.689286
   clock_hang_buffer_4,VDD,M1,96.7140,150.3900,0.689286
   clock_hang_buffer_4,VSS,M1,96.7140,150.6600,0.011477

The sign-off's instance powers of d3 were put on d2's final layout in a
diagnostic run of the same solver (not a sign-off run). It gave 9.24 mV
VDD and 9.90 mV VSS, peaking at the same buffer, so the rise of about
1.5 mV came from the layout and not from the power. The grid near the
buffer was the same in both. The buffer stands 2.5 um west of the bank's
pin edge, on rails that end at the pin channel, which no core M5 strap
enters, so this stretch of rail is fed from the strap pair at x 92.1 to
92.3 um alone. The buffer draws 28.7 uW (about 40 uA, most of it the
bank's two clock pins). In d2 only fillers stood beside it. In d3 three
repair buffers (``rebuffer1269``, ``rebuffer5442``, ``rebuffer10998``)
stood on the same dead end, and their current raised the peak.

The same holds at every context bank, and the next peaks of d3 were at
bank 5's buffer (7.8 mV VDD, 10.1 mV VSS). Release 1.0's configuration
peaks at the banks' own supply pins instead (bank 3 on VDD, 10.9 mV, and
bank 0 on VSS, 13.8 mV), where only one core M5 strap pair crosses banks
0, 3 and 4.

3. Attempts
===========

Each attempt was judged by its global-route overflow and by a
diagnostic solver run with the sign-off's instance powers of r12 or d3.
The derivative must keep no overflow, release 1.0's configuration at
most one track, and each must leave the chip no less than release 1.1.

======================================================  ==========  ========  =================  ======
Attempt                                                 Config      Overflow  Drop VDD, VSS      Kept
======================================================  ==========  ========  =================  ======
d3 as built                                             s6          0         10.7, 11.5 mV      
context straps, 4 pairs a bank (run record r12 and d3)  s4          2         not run            no
buffers on strap pairs, set by the tree stage           s6          1         7.5, 9.8 mV        no
as above, and context straps, 2 pairs a bank            s4          2         9.7, 11.4 mV       no
buffers on strap pairs, set by the tree stage           s4          4         not run            no
buffers on strap pairs, moved by the ECO                s6          0         7.6, 9.8 mV        yes
buffers on strap pairs, moved by the ECO                s4          1         10.9, 13.8 mV      yes
======================================================  ==========  ========  =================  ======

Moving the buffers in the tree stage changes the tree, its repair and
the placement after it, and the global route's last tracks of overflow
moved with every such change: one track at context bank 0's pin edge on
M6 in the derivative, two and four tracks in the exit rewrite's tag
shifter in release 1.0's configuration. More congestion iterations (100,
200 and 400 against 50) left the same overflow. The ECO moves 13 buffers
by up to 5 um after global routing, legalizes, and routes the changed
nets again, so the overflow that detailed routing starts from is
unchanged. In release 1.0's configuration the move leaves the peak where
it was, at the banks' own pins.

In the derivative's ECO layout the VSS peak is context bank 6's supply
pin (9.84 mV). Diagnostic runs with one layer's resistance set near zero
show where that drop lies: M5 3.5 mV, M6 3.6 mV, M7 5.2 mV, M8 5.4 mV, M4
0.9 mV and V4 0.35 mV (the parts overlap, since each run keeps the other
layers). Most of it is on M7 and M8, between bank 6 and the VSS bumps 50
um away at (125, 75) and (125, 175) um, which the checkerboard places
farthest from the context row's east end.

4. Sign-off figures
===================

The table gives the sign-off figures of the new runs against r12 and d3.
The chip's share is 3% less 1.25 times the drop.

=========================  ==============  ==============  ==============  ==============
Figure                     r12             r13             d3              d4
=========================  ==============  ==============  ==============  ==============
Setup, SS                  +79.6 ps        +79.6 ps        +60.6 ps        +65.6 ps
Hold, FF                   +15.7 ps        +16.4 ps        +13.3 ps        +13.3 ps
Power, functional          61.77 mW        61.77 mW        68.02 mW        68.02 mW
Drop VDD, functional       10.9 mV         10.9 mV         10.7 mV         7.55 mV
Drop VSS, functional       13.8 mV         13.8 mV         11.5 mV         9.84 mV
Chip's share VDD, VSS      1.06%, 0.54%    1.06%, 0.54%    1.09%, 0.95%    1.65%, 1.24%
Drop, shift VDD, VSS       0.20%, 0.25%    0.20%, 0.25%    0.19%, 0.22%    0.19%, 0.22%
Global-route overflow      1 track         1 track         none            none
Placed cells               70,902          70,903          77,233          77,235
Router violations          0               0               0               0
=========================  ==============  ==============  ==============  ==============

The derivative's peaks are now the supply pins of context bank 3 on VDD
and context bank 6 on VSS:

.. code-block:: text

   u_context.g_bank\[3\].u_bank.u_macro,VDD,M1,82.4920,135.7440,0.692453
   u_context.g_bank\[6\].u_bank.u_macro,VSS,M1,145.0840,135.3600,0.009836

Its VSS margin to release 1.1's share is 0.01%, or 0.09 mV, so a later
change near the context row can lose it. The diagnostic solver runs of
sections 2 and 3 are not sign-off runs, and their figures are only
estimates of the sign-off's. Release 1.0's configuration keeps its open
row (``chip_share_sugarbird_axe``) with the figure of r13, and its
peaks at the banks' supply pins are what limit it.

