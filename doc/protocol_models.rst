..  ----------------------------------------------------------------
..  protocol_models.rst
..  Murphi models of the protocol and the pipeline
..  ----------------------------------------------------------------

================================
Amarante-RCT protocol models
================================

1 Models
========

The replay rules and the context pipeline are checked as two Murphi models before the RTL of the core is written. Rumur turns each model into a C verifier, which explores every reachable state. The message model holds the go-back-N exchange between the transmit side of one connection and its peer, with send-queue fetch in the loop. The pipeline model holds stages P0 to P5, the in-flight cache and the bank ports cycle by cycle. The two models are listed below.

===========================  =====================  ==========  ============  ==========================================
File                         Model                  States      Time          Result
===========================  =====================  ==========  ============  ==========================================
``model/gbn_protocol.m``     Go-back-N messages     4,345,487   94 s          No error, liveness proved, 13 covers hit
``model/ctx_pipeline.m``     Context pipeline       455,955     40 s          No error, 9 covers hit
===========================  =====================  ==========  ============  ==========================================

Both pass only with the rules of section 4 added. The runs are described in section 6.

2 Go-back-N message model
=========================

2.1 Contents
------------

The model holds one connection. Every agent acts atomically, and any enabled agent may act next, so every interleaving of events is explored. The agents and their state are given below.

==================  =======================================================================================
Agent               State
==================  =======================================================================================
Transmit context    next, oldest, replay point (PSN, send-queue position), generation, flush, hold, armed, deadline
Peer receiver       expected, nak_sent, coalescing count, count of payloads accepted
Send-queue fetch    fetch position, mode (plain, resume, replay-start), generation to echo, epoch, released entries
Transmit input      FIFO of 2 descriptors from fetch to the engine
Transmit output     Ordered buffer of stamped packets and window-full returns, read by the wire and by fetch
Replay output       One request
Timer               Scanner report of one expiry, carrying the deadline it saw
Data wire           2 packets, lost, trimmed or delivered in any order
ACK wire            2 ACKs or NAKs, lost or delivered in any order
==================  =======================================================================================

The engine applies the rules of the Amarante-RCT interface specification, sections 4.3 to 4.5, with the PSN space cut to 3 bits. A payload is the send-queue position (message, packet) of its descriptor, so the receiver can check what it accepts.

2.2 Sizes
---------

The constants of the model are given below. The send queue holds three messages of one, two and one packets.

=====================  =======  ===============================================================
Constant               Value    Reason
=====================  =======  ===============================================================
PSN width              3 bits   A gap is 0 < d < 4, a duplicate 4 <= d < 8
First PSN              6        The sequence wraps after the second packet
Packets                4        A late copy is at most 4 behind expected, so it is always a duplicate
W                      2        The third packet can be refused window-full
N                      2        ACKs are coalesced, and ack_request is set on the last packet only
Descriptors in flight  2        A second descriptor can sit behind a refused one
Transmit output        1 entry  Cut down from 2, see section 6
Replay output          1 entry  A second request needs the first one's replay-start stamped
Generation             2 bits   As in the design
Fetch epoch            1 bit    Must count one more request than the transmit output holds
Deadline               1 bit    A timeout two re-arms old passes as current, which equals an expiry now
=====================  =======  ===============================================================

Time is not modeled. An armed timer may expire in any state, so a timeout can meet every other event.

2.3 Send-queue fetch
--------------------

Fetch is outside the block, and the model gives it the least behaviour that keeps the connection alive. It sends descriptors in send-queue order and marks each with its epoch, a count of the replay requests it has taken, in a field that the engine returns unchanged. Its reactions are listed below.

- A replay request moves the fetch position to the replay point plus skip packets, walking across message boundaries, and the next descriptor is a replay-start with the request's generation. The epoch advances.
- A window-full return of the current epoch moves the fetch position back to the refused descriptor, and the next descriptor is a resume. A window-full return of an earlier epoch is ignored.
- A flushed return needs no action, because a window-full return or a replay request ahead of it has already moved the fetch position.
- A stamped descriptor with the replay_point flag releases the send-queue entries before its message.

2.4 Properties
--------------

The properties checked are given below.

===================================================  ==========  ===============================================================
Property                                             Kind        Statement
===================================================  ==========  ===============================================================
Wrong payload accepted                               assertion   The receiver accepts exactly positions 0 to 3, in order, each once
Descriptor stamped with the PSN of another position  assertion   A stamped descriptor gets PSN = first PSN + its position, so PSNs follow send-queue order
Replay point already released                        assertion   A replay request names an entry that fetch still keeps
Skip beyond the window                               assertion   skip never exceeds W
Replay-start of another generation                   assertion   Every replay-start reaching the engine carries the current generation while flush is set
Unexpected window-full return                        assertion   A window-full return of the current epoch arrives only while fetch is in plain mode
Nothing outstanding while flushing                   invariant   flush implies next = oldest
Window from the replay point                         invariant   next - replay PSN <= W while packets are outstanding
Receiver within the window                           invariant   expected - oldest <= W
All data acknowledged                                liveness    From every reachable state a state is reachable in which all four packets are accepted and acknowledged and fetch has sent them all
Deadlock                                             stuck       Every state has an enabled rule
===================================================  ==========  ===============================================================

The liveness property is Rumur's, which needs no fairness: it proves that completion stays reachable, not that every run reaches it.

2.5 Cases reached
-----------------

Each case below is a cover, and the verifier fails when a cover is not hit.

=======================================================  ===============================================================
Cover                                                    Case
=======================================================  ===============================================================
NAK after a partial ACK across a message boundary        The replay point is in an earlier message than the oldest PSN, so skip walks across a boundary
Partial ACK                                              An ACK moves oldest to a packet inside the window
Stale ACK behind the oldest PSN                          A reordered ACK two or more behind oldest is ignored
ACK of an abandoned packet ignored                       An ACK arrives during a flush, after next was set back
Stale timeout after a re-arm                             A timeout races an ACK that re-armed the timer and is dropped
Timeout after a replay request with nothing outstanding  A NAK replay, then the timeout, which only disarms
NAK dropped without replay credit                        A NAK meets a full replay output
Trimmed header in order                                  NAK of expected, expected not advanced
Trimmed header behind a gap                              One-NAK rule
Trimmed duplicate                                        ACK at once
Window-full with a descriptor behind it                  The refused descriptor has a second one behind it
Descriptor flushed while held                            The second one is returned flushed
Window-full return from before a replay request          Fetch takes the request first and then the stale return
=======================================================  ===============================================================

2.6 Left out
------------

The model leaves out closed and fenced connections, indirect accesses, the retry count, the 15-bit deadline arithmetic and the timer scan order. It has one connection, so the arbiter's choice between connections is absent, while every order of events on the one connection is explored. The ACK queue and its credit are folded into the ACK wire, whose two slots give the credit. W is 2 instead of up to 4,095, and PSNs are 3 bits instead of 24.

3 Pipeline model
================

3.1 Contents
------------

The model advances one clock cycle per rule. It holds four connections, two banks, three cache entries and the fence of the second bank. Bank 0 stands for the always-on banks 0-1 and holds connections 0 and 2, and bank 1 stands for banks 2-3 and holds connections 1 and 3. The registers of the model are given below.

===================  ===============================================================================
Register             Contents
===================  ===============================================================================
P1 to P5             Event of each stage: connection, fence flag, entry, hit, operand, match flag, result
Result register      Result of the last update, kept only when the event in P4 matches
Cache entries        Valid, dirty, tag and data of each of 3 entries
Drain select         Entry chosen a cycle ahead, and whether one is chosen
Bank data            One row per connection
Bank register        Command of each bank (idle, read or write), executed by the macro in the next cycle
Macro output         Data read by each bank, taken by P3
Fence state          Open, draining, isolated or clearing, and the controller's ``cx_iso``
===================  ===============================================================================

Each event is an update that advances its connection's context by one. No decision in the pipeline depends on the context, so each copy of a context (bank row, bank register, macro output, entry, operand, result) holds the number of updates it lags the latest, saturated at 1. An update must read a copy that lags by 0.

3.2 Cycle
---------

A cycle applies the stages in the order below, each reading the registers as they were at the start of the cycle.

1. The macros execute the bank register commands of the last cycle.
2. P1 compares tags. A hit passes its entry on. A miss allocates a replaceable entry and loads a read command, or stalls when no entry is replaceable. An event with the fence flag does no lookup.
3. P5 loads the write-through when P1 does not read its bank, and clears the entry's dirty bit. Otherwise the entry stays dirty.
4. The drain writes the entry chosen in the last cycle when it is still valid and dirty, unless P1 reads or P5 writes its bank.
5. P4 takes the result register when its match flag is set and the operand otherwise, updates, and writes the entry (dirty) and the result register.
6. P3 takes the macro output on a miss or the entry on a hit, and registers the match with the event in P4.
7. P0 selects one event or none, on any connection, and sets the fence flag when the second bank is fenced.
8. The drain entry of the next cycle is chosen from the dirty entries at the start of this cycle.
9. The fence advances. It drains when ``cx_iso`` rises. When no event of the fenced bank is left in P1 to P5 and its bank register is idle, the fence invalidates the bank's entries and isolates it, which loses its contents. When ``cx_iso`` falls it clears the bank and lifts.

The entry allocated and the entry to drain are free choices, so every replacement and drain policy is covered.

3.3 Sizes
---------

The sizes are given below.

==================  =======  ===============================================================
Item                Value    Reason
==================  =======  ===============================================================
Connections         4        Two in a bank let a read meet a write-through, and a fourth lets P1 stall on three entries
Banks               2        Always-on and fenced
Cache entries       3        Symmetric, so Rumur reduces their permutations
Context             1 bit    Lag from the latest update, saturated
Stall bound         3        Checks that P1 never stalls 3 cycles in a row
==================  =======  ===============================================================

3.4 Properties
--------------

The properties checked are given below.

================================================  ==========  ===============================================================
Property                                          Kind        Statement
================================================  ==========  ===============================================================
Update lost                                       assertion   Every update reads the result of the previous update of its connection
Two commands on one bank in one cycle             assertion   A bank register takes one read or one write a cycle
One entry per connection                          invariant   No two valid entries have one tag
Dirty entry holds the latest value                invariant   A valid dirty entry lags by 0
Bank or a dirty entry holds the latest value      invariant   For every connection not isolated, a dirty entry, the pending bank write or the bank row lags by 0
Fenced bank idle while isolated                   invariant   No command reaches the fenced bank while it is isolated or cleared
P1 stall is bounded                               invariant   P1 stalls at most 2 cycles in a row
================================================  ==========  ===============================================================

The stall bound stands in for a liveness property. Every cycle rule is enabled in every state, with or without an arriving event, so the pipeline cannot stop by itself, and the bound shows that P1 always gets an entry again. A bound of 2 fails, so 2 cycles is the longest stall, reached when four connections arrive back to back.

3.5 Cases reached
-----------------

Each case below is a cover, and the verifier fails when a cover is not hit.

=====================================  ===============================================================
Cover                                  Case
=====================================  ===============================================================
Forward from the result register       Back-to-back updates on one connection
Entry read after an update two ahead   An event two stages behind reads the entry that P4 wrote
Clean entry replaced                   A clean unreferenced entry is allocated to another connection
P1 stalls                              No entry is replaceable
Write-through yields to a read         P5 leaves its entry dirty because P1 reads the bank
Drain writes an entry                  A dirty entry is written back by the drain
Drain cancelled by a read              P1 reads the drain's bank
Drain cancelled by a write-through     P5 writes the drain's bank
Fenced event while the fence drains    Fenced events follow events of the bank still in flight
=====================================  ===============================================================

3.6 Left out
------------

The model leaves out the event types and their outcomes, the retry word (it shares the bank register), the credits, the header and transmit FIFOs, timeouts and indirect accesses. The clear takes one cycle instead of 256, the ``cx_iso`` synchronizer is left out, and the controller may remove VDD_CX at any time while the bank is isolated. The cache has 3 entries instead of 16, and banks 0-1 and banks 2-3 are each one bank.

4 What the models found
=======================

The models found the faults below in the rules as first written. Each row gives the rule that fixed it, which the models now contain.

====  =============  ===========================================================  ====================================================================
ID    Model          Counterexample                                               Rule added
====  =============  ===========================================================  ====================================================================
F1    Messages       Fetch takes a replay request, then a window-full return      Fetch ignores a window-full return of a descriptor that it sent
                     from before it, and resends the refused packet under the     before the last replay request it took
                     PSN of the packet ahead of it
F2    Messages       The 2-bit generation as fetch's tag wraps while a return     The tag must count one more request than the transmit output path
                     waits behind a stopped ``tx_out_ready``                      holds: 9 with the 8-entry buffer, so at least 4 bits
F3    Pipeline       The drain and a write-through load one bank register in      The drain is also cancelled when P5 writes through to its bank
                     one cycle
F4    Pipeline       After the fence lifts, an event matches a fenced event in    The match flag is set only when the event in P4 is not fenced
                     P4 and forwards a result register that was not written
F5    Pipeline       The fence isolates the bank while the last write-through     The fence also waits for the bank register of the fenced banks to be
                     is still in its bank register                                idle
====  =============  ===========================================================  ====================================================================

F1. Connection at PSN 6, W = 2. Message 0 (PSN 6) is trimmed and its NAK is lost. Message 1 packet 0 is stamped PSN 7. Message 1 packet 1 is returned window-full and sets hold, and message 2 waits behind it. A timeout issues a replay request (message 0, skip 0, generation 1). Fetch takes the request and sends the replay-start, which is stamped PSN 6. It then takes the older window-full return and resends message 1 packet 1 with resume, which is stamped PSN 7, so message 1 packet 0 is never delivered. The assertion on PSN order fails. Without the PSN check the peer accepts the wrong payload. Nothing in the rules of the Amarante-RCT interface specification, section 4.4, tells fetch that a return can be older than a request, because the two reach it on different ports.

F2. The first version tagged descriptors with the generation of the last request taken. Every request after the first needs its replay-start stamped, and each stamp waits in the transmit output behind the unread return. With the 8-entry transmit output buffer, 8 requests can follow a window-full return before fetch reads it, so the tag needs 9 values. The model shows the same wrap with a 2-entry output and a 1-bit epoch.

F3. Two updates on one connection arrive back to back. The first sets its entry dirty in P4, so the drain chooses the entry. In the next cycle the first write-through clears the dirty bit and the second update sets it again. In the cycle after, the second write-through and the drain both load that bank's register. The rule of the Amarante-RCT specification, section 2.3, cancels the drain only for a P1 read.

F4. An event on connection 1 is selected in the last cycle of the re-clear and carries the fence flag. The next event on connection 1 is selected after the lift. In P3 it compares its connection with the fenced event in P4 and sets the match flag, but a fenced event writes no result, so P4 takes a result register that belongs to an earlier event on another connection.

F5. The last event of the fenced bank loads its write-through in P5, and in the same cycle the fence sees no event of the bank in P1 to P5 and isolates it. The write then meets the partition reset. The data is lost with VDD_CX and the clear follows, so no context is harmed, but the rule now waits for the write to reach the macro so that no write meets the reset or the clamps.

5 What the writer had to decide
===============================

The Amarante-RCT specification leaves the points below open. The models take the choice given, and the specification should state it.

====  ======================================================================  ====================================================================
ID    Decision                                                                Reason
====  ======================================================================  ====================================================================
D1    The set of the dirty bit by P4 wins over a clear by the write-through   With the clear winning, an entry holds the second update but is
      or the drain in the same cycle                                          marked clean while the bank holds the first, and a replacement loses
                                                                              the second (the model fails as F3 does)
D2    A fenced event does no lookup, allocation, read, update or write        Its outcome needs no context, and it must not read the fenced bank
D3    The drain writes only when its entry is still valid and dirty           An entry invalidated by the fence must not be written back
D4    Flushed returns need no action by fetch                                 A window-full return or a replay request ahead of each one has
                                                                              already moved fetch (liveness holds with this)
D5    The ack_request bit is set on the last packet of the send queue only    Coalescing by count is then reached, and the last ACK is always asked
D6    Send-queue positions are (message, packet), and skip walks across       This is the R3 case of the design review
      message boundaries
D7    The context is one bit of lag per copy instead of a counter             No pipeline decision depends on the value, so the lag is exact for a
                                                                              lost update and fits the run in the time limit
====  ======================================================================  ====================================================================

The models also show two points of the settled rules. No replay request can be issued while flush is set, because next equals oldest until the replay-start is stamped, so a second request never meets an older replay-start, and the generation compare of rule 2 never decides. It stays as a guard. A timeout that follows a NAK replay finds nothing outstanding and only disarms the timer.

6 Runs
======

The results below were produced by ``make model`` (which runs ``make -f model/model.mk model``) with Rumur 2025.02.02 (Debian package rumur) and ``cc -O2 -mcx16`` (GCC 12.4), on 4 threads of a 15-core machine that other jobs also used, where repeated runs varied by about 10%. The generated C, the verifiers and the logs are in ``build/model/``. The target installs nothing and fails when ``rumur`` is missing or a verifier reports an error.

=================  ==========  ============  ==========  ======================================
Model              States      Rules fired   Time        Of which
=================  ==========  ============  ==========  ======================================
gbn_protocol       4,345,487   33,641,880    94 s        22 s search, 72 s liveness proof
ctx_pipeline       455,955     3,163,100     40 s        search only
=================  ==========  ============  ==========  ======================================

Both models were cut down to stay within five minutes. The message model with a 2-entry transmit output, a 2-bit epoch and a 2-bit deadline explored 34,153,423 states and passed, but its liveness proof, which Rumur runs on one thread, took 932 s in all. The transmit output went to 1 entry and the epoch and deadline to 1 bit each, which gave 4,345,487 states. An earlier run with a 2-entry replay output never dropped a NAK for want of an entry, so that output went to 1 entry first. The pipeline model with a 2-bit counter per connection explored 8,444,864 states in 542 s with three connections. The lag abstraction of D7 and symmetric cache entries brought four connections to 455,955 states. Rumur's liveness proof on that model did not end in 15 minutes, so the stall bound of section 3.4 replaced it.

7 Cases for the testbench
=========================

Each counterexample of section 4 and decision D1 is a test of the bench. The cases below use connection 5 for the transmit cases, with W = 2 and N = 2, and messages 40 (one packet), 41 (two packets of 1,024 bytes) and 42 (one packet). PSNs start at 0xFFFFFE, so the sequence wraps.

B1, stale window-full return (F1). Connection 5 opened with next = oldest = 0xFFFFFE.

1. Descriptors 40/0 and 41/0 are stamped 0xFFFFFE (replay_point set) and 0xFFFFFF.
2. Descriptors 41/1024 and 42/0 are offered back to back. 41/1024 is returned window-full and 42/0 flushed.
3. With ``tx_out_ready`` held low, a NAK of 0xFFFFFE arrives. ``rpl_data`` carries sq_index 40, offset 0, skip 0, generation 1.
4. The bench's fetch takes the request, sends 40/0 with replay_start and generation 1, then 41/0, and only then reads the window-full return, which it must ignore.
5. Expected on ``tx_out_data``: 40/0 stamped 0xFFFFFE with replay_point, then 41/0 stamped 0xFFFFFF. A resume of 41/1024 offered ahead of the replay-start is returned flushed.

B2, fetch tag width (F2). As B1 up to step 2, then ``tx_out_ready`` held low and TIMEOUT set to its minimum. Eight timeouts each issue a request, with generations 1, 2, 3, 0, 1, 2, 3, 0. The replay-starts of the first seven are stamped 0xFFFFFE into the transmit output buffer, and the eighth waits at ``tx_in``. When ``tx_out_ready`` rises, the window-full return of 41/1024 comes out first with its payload_info unchanged, and the bench's fetch, with a 4-bit tag in payload_info, ignores it.

B3, back-to-back updates on one connection (F3, D1). Connection 4 (bank 0) opened with expected PSN 100, COALESCE giving N = 16.

1. Data headers PSN 100 and 101 without ack_request in consecutive cycles, with no other traffic.
2. One header on each of CACHE_ENTRIES other connections of bank 0 (6, 8, ..., 36 at 16 entries) to push connection 4 out of the cache.
3. Data header PSN 102 on connection 4 with ack_request.
4. Expected: one ACK of 102 and no NAK. A bench assertion checks that no bank register takes two commands in one cycle.

B4, first event after the lift (F4). Connection 600 (bank 2).

1. ``cx_iso`` rises, ``cx_iso_ack`` rises, VDD_CX is forced unknown, ``cx_iso`` falls.
2. Data headers for connection 600 are offered every cycle through the re-clear, and a header on connection 4 runs alongside.
3. Expected: every header on 600 selected before the lift is dropped and counted in ``RX_DROPPED``. The first one selected after the lift finds the connection closed and is also dropped and counted, with no ACK or NAK for 600.
4. Connection 600 is then opened with expected PSN 500, and a header PSN 500 with ack_request gives an ACK of 500.

B5, isolation behind the last write-through (F5). A data header for connection 600 is selected in the last cycle before the synchronized rise of ``cx_iso``. Expected: ``cx_iso_ack`` rises only after bank 2's write of that header's result, and a bench assertion checks that ``bk2_ce`` is 0 from the cycle in which the clamps are enabled.
