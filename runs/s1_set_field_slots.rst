.. ===========================================================================
.. s1_set_field_slots.rst: cell count against SET_FIELD_SLOTS
.. ===========================================================================

=====================================
S1: Set-field slots and cell count
=====================================

The plan sizes the block at about 50,000 cells with 6 set-field slots, and
accepts 4 to 8. The full RTL at commit b760db8 was synthesized with the
project's synthesis script and the ASAP7 SS libraries at 1000 ps for 4, 6
and 8 slots, changing only ``SET_FIELD_SLOTS`` in the package.

The counts are given below. Cells are those of the synthesized netlist,
before scan and layout.

=====  =========  ===========  ==========  =============
Slots  Cells      Registers    Area (um2)  Context banks
=====  =========  ===========  ==========  =============
4      52,599     10,009       20,023      6
6      58,931     10,735       21,145      7
8      66,011     11,225       22,303      8
=====  =========  ===========  ==========  =============

The area includes the macros. Six slots came 18% over the plan, because
the wrappers' BIST multiplexers and lane folds (about 4,900 cells) and the
512-bit header stages were not in the plan's estimate. Four slots come
nearest 50,000 and were chosen (commit 1749c5c), which takes one context
bank away. Both runs at 4 and 6 slots met 1000 ps by the synthesis
estimate of the layout. The count at 8 slots comes from an earlier RTL (commit
6aeeef0), before later timing changes, and was not repeated; the order of
the three settings does not depend on it.
