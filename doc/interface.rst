.. ===========================================================================
.. interface.rst: ports, registers and ordering rules of Sugarbird-AXE
.. ===========================================================================

=============================
Sugarbird-AXE Interface
=============================

1. Ports
========

Every port is registered at the boundary, except ``hnd_take``, which
selects the next handle into the ``hnd`` output register directly. The
table gives every port of ``sugarbird_axe``.

=======================  ====  =====  ============  ====  =========================================
Port                     Dir   Width  Clock         Side  Use
=======================  ====  =====  ============  ====  =========================================
``hit_valid``            in    1      core          W     hit offered
``hit_ready``            out   1      core          W     hit accepted when both are high
``hit_table``            in    2      core          W     table of the hit
``hit_index``            in    8      core          W     entry index
``hit_handle``           in    7      core          W     packet handle
``hit_hdr``              in    512    core          W     header vector
``nxt_valid``            out   1      core          W     next-table request
``nxt_table``            out   2      core          W     goto table
``nxt_handle``           out   7      core          W     packet handle
``nxt_meta``             out   32     core          W     metadata
``nxt_hdr``              out   512    core          W     rewritten header vector
``hnd_valid``            out   1      core          W     a free handle is shown
``hnd_id``               out   7      core          W     the free handle
``hnd_take``             in    1      core          W     the match side takes ``hnd_id``
``dp_valid``             out   1      core          E     packet to the deparser
``dp_handle``            out   7      core          E     packet handle
``dp_hdr``               out   512    core          E     rewritten header vector
``dp_drop``              out   1      core          E     drop the packet
``dp_port``              out   33     core          E     [32] valid, [31:0] output port
``dp_group``             out   33     core          E     [32] valid, [31:0] group
``dp_queue``             out   33     core          E     [32] valid, [31:0] queue
``dp_stop``              in    1      core          E     deparser has room for 16 or fewer
``ahb_hsel``             in    1      ahb           S     AHB-Lite slave select
``ahb_haddr``            in    16     ahb           S     byte address
``ahb_htrans``           in    2      ahb           S     transfer type
``ahb_hwrite``           in    1      ahb           S     write
``ahb_hsize``            in    3      ahb           S     size, 2 (word) only
``ahb_hburst``           in    3      ahb           S     burst, ignored
``ahb_hprot``            in    4      ahb           S     protection, ignored
``ahb_hwdata``           in    32     ahb           S     write data
``ahb_hready``           in    1      ahb           S     bus ready
``ahb_hreadyout``        out   1      ahb           S     slave ready
``ahb_hresp``            out   1      ahb           S     ERROR when high
``ahb_hrdata``           out   32     ahb           S     read data
``test_scan_in``         in    16     shift_clkN    S     bit ``4N+k``: chain ``k`` of group ``N``
``test_scan_out``        out   16     shift_clkN    S     bit ``4N+k``: chain ``k`` of group ``N``
``test_mode``            in    1      static        S     test mode strap
``test_scan_en``         in    1      static        S     scan shift enable
``test_tdr_sel``         in    1      shift_clk0    S     test register port select
``test_tdr_in``          in    1      shift_clk0    S     test register serial input
``test_tdr_out``         out   1      shift_clk0    S     test register serial output
``test_phase``           out   1      shift_clk0    S     ``shift_clk0`` forwarded to the tester
``core_clk``             in    1                    S     core clock, 1.0 GHz
``core_rst_n``           in    1                    S     core reset, active low
``ahb_hclk``             in    1                    S     AHB clock, 250 MHz
``ahb_hresetn``          in    1                    S     AHB reset, active low
``test_clk``             in    1                    S     test clock, 400 MHz
``test_rst_n``           in    1                    S     test reset, active low
=======================  ====  =====  ============  ====  =========================================

1.1 Hit and next-table ports
----------------------------

``hit`` is valid/ready: a hit transfers on a ``core_clk`` edge where
``hit_valid`` and ``hit_ready`` are both high, and the match side holds a
hit until it transfers. ``nxt`` and ``dp`` have no ready: the match side
accepts every ``nxt`` transfer, and the deparser stops the executor with
``dp_stop``. Each ``nxt`` and ``dp`` transfer is a single cycle with
``nxt_valid`` or ``dp_valid`` high.

A transfer on ``nxt`` leaves 6 cycles after its hit, and one on ``dp`` 8
cycles after it. The packet's next hit may be offered in the cycle after
its ``nxt`` transfer.

``dp_drop`` marks a packet that the deparser must drop, after an illegal
goto or with neither output nor group in its action set. In the
configuration ``sugarbird_axe_s6_eco1`` it also marks a packet whose TTL
expired (1.4).

1.2 Handle port
---------------

``hnd`` is valid/ready with a raw ready: ``hnd_id`` is taken on an edge
where ``hnd_valid`` and ``hnd_take`` are both high, and the next free
handle is shown from that edge on. ``hnd_id`` holds until it is taken.
Handles can be taken at one per cycle. The order in which free handles are
shown is not specified. A handle freed by a packet's ``dp`` transfer can be
shown again from the cycle after that transfer. While ``hnd_valid`` is
low, a handle freed by a ``dp`` transfer is shown by the second cycle
after that transfer.

1.3 Deparser stop
-----------------

``dp_stop`` is registered at the port, and ``hit_ready`` falls in the
second cycle after ``dp_stop`` rises. At most 11 ``dp`` transfers follow
the edge at which ``dp_stop`` is first high, within the room of 16 that
the deparser keeps.

1.4 Expired TTL
---------------

In the configuration ``sugarbird_axe_s6_eco1``, a packet whose action set
runs DEC_TTL on an inner TTL of 0 or 1 expires. It leaves on ``dp`` at the
usual latency and frees its handle, with ``dp_drop`` set and bit 32 of
``dp_port``, ``dp_group`` and ``dp_queue`` clear, as after an illegal goto.
``dp_hdr`` carries the rewritten header with the TTL held at 0. The ports and
the register map are unchanged, and expired packets are not counted. The
specification gives the rule in section 13.

2. Register map
===============

The AHB-Lite slave accepts 32-bit single transfers (``ahb_hsize`` = 2,
``ahb_haddr[1:0]`` = 0). A burst is taken as a sequence of single
transfers. Any other size, a misaligned or unmapped address, an access to
a core resource during a core reset and a bank access during a BIST run
end with a two-cycle ERROR response. ID accesses and lane writes other
than the last are answered in the AHB domain and end OKAY during a core reset
or a BIST run. Every other access is to a core resource, and a bank access
is a bank read or a last-lane write. Every access to a core resource
crosses into the core clock domain and inserts wait states.

The map is given below. Offsets are byte addresses.

================  ================  ====  ===========================================
Offset            Name              Type  Contents
================  ================  ====  ===========================================
0x0000            ID                RO    [31:16] 0x5B0A, [11:8] SET_FIELD_SLOTS, [7:0] 0x01
0x0004            CONFIG            RW    [5:0] TAG_OFFSET (12), [13:8] TTL_OFFSET (22)
0x0008            STATUS            RO    [7:0] handles allocated, [8] BIST select up
0x0010            ERR_DUP           RO    hits dropped on a handle with a hit in flight
0x0014            ERR_FREE          RO    hits dropped on a handle not allocated
0x0018            ERR_GOTO          RO    packets sent to ``dp`` with an illegal goto
0x001C            SLOT_DROP         RO    set-field actions that found no slot
0x0020            TR_CTRL           RW    test register control and status
0x0024            TR_SIG            RO    BIST signature
0x0100-0x01FC     FIELD[0..63]      RW    [5:0] offset, [9:8] length minus one
0x4000-0x7FFC     IB[t][e] lane l   RW    0x4000 + 0x1000 t + 0x10 e + 4 l
0x8000-0x9FFC     AB0[e] lane l     RW    0x8000 + 0x20 e + 4 l (Apply-Actions)
0xA000-0xBFFC     AB1[e] lane l     RW    0xA000 + 0x20 e + 4 l (Write-Actions)
================  ================  ====  ===========================================

Bits outside a register's fields read as 0, and writes to them are
ignored. The counters are 16 bits wide, saturate at 0xFFFF and are cleared
by a core reset. CONFIG is reset by a core reset. The field-offset table
is not reset and must be written before traffic.

Lane ``l`` of a bank word holds bits ``[32l+31 : 32l]``. A write to a lane
goes to the staging register. A write to the last lane (3 for an
instruction bank, 7 for an action bank) commits the whole staging register
to the addressed word: the configuration port asks for one bubble, and the
write uses the bank when the bubble reaches it. Software writes every lane
of a word before its last lane. A read of any lane reads the whole word in
a bubble and returns that lane. A read leaves the staging register
unchanged.

2.1 Test register
-----------------

The test register controls memory BIST. TR_CTRL holds START in bit 0
(write 1 to start; reads 0), BUSY in bit 1, DONE in bit 2 and FAIL in bit 3.
DONE and FAIL are cleared by START and by a core reset. TR_SIG holds the
32-bit MISR signature after DONE.

The test register is also reached from the test pins on ``shift_clk0``.
On the first rising edge with ``test_tdr_sel`` high, a 36-bit shift
register captures ``{TR_SIG, FAIL, DONE, BUSY, 0}`` (bit 0 first out). On
each rising edge with ``test_tdr_sel`` high it shifts one place toward bit
0, taking ``test_tdr_in`` into bit 35, and ``test_tdr_out`` shows bit 0. On
the first edge with ``test_tdr_sel`` low after a shift, bit 0 of the shift
register is taken as START.

After the port itself takes START, its captures read DONE, FAIL and TR_SIG
as 0, with BUSY captured from its synchronizer and not held, until the port
has seen a run begin after that START, however briefly BUSY was low before
it. A START that the engine ignores (a run in progress, or a core reset
while it crosses) therefore hides the earlier result from the port until
the next run begins, and a test reset clears the hold. A run that began in
the two ``shift_clk0`` periods before the port took START may also end the
hold.

3. Ordering rules
=================

This section gives the outcome, or that the order is free, wherever two
requests meet on one resource.

================================================  =============================================
Requests                                          Outcome
================================================  =============================================
AHB bank commit and hits                          a hit accepted before the bubble reads the
                                                  whole old word, one accepted after it the
                                                  whole new word
AHB field-offset write and hits                   free: a hit in flight may see either entry,
                                                  and one accepted after the write's OKAY sees
                                                  the new entry
AHB CONFIG write and hits                         free: a hit in flight may see the old or the
                                                  new value, each at a different step, and one
                                                  accepted after the write's OKAY sees the new
                                                  value
Context read and c8 write                         the reading hit sees the write (bypass)
Two hits of one handle in flight                  the later one is dropped and counted
``hnd_take`` and a handle freed at the same edge  a handle freed at an edge is shown from the
                                                  next cycle at the earliest
BIST start and traffic                            hits accepted before the drain complete
                                                  normally; no hit is accepted until the run
                                                  ends
BIST start from AHB and pins                      both start the same run; a start during a
                                                  run is ignored
BIST start from AHB and a read from the pins      a capture at the first two ``shift_clk0``
                                                  edges after the START's OKAY may show the
                                                  state before the START, as the hold of
                                                  section 2.1 follows only the port's own START
Core reset and traffic                            see the specification, resets
AHB reset and core traffic                        the core is unaffected; a bank commit in
                                                  flight completes
Test reset and traffic                            the core is unaffected; a BIST run in
                                                  progress completes
================================================  =============================================
