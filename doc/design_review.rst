.. ===========================================================================
.. design_review.rst: review findings of the Sugarbird-AXE plan
.. ===========================================================================

===============================
Sugarbird-AXE Design Review
===============================

1. Method
=========

The plan was reviewed against the requirements alone by working concrete
cases through it: ordinary traffic, errors, resets and mode changes, and
the area, pin and timing budgets. Each finding below was shown by a
failing case, and the plan was changed as stated. A second reading of the
plan added the findings S1 to S6, a review of the six-slot derivative
the findings D1 to D5, and a review of the functional ECO on the derivative
the findings E1 to E3. The last column names the testbench run
(``+test=NAME``), script or sign-off check that covers the finding.

2. Findings of the first review
===============================

The table below lists the findings of the first review.

====  ==========================================  ========  ==========================================  ==============================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
R1    A new packet on a reused handle merged      serious   A table-0 hit starts from the empty         ``core_reset`` (reused handles
      into the stale set left by a packet lost              context, ignoring the bank and the          after a reset in mid-traffic),
      in a core reset, or by power-up contents.             bypass. The exit writes nothing. A core     gate simulation from random and
                                                            reset frees every handle.                   all-ones starts
R2    Four 32-bit AHB writes to a 128-bit word    serious   Full-width staging register, committed      ``ahb_rewrite``
      let a hit see half old and half new                   by the last lane in one bubble.
      entry.
R3    A registered ``hnd_take`` let the match     serious   The raw ``hnd_take`` selects the next       ``backpressure`` (take every
      side take the same handle twice.                      prefetched handle into the output           cycle, no live handle issued),
                                                            register.                                   ``workload`` hit rate
R4    Stopping hits on a full return buffer       serious   No stop on ``nxt``. The match side takes    ``backpressure`` (handles
      deadlocked the goto loop.                             every transfer and limits packets by        withheld, ``dp_stop`` bursts,
                                                            taking handles. Only ``dp_stop`` holds      watchdog, recovery)
                                                            ``hit_ready``.
R5    Pop and push ran before every set-field,    serious   Apply-Actions run in list order, two per    ``directed``, ``random``,
      so [set_field, pop] changed the wrong                 cycle, with later offsets corrected by      ``vectors``
      bytes.                                                earlier shifts.
R6    Copy TTL in ran after the pop, so the       minor     Exit order copy TTL in, pop, push, copy     ``directed``
      inner TTL was never copied.                           TTL out, decrement TTL, set-field, queue,
                                                            group, output.
R7    The next hit of a packet merged without     serious   Bypass register captured at c1 and carried  ``workload`` and ``random``
      the previous hit's Write-Actions.                     with the hit, compared and picked at the    (shortest turnaround),
                                                            c4 merge. Duplicate hits are dropped.       ``directed`` (duplicate)
R8    The platform's SRAM models OR writes into   serious   Own models from the Liberty pins: plain     ``mbist`` on RTL, MBIST on the
      the old word, so march tests failed, and              overwrite, write mask, two clocks, old      final netlist, a stuck-bit
      the register file's model had the wrong               data on a same-address read and write.      fault that must fail it
      ports.
R9    The test reset stopped the shift clock      serious   The divider is released first and the       four-state reset simulation,
      that the test port needed to leave reset.             port two ``shift_clk0`` edges later.        ``test_reset``
R10   The BIST select was held by case analysis   serious   The select is a register, timed at          ``mbist`` (start from AHB
      in both modes, so its paths were never                1.0 GHz. A start drains the pipeline for    during traffic), sign-off
      timed, and hits around the switch could               10 cycles first.                            timing in ``func`` and
      read BIST data.                                                                                   ``mbist``
R11   Ports accepted transfers as a reset         minor     Ports quiet from the third edge after the   ``core_reset``, ``ahb_reset``,
      began and before the reset tree released.             reset falls, open only after the tree.      ``test_reset``
R12   The instruction-to-action address path      minor     Action-list addresses in the word's lowest  placed timing report at the
      was 100 to 145 um, not 110.                           bits, bank select at the band's north       slow corner
                                                            edge.
R13   The AHB port count was 96, not 97.          minor     Port table corrected.                       CI floorplan check of pin
                                                                                                        sides against the port list
====  ==========================================  ========  ==========================================  ==============================

3. Findings of the second reading
=================================

The second reading found the cases below.

====  ==========================================  ========  ==========================================  ==============================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
S1    After a push in table 0, a set-field in     serious   The context keeps the packet's net shift,   ``directed`` (push in table 0,
      table 1 or at the exit wrote 4 bytes too              cleared by a table-0 hit and used by every  set-field in table 1 and at
      early, because the shift of an earlier                later list and by the exit rewrite.         the exit)
      list was not kept.
S2    An illegal goto dropped the packet          serious   An illegal goto leaves on ``dp`` with       ``directed`` (handle returns),
      without freeing its handle, and 128 such              ``dp_drop`` and frees its handle. A         ``random``
      packets stopped new traffic.                          duplicate never frees one. A missed
                                                            packet's handle is reused by a new
                                                            table-0 hit.
S3    With the test clock stopped in ``func``,    serious   The port's request is gated by the raw      ``test_reset`` (stopped test
      the test port never left reset and a                  ``test_rst_n`` and the port's own reset     clock), four-state reset
      random power-up value could start BIST.               ahead of the core synchronizer.             simulation
S4    ``test_scan_en`` changed between the        serious   ``test_clk`` stops after a ``shift_clk3``   scan shift simulation of the
      staggered shift edges, so group 3                     rise while ``test_scan_en`` changes, with   16 chains with that sequence
      captured while group 0 shifted.                       a settling time (Integration Notes).
S5    The tester could not know the phase of      minor     ``test_phase`` forwards ``shift_clk0`` on   timing of ``test_phase`` in
      the divided shift clocks.                             the south edge.                             every mode
S6    The first AHB write after an AHB reset      serious   Address-phase registers have no reset. A    ``ahb_reset`` (write in the
      could be lost with an OKAY response.                  transfer seen while the reset releases is   first cycle after release
                                                            held and performed after release.           with ``ahb_hready`` high)
====  ==========================================  ========  ==========================================  ==============================

4. Findings on the six-slot derivative
======================================

The derivative's plan was read against the requirements, the released
specification and the release's run records, where its parts meet. The
findings are listed below, with the runs of run record d1 and the release
record of release 1.1.

====  ==========================================  ========  ==========================================  ==============================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
D1    Six slots add about 726 registers, most     serious   The register group of the instruction       floorplan and scan target
      in group 2, so its chains grew to 715                 banks' BIST compare registers depends on    check of each configuration's
      against 648 elsewhere (10.3%).                        the slot count (group 3 above four          placed design (653 to 682 and
                                                            slots).                                     613 to 642), scan shift
                                                                                                        simulation of each final
                                                                                                        netlist
D2    The seventh context bank adds about 5.5     serious   The derivative's context banks take four    sign-off IR check of the
      mW where both rails peak, so the chip's               M5 strap pairs each; its drop and chip      derivative, drop table of the
      share of the 3% shrinks.                              share stand in the Integration Notes.       Integration Notes
D3    The release's outline puts the              serious   The derivative keeps the width and takes    floorplan target check (fixed
      derivative at about 50% starting                      its height from its first synthesis at      outline, failed on the
      utilization.                                          48%, rounded to eight-row steps, then       derivative's layout against
                                                            fixed (164.052 x 272.160 um).               release 1.0's outline), global
                                                                                                        route read before detailed
                                                                                                        routing (no overflow)
D4    A seventh bank at a gap of 10.0 to 12.16    minor     The derivative's banks stand 12.5 um        grid stage's strap check, pin
      um puts a pin edge on or beside an M7                 apart.                                      channel check of the target
      strap pair.                                                                                       check (12.47 to 12.52 um)
D5    The stages after c4 are full, so a path     minor     A path is restructured inside its stage,    placed timing at SS with scan,
      that misses at six slots has no free                  or work moves by a stated plan, never by    clock gates, OCV and
      stage to move into.                                   an added cycle.                             uncertainty, sign-off slack,
                                                                                                        the bench's latency figure
====  ==========================================  ========  ==========================================  ==============================

5. Findings on the functional ECO
=================================

The ECO that drops a packet on an expiring TTL, made in the metal layers
of the derivative's released layout, was reviewed against the plan, the
released specification and the exit rewrite's RTL, with normal packets,
back-to-back exits, TTL places at the header's ends, resets, scan and
MBIST worked through it. The findings are listed below with the runs of
the ECO's run record and the release record of release 1.3.

====  ==========================================  ========  ==========================================  ==============================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==============================
E1    Incremental routing on the routed           serious   The ECO's nets are routed in a scratch      the ECO's wiring comparison
      database also moves neighbouring nets and             copy in which every other net's wiring is   (35 nets routed, 19 of them
      clock trunks, so clock latencies change               held as special wiring, and only their      existing, 1,026 clock nets
      after sign-off (a path with 12 ps of hold             wiring is copied back. The nets routed are  unchanged, seen to fail on a
      at FF falls below the 10 ps bar on 3 ps)              recorded, and every other net's and every   moved clock wire), the changed-
      and most metal masks change.                          clock net's wiring is compared with the     mask list, the sign-off frozen
                                                            start before timing.                        and timing checks
E2    The frozen start is a rebuild of the        serious   A digest of the released layout's           the digest check at the start
      released layout, matched to it only by                placement and of each base layer of its     of the ECO (seen to fail on a
      its figures, so a tool change could give              GDS is committed, and the ECO stops on any  placement moved by one site)
      another placement while the frozen check              difference.
      still passes.
E3    An expired packet with OUTPUT 5 would       serious   The flag also clears the valid bits of      the bench's expiry cases with
      leave with dp_drop set and dp_port =                  dp_port, dp_group and dp_queue, as an       an output, a group and a queue,
      {1, 5}, so a deparser that acts on the                illegal goto does, and the interface        checked against the bench model,
      valid bits forwards it.                               states it.                                  and its assertion that dp_drop
                                                                                                        never comes with a valid port
                                                                                                        or group
====  ==========================================  ========  ==========================================  ==============================

The speed grade at 1.1 GHz was reviewed against the requirements, its
plan, the integration notes, the locked limits, the bench and a rebuild
of the derivative's final timing, with the functional, scan, capture and
MBIST modes worked at their clocks and the crossings, resets, ports,
drop-in, power and area budgets recomputed. The findings are listed
below with the runs of the grade's run record.

====  ==========================================  ========  ==========================================  ==================================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==================================
G1    A grade whose trees arrive earlier or       serious   The mean insertion of each clock at each    the clock-insertion check at SS
      later than the derivative's breaks the                interface is held within 10 ps of d5's at   and FF and the Liberty check of
      chip's balance (40 ps earlier leaves                  SS and FF; a stage after routing delays a   every view, each seen to fail on
      ``hit_*`` 469 ps and takes 40 ps of hold              clock port, or gives a late tree's upper    an 11 ps change; run g9's clock
      from the neighbours at FF).                           levels below its first buffer SLVT          reports within 8.9 ps; its Liberty
                                                            buffers; the divider hangs at the test      check fails on max paths (run
                                                            clock's root, the test registers are        record g8 and g9)
                                                            delayed one by one, and the shift inputs
                                                            of the clock multiplexers take the delay
                                                            that the shared trees lost.
G2    More current through the same bumps takes   serious   Per rail 1.25 x the grade's drop + k x      run g9's sign-off power and drop
      the chip's share: at 75 to 80 mW the same             d5's share <= 3%, reached by M6 and M7      (2.89% VDD, 2.88% VSS; 3.26% and
      grid sums to 3.31 to 3.53%.                           pairs over the context row and its peaks    3.23% on d5's grid in run g2);
                                                            and straps at rail ends.                    integration notes, section 14
G3    The frozen table held neither the M9        serious   ``layers = ["M9"]`` in the frozen table,    the sign-off frozen check of the
      straps nor the bump feed points.                      and the floorplan check compares the        grade; the floorplan check (seen
                                                            grade's feed points with the derivative's.  to fail on a point moved by 0.5
                                                                                                        um)
G4    A larger synthesis raises the starting      moderate  The starting utilization is held within     the floorplan check (48.43%
      utilization of the fixed outline past the             one point of 48.4% by the floorplan check.  against 48.4 +- 1; seen to fail
      48% rule.                                                                                         against a 47.0 target)
G5    The budget named too few path classes and   moderate  Every endpoint under +141 ps at 1.0 ns is   the run record's class table, d5
      leaned on useful skew.                                a class with its own lever; useful skew     against run g5
                                                            only where the other side has slack.
====  ==========================================  ========  ==========================================  ==================================

The sign-off power analysis was reviewed against the requirements, the
bench's workload run and each configuration's sign-off settings, with the
run's hits, table loads and drain counted cycle by cycle. The finding is
listed below with the run that covers it.

====  ==========================================  ========  ==========================================  ==================================
No.   Failing case                                Severity  Fix                                         Covered by
====  ==========================================  ========  ==========================================  ==================================
P2    Sign-off power averaged the whole           serious   Every configuration's power takes the       the power window check (seen to
      ``workload`` run, about three quarters of             bench's 3,000-cycle measurement window,     fail on a window from 6,000 ns,
      it table loading over AHB-Lite and drain              checked by a project step from a dump of    inside the table loading); the
      (3,048 hits in 11,611 cycles), so the                 the run; power, drop and the chip's share   sign-off power and drop of runs
      cells' traffic power was diluted about                of every released layout are measured       r15, d7, e4 and g10 over the
      four times, and the drop and the chip's               again over it, and any miss is listed.      window
      share were judged below the sustained
      current.
====  ==========================================  ========  ==========================================  ==================================
