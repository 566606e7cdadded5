.. ===========================================================================
.. specification.rst: Sugarbird-AXE functional and physical specification
.. ===========================================================================

==============================
Sugarbird-AXE Specification
==============================

1. Overview
===========

Sugarbird-AXE is the OpenFlow instruction executor of one switch pipeline.
The 1.6 Tb/s switch carries eight executors. Each accepts one match hit per
cycle at 1.0 GHz from the match engines, fetches the entry's instruction word
and its two action lists, applies the Apply-Actions to the 512-bit header
vector, merges the Write-Actions and Clear-Actions into the packet's action
set and writes the metadata under a mask. The packet then either returns to
the match engines for a later table (Goto-Table) or leaves for the deparser
after the action set has run in the OpenFlow order.

The block is flat, in ASAP7. It is built in two configurations from the
same RTL: ``sugarbird_axe`` with four set-field slots, about 53,000
standard cells and 12 SRAM macros, and ``sugarbird_axe_s6`` with six slots,
about 59,000 cells and 13 macros. A three-table packet runs at 333 Mpps,
above 200 Gb/s at minimum packet size.

The port list, the register map and the ordering rules are in the Interface
Specification. Integration rules for the match side, the deparser and the
tester are in the Integration Notes.

2. Parameters
=============

The table below gives the design parameters. ``SET_FIELD_SLOTS`` is the
only sizing parameter. It is set in the package ``axe_pkg`` through the
macro ``AXE_SET_FIELD_SLOTS`` (default 4), which each configuration's
design file defines, and its accepted range is 4 to 8. Four slots bring the
block nearest the planned 50,000 cells and make release 1.0's
configuration. Six slots, the planned value, make the derivative
``sugarbird_axe_s6``, whose first synthesis (commit b8559f4) gave 59,327
cells with 8,239 um2 of cell area; that figure replaces the earlier
estimates of 58,931 and 60,060 cells. Eight slots gave 66,011 cells in an
early synthesis.

=======================  ========  ==========================================
Parameter                Value     Notes
=======================  ========  ==========================================
``SET_FIELD_SLOTS``      4 or 6    accepted range 4 to 8
Context width            336, 416  176 fixed + 40 per slot
Context banks            6, 7      context width / 64, rounded up
Packet handles           128       7-bit handle
Tables                   4         one instruction bank each
Entries per table        256       8-bit entry index
Actions per list         4         one 256-bit action-list word
Field-offset entries     64        field id 0 means no field
Header vector            512 bits  64 bytes
=======================  ========  ==========================================

The two configurations differ as given below. The figures come from the
runs named in the last row, which the run records keep.

=========================  ======================  ======================
Item                       ``sugarbird_axe``       ``sugarbird_axe_s6``
=========================  ======================  ======================
Set-field slots            4                       6
Context width              336 bits                416 bits (32 spare)
Context banks              6                       7
SRAM macros                12 (12,889 um2)         13 (13,170 um2)
Synthesized cells          53,185                  59,120
Outline (um)               164.052 x 259.200       164.052 x 272.160
Die area                   42,522 um2              44,648 um2
Utilization at floorplan   47.7%                   47.9%
Scan chain lengths         613 to 642              653 to 682
BIST cycles, signature     2,577, 0xE4FE18E9       2,577, 0xE4FE18E9
Run                        r11                     d2
=========================  ======================  ======================

The fault-free BIST signature does not depend on the number of context
banks, because every solid background folds to zero (section 8).

3. Data formats
===============

3.1 Header vector
-----------------

Byte ``i`` of the header vector (``i`` from 0 to 63) is ``hdr[511-8i -: 8]``,
so byte 0 is the first byte on the wire and stands in the most significant
bits. A field at byte offset ``o`` with length ``L`` (1 to 4 bytes) covers
bytes ``o`` to ``o+L-1``. A 32-bit action value ``v`` is written to such a
field as its low ``8L`` bits, most significant byte first: byte ``o`` gets
``v[8L-1 -: 8]``.

3.2 Action
----------

An action is 64 bits wide, as follows.

=========  ========  =============================================
Bits       Field     Use
=========  ========  =============================================
[63:56]    opcode    see the opcode table
[55:48]    field     field id for SET_FIELD (0 to 63)
[47:32]    flags     reserved, written as 0 and ignored
[31:0]     value     port, group, queue, field value or tag
=========  ========  =============================================

The opcodes are listed below. Any other opcode is executed as NOP.

======  ==============  ===================================================
Code    Name            Meaning
======  ==============  ===================================================
0x00    NOP             empty action
0x01    OUTPUT          output port ``value``
0x02    GROUP           group ``value``
0x03    SET_QUEUE       queue ``value``
0x04    SET_FIELD       write ``value`` into field ``field``
0x05    PUSH_TAG        insert the 4-byte tag ``value`` at the tag offset
0x06    POP_TAG         remove 4 bytes at the tag offset
0x07    COPY_TTL_OUT    outer TTL gets the inner TTL
0x08    COPY_TTL_IN     inner TTL gets the outer TTL
0x09    DEC_TTL         inner TTL decremented, held at 0
======  ==============  ===================================================

An action-list word is 256 bits and holds actions 0 to 3, action ``k`` in
bits ``[64k+63 : 64k]``. Actions run in list order, action 0 first. NOP
entries are skipped, so a list of fewer than four actions is padded with
NOP.

3.3 Instruction word
--------------------

Each table has a 256 x 128 instruction bank, indexed by the hit's entry
index. The action-list addresses stand in the lowest bits.

=========  ==============  ================================================
Bits       Field           Use
=========  ==============  ================================================
[7:0]      apply_addr      word of action bank 0 (Apply-Actions)
[15:8]     write_addr      word of action bank 1 (Write-Actions)
[16]       apply_en        the entry has Apply-Actions
[17]       write_en        the entry has Write-Actions
[18]       clear           the entry has Clear-Actions
[19]       meta_en         the entry has Write-Metadata
[20]       goto_en         the entry has Goto-Table
[22:21]    goto_table      target table
[31:23]    reserved        written as 0
[63:32]    meta_value      metadata value
[95:64]    meta_mask       metadata mask
[127:96]   reserved        written as 0
=========  ==============  ================================================

A list whose enable is 0 is treated as four NOPs; its bank is still read.

3.4 Field-offset table
----------------------

The field-offset table holds 64 entries, each a byte offset (6 bits) and a
length code (2 bits, length minus one). Field id 0 is the empty field: a
SET_FIELD with field id 0 is a NOP and takes no set-field slot. Offsets
are those of the header as it enters table 0.

3.5 Tags and TTL
----------------

Tags are 4 bytes long and are pushed and popped at the tag offset
(``CONFIG.TAG_OFFSET``, 12 after reset, right behind the two MAC
addresses). The outer TTL is the last byte of the outermost tag, byte
``TAG_OFFSET + 3``. The inner TTL is the byte at ``CONFIG.TTL_OFFSET``
(22 after reset, the IPv4 TTL of an untagged frame), corrected for the net
shift as any field. A COPY_TTL_IN or COPY_TTL_OUT whose outer or inner TTL
place lies outside 0 to 63 changes no byte.

A push inserts its 4-byte value at the tag offset, ``value[31:24]`` first,
moves every later byte 4 places toward the end and drops the last 4 bytes.
A pop removes the 4 bytes at the tag offset, moves every later byte 4
places toward the start and fills the last 4 bytes with zeros. The executor
does not parse the header: a pop on a frame without a tag removes 4 bytes
all the same. Every tag offset from 0 to 63 is legal. A push at a tag
offset of 61 to 63 drops the tag bytes that fall past byte 63 and leaves
bytes 0 to ``TAG_OFFSET - 1`` unchanged. A pop at a tag offset of 61 to 63
fills bytes ``TAG_OFFSET`` to 63 with zeros and leaves bytes 0 to
``TAG_OFFSET - 1`` unchanged.

3.6 Net shift
-------------

Every push adds 4 to the packet's net shift and every pop subtracts 4. The
net shift is a signed byte count kept in the context. A table-0 hit starts
it at 0, and each apply list and the exit rewrite change it as they run.
Because the field-offset table gives offsets of the header at table 0, a
field whose table offset ``o`` is at or behind the tag offset
(``o >= TAG_OFFSET``) is accessed at ``o + S``, where ``S`` is the net
shift accumulated by every earlier push and pop of the packet, in earlier
tables and earlier in the same list. A field before the tag offset is not
moved. A byte whose corrected place lies outside 0 to 63 is not written.

4. Function
===========

4.1 Hit processing
------------------

A hit carries the table ``t`` (0 to 3), the entry index, the packet handle
and the header vector. The executor:

1. reads instruction word ``IB[t][index]``, then action word
   ``AB0[apply_addr]`` and ``AB1[write_addr]``;
2. loads the packet's context: the empty context (metadata 0, net shift 0,
   an empty action set) for a table-0 hit, otherwise the context written by
   the packet's previous hit;
3. runs the Apply-Actions on the header vector, in list order;
4. clears the action set if ``clear`` is set, then merges the
   Write-Actions into it in list order;
5. writes the metadata, ``meta = (meta & ~mask) | (value & mask)``, if
   ``meta_en`` is set;
6. if ``goto_en`` is set and ``goto_table > t``, sends the packet on
   ``nxt`` with the new header, table ``goto_table`` and the metadata, and
   stores the context for the next hit;
7. if ``goto_en`` is set and ``goto_table <= t``, sends the packet on
   ``dp`` with ``dp_drop`` set, frees the handle and counts it in
   ``ERR_GOTO``;
8. otherwise runs the action set (4.4), sends the packet on ``dp`` and
   frees the handle.

4.2 Apply-Actions
-----------------

SET_FIELD, PUSH_TAG and POP_TAG change the header. Every other opcode in
an apply list is a NOP. Actions run in list order, and each SET_FIELD
offset is corrected by the net shift of the packet so far, including the
pushes and pops earlier in the same list.

4.3 Action set
--------------

The action set is part of the context and holds the following.

=================  =====  ================================================
Item               Bits   Contents
=================  =====  ================================================
metadata           32     written only by Write-Metadata
net shift          8      signed byte count (3.6)
output             33     valid and port
group              33     valid and group
queue              33     valid and queue
push               33     valid and tag
pop                1      POP_TAG present
TTL operations     3      COPY_TTL_OUT, COPY_TTL_IN, DEC_TTL present
set-field slot     40     field id (0 = empty) and value, per slot
=================  =====  ================================================

Clear-Actions clears every item except the metadata and the net shift.
A Write-Action then sets its item, replacing an earlier value of the same
type. A SET_FIELD for a field that is in a slot replaces that slot's value.
A new field takes the lowest empty slot. A field that finds no slot is
dropped and counted in ``SLOT_DROP``. Within one list, later actions win.
NOP and field id 0 change nothing.

4.4 Exit rewrite
----------------

An exiting packet's action set runs in this order, which is the OpenFlow
action-set order:

1. COPY_TTL_IN;
2. POP_TAG (net shift minus 4);
3. PUSH_TAG (net shift plus 4);
4. COPY_TTL_OUT;
5. DEC_TTL;
6. the set-field slots, lowest slot first, with offsets corrected by the
   net shift after steps 2 and 3;
7. queue, group and output, which are reported on ``dp_queue``,
   ``dp_group`` and ``dp_port``.

A packet with a group is sent to the group, so ``dp_port`` shows no valid
output when the group is valid. ``dp_drop`` is set for an illegal goto and
for a set with neither output nor group.

4.5 Handles
-----------

The executor keeps a map of the 128 handles. A handle is allocated when
the match side takes it from ``hnd`` and is freed when its packet leaves
on ``dp``. A table-0 hit may carry the handle taken from ``hnd`` at the
same edge. A hit whose handle already has a hit in the pipeline, or whose
handle is not allocated, is dropped: it produces no output, changes no
state and is counted in ``ERR_DUP`` or ``ERR_FREE``. A hit is in the
pipeline for the 6 cycles after its acceptance, so a hit on its handle 1
to 6 cycles later is a duplicate. The match side sends no hit on a handle
whose packet has left on ``dp`` until it takes the handle again. A hit on
such a handle 7 cycles after the exiting hit is not detected, and the
handle is then freed twice.

A packet that misses in a later table never comes back. The match side
reuses its handle by sending a new table-0 hit on it, which starts a new
packet with an empty context. A core reset frees every handle.

4.6 Context bypass
------------------

A packet's next hit can be accepted in the cycle after its ``nxt``
transfer, and reads its context in the same cycle as the earlier hit's
commit writes it. The context banks return the old word in that case, so
the commit's handle and data are also captured in a bypass register, which
travels with the reading hit. At the merge stage the hit's handle is
compared with the bypass and the newer data are taken on a match. At most
one write can be in flight at a read, so one bypass register suffices.

5. Pipeline
===========

The pipeline issues one hit per cycle and never stalls once a hit is
accepted. The stages are as follows, with c0 the cycle of the handshake.

=====  =============================  ========================  ==================
Cycle  Fetch and goto                 Context                   Header
=====  =============================  ========================  ==================
c1     input registers, IB address    read address, bypass      register
c2     IB word, AB addresses          banks out, registered     register
c3     AB words, decode, offsets      held                      register
c4     goto check                     merge, metadata           apply actions 0-1
c5                                    carried                   apply actions 2-3
c6     ``nxt`` output register        carried                   exit TTL, pop, push
c7                                    carried                   exit set-field slots
c8     commit, handle freed           context write             ``dp`` output register
=====  =============================  ========================  ==================

The latency from the hit handshake to ``nxt_valid`` is 6 cycles, and to
``dp_valid`` 8 cycles, against the limit of 10, in both configurations.

The paths that grow with the slot count are the merge and bypass pick at
c4, the exit's slot lookup at c5 and the set-field stage at c7. The stages
after c4 are full, so a path that misses at a larger slot count is
restructured inside its stage, or work moves between stages by a plan
stated here and checked against release 1.0's worst paths, and no cycle is
added. At six slots every stage met timing with its release 1.0 content,
so no work was moved (run record d1).

``hit_ready`` is a register. It is low for one cycle for each bank access
from the configuration port (a bubble), for 10 cycles before a memory BIST
run and for its whole length, while ``dp_stop`` is seen high, and during a
core reset (6.3). With hits always offered and none of these, it stays high,
so the executor accepts one hit per cycle.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks are listed in the table below. Uncertainty is 30 ps for setup
and 8 ps for hold on every clock.

================  ==========  ===========  ============================
Clock             Period      Source       Registers
================  ==========  ===========  ============================
``core_clk``      1.0 ns      port         pipeline, BIST engine
``ahb_hclk``      4.0 ns      port         AHB-Lite slave
``test_clk``      2.5 ns      port         divider (not scanned)
``shift_clk0-3``  10.0 ns     ``u_test``   shift and capture; test port
================  ==========  ===========  ============================

``core_clk`` runs at 1.0 GHz, or at up to 1.1 GHz in the speed grade
``sugarbird_axe_s6_g1100``, and ``ahb_hclk`` and ``test_clk`` at or below
the frequencies of the table. ``ahb_hclk`` is asynchronous to
``core_clk``. The divider is a 2-bit Johnson counter on ``test_clk``, and
the four shift clocks are its two outputs and their inverses, each behind
a gate. ``shift_clkN`` rises ``2.5 N`` ns after ``shift_clk0``. In the
functional modes four clock multiplexers pass ``core_clk`` to the four
register groups, and a fifth passes ``ahb_hclk`` to the AHB registers.
With ``test_mode`` high, group ``N`` takes ``shift_clkN`` and the AHB
registers join group 3. The test register port runs on ``shift_clk0`` in
every mode.

6.2 Modes
---------

The four modes are set by straps.

===========  =============  =================  ============================
Mode         ``test_mode``  ``test_scan_en``   Clocks
===========  =============  =================  ============================
func         0              0                  ``core_clk``, ``ahb_hclk``
shift        1              1                  ``test_clk``, shift clocks
capture      1              0                  ``test_clk``, shift clocks
mbist        0              0                  all
===========  =============  =================  ============================

6.3 Resets
----------

Each raw reset is active low and asynchronous at its port, and passes a
two-stage synchronizer in its own domain. Every register has a synchronous
reset or none, and only control state is reset.

From the third ``core_clk`` edge after ``core_rst_n`` falls until the core
reset tree releases, ``hit_ready`` and ``hnd_valid`` are low, ``nxt_valid``
and ``dp_valid`` are low, hits in the pipeline are lost, every handle is
freed, AHB accesses to core resources end with an ERROR response and a BIST
run stops. The core opens again within 8 ``core_clk`` edges after
``core_rst_n`` rises.

An AHB reset alone resets the AHB slave, which leaves reset two
``ahb_hclk`` edges after ``ahb_hresetn`` rises. With no transfer,
``ahb_hreadyout`` is high with OKAY in reset. A transfer whose address
phase falls between the release and the end of the reset is held
(``ahb_hreadyout`` low) and performed after the release. Masters keep
HTRANS idle while ``ahb_hresetn`` is low, as AHB-Lite requires.

The crossings are the AHB request and acknowledge handshake, START from
the test register port into the core, the BIST status and signature back
to the port, the run toggle, and the four reset synchronizers. The run
toggle flips one ``core_clk`` cycle after BUSY rises and tells the port
that a run has begun (interface, section 2.1). It takes the test reset
through its own synchronizer on ``core_clk``. Each crossing is bounded to
1.0 ns with no hold check. The port reset of the test register, on ``test_clk``,
gates START ahead of its synchronizer's first stage, so that one path takes
the same bound and no hold check; timed as a ``test_clk`` path it had drawn
two hold buffers. A START that meets a core or test reset while it
crosses may be lost, or may start a run once the core is open again.

A test reset alone resets the divider first and releases the test register
port later, so that the port sees its reset with a running clock. The port
can first capture at the third ``shift_clk0`` rising edge after the
divider leaves reset. ``test_clk`` must run while ``test_rst_n`` is
low. A BIST start from the test port is accepted only while both the raw
``test_rst_n`` and the port's own reset are released.

7. Memories
===========

Every macro sits behind a wrapper that holds its BIST multiplexer. The
platform's abstract SRAMs have a single typical timing view, so sign-off
derates them by 10%, and every figure that rests on them is an estimate.

===================  ======================  ======  =========  ==========
Group                Macro                   Count   Size (um)  Ports
===================  ======================  ======  =========  ==========
instruction banks    ``fakeram_256x128``     4       16.72x84   1RW
action-list banks    ``fakeram7_256x256``    2       33.25x84   1RW
context banks        ``fakeregfile_128x64``  6 or 7  8.36x33.6  1R1W
===================  ======================  ======  =========  ==========

The simulation models are the project's own, written from the Liberty pins:
plain overwrite, the register file's write mask and two clocks, and the old
word on a read and a write of one address in the same cycle.

8. Memory BIST
==============

A BIST run executes March C- on all macros (12 or 13) at once at 1.0 GHz:
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, over
addresses 0 to 255 (the context banks take part for 0 to 127 only). Each
read word is compared with the expected background, and a mismatch sets
the sticky FAIL bit. Each read word is also folded to 32 bits by XOR of
its 32-bit lanes, the folds of all macros read in a cycle are XORed
together and with the read address (in bits 7 to 0), and the result enters
a 32-bit MISR with the polynomial ``x^32 + x^22 + x^2 + x + 1``, cleared at
the start of a run. The address term keeps the fault-free signature away
from zero, since every solid background folds to zero. A fault-free run
takes 2,577 cycles from START to DONE and gives the signature 0xE4FE18E9.
``hit_ready`` is low for exactly these cycles. It falls before the OKAY
response of an AHB START ends, and within 6 ``core_clk`` cycles after the
``shift_clk0`` edge at which the test register port takes START.

A run is started by writing START to the test register, from AHB or from
the test pins. The engine holds ``hit_ready`` low for 10 cycles to drain
the pipeline, raises the BIST select, waits 4 cycles and then runs the
march. At the end it sets DONE, drops the select and lets ``hit_ready``
rise. A run destroys the contents of every bank, so the tables are loaded
again after it.

9. Design for test
==================

Full scan uses 16 chains, four per shift clock, balanced within 5%.
``test_scan_in[4N+k]`` and ``test_scan_out[4N+k]`` belong to
``shift_clkN``. A register's group is fixed in the RTL. Six slots add
726 registers, most of them in group 2, so at more than four slots the
instruction banks' BIST compare registers (132) move from group 2 to
group 3, and both configurations keep their chains within 5%. The scan outputs are gated by ``test_mode``, so they are
constant in the functional modes. Clock gates (ICG cells with SE tied to
``test_scan_en``) sit in front of every register bank that has an enable.

10. Floorplan
=============

10.1 Outline
------------

The core is sized from the cell and macro area at a starting utilization
of 48%. The macro area is 12,889 um2, from the sizes in section 7
(4 x 1,404 + 2 x 2,793 + 6 x 281). With the plan's estimate of 7,500 um2
of standard cells, the core is (7,500 + 12,889) / 0.48 = 42,480 um2,
which at 1.6:1 gives about 163 um west to east by 261 um south to north. The
long sides face west and east, because they carry 1,715 of the 1,856 pins.
The synthesis at RTL freeze gave 7,403 um2 of cells, so the core needs
(7,403 + 12,889) / 0.48 = 42,275 um2. Its width is the least that the north
row, its 4 um gap and the keep-out need (164 um, rounded up to whole
placement sites), and its height follows from the area, rounded up to whole
eight-row steps. The outline is 164.052 um by 259.200 um (42,522 um2), and
it is fixed from RTL freeze on. Its width and height are inputs of the
floorplan, which reports the utilization that the netlist gives inside them
(47.7% at RTL freeze). The die area must stay at or below 42,600 um2.

The derivative keeps the same width, pin edges, keep-out and north and
south rows, and the extra height goes to the header band. Its first
synthesis gave 8,239 um2 of cells and 13,170 um2 of macros, so the core
needs (8,239 + 13,170) / 0.48 = 44,602 um2, or 271.9 um at the same width,
rounded up to 126 steps of eight rows. Its outline is 164.052 um by
272.160 um (44,648 um2, aspect 1.66), fixed from then on. The outline is
taller than release 1.0's, so the derivative does not replace it in place.

The core is inset from the die by 0.54 um on every side, so that the edge
rows' cells and rails, the tap cells, the straps and the wire ends at the
pins stay inside the die by the margins of section 10.4. The M8 and M9
straps set the inset. They are 2 um wide, the deck asks 1 um from an edge of
1 um or more to any other shape, and they end at the core's edge, so the core
must be at least 0.5 um inside the die. The next whole step is 0.54 um,
which is ten placement sites and two rows, and keeps the cells on their
tracks in both directions. The table gives the cores that follow, and the
starting utilization of the synthesized cells and the macros in them
(runs r12 and d3).

=================  =====================  ==============  ===========
Configuration      Core (um)              Core (um2)      Utilization
=================  =====================  ==============  ===========
``sugarbird_axe``  162.972 x 258.120      42,066          48.3%
Derivative         162.972 x 271.080      44,178          48.4%
=================  =====================  ==============  ===========

10.2 Macro placement
--------------------

The four instruction banks stand in a row along the north edge, from
x = 35 um to about 130 um, paired so that each pair's pins face a shared
12 um channel. The row ends short of the 30 x 30 um keep-out in the
northeast corner, which holds the chip's thermal sensor and process
monitor and carries no cells and no signal wiring (M1 to M7). The two
action-list banks stand along the south edge, facing a 30 um channel
that also holds the action decode. The context banks (six, or seven in the
derivative) stand in a row across the header band, next to the merge
logic, pins west. In the derivative the row is in the band's middle. In
release 1.0's configuration it stands one eight-row step (2.16 um) south
of the middle, because the band's north half, with the exit rewrite's tag
shifter, was the fuller one in every global route and held the last
tracks of overflow (run record r12). The gap between banks is 12 um, and 12.5 um in
the derivative, so that every pin edge faces a channel of at least 10 um
and lies at least 0.5 um from the M7 strap pairs (gaps of 10.0 to 12.16 um
put a seventh bank's pin edge on a strap pair). Macros keep R0 or MY, so
every pin edge faces a channel. The north and south rows stand 0.576 um
inside the die edge, the least whole number of M4 pitches (12 x 0.048 um)
inside the core, so that the SRAM pins stay on the M4 tracks.

The instruction word's action-list addresses use its lowest bits, whose
pins are nearest the band. The path from the lowest read-data pins of the
north row to the action banks' address pins is 100 to 145 um. With 240 ps
of derated clock-to-output, 50 ps of setup and 30 ps of uncertainty, about
680 ps remain for the bank select, the BIST multiplexer and the wire,
before on-chip variation.

10.3 Pins
---------

The 1,094 west pins (``hit``, ``nxt``, ``hnd``) spread over the full
height of the west edge on M4 and M6, with ``hit_hdr[i]`` beside
``nxt_hdr[i]``, about 0.48 um per pin on each layer. The 621 ``dp`` pins
spread over the 232 um of the east edge below the keep-out. The AHB, test,
clock and reset pins use the south edge on either side of the action-bank
row. Every pin stands 0.060 um inside the die edge, so that the router's
wire ends at the pins stay inside the die by their layer's margin. A top
level reaches the pins across that gap.

10.4 Edge margins
-----------------

Every shape of the layout and of the abstract stays inside the die by at
least half the largest spacing that the flow's KLayout deck asks between
two shapes of its layer, so that a block abutted at the edge keeps the
rule with its own half. The table gives the margins. Layers for which the
deck has no spacing rule (selects, threshold implants, the cell outline)
stay inside the die. The views step fails on any shape of the abstract or
of the GDS's top cell outside its margin.

========================================  ===========  ==========================
Layers                                    Margin (um)  Deck rule (nm)
========================================  ===========  ==========================
N-well                                    0.054        108, well to well
Gate                                      0.050        100, gate pitch check
Active                                    0.046        92, source and drain
Fin, gate cut                             0.0175       35
LIG, LISD, SDT                            0.0155       31, 27 and 30 (0.0135, 0.015)
V0 to V3                                  0.015        30
M1 to M3                                  0.0155       31
M4 to M7                                  0.020        40, tip to tip
V4, V5                                    0.0165       33
V6, V7                                    0.0225       45
V8, V9                                    0.0285       57
M8, M9                                    0.500        1,000, edges of 1 um or more
========================================  ===========  ==========================

With the insets of sections 10.1 to 10.3, the rows, rails, taps, straps and
macros stand at least 0.54 um inside the die and the pins 0.060 um.

10.5 Spare cells
----------------

Both configurations carry clusters of spare cells for the block's own later
fixes, so that a change found after the base layers are frozen needs new
metal and via masks only. The spares carry no function until an ECO
connects them. Each cluster holds the gates that a late fix most often
needs, listed in the table, with every input tied low through tie cells of
its own (at most 12 inputs to a tie cell) and every output open. The kit
has no multiplexer cell, so an AO22 and a spare inverter make a 2:1
multiplexer.

==================  =====  ============================================
Cell                Count  Use
==================  =====  ============================================
``INVx2``           2      inversion, multiplexer select
``BUFx2``           1      buffering
``BUFx4``           1      repair of a long or loaded net
``NAND2x1``         1      gating, decode
``NOR2x1``          1      gating, decode
``AOI21x1``         1      and-or logic
``OAI21x1``         1      or-and logic
``AOI22x1``         1      and-or logic
``OAI22x1``         1      or-and logic
``AO22x1``          1      2:1 multiplexer with an inverter
``XOR2x1``          1      parity, inversion under control
``SDFHx1``          1      a register
``TIEHIx1``         1      a constant one
``TIELOx1``         1      a constant zero
==================  =====  ============================================

With the three tie cells that hold the inputs, a cluster is 18 cells. The
clusters stand on a regular grid at a 30 um pitch over the core, where a
grid point that falls on a macro moves off it by up to 10 um or is dropped,
and two more stand beside each of the units where late fixes are
likeliest: the exit rewrite (``u_exit``), the action-set merge
(``u_aset``), the handle map (``u_goto``) and the AHB register block
(``u_config``). Each such unit's cells are split at their middle in x,
and each half gets a cluster at its centre. In the derivative a cluster
is added at the free point nearest any register that lies more than
40 um from every cluster. That gives 43 clusters and 774 cells in release
1.0's configuration and 44 and 792 in the derivative, about 1% of the
placed cells, and every register has a cluster within 45 um (Manhattan
distance to the cluster's centre). The target check holds the count (0.8% to 1.5% of the cells at
placement), the full mix in every cluster, the ties and open outputs, and
the distance.

The spare registers take the clock of the nearest register that is
clocked straight from its group's clock multiplexer, so that the clock tree
already reaches them and an ECO that uses one needs no clock wiring. They
stay out of the scan chains, because they hold no state of the function, and
an ECO that puts one to use stitches it into the chain beside it. The
chains keep their lengths, and the scan definition lists the spares as
left out. Spare cells are named ``spare_CLUSTER_KIND_COPY`` (for example
``spare_07_nand2x1_0``), their tie nets ``spare_CLUSTER_low_N``, and both
are marked do-not-touch, so that later repair neither resizes nor removes
them. They are inserted after synthesis, so the synthesized cell count and
the netlist's logic leave them out, and sign-off power and drop include
them. The spare-cell list is a hand-off view.

11. Power
=========

Supply comes from bumps at a 50 um pitch over the whole block, with VDD and
VSS alternating. The grid has M1 and M2 rails, M5 to M7 straps, and M8 and
M9 straps 2 um wide (the layers' widest) with VDD and VSS alternating
every 3.125 um, so that straps of each net pass under every bump and the
two top layers spread the current between bumps. Both rails peak at
the context banks' supply bars, and the derivative's seventh bank adds
about 5.5 mW there (kit Liberty), so the derivative's context banks take
four M5 strap pairs each (2.16 um pitch) in place of the core's one or two. Each SRAM's clock
buffer draws about 40 uA and stands on the nearest core M5 strap pair beyond
the macro's pin channel. The rails beside the pin edge end at the channel,
which no M5 strap enters, so they are fed from one side only, and a clock
buffer there set the derivative's peak drop (run record r13 and d4). The
ECO moves the buffers after global routing. The requirement is 3% static drop
per rail at 1.25 times the workload power. Static drop scales with
current, so the limit at the simulated power is 3% / 1.25 = 2.4%.

The two workloads are sustained four-table traffic at one hit per cycle
(testbench run ``workload``) and scan shift with random fill on the final
netlist. The SRAM power figures for analysis are estimates: 2.0 mW for a
256 x 128 bank, 3.5 mW for a 256 x 256 bank and 1.2 mW for a 128 x 64 bank
at 1.0 GHz (22.2 mW for release 1.0's 12 and 23.4 mW for the derivative's 13), and 0.1 mW each in shift.

12. RTL freeze
==============

The RTL is frozen at commit d0f28a5. From then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit, and
the line and branch coverage of the testbench is checked on every landing.
Two changes since then serve the derivative, each with its reason in its
commit: the slot count is set through the macro ``AXE_SET_FIELD_SLOTS``,
and the instruction banks' BIST compare registers join register group 3 at
more than four slots, because the scan target check gave chains of 648 to
715 registers (10.3%) at six slots.

13. Functional ECO 1
====================

The configuration ``sugarbird_axe_s6_eco1`` is the derivative of release 1.2
with OpenFlow's rule for an invalid TTL. Its function is that of
``sugarbird_axe_s6`` in every other respect, and its pipeline, ports and
register map are the same. The released configurations keep the rule of
section 4.4, under which DEC_TTL holds the inner TTL at 0 and the packet is
forwarded.

13.1 Expired TTL
----------------

A DEC_TTL in an exiting packet's action set that reads an inner TTL of 0 or
1 drops the packet. The value read is the one at step 5 of the exit order
(4.4), after COPY_TTL_IN, POP_TAG, PUSH_TAG and COPY_TTL_OUT, which is
exactly the byte that DEC_TTL decrements in release 1.2. It comes from the
pushed tag where the inner TTL falls into it, from the outer TTL where
COPY_TTL_IN supplied it, and is zero where a pop shifted zeros into its
place. A TTL read as 0 because a pop filled its source byte with zeros counts
as expired.

An expired packet leaves on ``dp`` in its own cycle (``dp_valid``) and frees
its handle, as any exiting packet does. At the ``dp`` port it is treated as
an illegal goto is. ``dp_drop`` is set and bit 32 of ``dp_port``,
``dp_group`` and ``dp_queue`` is cleared, so ``dp_drop`` never comes with a
valid port or group. The header on ``dp_hdr`` is that of release 1.2, with
the decremented TTL held at 0 written as before. The packet is not counted,
and no register is added.

Where DEC_TTL is not planned, the packet keeps the outcome of release 1.2.
The table lists these cases.

=============================================  ================================
Case                                           Outcome
=============================================  ================================
no DEC_TTL in the action set                   forwarded or dropped as in 4.4
DEC_TTL removed by a later Clear-Actions       forwarded or dropped as in 4.4
inner TTL place outside 0 to 63 (3.6)          forwarded or dropped as in 4.4,
                                               header unchanged by DEC_TTL
illegal goto                                   dropped and counted in
                                               ``ERR_GOTO`` (4.1)
Goto-Table exit on ``nxt``                     action set kept for the next
                                               table
DEC_TTL in an apply list                       NOP (4.2)
=============================================  ================================

13.2 Implementation
-------------------

The exit rewrite forms the flag from c6's TTL byte, the one that it
decrements, and the planned DEC_TTL. The flag is registered at c7
(``expired7``) without reset or enable, because the pipeline never stalls and
the ``dp`` output register takes it only with its packet. At c7 it is ORed
into the drop bit, and the valid bits of port, group and queue are cleared
with it, as for an illegal goto. The pipeline and its latencies are those of
section 5.

The change is made in the metal layers alone, on spare cells of the
derivative's layout (10.5).
