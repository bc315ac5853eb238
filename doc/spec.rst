..  ----------------------------------------------------------------
..  spec.rst
..  Design, floorplan and clocking of the transport engine
..  ----------------------------------------------------------------

==========================
Amarante-RCT specification
==========================

1 Design
========

Amarante-RCT is the reliable-connection transport engine of one port of a dual-port 400G RDMA NIC. It keeps the sequence state of 1,024 connections and takes one event per cycle of ``clk`` at 1 GHz. An event is a received header, a transmit descriptor, a retransmit timeout or an indirect register access. Each event is a read-modify-write of one connection context, and all events pass one six-stage pipeline, so events on one connection take effect in the order in which they were selected. The ports, descriptor formats, context layout, registers and every outcome seen at the ports are given in the Amarante-RCT interface specification.

The block is built in ASAP7 at the two levels below.

================  ========  ============  ===========================================================
Level             Rail      Cells         Contents
================  ========  ============  ===========================================================
``amarante_rct``  VDD       about 34,000  Pipeline, cache, banks 0-1, queues, timers, ring endpoint, registers, isolation control and clamps
``rct_cx``        VDD_CX    about 1,000   Context banks 2-3, retry banks 2-3 and their bank control
================  ========  ============  ===========================================================

``rct_cx`` is hardened on its own and placed in ``amarante_rct`` as a macro. The board regulator switches VDD_CX off when firmware boots the port in its half-connection profile. Every other cell is on the always-on rail VDD.

Connection c is stored in bank {c[9], c[0]} at row c[8:1]. Connections 0 to 511 therefore live in banks 0-1, which are always powered, and the half-connection profile uses only those. Consecutive connections alternate between two banks, so a connection-ordered sweep spreads its cache misses over two single-port banks instead of queuing them on one.

Releases 1.0 to 3.1 run ``clk`` at 800 MHz. Release 3.0's function, ports, registers, context layout, latencies and ID register (0x52435402) are those of release 2.0, so firmware can't tell release 3.0 from release 2.0 by it. Release 2.0 is a new base layout of release 1.1's function with clock gates (section 5.7) and spare cells (section 7.6), and release 1.1 differs from release 1.0 only in the NAK of a trimmed header at the expected PSN and in the value of the ID register (section 3.4). Release 3.0 keeps release 2.0's RTL unchanged, and it takes the outline that 52% utilization at placement gives for the gated design, 234.09 x 156.06 um in place of 243 x 162 um (section 7.1). The pins keep their edges, order and layers at new places, and the PLL corner, the bump map, the timing views and the hand-off constraints are new. ``rct_cx`` keeps the layout and views of release 2.0. Release 1.1's testbench judges release 3.0 unchanged, so the limits E1 and E3 of section 3.4 stay.

Release 3.1 is a metal-only engineering change on release 3.0's routed top. A received NAK that finds no replay credit waits at the head of the header FIFO unless the replay output is stalled, in place of being dropped, and the ID register reads 0x52435403 (sections 3.5 and 7.7). Everything else is release 3.0's.

This specification describes release 4.0, the 1 GHz speed grade of release 3.1. It is a new base layout of release 3.1's function, cycle for cycle at the ports, closed with ``clk`` at 1.0 ns on release 3.0's outline, pins, bump map, grid and UPF, so that chip integration swaps it in with new timing views and constraints only. Each interface keeps its share of the period (section 5.2). Ports, registers, context layout, latencies, protocol rules and the ID register (0x52435403) are release 3.1's, so firmware can't tell release 4.0 from 3.1 by it. The budgets, margins and targets of release 4.0 are given in section 10.4.

2 Units and pipeline
====================

2.1 Units
---------

The RTL has one module per file. Memories and synchronizers are reached only through wrappers (``rct_sram_ctx``, ``rct_sram_rpt``, ``rct_rf_128x64``, ``rct_sync`` and ``rct_reset_sync``). Clock gates are reached only through ``rct_clock_gate`` (section 5.7), and the revision byte of the ID register comes from the tie cells of ``rct_revision``. The units are listed below.

==================  =========  ===============================================================
Unit                Level      Function
==================  =========  ===============================================================
``rct_rx_check``    top        Header FIFO of 4 entries, decode into data, ACK and NAK, drop of the reserved kind
``rct_arbiter``     top        Selects one event a cycle, applies the fence at P0 and reserves output room against the credits
``rct_ctx_cache``   top        In-flight cache with tags, allocation, write-through and drain scheduling
``rct_ctx_update``  top        One-cycle context update with forwarding. It makes every decision of an event, the ACK/NAK decision and coalescing count included
``rct_bank``        both       Command register (ce, we, address, write data) and read-valid of one context macro and one retry macro
``rct_cx``          partition  Banks 2 and 3 as two ``rct_bank`` instances
``rct_cx_ctrl``     top        Isolation synchronizer, fence of connections 512 to 1,023, clamp enable, partition reset, re-clear start and ``cx_iso_ack``
``rct_cx_clamp``    top        AND clamps on every output of ``rct_cx``
``rct_clear``       top        Writes the closed state into every row of the powered banks and disarms their timers
``rct_ack_gen``     top        ACK/NAK queue of 128 descriptors in all, in the queue macro and a 3-entry output FIFO
``rct_tx``          top        Transmit input FIFO of 4 entries and output buffer of 8 entries
``rct_replay``      top        Replay request FIFO of 4 entries
``rct_timers``      top        Tick counter, two timer macros written by mask, background scanner and expiry FIFO of 8 entries
``rct_ring``        top        Register ring endpoint on ``ring_clk`` and its request and response crossing to ``clk``
``rct_regs``        top        Configuration registers, counters and indirect access on ``clk``
==================  =========  ===============================================================

Note that the ACK/NAK decision is made in the update stage, next to the window check and the coalescing count. ``rct_ack_gen`` only queues the descriptors that P5 has formatted and drives the output register. Replay requests are formed in the same way and ``rct_replay`` only queues them.

The cache size is the parameter ``CACHE_ENTRIES``, planned at 16. After the first synthesis it is set between 8 and 32 to bring the design nearest the estimate of 50,000 cells, provided that the sustained workload still holds 0.9 events per cycle and P1 still meets timing. The first synthesis gave 34,847 cells at 16 entries (34,026 at the top and 821 in ``rct_cx``), 41,539 at 24 and 48,194 at 32, so ``CACHE_ENTRIES`` is 32. With the clock gates of release 2.0 the gated registers need no hold multiplexers, and the same 32 entries give 34,935 cells (34,114 at the top).

2.2 Pipeline
------------

The work of the six stages is given below.

=========  ================================================================================
Stage      Work
=========  ================================================================================
P0 select  The arbiter selects an event and registers its connection, type, fields and fence flag
P1 lookup  Tags are compared. A hit names its entry. A miss allocates a replaceable entry and loads a read command into the bank register of its bank
P2 access  The bank register drives the context and retry macros, which capture the address at the end of the cycle
P3 read    The 192-bit macro word passes the clamps (banks 2-3) and a 4:1 bank multiplexer, or a hit reads its cache entry. The result is the operand register
P4 update  The operand, or the result register when the previous update was on the same connection, is updated and every outcome is decided. The result goes to the cache entry and the result register
P5 emit    The result is written through to its bank. The ACK/NAK descriptor, transmit descriptor, replay request, timer write and indirect-access reply are pushed
=========  ================================================================================

The P4 loop (result register, 2:1 forward multiplexer, update logic, result register) is the only single-cycle feedback on the context, and it is fixed at one cycle. The select of the forward multiplexer comes from a register, because P3 compares its connection with the one in P4 and registers the match.

An event directly behind another on the same connection takes the result register through the forward multiplexer. An event two or more stages behind hits the same cache entry, which P4 has already updated when the later event reads it in P3.

2.3 Cache and bank access
-------------------------

A cache entry holds a 10-bit tag, a valid and a dirty bit, and the 192-bit context and retry word. An entry is replaceable when it is clean and no event in P1 to P5 refers to it. The arbiter selects an event only when two entries are clean and not referred to by an event in P2 to P5, so that the event in P1 and the one selected each find an entry and P1 never waits in place. A cycle in which it selects nothing for that reason is a P1 stall. P1 stalls at most 4 cycles in a row, and not in the two cycles after a stall: only the event in P1 takes such an entry, and with no event selected the write-throughs of the events in P2 to P5 and the drain free two within 4 cycles.

Each context and retry macro pair is single-port, so a bank does one read or one write a cycle. A read for a P1 miss always wins. The write-through of P5 takes its bank when that bank is not being read, and otherwise the entry stays dirty. A drain port writes back one dirty entry a cycle. The drain entry is chosen a cycle ahead from registered state and is cancelled when P1 reads its bank, so the P1 path carries no choice among all entries. A cycle can therefore carry one read and up to two writes, on three different banks.

The clear engine writes the closed state into every row of the powered banks and disarms their timers in 256 cycles, with the banks in parallel. Its start conditions are given in section 6.

2.4 Credits
-----------

Every output keeps a registered count of the entries that can still be pushed, which counts an entry as used from the edge at which its push is sampled. The arbiter counts its own reservations of events in P0 to P5 and selects an event only when that count, with the event added, stays within the output's count. A reservation ends at the edge at which the event leaves P5, which is the edge at which its push is sampled, so an entry is never counted twice or missed. The outputs and the events that reserve them are given below.

=================  ========================  ==================================================
Output             Entries                   Reserved by
=================  ========================  ==================================================
ACK/NAK queue      128 in all, the output    Every received data header
                   stage included
Transmit buffer    8                         Every transmit descriptor
Replay FIFO        4                         Every received NAK and timeout
=================  ========================  ==================================================

A received NAK is selected even without a replay entry and is then dropped, and a timeout without one waits in the expiry FIFO. From release 3.1 a NAK without one waits too, unless the replay output is stalled (section 3.5). The outcomes are given in the Amarante-RCT interface specification, section 4.2.

2.5 Arbitration
---------------

The arbiter alternates between received headers and transmit descriptors when both wait. One slot in 16 is reserved for timeouts and indirect accesses, which share it round-robin, and an unused slot goes to the other events. No source therefore waits without bound. The clear engine uses bank and timer cycles ahead of every event. The only clear that runs beside traffic is the re-clear of banks 2-3, whose connections are fenced, so the two never meet on a bank.

3 Protocol rules
================

3.1 Rules of an event
---------------------

The rules below decide every outcome of an event. Each is stated in full, with its outcome, in the Amarante-RCT interface specification at the section given.

===================  =======  ================================================================
Rule                 Section  Statement
===================  =======  ================================================================
Selection order      4.2      Events on one connection are applied in selection order, and selected events are never lost or reordered
Arbitration          4.2      Received headers and transmit descriptors alternate, and timeouts and indirect accesses share one slot in 16
Output room          4.2      An event is selected only when its output has a credit. A received NAK without one is dropped and counted, and the retransmit timer recovers it. From release 3.1 it waits unless the replay output is stalled (section 3.5)
Closed or fenced     4.2      An event for a closed or fenced connection changes nothing. A header is dropped and counted, and a transmit descriptor is returned closed or unavailable
Receive window       4.3      A data header is in order, a gap or a duplicate by its distance from the expected PSN modulo 2^24. An in-order header advances the expected PSN and is acknowledged every N packets or on request, and a duplicate is acknowledged at once
One NAK              4.3      A gap sends one NAK of the expected PSN and sets nak_sent. While nak_sent is set a gap sends no NAK, and only the expected PSN arriving untrimmed clears it. A trimmed copy of the expected PSN is not held back by nak_sent (section 3.4)
Trimmed header       4.3      A trimmed header goes through the same check. In order, it does not advance the expected PSN, sends a NAK of it with the trimmed bit whatever nak_sent holds, and sets nak_sent. As a gap or a duplicate it follows those rules. Release 1.0 sends the in-order NAK only while nak_sent is 0
ACK window           4.3      A received ACK is applied only inside the outstanding window and moves the oldest unacknowledged PSN past it, promoting a checkpoint that it reaches. Any other ACK is ignored and counted
Received NAK         4.3      A NAK with a replay entry is applied as an ACK of the PSN before it, and then issues a replay when packets are outstanding and its PSN lies in the outstanding window or at the next PSN
Replay point         4.4      The retry word is recorded from the transmit descriptor stamped while nothing is outstanding, or from an accepted replay-start, and it takes the checkpoint when an ACK reaches it. It never comes from the PSN of an ACK
Checkpoint           4.4      The first descriptor stamped D = W/2 rounded up or more packets past the replay point, while none is held and with an even byte offset, is recorded and flagged. A replay request, a new replay point or an inconsistent indirect write drops it
Window limit         4.4      A descriptor that would put more than W packets between the replay point and the next PSN is returned window-full. With even byte offsets and W unchanged, a refusal needs at least W - D + 1 unacknowledged packets
Stale timeout        4.5      A timeout whose deadline or armed flag differs from the context's copy is dropped and counted
Replay               4.5      A NAK or current timeout with packets outstanding issues a request with the skip count and the next generation, sets the next PSN back to the oldest and drops the checkpoint. Descriptors are returned flushed until the replay-start of that generation arrives
===================  =======  ================================================================

3.2 Outcomes settled by later reviews
-------------------------------------

A second review of the plan found the cases S1 to S5, and the review of the checkpoint change the cases C1 to C4, of the Amarante-RCT design review. Their settled outcomes are given below.

====  =========  ================================================================
Case  Section    Outcome
====  =========  ================================================================
S1    4.4        A window-full return sets the hold flag. Until the refused descriptor comes back with resume set, every other descriptor is returned flushed, so PSNs follow send-queue order. A replay clears hold
S2    3.3, 3.5   A stamped descriptor that becomes the replay point carries the replay_point flag, and one recorded as the checkpoint the checkpoint flag. Send-queue fetch keeps every send-queue entry from the last flagged descriptor, or from the one before it when the last is a checkpoint, because the replay point is one of the two and a replay walks forward from it
S3    4.4        With nothing outstanding, the next accepted descriptor becomes the replay point, so a connection never hangs. An ACK that reaches the checkpoint makes it the replay point, so a refusal needs at least W - D + 1 unacknowledged packets, and a stream that offers each descriptor while at most W - D are outstanding is never refused (section 3.3 above)
S4    6.1        Reset assertion is synchronized as well as release, so both act 2 cycles after the port changes
S5    6.1        The clear after a reset starts only once the isolation synchronizer has settled, and clears every powered bank once. The fence is lifted when that clear ends, before any port is ready
C1    3.3, 3.5   The checkpoint has a flag of its own, bit 82 of the transmit descriptor out, and a new one is recorded only after the last was promoted or dropped. A NAK that leaves the oldest PSN short of the checkpoint replays from the replay point, which send-queue fetch still keeps
C2    4.4        The checkpoint is the first descriptor stamped D or more past the replay point while none is held, so one is recorded even when the descriptor exactly D past was stamped before a promotion or a write of W
C3    4.1, 4.4   The checkpoint offset is kept in 2-byte units. A descriptor with an odd byte offset is not taken, so a point is never rounded
C4    4.4        The retry word holds a send-queue position at most D - 1 packets before the oldest unacknowledged packet, reached by the skip count (section 3.3 above)
====  =========  ================================================================

3.3 Replay point and checkpoint
-------------------------------

The retry word is the replay point of the connection, the send-queue position from which a go-back-N replay walks forward. It is always taken from a stamped transmit descriptor and never derived from the PSN of an ACK, because an ACK carries no send-queue position and a position computed from it can land past the end of a work request (case R3 of the Amarante-RCT design review). A second point, the checkpoint, lets ACKs move the replay point forward all the same. The checkpoint is recorded from the first descriptor stamped D or more packets past the replay point while none is held, with D = W/2 rounded up. It becomes the replay point when an ACK, or the ACK part of a NAK, moves the oldest unacknowledged PSN to or past it. A replay request, a new replay point and an indirect write that puts it at or before the oldest PSN drop it.

Both points fit the 192-bit context and retry word without a change of the macros. W is at most 4,095, so the oldest unacknowledged PSN and the replay PSN are stored as 12-bit distances back from the next PSN, and the 24 bits freed join the 27 reserved bits. The 51 bits hold the checkpoint, as a 12-bit distance back from the next PSN, its 16-bit send-queue index and its byte offset in 2-byte units (23 bits). A distance of 0 means that no checkpoint is held, so the all-zero word of the clear stays valid. A point is never rounded, and a descriptor with an odd byte offset is not taken as the checkpoint. Every byte offset is even at an even MTU.

Send-queue fetch gets no output from an ACK event, so it can't see a promotion. The checkpoint descriptor therefore carries a flag of its own on the transmit output, and a new checkpoint is recorded only after the last one was promoted or dropped. The replay point is then always the last flagged descriptor, or the one before it when the last is a checkpoint, and fetch keeps the send-queue entries from that one on.

A refusal with the checkpoint d packets past the replay point needs at least W - d + 1 unacknowledged packets. When the checkpoint lay D past the replay point, its promotion leaves the new replay point at most W - D packets behind the next PSN, and W - D is at most D, so the next checkpoint is again recorded exactly D past it. With even byte offsets and W unchanged, every checkpoint therefore lies D past its replay point, a refusal needs at least W - D + 1 unacknowledged packets (2,048 at W = 4,095), and a loss-free stream that offers each descriptor while at most W - D packets are outstanding is never refused. After a write of W the bound holds again from the second promotion or the next new replay point, whichever comes first (a lowered W can need the drain to a new replay point). The exact rules and their corner cases are given in the Amarante-RCT interface specification, sections 4.1, 4.4 and 4.5.

The requirements name the oldest unacknowledged sequence number, send-queue index and byte offset as the contents of the retry banks. The block holds them as follows. The oldest unacknowledged PSN is kept exactly in the context, as its distance back from the next PSN. The retry word holds a send-queue position at most D - 1 packets before the oldest unacknowledged packet under the conditions above, and the skip count of a replay request reaches that packet from it. The position of the oldest unacknowledged packet itself can't be held, because the block sees only the positions of stamped descriptors and R3 rules out deriving one from an ACK.

The change adds no pipeline stage and no stall. The promotion compare and the point multiplexer are in the one-cycle P4 update (section 10.3), and the ACK descriptor path is untouched, so the header-to-NAK count of section 10.2 and the throughput of the sustained workload are unchanged by design. On the changed RTL the run workload gives 1000 events per 1,000 cycles and the run nak_latency 8 cycles, as before (run 10).

3.4 Revision 1.1: every trimmed copy of the expected PSN is NAKed
-----------------------------------------------------------------

Release 1.1 changes one receive rule of release 1.0. A trimmed data header at the expected PSN e (d = 0) sends a NAK of e with the trimmed bit set whatever nak_sent holds, and sets nak_sent. The gap and duplicate rules are unchanged, and nak_sent is still cleared only when e arrives untrimmed. In case R7 of the Amarante-RCT design review, 500 arrives trimmed and then 501 as a gap, and this still gives exactly one NAK.

The rule of release 1.0 can leave a connection waiting for its timer. After a NAK of e the sender replays from its replay point, and the replayed copy of e passes the same congested switch and is likely to be trimmed again. nak_sent is still set, so under release 1.0 that copy sends no NAK, the packets behind it arrive as gaps and send none either, and the connection waits for the retransmit timeout instead of a NAK round trip. At the reset values of TIMEOUT and TICK the timeout is 256 ticks of 1,024 cycles, about 330 us. The requirements give a trimmed header an immediate NAK, and release 1.1 gives one to every trimmed copy of e.

The NAKs stay bounded. A copy of e is received trimmed at most once for each time the sender transmits e, so the receiver sends at most one NAK for each trimmed copy that it receives, and no NAK storm can start. A NAK from an older trimmed copy that arrives after a replay has begun can cause one more replay, as any NAK inside the outstanding window can. The rule of case V1 stands, so a NAK with nothing outstanding, or with its PSN outside the window, issues no replay.

The change is one term of the P4 decision that queues a NAK, so P4 stays one cycle. The header-to-NAK count of section 10.2 (8 cycles) and the sustained workload are unchanged by design. Release 1.1 is made as an engineering change on the routed top database of release 1.0, with no flop, pin, macro or clock added, and ``rct_cx`` keeps its release 1.0 layout. The differences seen at the ports and registers are given below.

========================================  ===================  ====================================
Case                                      Release 1.0          Release 1.1
========================================  ===================  ====================================
Trimmed header at e with nak_sent set     No NAK               NAK of e with the trimmed bit set
ID register                               0x52435401           0x52435402
========================================  ===================  ====================================

The bench checks the rule with a case that fails on release 1.0. With nak_sent set, a trimmed header at e must give a NAK of e with the trimmed bit within 12 cycles. The go-back-N model checks it without the retransmit timer, and its variant with the rule of release 1.0 fails (Amarante-RCT protocol models).

Two limits of release 1.1 stand. They are given below, with cases E1 and E3 of the Amarante-RCT design review.

.. list-table::
   :header-rows: 1
   :widths: 6 56 38

   * - Case
     - Limit
     - Reason it stays
   * - E1
     - A trimmed copy of a later packet that overtakes e while nak_sent is set is a gap and sends no NAK. When it is the last packet in flight, it waits for the retransmit timeout. For example, with 500 expected and 501 the last packet sent, 500 arrives trimmed, and in the replay a trimmed 501 arrives ahead of the whole 500.
     - Recovering it needs a context bit, and the 128-bit context and the 64-bit retry word have none spare. It is left for a revision that may change the context layout.
   * - E3
     - More than four NAK or timeout events within the replay credit loop drop a NAK even with ``rpl_ready`` high, because the replay FIFO holds 4 entries and the loop is about 8 cycles long. With transmit idle, NAKs for five connections selected in five cycles leave the fifth dropped and counted in NAK_DROPPED, and its sender waits for the timeout. The change makes such bursts likelier.
     - A replay FIFO as deep as the loop adds flops, which the engineering change does not. It is left for a functional revision, because the fix changes what the bench's NAK burst case expects, and release 2.0 keeps the bench of release 1.1.

The bench measures how often E3 occurs in the sustained workload and the stream. The figures are given below.

=========================================  ==============  ==============  =========================
Figure                                     Workload        Stream          Run
=========================================  ==============  ==============  =========================
NAKs dropped with ``rpl_ready`` high       0               0               ``make bench`` (run 14)
=========================================  ==============  ==============  =========================

The workload run with seeds 1 to 6 also drops none (run 14). The stream sends one NAK for each planned loss, so its figure is 0 by construction. The drop is therefore seen only in the directed case of section 11.1, and the bench's accounting of a dropped NAK has not been exercised by the workload.

3.5 Release 3.1: a NAK waits for replay room
--------------------------------------------

Release 3.1 changes one arbitration rule of release 3.0. A received NAK that finds no replay credit is no longer selected at once and dropped. It stays at the head of the header FIFO, and is selected once a credit returns. The replay output is stalled when a request was offered and refused (``rpl_valid`` at 1 and ``rpl_ready`` at 0) in each of the two previous cycles, as two registers hold it. While the output is stalled, a NAK without a credit is selected, dropped whole and counted in NAK_DROPPED as in release 3.0, so a held ``rpl_ready`` never stops the receive port for more than two cycles. A fenced NAK waits like any other, since the spare cells of section 7.6 leave no room for the fence term, and is dropped once selected. Every other rule of section 3.1 is unchanged. Timeouts still wait in the expiry FIFO for a credit, and the reserved slot of section 2.5 decides between a timeout and a waiting NAK as before.

The rule of release 3.0 drops a NAK even while send-queue fetch takes every request that it is offered (limit E3 of section 3.4). The replay FIFO holds 4 entries and the credit loop, from a selection to the credit that its pop returns, is 7 cycles with ``rpl_ready`` at 1 and 8 when fetch raises ``rpl_ready`` one cycle after ``rpl_valid``. Five NAK or timeout events selected within the loop therefore leave the fifth NAK dropped, and its sender waits for the retransmit timeout (about 330 us at the reset values) instead of a NAK round trip. A rule keyed on ``rpl_ready`` alone would still drop it, because a fetch that raises ``rpl_ready`` only after it sees ``rpl_valid`` holds it at 0 while the FIFO is empty and the four credits are in P1 to P5 (case M1 of the Amarante-RCT design review).

A waiting NAK has no credit only while the reservations in flight and the FIFO entries together hold all four, so a credit returns one cycle after the first pop. When the FIFO holds an entry, the first pop comes within two cycles or the output is stalled. When it is empty, the oldest reservation is pushed at most two cycles after the NAK reaches the head, and is popped within two cycles more. The wait bound is given below. It counts the cycles in which the NAK is at the head of the header FIFO and not selected for want of a credit. A cycle given to a transmit descriptor by the alternation of section 2.5 is not counted, and neither is a cycle in which P1 stalls (at most 4 in a row, section 2.3), because they hold any header in every release.

======================================================  ==========
Case                                                    Wait
======================================================  ==========
No timeout takes the returned credit                    4 cycles
A timeout takes it in the reserved slot                 6 cycles
``rpl_ready`` held at 0, after the first refusal        2 cycles
``rpl_ready`` held at 0, FIFO empty at the start        4 cycles
======================================================  ==========

A timeout can pass a waiting NAK only in the reserved slot, which comes once in 16 selections, so at most one timeout passes a NAK within its wait. The pipeline model checks the bound with two connections, the replay credit count and ``rpl_ready`` free to rise and fall (Amarante-RCT protocol models).

In release 3.1 the two stall registers have no reset, because the spare flops that carry them in the layout have none. ``rpl_valid`` is 0 in reset, so both hold a known 0 from the second cycle of ``clk`` in reset. From release 4.0 they are ordinary flops with the synchronous reset of ``clk``, which gives the same values, and the four-state reset check of section 11.3 covers them.

The rule changes the form of E3 rather than its cause. The loop still admits four replay events in 7 cycles, so a run of received NAKs on distinct connections, one a cycle with ``rpl_ready`` at 1, is taken at 4 NAKs in 7 cycles (about 571 per 1,000 cycles), where release 3.0 takes one a cycle and drops every other one. This is the limit of release 3.1, in place of E3. The full fix, a replay FIFO as deep as the loop, needs flops of the datapath and is left for a new base layout. E1 stays, since it needs a context bit.

The differences seen at the ports and registers are given below.

========================================================  =====================================  =====================================
Case                                                      Release 3.0                            Release 3.1
========================================================  =====================================  =====================================
NAK without a credit, replay output not stalled           Selected, dropped and counted          Waits at the head, then replays
NAK without a credit, replay output stalled               Selected, dropped and counted          Selected, dropped and counted
``rx_hdr_ready`` during a wait                            Unchanged by NAKs                      0 once the header FIFO is full
Run of NAKs on distinct connections, one a cycle          About 1 a cycle, every other dropped   4 every 7 cycles, none dropped
ID register                                               0x52435402                             0x52435403
========================================================  =====================================  =====================================

The change adds two registers and no pipeline stage, so the header-to-NAK count of section 10.2 is unchanged. Release 3.1 is made as a metal-only engineering change on release 3.0's routed top (section 7.7), with its RTL, reference model, testbench and pipeline model as patches on release 3.0's. From release 4.0 they are the sources themselves, and release 3.1 is rebuilt from its release commit.

4 Memories
==========

The design uses 11 SRAM macros of the kit, which are listed below.

=================  ======================  =====  ======================  ============  =================
Memory             Macro                   Count  Level                   Size (um)     Wrapper
=================  ======================  =====  ======================  ============  =================
Context banks 0-3  ``fakeram_256x128``     4      2 top, 2 ``rct_cx``     16.72 x 84.0  ``rct_sram_ctx``
Retry banks 0-3    ``fakeram_256x64``      4      2 top, 2 ``rct_cx``     16.72 x 42.0  ``rct_sram_rpt``
ACK/NAK queue      ``fakeregfile_128x64``  1      top                     8.36 x 33.6   ``rct_rf_128x64``
Timers             ``fakeregfile_128x64``  2      top                     8.36 x 33.6   ``rct_rf_128x64``
=================  ======================  =====  ======================  ============  =================

A context bank row holds the 128-bit context and the retry bank row the 64-bit retry word of one connection, in the layout of the Amarante-RCT interface specification, section 4.1. The ACK/NAK queue holds 64-bit descriptors and uses its write and read ports. A timer word holds four 16-bit timers, each an armed bit (bit 15) over a 15-bit deadline. Timer t is in macro t[9], word t[8:2], lane t[1:0]. P5 writes one lane by mask and the clear engine writes whole words to 0. The scanner uses the read port only, so it never stalls a write.

Every macro sits behind a wrapper with the project's own behavioral model. The kit's Verilog models are not used, because they OR the write data into the stored word and the register-file model has one port where the Liberty and LEF views have a masked write port and a read port. In the project's models a read returns the word before any write on the same edge, and the register file returns its data one cycle after the read enable.

The macros have typical-only Liberty views, so every timing and power figure that passes through them is an estimate. Their access time is 218 ps, and budgets use 240 ps with a 10% derate. All pins are on one side, on M4, and every input needs 50 ps of hold.

The macro clock pins are clocked ahead of the bank registers. The advance is set so that hold at the fast corner with OCV is met, because it shrinks at FF along with the buffer delays (an advance of 60 ps at SS is about 32 ps at FF). The macro outputs of ``rct_cx`` are then listed as registers clocked apart for pin timing, with that reason. The channels beside the macros keep room for hold buffers in case the advance falls short. As built, the top's SRAM clocks arrive about 115 ps ahead of its registers at SS and 70 ps at FF, with hold into its SRAMs of +23 to +42 ps at FF. In ``rct_cx`` the placer put the bank registers beside the south pins rather than in the channels, so its SRAM clocks arrive with the registers, and hold into its SRAMs (+26 to +33 ps at FF) is met by the data wires and hold buffers instead of the advance.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks of release 4.0 are given below. Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. Releases 1.0 to 3.1 run ``clk`` at 1.25 ns with the same uncertainties.

============  ======================  =======================  =================  ================  =========
Clock         Port                    Period                   Setup uncertainty  Hold uncertainty  Mode
============  ======================  =======================  =================  ================  =========
``clk``       ``clk``                 1.0 ns                   35 ps              8 ps              ``func``
``ring_clk``  ``ring_clk``            10 ns, asynchronous      300 ps             8 ps              ``func``
Shift         ``clk``, ``ring_clk``   10 ns                    300 ps             8 ps              ``shift``
============  ======================  =======================  =================  ================  =========

5.2 Port budgets
----------------

The external delays at the ports of ``amarante_rct`` are given below, counted from the mean clock arrival at the port registers. The ports themselves are listed in the Amarante-RCT interface specification, section 2.1. Each interface keeps the share of the period that the requirements give it at 800 MHz, because the faster part clocks every neighbour at 1 GHz. The ready of each interface takes its interface's budget, in the direction in which it leaves or enters.

================  =====================================  =====  =======  =======
Interface         Ports                                  Share  1.25 ns  1.0 ns
================  =====================================  =====  =======  =======
Receive headers   ``rx_hdr_valid``, ``rx_hdr_data`` in,  44.8%  560 ps   448 ps
                  ``rx_hdr_ready`` out
Transmit in       ``tx_in_valid``, ``tx_in_data`` in,    50%    625 ps   500 ps
                  ``tx_in_ready`` out
Transmit out      ``tx_out_valid``, ``tx_out_data``      50%    625 ps   500 ps
                  out, ``tx_out_ready`` in
ACK/NAK out       ``ack_valid``, ``ack_data`` out,       40%    500 ps   400 ps
                  ``ack_ready`` in
Replay requests   ``rpl_valid``, ``rpl_data`` out,       54.4%  680 ps   544 ps
                  ``rpl_ready`` in
Register ring     ``ring_in_*`` in, ``ring_out_*`` out   40%    4 ns     4 ns
                  of ``ring_clk``
================  =====================================  =====  =======  =======

The replay route to the far neighbour is the chip's to close at 544 ps. ``rst_n``, ``ring_rst_n`` and ``cx_iso`` are asynchronous and pass synchronizers. ``cx_iso_ack`` comes from a register. In ``shift`` the ports keep the delays of 1.25 ns.

The boundary of ``rct_cx`` has the period less 250 ps as input delay (750 ps), because the P1 logic of the top needs most of the cycle, and the period less 400 ps as output delay (600 ps), since the macros' 240 ps access does not shrink with the period. Its inputs go straight to registers, and its outputs come from the macros and the read-valid registers. Releases 1.0 to 3.1 have 1.0 and 0.85 ns. Section 10.3 derives both again from the flat paths.

5.3 Modes
---------

The two modes are given below. ``scan_en`` and ``test_mode`` are held by case analysis.

=========  ===========  =============  ==========================================
Mode       ``scan_en``  ``test_mode``  Clocks
=========  ===========  =============  ==========================================
``func``   0            0              ``clk`` at 1.0 ns, ``ring_clk`` at 10 ns
``shift``  1            1              Both at 10 ns
=========  ===========  =============  ==========================================

5.4 Resets
----------

Each clock domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Each passes a two-stage synchronizer of its own clock, ``rct_reset_sync``, which clocks assertion as well as release. No register sees the asynchronous edge of a reset port. Every other register has a synchronous reset, because no scan flip-flop of the kit has an asynchronous one. Only control and valid bits are reset, and wide data registers have none.

A registered enable is 1 when the ``clk`` domain is out of reset and its clear has ended. Every ready output is gated by it, so no port takes a transfer while the logic behind it is in reset or being cleared. The effect of each reset alone is given below, and the Amarante-RCT interface specification states it in full.

===============  =======  ================================================================
Reset            Section  Effect
===============  =======  ================================================================
``rst_n``        6.1      Empties the pipeline, cache, FIFOs and queues, resets the registers and drops every valid output. The clear of section 6 follows, and no input port is ready until it ends. The ring endpoint keeps forwarding and answers requests for this node with not ready
``ring_rst_n``   5.3      Drops the frames being received or sent and holds ``ring_out_valid`` at 0. An access already started on ``clk`` completes and its response is dropped, and the next request is served
===============  =======  ================================================================

5.5 Crossings
-------------

Every crossing of a signal other than a reset uses ``rct_sync``, a two-stage synchronizer of one bit. Wider crossings use a request and acknowledge toggle through it, with the data held stable until the toggle returns. The crossings are given below.

===================  ============  ============  ============================================
Signal               From          To            Scheme
===================  ============  ============  ============================================
``cx_iso``           port          ``clk``       Two stages, reset to the isolated state
Ring request         ``ring_clk``  ``clk``       Toggle through two stages, data held stable
Ring response        ``clk``       ``ring_clk``  Toggle through two stages, data held stable
Ready of this node   ``clk``       ``ring_clk``  Two stages, level
``rst_n``            port          ``clk``       Reset synchronizer ``rct_reset_sync``
``ring_rst_n``       port          ``ring_clk``  Reset synchronizer ``rct_reset_sync``
===================  ============  ============  ============================================

5.6 Test mode
-------------

In ``shift`` mode ``test_mode`` takes each reset straight from its port, bypassing the synchronizer, and holds the isolation clamps open. The clamp on the scan output of ``rct_cx`` then passes shift data whatever the isolation synchronizer holds, so the chain of ``rct_cx`` reaches ``scan_out[13]``.

5.7 Clock gating
----------------

From release 2.0 the register groups below take ``clk`` through an integrated clock gate of the kit (``ICGx2_ASAP7_75t_R``). Release 1.1 had none, and every register enable was a recirculating multiplexer in front of a flop that took every clock edge. The gate latches its enable while ``clk`` is low and passes the next rising edge only when the enable was 1. Every gate is an instance of one wrapper, ``rct_clock_gate``, placed by hand in the RTL. A gated register needs no recirculating multiplexer, since it is clocked only in the cycles that load it.

A group is gated where all its registers are loaded by exactly one enable and it holds at least eight flops. The gated groups of the top are given below. ``rct_cx`` has none. The activity is the share of ``clk`` cycles in which the enable is 1 on the sustained workload, as expected from the traffic.

.. list-table::
   :header-rows: 1
   :widths: 18 24 8 24 8 18

   * - Unit
     - Registers
     - Flops
     - Enable
     - Reset term
     - Expected activity
   * - ``rct_ctx_cache``
     - Tag of entry i, 32 groups
     - 10 each
     - P1 miss allocated to entry i
     - none
     - One group for each P1 miss
   * - ``rct_ctx_cache``
     - Data of entry i, 32 groups
     - 192 each
     - P4 write of entry i
     - none
     - One group for each event, about 1 cycle in 32 for each
   * - ``rct_tx``
     - Output buffer entries 1 to 7, 7 groups
     - 128 each
     - Shift towards the head, or a push that lands in the entry
     - none
     - Follows the buffer's depth, low with ``tx_out_ready`` high
   * - ``rct_replay``
     - Replay FIFO entries 1 to 3, 3 groups
     - 64 each
     - The entry holds data or may take a push, so that ``rpl_ready`` stays out of the enable
     - none
     - Only in bursts of NAKs and timeouts
   * - ``rct_ack_gen``
     - Output FIFO entries 1 to 2, 2 groups
     - 64 each
     - As the output buffer
     - none
     - Only with ``ack_ready`` low
   * - ``rct_arbiter``
     - Indirect access data
     - 192
     - Selection of an indirect access
     - none
     - None in traffic
   * - ``rct_regs``
     - Access request (write, address, data)
     - 49
     - A ring request taken
     - none
     - Register accesses only
   * - ``rct_regs``
     - Response data and status
     - 34
     - A direct access, or the end of an indirect one
     - none
     - Register accesses only
   * - ``rct_regs``
     - WINDOW and its half window
     - 24
     - Write of WINDOW
     - yes
     - None in traffic
   * - ``rct_regs``
     - TIMEOUT, TICK, CONN_SEL, 3 groups
     - 15, 16, 10
     - Write of the register, and for CONN_SEL the advance of an indirect access
     - yes
     - None in traffic
   * - ``rct_regs``
     - Connection data words 0 to 5, 6 groups
     - 32 each
     - Write of the word, or the end of an indirect read
     - yes
     - Register accesses only
   * - ``rct_regs``
     - Lower halves of counters 0 to 9, 10 groups
     - 16 each
     - Write of the counter, or its increment
     - yes
     - Each counter's event rate
   * - ``rct_regs``
     - Upper halves of counters 0 to 9, 10 groups
     - 16 each
     - Write of the counter, or an increment that carries out of the lower half
     - yes
     - One increment in 65,536

The top has 109 gates in front of 8,532 of its 11,924 flops. The registers below are never gated.

An entry's data follows the bit order of the datapath, so its 192 flops spread over the whole cache, and its gate drives them through a tree of two or three levels. In release 2.0 such a tree spanned up to 100 x 90 um, and its registers' clock arrivals at SS spread by up to 19.5 ps within one group (11.7 ps on average over the 32 groups, run 23). Release 3.0 tried a split of each entry's data between four gates with the same enable, each over a fixed slice of 48 bits and placed at the centroid of its slice (commit ``802eeaa``). Each slice's flops still spread over the cache, since the bits of one field feed the bank write data, the operand multiplexer and the drain in different places. With the split the registers spread over 41.7 ps at SS on global routes, against 36.9 ps without it on the same floorplan and flow (runs 27 and 28), and the 128 data gates with their trees crowded the cache, where global routing overflowed (run 26). The split was therefore taken out again, and release 3.0 gates the data of an entry with one gate, as release 2.0 does.

==================================================  ==============================================================================
Registers                                           Reason
==================================================  ==============================================================================
Registers that drive an SRAM macro's inputs         The macro's clock is hung on the leaf of the registers that feed it, so it must stay on a free-running net. A flow check fails when a macro clock pin has a clock gate in its fan-in
First and last register at each port of the top     The chip's paths to the ports see their clock arrival, which the hand-off constraints state, so it must not carry a gate's delay. Every entry of the header FIFO and of the transmit input FIFO can load from its port, and the head of each output FIFO drives its port
Data held for a crossing                            The ring endpoint's request and response fields must stay stable while the toggle crosses, whatever the reset does
Timer scanner, synchronizers, isolation control     They run in every cycle, or must act while the domain is in reset
Cache valid and dirty bits                          P5's write-through, the drain and the isolation drop also write them, so they have no single enable
Pipeline stage registers                            The sustained workload takes one event a cycle (1000 events per 1,000 cycles in the bench run workload, section 11.1), so a stage's valid is 1 in nearly every cycle and a gate would save nothing
The clock into ``rct_cx``                           The isolation and power-up sequence of section 6 must stay unchanged
==================================================  ==============================================================================

A gated register with a synchronous reset must see clock edges while its domain is in reset. The enable of a gate whose group holds reset flops therefore includes the domain's synchronized reset, and a group without reset flops has no reset term. The four-state reset check requires every synchronously reset flop to be known after reset.

The test input of every gate takes ``scan_en``, so every gate is open in ``shift`` mode and each chain shifts through gated and free flops alike. In ``func`` mode ``scan_en`` is 0 by case analysis. The chains keep their domains and lengths.

The gate's clock pin sits above its flops in the tree, by the gate's delay and the buffers below it, so an enable must settle earlier in the cycle than a D input would. Every enable is therefore a register output or a short cone of them: the decode of a stage's entry index, a FIFO's pop and occupancy, or a register write decode. The longest is the allocation of a cache tag, which follows the P1 compare over 32 entries and the victim. On the first gated layout a gate's clock arrived up to 119 ps ahead of the registers that the port budgets count from, and an enable taken from a port's ready through a FIFO's pop was the worst path (run 20), so the replay FIFO's entries are gated on use instead. The kit's gate arcs give the clock-gating setup and hold checks without any extra constraint. The tree is built through the gates and balanced across gated and free sinks, with each gate placed at the centroid of its group.

SRAM clocks stay free-running. The kit's SRAM views charge every clock edge whether the macro is selected or not, which a compiled macro does not, so a saving there would rest on the model. The power target of release 2.0 is therefore set on the standard cells of the top, the top's power less its SRAM macros and ``rct_cx``, at most 13.77 mW on the workload, 70% of release 1.1's 19.68 mW (11.84 mW in the flops, 4.76 mW in the clock tree and 3.09 mW in the other cells, run 17).

The port budgets of section 5.2 count from the mean clock arrival over all registers of a clock, which the hand-off constraints state at their head as a number and carry in every port delay. Release 2.0 held the arrival at its port registers within 10 ps of release 1.1's at SS and FF by buffers ahead of the root of the tree, and its constraints stated its own mean (on ``clk`` 271.0 ps at SS and 167.6 ps at FF, with the port registers at 269.6 and 163.5 ps, run 23). Release 3.0 comes with new constraints and pin places, so those buffers are removed and its arrivals are not held to release 2.0's. The mean arrival and the arrival at the port registers of each clock are reported against release 2.0's in the run records, and stated in the hand-off constraints and the integration notes.

The skew of ``clk`` at SS must be at most 35 ps on the final top with extracted parasitics (release 2.0: 66.1 ps, release 1.1: 22.4 ps). Run 23's tree shows two causes. The gated registers alone spread over 37.3 ps, since each gate hangs at one level of the tree while its registers sit two or three levels below it at different depths. About 570 registers in the east of the top, round the timers and the ACK queue, came 30 to 45 ps late at SS. The buffer in front of each SRAM clock pin is hung one or more levels up the tree to clock the SRAM ahead of its registers (section 4), and where it stood beside its SRAM it hung up to 120 um of wire on an upper net of the tree. From release 3.0 such a buffer of the top stands beside the driver of the tree net that it taps and drives the wire to its SRAM itself. The tree is built on wires estimated from the placement, which leave the long nets of the gated trees and far branches short, so the clock tree stage also times every register of ``clk`` on global routes and reports each leaf driver's arrival. It can put padding buffers in front of early leaf drivers, but the top takes none: 165 pads took the skew on global routes of run 31 from 29.7 to 29.1 ps, and with them the top's standard cells drew 10.21 mW (run 32). Without them the final skew is 29.4 ps at SS and 25.6 ps at FF (run 36), with the ACK/NAK output FIFO earliest and cache data latest. ``rct_cx`` keeps its tree of release 2.0. Where more skew remains, the run record names the sinks and paths that hold it.

Every other limit of release 2.0 still holds. The top's standard-cell power on the workload stays within 5% of release 2.0's 9.62 mW (run 23), so at most 10.10 mW. Setup at SS stays at least +100 ps at the top and flat (release 2.0: +150.9 and +139.0 ps), and a hold figure that falls by more than 5 ps against release 2.0 is explained by its path.

6 Isolation and power-up sequence
=================================

The clear after a reset is given below. Cycles are of ``clk`` and counted from the step before.

====  ===============  ===================================================================
Step  After            Action
====  ===============  ===================================================================
1     ``rst_n`` falls  The reset is asserted, with the clocks running
2     2 cycles         The domain is in reset. Every ready and valid output is 0, the isolation synchronizer holds the isolated state, the clamps are closed, ``rct_cx`` is held in reset and ``cx_iso_ack`` is 1
3     ``rst_n`` rises  The reset is released
4     2 cycles         The domain leaves reset
5     4 cycles         The isolation synchronizer has settled on ``cx_iso``
6     at once          When ``cx_iso`` is 0, ``rct_cx`` leaves reset and the clamps open. The clear of every powered bank and its timers starts
7     256 cycles       The clear ends. When banks 2-3 were cleared, the fence is lifted and ``cx_iso_ack`` falls. The ready outputs are enabled
====  ===============  ===================================================================

When ``cx_iso`` is 1 at step 5, only banks 0-1 and timers 0 to 511 are cleared, and banks 2-3 stay isolated and fenced. The entry into isolation is given below.

====  ===========================  ===============================================================
Step  After                        Action
====  ===========================  ===============================================================
1     ``cx_iso`` rises             The power controller asks for isolation
2     2 cycles                     Connections 512 to 1,023 are fenced from the next selection, and the scanner skips the second timer macro
3     Events in P1 to P5 complete  Every cache entry of connections 512 to 1,023 is invalidated, because their state is lost with VDD_CX
4     Entries invalidated          The clamps close and ``rct_cx`` is held in reset
5     Clamps closed                ``cx_iso_ack`` rises, and the power controller may then remove VDD_CX
====  ===========================  ===============================================================

The return from isolation is given below. VDD_CX must be stable before ``cx_iso`` falls.

====  ===========================  ===============================================================
Step  After                        Action
====  ===========================  ===============================================================
1     ``cx_iso`` falls             The power controller releases isolation
2     2 cycles                     ``rct_cx`` leaves reset and the clamps open
3     At once                      Banks 2-3 are cleared and timers 512 to 1,023 disarmed, while other traffic goes on
4     256 cycles                   ``cx_iso_ack`` falls and the fence is lifted. Connections 512 to 1,023 stay closed until firmware opens them
====  ===========================  ===============================================================

A rise of ``cx_iso`` during that clear is acted on when the clear ends, but ``cx_iso_ack`` is already 1, so the Amarante-RCT interface specification forbids it (section 6.2), where the outcomes at the ports are given.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a 3:2 rectangle of 234.09 x 156.06 um (36,532 um2), wider than tall, derived in section 10.1 and frozen at the RTL freeze of release 3.0, which is release 2.0's RTL unchanged (section 5.7). A 3:2 outline that ends on whole sites and on whole pairs of rows is a multiple of 0.81 x 0.54 um, and this one is 289 such steps. The core is set in by 1.08 um on every side.

The outline is sized for 52% utilization at placement, counted flat over both levels as section 10.1 defines it. Release 2.0 kept release 1.1's outline of 243 x 162 um, and its gated registers need no hold multiplexers, so at placement its cells and macros used 16,797 um2 of the 34,750 um2 that the core leaves beside the PLL keep-out, 48.3% (run 23). At 234.09 x 156.06 um the core less the keep-out and its halo leaves 32,201 um2, which that area fills to 52.2%. The outlines one step smaller and one step larger give 52.5% and 51.8%. The floorplan check holds the figure at placement within one point of 52%. The figure of the final database is higher by the clock tree and the timing and hold repair (release 2.0: 50.4%) and is reported beside it. Release 3.0 reads 52.1% at placement and 54.4% on the final database (run 36), and every area figure names its stage.

The port PLL takes the south-east corner, a quarter of the width by a third of the height (58.52 x 52.02 um), with a 5 um halo. The corner follows the outline, so it is smaller than release 2.0's 60.75 x 54.0 um. The keep-out and its halo hold no cells and no routing on M1 to M7, and M8 and M9 straps may cross them.

The data flow runs from the west edge through the pipeline core in the south half to the east edge. The banks form one row along the north edge, so all eight read paths reach the core from the same side.

7.2 Placement
-------------

The placement is release 2.0's arrangement, recomputed from the outline by the same scripts, which find every object by query. It is given below, in um from the south-west corner.

=============================  ===================================================================
Object                         Place
=============================  ===================================================================
PLL keep-out                   x 175.57 to 234.09, y 0 to 52.02, halo to x 170.57 and y 57.02
``rct_cx`` (banks 2-3)         North-west corner, x 1.1 to 97.2, y 63.2 to 155.0, pins on its south edge
Bank tiles 0 and 1             North edge, x 101.2 to 189.2, y 70.9 to 154.9
Pipeline core, cache, arbiter  Centre of the south half, west of the PLL halo
Receive check                  West edge, below ``rct_cx``
Timers                         South, x 130.98 and 149.34, y 15.12, facing each other over a 10 um channel
Bank read and command logic    Region x 77.2 to 117.2, y 14.2 to 44.2, below the partition's south-east corner
Transmit, ACK queue, outputs   East strip above the PLL halo, ACK queue flush east at x 224.65, y 67.06
Replay output                  South edge, west of the PLL halo
Ring endpoint and registers    South edge, beside the ring pins
=============================  ===================================================================

The timers stand clear of the partition's south-east corner, because every bus between the partition's south pins and the core passes below it. A timer's M4 pins lie between its own supply pins, and the router reached them without spacing faults at one offset to the tracks and straps but not 2 nm off it. The timers therefore keep release 2.0's offset, 0.3024 um from the core's west edge plus a whole number of 10.8 um periods (the period of the tracks, the sites and the M5 to M7 straps), and stand the most periods east that leave at least 8 um between the pair and the PLL halo. That is 12 periods, with the west timer at x 130.98 and the pair's east edge at x 157.70, 12.87 um from the halo. Release 2.0's place of 13 periods (x 141.78) would leave 2.07 um in this outline, so both places are chosen again.

The P3 read multiplexer, the operand register and the gates that drive the partition's command and write-data pins are held in a placement region below the partition's south-east corner, where the read data of all four banks and the commands of banks 2-3 meet, and no row is placed in the step beside the partition above tile 0's foot or within 5 um of the corner. The top then routes with 10% of every signal layer held back in global routing (run 11).

7.3 Bank tile and partition
---------------------------

A bank tile is 43.4 x 84.0 um. It holds the context macro mirrored so that its pins face east, a 10 um channel with the bank register and room for hold buffers, and the retry macro with its pins facing west and flush with the north edge. The space under the retry macro holds logic. ``rct_cx`` holds two such tiles.

``rct_cx`` keeps release 2.0's outline of 96.12 x 91.8 um, its pins, its 32 spare cells and its views. Its size follows from its two tiles and the row of its 795 south pins, not from a utilization target, and release 2.0 changed none of its cells, because it has no clock gate. The smaller outline is needed only at the top, whose gated registers lost their hold multiplexers. A change to the partition would be made only if a placement showed the top's core too crowded round it, and it would be stated here with its reason.

7.4 Pins
--------

Each pin of the top keeps the edge, the layer and the order along its edge that it has in release 2.0's abstract. Its place is stretched linearly from release 2.0's span of its edge onto the new span and put on the nearest free track, at least two tracks (0.096 um) beyond the pin before it. Where a run of pins would pass the end of a span, the run is pushed back from the end. Each span keeps 2 um from the partition or the PLL halo, as in release 2.0 (y 1.08 to 67.12 on the west, y 61.00 to 160.92 on the east and x 1.08 to 175.25 on the south). The spans and pins of each edge are given below with their mean pitch. The north edge has none. The Amarante-RCT integration notes, section 6.1, give the span of each interface, and the abstract holds the place of every pin.

==========  =====================================================  ====  ===================================================================  ==========  =====
Edge        Interfaces                                             Pins  Span (um)                                                            Mean pitch  Layer
==========  =====================================================  ====  ===================================================================  ==========  =====
West        Receive headers                                        130   y 1.08 to 61.18, from the core margin to 2 um below ``rct_cx``       0.47 um     M4
East        Transmit in, transmit out, ACK/NAK out                 326   y 59.02 to 154.98, from 2 um above the PLL halo to the core margin   0.29 um     M4
South       Replay, ring, power control, test, ``clk``, ``rst_n``  120   x 1.08 to 168.57, from the core margin to 2 um west of the PLL halo  1.41 um     M5
``rct_cx``  Banks 2 and 3, ``clk``, ``bank_rst``, scan             795   Its south edge, 96 um                                                0.12 um     M5
==========  =====================================================  ====  ===================================================================  ==========  =====

7.5 Layers
----------

The use of each metal layer is given below.

=========  ===================================================================================
Layers     Use
=========  ===================================================================================
M1, M2     Standard-cell rails and signals
M3, M4     Signals, with macro pins on M4
M5 to M7   Signals and top-level VDD and VSS straps. The VDD_CX and VSS grid of ``rct_cx`` reaches M7, and its supply pins are on M7
M8, M9     Power only, dense VDD and VSS straps of at most 2 um, and VDD_CX and VSS over ``rct_cx``. A bump's pin is the M9 straps of its net under it
=========  ===================================================================================

7.6 Spare cells
---------------

From release 2.0 both levels carry spare cells, so that a later fix can be made in metal only. They are placed after global placement, spread evenly over the standard-cell rows of every region and domain, with their inputs tied and their outputs open: about 1% of the top's cells and at least 32 in ``rct_cx``, as inverters, buffers, two-input NAND and NOR gates, AOI and OAI gates and a few flops. A metal-only fix can't restitch a scan chain, so the spare flops are not scan flops. The flow writes the list of spares with their masters and places for an engineering change, and the floorplan and scan check, the scan shift simulation and the flow gate's unconstrained-endpoint check name them with that reason. In release 3.0 the top's spares are placed again on its new rows, 380 of them, 0.98% of its 38,646 cells at placement (run 36), and their list is written anew. ``rct_cx`` keeps its 32 spares and their list with its views (section 7.3).

The revision byte of the ID register is driven by eight tie cells that the flow keeps, so that a metal-only fix that changes the function can also change the revision that firmware reads.

7.7 Release 3.1 engineering change
----------------------------------

Release 3.1 (section 3.5) is made in metal only on release 3.0's routed top, the database from which release 3.0's views were written. Every cell keeps its place and master, fill and taps included, and no cell is added or removed. The change uses only release 3.0's spare cells, rewired. M8 and M9 and their vias stay as they are, and ``rct_cx`` keeps its release 3.0 database and views. The mapping of the change onto spare cells is given below.

=========================  ==========  ======================================================================
Function                   Spare kind  Inputs
=========================  ==========  ======================================================================
Refusal this cycle         NOR2x1      Inverted head valid of the replay FIFO, buffered ``rpl_ready``
``refused_last``           DFFHQNx1    Refusal this cycle, clocked from a port-register leaf of ``clk``
Inverted ``refused_last``  INVx2       ``refused_last`` output (QN)
``refused_before``         DFFHQNx1    Inverted ``refused_last``, clocked from a port-register leaf
Stalled                    NOR2x1      Both stall register outputs (QN)
No credit and not stalled  NOR2x1      Replay credit, stalled
Kind is NAK                NOR2x1      Inverted kind bit 1, kind bit 0 of the header FIFO head
Receive event ready        AOI21x1     Kind is NAK and no credit and not stalled, the release 3.0 term ``not ready``
Inverted ready             INVx2       Receive event ready, to the loads of release 3.0's term
Revision bit 0             INVx2       The kept tie-low cell of revision bit 0
=========================  ==========  ======================================================================

A DFFHQN cell gives only QN, so each stall register stores its RTL value and its output is the inverse, as the synthesized registers of the design are. The stall registers take ``rpl_valid`` and ``rpl_ready``, so they are port registers. Each is clocked from an ungated leaf net of ``clk`` that already clocks port registers, and its arrival lies within 10 ps of the port-register arrival that the hand-off constraints state, at SS and FF (246.6 and 150.6 ps in release 3.0, run 38). The clock check of section 11.3 reports both and applies its rule of no clock gate in the fan-in to them. They are on no scan chain, as no spare flop is (section 9).

The targets of the change are given below. They are written into the change's sign-off configuration before its stage first runs, and are not raised afterwards without a reason in the run record.

=========================  ========  ================================================================
Target                     Limit     Reason
=========================  ========  ================================================================
Cells added                0         Metal only
Cells removed              0         Metal only
Cells resized or moved     0         Metal only
Spare cells used           12        10 for the mapping above, and 2 spare buffers if a long net needs one
Nets rerouted              60        29 nets whose pins change (10 new, 9 with changed loads, 10 spare tie nets), and as many neighbours as the router moves
Layers changed             M1 to M7  With their vias. M8, M9 and V7, V8 stay as they are
Setup at SS                +100 ps   At the top and flat, in ``func``
Hold loss against 3.0      5 ps      A larger loss is explained by its path
=========================  ========  ================================================================

8 Power, bumps and IR budget
============================

8.1 Rails
---------

The rails are given below. Both domains are described in UPF. Both rails have the same voltage, so no level shifters are needed.

========  ========================  ===================================================================
Rail      Switched                  Feeds
========  ========================  ===================================================================
VDD       no                        Every cell and macro of ``amarante_rct``, the clamps included
VDD_CX    yes, by the board         ``rct_cx``, through its own grid up to M7 and the top's M8 and M9 straps above it
VSS       no                        Both levels, joined in metal
========  ========================  ===================================================================

The isolation clamps are AND gates in the always-on domain on every output of ``rct_cx``, the scan output included. They hold read-valid and data at 0 and are enabled from ``cx_iso`` after its synchronizer.

8.2 Bumps
---------

Bumps sit on a 50 um grid centred on the die, with as many sites as fit with their 10 um pads inside it. On the outline of release 3.0 that is 5 columns at x = 17.045 + 50k um and 3 rows at y = 28.03 + 50k um, round the die's centre at (117.045, 78.03). Columns alternate between VDD and VSS from the west, so each M9 strap carries one net. A VDD site whose pad lies over ``rct_cx`` carries VDD_CX, and a site whose pad reaches the PLL keep-out takes no bump. The flow writes the bump map from the floorplan, and the floorplan check holds these rules. The sites are given below by their pad centres in um, and each site carries the same net as in release 2.0, whose grid stood 4.455 um further east and 2.97 um further north.

=========  ============  ==========  ===========  ===========  ===========
Row        x 17.045      x 67.045    x 117.045    x 167.045    x 217.045
=========  ============  ==========  ===========  ===========  ===========
y 128.03   VDD_CX (B02)  VSS (B12)   VDD (B22)    VSS (B32)    VDD (B42)
y 78.03    VDD_CX (B01)  VSS (B11)   VDD (B21)    VSS (B31)    VDD (B41)
y 28.03    VDD (B00)     VSS (B10)   VDD (B20)    VSS (B30)    none (B40)
=========  ============  ==========  ===========  ===========  ===========

M9 may be no wider than 2 um, so a bump has no pad of its own in the layout. Its pin in the abstract is made of the M9 strap segments of its net under its 10 um footprint, and the drop analysis of the top feeds each rail over these pins, whatever the bump map.

The VSS bump B30 is the one nearest the keep-out. Its centre stands 3.52 um west of the halo at x 170.57, so its footprint reaches 1.48 um into the halo, and it ends 3.52 um short of the keep-out itself at x 175.57 (in release 2.0 it ended 0.75 um short of the halo). The halo forbids cells and routing on M1 to M7 and allows M8 and M9. The bump's pin is made only of M9 straps, so it may stand there. No bump stands over the PLL corner itself, and B40, whose footprint lies inside it, takes none.

8.3 IR budget
-------------

Static drop must stay within 3% on each rail at 1.25 times the power of the peak workload, the sustained stream with one packet in ten lost. Drop is linear in current, so the limit is 3% / 1.25 = 2.4% at the workload's power. A cell on VDD_CX sees the drop of both levels, so the budget is shared out between them at the workload's power, where the sign-off command judges each level: 2.0% at the top and 0.4% in ``rct_cx``. These are the locked limits. At 1.25 times the power they are 2.5% and 0.5%, which add up to the 3% of the requirements. The shares are given below. The macros are counted at 2.0 mW for each 256x128 and 1.2 mW for each other macro.

================  ==============================  =======================  =============  =====================================
Level             Rails                           At the workload's power  At 1.25 times  Macro power for IR
================  ==============================  =======================  =============  =====================================
``amarante_rct``  VDD, VDD_CX straps, VSS         2.0%                     2.5%           2 x 2.0 + 5 x 1.2 = 10.0 mW
``rct_cx``        VDD_CX, VSS                     0.4%                     0.5%           2 x 2.0 + 2 x 1.2 = 6.4 mW
================  ==============================  =======================  =============  =====================================

Each level is fed over its own supply pins as ideal sources, the bump pins of section 8.2 at the top and the M7 pins of the partition's grid in ``rct_cx``, so the package is not included.

9 Test
======

Scan is mux-D. The flip-flops are swapped after the floorplan and the chains are stitched by location after global placement. A chain stays within one clock and one power domain and holds at most 1,000 flops. Every clock gate takes ``scan_en`` on its test input (section 5.7), and the spare flops are on no chain (section 7.6). The chains are given below.

===============  =======================================  ============  =======  ==================================================
Chain            Ports                                    Clock         Domain   Flops
===============  =======================================  ============  =======  ==================================================
Core             ``scan_in[11:0]``, ``scan_out[11:0]``    ``clk``       VDD      Every ``clk`` flop of the top, at most 1,000 a chain
Ring             ``scan_in[12]``, ``scan_out[12]``        ``ring_clk``  VDD      Ring endpoint and its synchronizers
``rct_cx``       ``scan_in[13]``, ``scan_out[13]``        ``clk``       VDD_CX   About 400, leaving ``rct_cx`` through a clamp
===============  =======================================  ============  =======  ==================================================

The number of core chains follows the flop count at the first synthesis. With 32 cache entries the top has about 11,900 flops, of which about 400 are on ``ring_clk``, so twelve core chains of under 1,000 flops are needed.

10 Derived sizes and margins
============================

10.1 Area and outline
---------------------

The area, outline and pin figures are derived below. Utilization is counted flat over both levels, as the standard cells of both levels and the 11 macros over the top's core area less the PLL keep-out and its halo. The standard cells include the tap cells and the spares and leave out the fill of a routed database. The figure that the outline is sized for, and that the floorplan check holds within one point of 52%, is the one after detailed placement. Run 23 is release 2.0's sign-off run, and run 24 rebuilt the same layouts.

========================  ========================  ==================================================================
Item                      Value                     Derivation
========================  ========================  ==================================================================
Macro area                9,270 um2                 4 x 1,404.5 + 4 x 702.2 + 3 x 280.9. The top holds 5,056 and ``rct_cx`` 4,213
Area at placement         16,797 um2                Release 2.0 after detailed placement (run 23): 7,249 um2 of the top's standard cells, 278 um2 of those of ``rct_cx`` and the macros
Area at the final stage   17,516 um2                Release 2.0's final databases (run 23): 7,891 um2 at the top and 355 um2 in ``rct_cx``, after the clock tree and repair, and the macros
Free area, release 2.0    34,750 um2                Core 240.84 x 159.84 um less the keep-out and halo inside it, 64.67 x 57.92 um. 48.3% at placement and 50.4% at the final stage
Free area, release 3.0    32,201 um2                Core 231.93 x 153.90 um (35,694 um2) less the keep-out and halo inside it, 62.44 x 55.94 um (3,493 um2)
Outline                   234.09 x 156.06 um        289 steps of 0.81 x 0.54 um, 36,532 um2 of die. 16,797 / 32,201 = 52.2% at release 2.0's placed area
Neighbouring outlines     233.28 x 155.52 um,       288 and 290 steps, 36,279.7 and 36,785.3 um2 of die, 31,974 and 32,429 um2 free, 52.5% and 51.8%
                          234.90 x 156.60 um
PLL corner                58.52 x 52.02 um          234.09 / 4 and 156.06 / 3. With the 5 um halo the keep-out starts at x 170.57 and ends at y 57.02
``rct_cx`` outline        96.12 x 91.8 um           Two tiles of 43.4 um side by side, with margins and a row for its south pins
Pins                      130, 326, 120             West 2 + 128. East 3 x 2 + 128 + 128 + 64. South 66 + 20 + 2 + 30 + 2
Pin spacing               0.47, 0.29, 1.41 um       Mean pitch on the west, east and south spans of 60.10, 95.96 and 167.49 um, and never below two tracks (0.096 um)
``rct_cx`` pin spacing    0.12 um a pin             96 um over 795 pins, 2.5 tracks of M5
========================  ========================  ==================================================================

Taken from the table's final cell areas instead, release 2.0's 17,516 um2 would size the outline for 52% at 295 steps (238.95 x 159.30 um) and would read 54.4% on the chosen one. The figure at placement is the measure, because the flow adds the clock tree and the repair after the outline is fixed. The locked limits hold the die area between 36,279 and 36,786 um2, which admits only the outlines of 288 to 290 steps.

The plan's outline of about 230 x 153 um was sized for 16 cache entries. With 32 entries it gave 60.5% (run 3), so the outline was sized again from the placed cell area (runs 4 and 5). RTL freeze is declared at commit ``a772b39``, the last change of the RTL, with the outline of 243 x 162 um, 3:2, 39,366 um2 of die, which releases 1.0 to 2.0 kept. From then on a change of the RTL needs a reason from a report, a review or a failing test. Release 3.0 has an RTL freeze of its own. Its one allowed change, the split of the cache's data gates (section 5.7), was tried and taken out again, so the RTL of release 3.0 is release 2.0's, and its outline is fixed from run 23's placed area. At placement release 3.0 reads 52.1%, and 54.4% on the final database (run 36).

10.2 Header to NAK
------------------

The receive header to NAK count without contention is given below, in edges of ``clk`` from the edge at which the header is taken.

====  ==============================================================
Edge  Step
====  ==============================================================
0     The header is written into the header FIFO
1     P0 registers the selection
2     P1 loads the read command into the bank register
3     P2, the macros capture the address
4     P3 loads the operand register
5     P4 decides the NAK and loads the result register
6     P5 pushes the descriptor into the ACK/NAK queue
7     The queue is read
8     The output register is loaded and ``ack_valid`` is 1
====  ==============================================================

The count is 8 cycles against the specification's 12, which leaves 4 cycles for a stage that timing closure may add.

10.3 Timing budgets
-------------------

The budgets of the critical paths are derived below at both periods. The LVT flip-flop of the kit has about 60 ps of clock-to-output and 20 ps of setup at SS. A register-to-register path loses the whole 250 ps at 1.0 ns, since the derate follows the path and not the period, while a port path loses only the block's share of it.

====================  ===========  ===========  ==================================================================
Path                  1.25 ns      1.0 ns       Derivation
====================  ===========  ===========  ==================================================================
P3 read               about 900    about 670    Period - 240 access - 35 uncertainty - 20 setup, less 5% derate. It covers the clamp, the 4:1 multiplexer and up to 150 um of wire. At 1.0 ns the margin of +75 ps on SRAM paths (section 10.4) leaves about 595 ps
P4 loop               1,070        835          Period - 35 uncertainty - 5% derate - 60 clock-to-output - 20 setup
``rct_cx`` outputs    400          400          Period less the output delay. The 240 ps access, 264 ps with the derate of a typical-only view, leaves the rest for the wire to the pin and the margin
``rct_cx`` inputs     250          250          Period less the input delay, for the wire to the bank register. With 200 ps the partition kept +19.3 ps after routing while the flat command paths kept +158 ps (run 48)
``rx_hdr_ready``      690          552          Period less the output delay, for the header FIFO's full flag to the pin
``ack_ready``         750          600          Period less the input delay, to the ACK/NAK output register and the queue's read
``rpl_ready``         570          456          Period less the input delay, to the replay FIFO's pop and the stall registers
====================  ===========  ===========  ==================================================================

At 1.25 ns the P4 loop's first version planned three 24-bit modular comparisons and the result multiplexer at 700 ps. With the checkpoint a received ACK or NAK forms no 24-bit difference. The upper half of (next - 1 - a) mod 2^24 is tested by equality, and its lower half is compared with unacked, checkpoint_distance and unacked + 1 by 14-bit sums of three operands, all chosen by one 12-bit compare of the lower halves. The skip candidates are formed beside these compares and chosen by them. At placement in run 10 the worst P4 endpoint had +162.1 ps of slack at 1.25 ns, on the receive window check of a data header, which is about -88 ps at 1.0 ns.

10.4 Release 4.0 at 1 GHz
-------------------------

Release 3.0's sign-off at SS (run 46) gives the start at 1.25 ns. Its worst paths are port paths (``rpl_ready`` into the replay FIFO, +173.8 ps), and its worst register-to-register paths are the cache's victim choice (+210.6 ps), its ``entries_ok`` (+217.4 ps) and the P4 result through the forward select into the cache data (+223.9 ps). About 35 endpoints lie below +250 ps and about 700 below +300 ps. The worst path at an SRAM pin is the P4 result into the ACK queue's write data (+303.2 ps). Each register-to-register path loses 250 ps at 1.0 ns, so closure starts from a trial placement of release 3.1's RTL as it is, with scan flops, clock gates, OCV and uncertainty in, whose worst paths are sorted by class and fixed at their cause, in the RTL first.

Release 4.0 adds no stage and no entry on any path that the testbench counts: a header is selected one cycle after it is taken, its replay request is pushed six cycles and its ACK is valid eight cycles after selection, and the replay FIFO has four entries. Logic may move between existing stages where the cycle behaviour at the ports stays the same. The P4 loop stays one cycle. A change to what the pipeline reads, forwards or reserves goes into the pipeline model first.

Growth has two ceilings with the outline and pins fixed. Release 3.0 reads 52.1% at placement, which leaves about 290 um2 of cells below 53.0%. The twelve core chains hold about 11,530 ``clk`` flops, which leaves about 470 flops below 1,000 a chain. ``CACHE_ENTRIES`` may be lowered within 8 to 32 only if the victim and lookup paths can't close at 32 entries, with those paths as the reason and the cell count restated against the estimate. Each entry is about 204 flops and 75 um2.

The targets of release 4.0 are given below. They are written before its first layout at 1 GHz and are not lowered afterwards.

==========================  ==============================================================================
Target                      Limit
==========================  ==============================================================================
Setup at SS, ``func``       At least +20 ps at the top, in ``rct_cx`` and flat, and at least +75 ps on every path that starts or ends at an SRAM macro pin, measured flat. The SRAM views are typical only and do not slow down at SS, so the margin is about 30% of the 240 ps access
Hold at SS and FF           No violation in either mode. A loss of more than 5 ps against release 3.1 (run 45: +13.1 ps at the top, +13.2 ps flat, at FF) is explained by its path
Shift at 10 ns              No violation
Cycle behaviour             Release 3.1's testbench passes on the RTL and the netlists. Header to NAK 8 cycles (at most 12), at least 900 events per 1,000 cycles, the figure of nak_run at least 585 NAKs per 1,000 cycles, counted from its ninth NAK (section 11.1)
Port-register arrival       Within 10 ps of release 3.1's 246.7 ps at SS and 150.6 ps at FF, so that the chip's tree and the neighbours' budgets need no change
``clk`` skew                At most 35 ps at SS
Utilization                 Flat, at placement, from 51.0 to 53.0%, with the final figure beside it
Scan                        Every chain within one domain and at most 1,000 flops
SLVT                        At most 35% of cells
Energy                      The top's standard cells on the workload, (power - macro power) x workload time, at most 63.1 nJ, release 3.1's bound of 10.10 mW over 6,250 ns
IR drop                     2.0% at the top and 0.4% in ``rct_cx`` at the workload's power, at most 3% a rail at 1.25 times it, with the macros at 2.5 and 1.5 mW
Spare cells                 About 1% of the top's cells, at least 32 in ``rct_cx``, revision byte on kept tie cells
800 MHz                     Flat timing at 1.25 ns with the delays of section 5.2 at 1.25 ns, no violation
==========================  ==============================================================================

The RTL freeze of release 4.0 is commit ``cb9e3ec``: release 3.1's RTL with its patch folded in and the two stall registers on the synchronous reset of ``clk``. The trial placement at 1 GHz (run 47) left no path class below +75 ps, the closest being the port paths at +144.9 ps and the cache's drain and ``entries_ok`` at +159.8 and +160.7 ps, and the routed layouts keep every class above its margin (runs 48 to 59). No change of the RTL was therefore made for timing, ``CACHE_ENTRIES`` stays 32, and the cycle behaviour at the ports is release 3.1's by construction. The closure work was in the layout: the repair margin, the boundary of ``rct_cx``, the clock tree's balance and the port-register arrival.

Every setup constraint at 1.0 ns is tighter than at 1.25 ns with the same shares, and hold does not depend on the period, so a part that meets 1 GHz meets 800 MHz. The flat timing script is run once on the release database at 1.25 ns to show it.

The tick stays TICK + 1 cycles of ``clk``. At the reset value of 1,023 it is 1.024 us at 1 GHz, 20% shorter than at 800 MHz, unless firmware writes TICK = 1,279, which keeps release 3.1's 1.28 us.

11 Verification
===============

11.1 Testbench
--------------

The self-checking top-level testbench is written from this specification and the Amarante-RCT interface specification by an author other than the RTL's. Its scoreboard is driven by the reference model, an untimed SystemVerilog model of the interface specification. The runs are listed below. Every run passes on the RTL of the checkpoint change (run 10), and the run stream also on the four-state simulator.

================  ====================================================================================
Run               Covers
================  ====================================================================================
workload          Sustained all-connection workload with one packet in ten lost, and a connection-ordered sweep. Prints ``FIGURE events_per_kcycle`` (at least 900) and gives the activity for power and IR
nak_latency       A NAK without contention. Prints ``FIGURE nak_latency_cycles`` (at most 12)
back_to_back      Pairings of events on one connection at distances one to three, transmit bursts on one and on many connections, an indirect access inside a stream
rx_window         Window classification at its edges, the one-NAK rule, trimmed headers in order, behind a gap and duplicate, coalescing and ack_request, PSN wrap
tx_replay         Window-full with a descriptor in flight behind it, resume, replay after a partial ACK across a message boundary, stale ACK, timeout racing an ACK, flushed returns, the replay_point flag, and cases B1, B2 and B6 to B8 of the protocol models
timers            Timeouts, stale timeouts, tick and deadline wrap, retries, the reserved slot under saturated inputs
clk_reset         ``rst_n`` alone in mid-traffic, no transfer while in reset, the first transfer after the clear, the clear with ``cx_iso`` at 0 and 1
ring_reset        ``ring_rst_n`` alone during a request, an indirect access and a response, the first request after the reset
isolation         ``cx_iso`` rise and fall in mid-traffic on both halves, fenced events, then traffic to connections 512 to 1,023, and a rise during the re-clear, which the interface specification forbids (section 6.2)
back_pressure     Each ready input held low, and ``rpl_ready`` held low under receive traffic
registers         Register map, counters, ring forwarding and hop count, indirect access with advance, an access under full load with a bounded wait
mixed             The workload's peer on 48 connections with a small window and random back-pressure
stream            Loss-free streams of several W packets that offer each descriptor while W - D, or W - D + 1, packets are unacknowledged, at W = 4,095 and an odd W, with W written in mid-stream. No window-full return below the bound outside the transient that follows a write of W, and no timeout. A loss just before an unpromoted checkpoint and then a NAK, with the bench's send-queue fetch reusing entries by the flags. Replays from a promoted checkpoint inside a multi-packet message at MTU 256 and 1,024. The skip count after a promotion, and the checkpoint at W below 2, an odd byte offset, PSN wrap, a window-full return and resume, and an indirect write
bank_words        Full 192-bit words with every bit at 0 and at 1 written through the indirect access into closed connections of each bank, pushed out of the cache by other traffic and read back
================  ====================================================================================

The bench of release 1.1 is the same bench with the engineering change's tests, which adds two tests and folds tests into twelve runs, so that the sign-off command judges all of them, the runs stream and bank_words included. It judges release 2.0 unchanged. A run of several tests (``+test=a,b``) resets both clock domains between them. The runs are given below. In the two-state build of ``make bench`` they take about 15 s together.

=======================================  ===================================================================================
Run                                      Covers
=======================================  ===================================================================================
workload                                 As above, and ``FIGURE naks_dropped_rpl_ready``. Its peer sends NAKs that would start a replay without spacing them, so that bursts occur
nak_latency, trimmed_nak, nak_burst      As nak_latency above. Then, with nak_sent set, a trimmed header at e must give a NAK of e with the trimmed bit within 12 cycles (``FIGURE trimmed_nak_latency_cycles``), the replayed copy trimmed again gives a second NAK and the gaps behind it none, R7's case gives exactly one NAK, and a trimmed gap and a trimmed duplicate follow their rules across the PSN wrap. Last, five NAKs in five cycles with transmit idle and ``rpl_ready`` high: four replays, the fifth dropped and counted in NAK_DROPPED, and its connection replayed by the timeout (limit E3)
back_to_back, rx_window, tx_replay,      As above
timers, isolation, back_pressure, mixed
clk_reset, ring_reset                    Both tests of the table above in one run
registers, bank_words                    Both tests of the table above in one run, the ID read as 0x52435402
stream                                   As above, and ``FIGURE naks_dropped_rpl_ready``
=======================================  ===================================================================================

On the RTL of release 1.0 the run with trimmed_nak fails, since no NAK follows a trimmed copy of e while nak_sent is set (run 14, with the target of release 1.1's commit). The figures of the release 1.1 bench are given below.

============================================  ==========  =========================================
Figure                                        Value       Run
============================================  ==========  =========================================
``events_per_kcycle``                         1000        workload
``nak_latency_cycles``                        8           nak_latency
``trimmed_nak_latency_cycles``                8           trimmed_nak (bar 12)
``naks_dropped_rpl_ready``, workload          0           workload, and seeds 1 to 6
``naks_dropped_rpl_ready``, stream            0           stream, one NAK for each planned loss
============================================  ==========  =========================================

Release 3.1's testbench is the same bench with the rule of section 3.5. It was written as a patch on release 3.0's, and from release 4.0 it is the testbench itself, locked, with the twelve runs that ``design.json`` holds and ``make check-runs`` compares with the locked run list. The reference model tracks the replay output's stall, and the ID reads 0x52435403. Its new tests run on the NAK line, so that the sign-off command still judges twelve runs. The selection of a header is not seen at the ports, so a wait is read from the ACK of a data header offered right behind the NAKs, which is valid 8 cycles after its own selection (section 10.2), and from the cycles in which a header is offered while ``rx_hdr_ready`` is 0. The tests are given below.

==================  ==================================================================================
Test                Covers
==================  ==================================================================================
nak_burst           Release 1.1's case of five NAKs in five cycles now expects five replays and NAK_DROPPED at 0, with the fifth connection replayed by its NAK well before its timer
nak_wait_burst      Five NAKs on five connections with packets outstanding, in five cycles, transmit idle and ``rpl_ready`` at 1, with eight data headers behind them: five replays, none dropped, the fifth NAK's wait at most 4 cycles and the receive port stopped at most 4
nak_ready_late      The same burst with a send-queue fetch that raises ``rpl_ready`` only in the cycle after it sees ``rpl_valid`` and lowers it after each take (M1): no NAK lost, wait at most 4
nak_refuse_once     The same burst with the first offered request refused for one cycle while the fifth NAK waits: no NAK lost
nak_ready_low       ``rpl_ready`` held at 0. The fifth NAK is selected 2 cycles after the first refusal and dropped, the header behind it is taken and acknowledged, and a NAK that meets a full, refused FIFO is dropped with no wait. The four requests leave in order once ``rpl_ready`` rises
nak_run             64 NAKs on distinct connections, one offered a cycle, ``rpl_ready`` at 1: 64 replays, none dropped, ``FIGURE nak_run_events_per_kcycle``
nak_model_trace     The pipeline model's trace of a lost NAK (Amarante-RCT protocol models, section 7). NAKs of 101 on connections 1 to 5, each with PSNs 100 to 103 outstanding, one a cycle with transmit idle, once with ``rpl_ready`` at 1 and once with it at 0 until ``rpl_valid`` rises: five replays in order from PSN 100 with skip 1, none dropped, the fifth NAK's wait at most 4
workload, stream    As in release 1.1's bench, and ``FIGURE nak_wait_max_cycles``. Each fails when a NAK is dropped, since ``rpl_ready`` is 1 in both
==================  ==================================================================================

Every test also fails when a NAK is dropped without the replay output having been stalled since it was taken. In run 42 the patched bench ran on release 3.0's RTL, where nak_burst, nak_wait_burst, nak_ready_late, nak_refuse_once, nak_run, nak_model_trace and registers each must fail and do (run 42): the NAK cases because release 3.0 drops the fifth NAK, and registers on the ID. nak_ready_low passes on both releases, since both drop a NAK while ``rpl_ready`` is held at 0. The workload never runs short of replay entries, as its peer takes at most three NAKs in eight cycles, so it does not exercise the wait. Its figure of 1 cycle is an alternation with a transmit descriptor, which the wait bound does not count. The figures of release 3.1's bench are given below.

================================================  ==========  =========================================
Figure                                            Value       Run
================================================  ==========  =========================================
``events_per_kcycle``                             1000        workload (run 42)
``nak_wait_max_cycles``, workload / stream        1 / 0       workload and seeds 1 to 6, stream (run 42)
``naks_dropped_rpl_ready``, workload / stream     0 / 0       workload and seeds 1 to 6, stream (run 42)
``nak_run_events_per_kcycle``                     585         nak_run, from the ninth NAK on (run 42)
Longest wait in nak_wait_burst / late             3 / 4       bound 4 (run 42)
================================================  ==========  =========================================

The rate of nak_run is counted from the ninth NAK on, over about 96 cycles, after the four header FIFO entries and the four free replay entries are used. Over the whole run it is 64 NAKs in 104 cycles. A longer run is taken at 4 NAKs in 7 cycles, the four entries over the 7-cycle loop of section 3.5 (about 571 per 1,000 cycles), so no run of 1,000 cycles reaches 585.

A second testbench, ``rct_cx_tb``, drives ``rct_cx`` alone at its ports with random reads and writes on both banks and ``bank_rst`` asserted in mid-traffic, and checks read-valid and read data against the port contract of section 2.3. It serves the sign-off command's mutant check of ``rct_cx``, because at the top read-valid reaches only an assertion, which mutant runs leave out. With it that check catches 30 of 30 mutants and 20 of 20 in control logic, against 27 and 14 with the top's bench alone.

The sign-off command's mutant check passes its bars on this bench. On the gated RTL of release 2.0 it catches 29 of 30 mutants and 17 of 20 in control logic (run 23). Mutants of its draws that survive because no port can see them are proved equal to the unchanged unit instead, by ``make mutant-proofs``, which synthesizes the unit with the mutant and runs the equivalence checker against the unit's RTL from reset. The fourth of them, a survivor of the draw on the first gated RTL (run 20), needs the ring endpoint and the register set as one unit (``rct_ring_regs``), since its signal runs between them. One survivor of run 23's draw is seen at the ports: the ring endpoint's output load condition stuck at 1 (``rct_ring``, ``out_load``) loads a frame over one still leaving when two are pending, which the bench never makes. The locked bench can't take a new case, so the own test of ring frames (section 11.3) catches it instead, and fails on it as its bad input. The mutants and their proofs are given below, and ``make mutant-proofs-case`` shows a proof failing on a mutant that an output does see, for both kinds of unit.

=====================================  =================  ==================================================================
Mutant                                 Unit               Proof
=====================================  =================  ==================================================================
Lane 6 expiry difference, bit 4 at 1   ``rct_timers``     Equal at every port and macro pin. The compare reads only bit 14
Push into the full header FIFO         ``rct_rx_check``   Equal from reset. The FIFO's ready is 0 whenever it is full
Timer macro 1 clear flag, every cycle  ``rct_timers``     Equal at every port and at the macro pins as the macro takes them, with write address, data and mask held at 0 while write enable is low. At the raw pins the mutant changes write data and mask only while write enable is low, which the macro ignores
Response valid set while in reset      ``rct_ring_regs``  Equal at every port of the two, from a reset of both clocks with ``scan_en`` at 0. The ring endpoint takes the valid only in its wait state, which the same reset leaves
=====================================  =================  ==================================================================

11.2 Protocol models
--------------------

Two models are checked alongside the RTL of the core. The go-back-N model has two endpoints over a channel that loses, trims and reorders, with PSNs of 3 bits. The pipeline model runs cycle by cycle with four connections, two banks, a three-entry cache and only the stalls and forwarding stated here. It holds four connections, two a bank, because with one connection a bank no run reaches a P1 stall, a write-through yielding to a read or a drain. Their results, what they leave out and the decisions they forced are given in the document Amarante-RCT protocol models. Each counterexample becomes a test of the bench. ``make model`` runs them outside CI.

From release 3.1 the pipeline model takes the rule of section 3.5 (``make model``, and the release 3.0 variant in ``make model-variants``): two connections, the replay credit count, the 4-entry replay FIFO, timeouts in the reserved slot and a ``rpl_ready`` free to rise and fall. It shows no NAK lost against a neighbour that takes every offered request within a cycle, waits of at most 4 cycles and 6 with a timeout passing, bounds of 3 and 5 failing, and no deadlock. Its variant with release 3.0's rule loses a NAK, and that trace is the bench case nak_model_trace. To stay within five minutes the replay check runs with one bank and one cache entry, and the cache properties in a second check at release 3.0's sizes without replay events (run 43).

11.3 Own checks and sign-off
----------------------------

The project's own scripts cover what the sign-off command does not measure. They are listed below.

=======================  ===========================================================================
Check                    Holds
=======================  ===========================================================================
Scan shift               A pattern shifts end to end through every chain in ``shift`` mode with every clock gate open on ``scan_en``, the chain of ``rct_cx`` through its clamp
Four-state reset         No control output is unknown after reset, and every synchronously reset register is known after reset and after the clear, in a four-state simulation
Power-down               With the outputs of ``rct_cx`` forced unknown and the clamps on, a banks 0-1 workload passes with no unknown beyond the clamps, also across a ``clk`` reset while isolated, on the RTL and on the released netlists
Power-up of the cache    A cached connection of banks 2-3 is dropped as closed after isolation and power-up, before firmware opens it, and the cache passes 32 connections again (G1), on the RTL and the released netlists
Ring frames              A response and forwarded frames pending together leave on the ring whole and in order, on the RTL and the released netlists
Reset after a ring read  ``rst_n`` 10 ns after the core answers a ring read gives the value marked done or not ready (G3), on the RTL and the released netlists
Clock tree               The skew of ``clk`` on the final top is at most 35 ps at SS (D3), no SRAM clock pin has a clock gate in its fan-in (G2), and the port registers' mean arrival is within 10 ps of release 3.1's at SS and FF (S3)
Abstract pins            The abstract of each level keeps the outline and every pin of release 3.0's, with its name, direction, layer and place
Flat timing              Setup and hold across both levels with extracted parasitics, with the margins of section 10.4 in ``func`` at SS
Utilization              The flat utilization of section 10.1 after detailed placement is within one point of 52%, from 51.0 to 53.0% (D1), and the final figure is reported beside it
SLVT share               SLVT cells are at most 35% of all cells
Floorplan rules          The placed design and the flow's settings keep the utilization, keep-outs, pin sides, macro orientation, bump sites, chains, spare cells, revision ties and routing layers of sections 7, 8.2 and 9, in CI
=======================  ===========================================================================

For release 4.0 the clock check holds the port-register arrival within 10 ps of release 3.1's, 246.7 ps at SS and 150.6 ps at FF, the abstract check compares both levels with release 3.0's abstracts in full, and the flat timing script judges the margins of section 10.4 and runs once at 1.25 ns (``make check-timing-800``). Releases 3.0 and 3.1 are rebuilt and signed off from their release commits (``make old-releases``), release 3.1 with its base.

Sign-off is the installed ``signoff`` command, configured for ``rct_cx`` and for ``amarante_rct``. The design is signed off when one run gives SIGNOFF PASS at both levels and the checks above pass. Release 1.0 was signed off so, at the release bars and from a clean checkout (run 13), and releases 1.0 and 1.1 again from release 1.1's commit (run 19).
