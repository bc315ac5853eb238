..  ----------------------------------------------------------------
..  protocol_models.rst
..  Murphi models of the protocol and the pipeline
..  ----------------------------------------------------------------

================================
Amarante-RCT protocol models
================================

1 Models
========

The replay rules and the context pipeline are checked as two Murphi models before the RTL of the core is written. Rumur turns each model into a C verifier, which explores every reachable state. The message model holds the go-back-N exchange between the transmit side of one connection and its peer, with send-queue fetch in the loop. The pipeline model holds stages P0 to P5, the in-flight cache and the bank ports cycle by cycle. The models and their checks are listed below.

===========================  ====================================  ==========  ============  ==========================================
File                         Model                                 States      Time          Result
===========================  ====================================  ==========  ============  ==========================================
``model/gbn_protocol.m``     Go-back-N messages                    4,791,623   135 s         No error, liveness proved, 21 covers hit
``model/gbn_protocol.m``     Go-back-N messages, timer-off check   3,712       below 1 s     No error, liveness proved
``model/ctx_pipeline.m``     Context pipeline                      455,955     49 s          No error, 9 covers hit
===========================  ====================================  ==========  ============  ==========================================

Both pass only with the rules of section 4 added. The message model holds the receive rule of release 1.1, under which every trimmed copy of the expected packet gets a NAK, and the checkpoint that moves the replay point with ACKs. It is run as the full check, with loss, reordering and the retransmit timer, and as the timer-off check of section 2.5. Five variants, each of which breaks one rule or drops one limit of a check, must fail. The runs are described in section 6.

2 Go-back-N message model
=========================

2.1 Contents
------------

The model holds one connection. Every agent acts atomically, and any enabled agent may act next, so every interleaving of events is explored. The agents and their state are given below.

==================  =======================================================================================
Agent               State
==================  =======================================================================================
Transmit context    next, oldest, replay point and checkpoint (PSN, send-queue position), generation, flush, hold, armed, deadline
Peer receiver       expected, nak_sent, coalescing count, count of payloads accepted
Send-queue fetch    fetch position, mode (plain, resume, replay-start), generation to echo, epoch, newest flagged entry, freed entries
Transmit input      FIFO of 2 descriptors from fetch to the engine
Transmit output     Ordered buffer of stamped packets and window-full returns, read by the wire and by fetch
Replay output       One request
Timer               Scanner report of one expiry, carrying the deadline it saw
Data wire           2 packets, lost, trimmed or delivered in any order (in order and never lost in the timer-off check)
ACK wire            2 ACKs or NAKs, lost or delivered in any order (in order and never lost in the timer-off check)
==================  =======================================================================================

The engine applies the rules of the Amarante-RCT interface specification, sections 4.3 to 4.5, with the PSN space cut to 4 bits. They include the checkpoint of section 2.3. A payload is the send-queue position (message, packet) of its descriptor, so the receiver can check what it accepts.

2.2 Sizes
---------

The constants of the model are given below. The send queue holds three messages of one, two and two packets, so a replay can start inside a message.

=====================  ========  ===============================================================
Constant               Value     Reason
=====================  ========  ===============================================================
PSN width              4 bits    A gap is 0 < d < 8, a duplicate 8 <= d < 16
First PSN              14        The sequence wraps after the second packet
Packets                5         At W = 3 a checkpoint is promoted and a second one recorded
W                      2 and 3   Both are explored in one run, chosen at the start state
D                      1 and 2   W/2 rounded up
N                      2         ACKs are coalesced, and ack_request is set on the last packet only
Descriptors in flight  2         A second descriptor can sit behind a refused one
Transmit output        1 entry   Cut down from 2, see section 6
Replay output          1 entry   A second request needs the first one's replay-start stamped
Generation             2 bits    As in the design, restarted at 0 when no copy is in flight
Fetch epoch            1 bit     Must count one more request than the transmit output holds
Deadline               1 bit     A timeout two re-arms old passes as current, which equals an expiry now
=====================  ========  ===============================================================

Time is not modeled. An armed timer may expire in any state, so a timeout can meet every other event. The generation, the deadline and the epoch are only compared for equality, so each restarts at 0 whenever no other copy of it is held in a queue, a request or the timer report. The replay point is forgotten when nothing is outstanding, because the next stamp sets a new one. A trim is a choice made when the peer takes a packet, so the wire holds no trimmed bit.

2.3 Checkpoint
--------------

The checkpoint lets ACKs move the replay point without deriving a point from an ACK's PSN. The model holds it as the interface specification, sections 3.5 and 4.4, states it, with D = W/2 rounded up.

- A checkpoint is recorded from the first descriptor stamped D or more packets past the replay point while none is held, and the stamped descriptor carries the checkpoint flag.
- An ACK, or the ACK part of a NAK, that moves oldest to or past the checkpoint makes it the replay point. A NAK promotes first and then forms its request.
- A replay request drops the checkpoint. A new replay point (nothing outstanding, or an accepted replay-start) also drops it, and the model asserts that none is held there.

The model keeps PSNs and positions exactly, as with even byte offsets, so it does not cover the checkpoint that an odd offset delays.

2.4 Send-queue fetch
--------------------

Fetch is outside the block, and the model gives it the least behaviour that keeps the connection alive. It sends descriptors in send-queue order and marks each with its epoch, a count of the replay requests it has taken, in a field that the engine returns unchanged. Its reactions are listed below.

- A replay request moves the fetch position to the replay point plus skip packets, walking across message boundaries, and the next descriptor is a replay-start with the request's generation. The epoch advances.
- A window-full return of the current epoch moves the fetch position back to the refused descriptor, and the next descriptor is a resume. A window-full return of an earlier epoch is ignored.
- A flushed return needs no action, because a window-full return or a replay request ahead of it has already moved the fetch position.
- A stamped descriptor with the replay_point flag frees the send-queue entries before its own message. One with the checkpoint flag frees those before the message of the flagged descriptor that precedes it. Fetch reads an entry for every descriptor it sends and for every request and window-full return it takes, and a freed entry can't be read.

2.5 Trimmed headers and the timer-off check
-------------------------------------------

The peer applies the receive rule of release 1.1. A trimmed header at the expected PSN (d = 0) sends a NAK of expected whatever nak_sent, and sets nak_sent. A gap sends a NAK only while nak_sent is clear, a duplicate is acknowledged at once, and nak_sent is cleared only when the expected packet arrives whole. The constant NakRule selects the rule, 1 for release 1.1 and 0 for release 1.0, under which a trimmed header at expected also waits for nak_sent to be clear.

The full check can't tell the two rules apart, because the retransmit timer recovers every connection that the release 1.0 rule leaves waiting, so liveness holds under both. The timer-off check (TimerOff = 1) removes the timer and keeps the limits below, so that only a NAK can start a replay. Each limit and the way the model holds it are given below.

===============================================  ===============================================================
Limit                                            Held in the model by
===============================================  ===============================================================
No retransmit timer                              The scanner never reports an expiry
Data packets stay in order                       Only the oldest packet on the data wire can arrive
ACKs and NAKs stay in order on the return path   Only the oldest entry on the ACK wire can arrive
Nothing is lost                                  The rules that lose a packet, an ACK or a NAK are disabled
No NAK is dropped for want of a replay entry     A NAK waits at the head of the ACK wire while the replay output is full
===============================================  ===============================================================

The limits are needed because release 1.1 leaves cases that only the timer recovers, and without the limits the timer-off check fails on them under either rule. In case E1 of the Amarante-RCT design review, a trimmed copy of a later packet overtakes the replayed expected packet while nak_sent is set. It is taken as a gap and sends nothing, the expected packet then arrives whole, and the later packet waits for the timeout. In case E2, with no trim and no loss, a packet overtakes the expected one and sends a NAK, the expected packet is acknowledged, and the ACK overtakes the NAK on the return path. The NAK then lies outside the window and issues nothing. A NAK dropped for want of a replay entry (E3) is also recovered only by the timer. These are stated limits of release 1.1, and the full check, with loss, reordering and the timer, proves that completion stays reachable in every case.

Under the limits the release 1.0 rule fails liveness (variant 4 of section 4.1) and the release 1.1 rule passes. Variant 5 keeps the data wire out of order, and the release 1.1 rule then fails too. In a run by hand with the model edited so that only the data wire keeps order, the release 1.1 rule passed (4,653 states) and the release 1.0 rule failed, so in this model the order of the return path matters only together with reordered data, as in E2. The check keeps both limits all the same.

The timer-off check differs from the full check in two more ways. Its verifier is built without deadlock detection, because a connection that waits for a timeout there is often left with no enabled rule, and the liveness property then reports the stall under its own name. A completed connection always has the rule finished enabled, so the liveness property covers every deadlock. Six covers need loss, reordering or the timer (section 2.7), and the verifier skips the liveness proof after a cover that is not hit. The start states of the timer-off check therefore mark those six hit, and its log shows each hit twice, once for each start state. These hits stand for no case reached.

2.6 Properties
--------------

The properties checked are given below.

===================================================  ==========  ===============================================================
Property                                             Kind        Statement
===================================================  ==========  ===============================================================
Wrong payload accepted                               assertion   The receiver accepts exactly positions 0 to 4, in order, each once
Descriptor stamped with the PSN of another position  assertion   A stamped descriptor gets PSN = first PSN + its position, so PSNs follow send-queue order
Replay request into a freed entry                    assertion   A replay request names an entry that fetch still keeps
Fetch reads a freed entry                            assertion   Every descriptor that fetch sends comes from an entry it still keeps
Refused descriptor in a freed entry                  assertion   A window-full return of the current epoch names an entry that fetch still keeps
Skip beyond the window                               assertion   skip never exceeds W
Skip of D or more                                    assertion   skip never exceeds D - 1
Window-full below the refusal bound                  assertion   A window-full return leaves at least W - D + 1 packets unacknowledged
Checkpoint held at a new replay point                assertion   No checkpoint is held when a descriptor becomes the replay point
Fetch keeps an entry that it has freed               assertion   The entry that fetch must keep never lies before one it has freed
Replay-start of another generation                   assertion   Every replay-start reaching the engine carries the current generation while flush is set
Unexpected window-full return                        assertion   A window-full return of the current epoch arrives only while fetch is in plain mode
Nothing outstanding while flushing                   invariant   flush implies next = oldest
Window from the replay point                         invariant   next - replay PSN <= W while packets are outstanding
Receiver within the window                           invariant   expected - oldest <= W
Checkpoint exactly D past the replay point           invariant   checkpoint PSN - replay PSN = D while a checkpoint is held
Checkpoint stamped and not yet acknowledged          invariant   oldest < checkpoint PSN < next, counted from the replay PSN
All data acknowledged                                liveness    From every reachable state a state is reachable in which all five packets are accepted and acknowledged and fetch has sent them all
Deadlock                                             stuck       Every state has an enabled rule (full check only)
===================================================  ==========  ===============================================================

The liveness property is Rumur's, which needs no fairness: it proves that completion stays reachable, not that every run reaches it.

2.7 Cases reached
-----------------

Each case below is a cover, and the verifier fails when a cover is not hit. The timer-off check can't reach six of them (section 2.5): the stale ACK, the ACK of an abandoned packet, both timeouts, the NAK dropped without replay credit and the trimmed duplicate.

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
Trimmed header in order after a NAK                      A trimmed copy of expected arrives with nak_sent set, the case that release 1.1 changes
Trimmed header behind a gap                              One-NAK rule
Trimmed duplicate                                        ACK at once
Window-full with a descriptor behind it                  The refused descriptor has a second one behind it
Descriptor flushed while held                            The second one is returned flushed
Window-full return from before a replay request          Fetch takes the request first and then the stale return
Checkpoint promoted by an ACK                            An ACK moves oldest to or past the checkpoint
Checkpoint promoted by a NAK                             The ACK part of a NAK promotes it, and the request starts there
Checkpoint recorded after a promotion                    A second checkpoint follows a promoted one
Replay with the oldest PSN short of the checkpoint       The request drops a checkpoint that was not reached (the case of C1)
Replay from a promoted checkpoint inside a message       The request starts at packet 1 of a two-packet message (the case of C3)
Window-full at the refusal bound                         A window-full return with exactly W - D + 1 packets unacknowledged
Fetch keeps entries from the flag before a checkpoint    A checkpoint flag frees entries only up to an earlier message
=======================================================  ===============================================================

2.8 Left out
------------

The model leaves out closed and fenced connections, indirect accesses, the retry count, the 15-bit deadline arithmetic and the timer scan order. It has one connection, so the arbiter's choice between connections is absent, while every order of events on the one connection is explored. The ACK queue and its credit are folded into the ACK wire, whose two slots give the credit. W is 2 or 3 instead of up to 4,095, and PSNs are 4 bits instead of 24.

For the checkpoint it leaves out a write of W in mid-stream, because W is fixed for a run, and an odd byte offset, because positions are held exactly. Both can place the checkpoint more than D past the replay point, which the model never does, so the refusal bound and the skip limit are checked only under the two conditions of the interface specification, section 4.4. W of 0 and 1, under which no checkpoint is recorded, are not run. The stored distances (replay_distance, unacked, checkpoint_distance) are not modeled as such, and neither are indirect writes of the context. The number of entries that fetch must keep, max(W, 2D) from the kept descriptor to the newest one stamped, is not checked.

The timer-off check leaves out all that its limits exclude, so it says nothing of reordering, loss, timeouts or a full replay output, which only the full check covers.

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

3.7 Replay credit and the release 3.1 rule
------------------------------------------

Release 3.1 lets a received NAK without replay credit wait at the head of the header FIFO unless the replay output is stalled (Amarante-RCT specification, section 3.5). The go-back-N model can't show the loss that this fixes, because its one connection never has two replay requests in flight. The pipeline model therefore takes the rule, as the patch ``eco/replay_wait.model.patch`` that ``make eco-source`` applies to a copy of this model. The constant ReplayRule selects the rule, 1 for release 3.1 and 0 for release 3.0, under which a NAK without credit is selected at once and dropped. The registers that the patch adds are given below.

==================  ===============================================================================
Register            Contents
==================  ===============================================================================
Reserve flag        Per stage, set at P0 for a NAK selected with credit and for every timeout
Replay FIFO         Number of requests held (0 to 4), pushed by P5 and popped when ``rpl_ready`` is 1
Stall registers     ``refused_last`` and ``refused_before``, as in the RTL of release 3.1
Head of the FIFO    Whether a NAK is at the head of the header FIFO, with its counted wait
Alternation         Whether a transmit event is preferred, kept only while a NAK is at the head
Slot taken          Whether a timeout has taken the reserved slot while the NAK is at the head
Stalled once        Whether the replay output has ever been stalled in the run
==================  ===============================================================================

The credit is the rule of the specification, section 2.4. The reservations are the stages P1 to P5 whose event holds the reserve flag, and a credit exists when their number is below the registered free count of the FIFO. An event in a P1 stall keeps its reservation. A cycle rule chooses the selected event (a transmit event on any connection, a NAK or a timeout on a replay connection, or none), ``rpl_ready``, and whether a NAK arrives at the head for the next cycle. A choice is taken only when some set of offers makes the arbiter select it. The NAK waits under rule 1 when it has no credit and the output is not stalled. A timeout needs a credit, and while a NAK is at the head it can take one only in the reserved slot. The slot is a free choice, taken at most once while a NAK is at the head, which is exact for a wait shorter than 16 cycles. ``rpl_ready`` is free in every cycle, and is held at 0 while ``rpl_valid`` is 0, where it has no effect.

The wait counts every cycle in which the NAK is at the head and is not selected, except a cycle given to a transmit event by the alternation and a cycle in which P1 stalls. The cycle in which a timeout takes the credit is counted.

The replay check runs at the sizes below, which were cut to stay within five minutes. The patched model at release 3.0's sizes (section 3.3) with no replay events is run as the cache check and reaches 455,955 states, as before the patch.

=====================  =======  ===============================================================
Item                   Value    Reason
=====================  =======  ===============================================================
Replay FIFO            4        As in the design. The loop from a selection to the returned credit is 7 cycles
Replay connections     2        NAKs and timeouts on two connections, transmit events on both
Banks                  1        Both connections in one bank, so a read meets a write-through
Cache entries          1        P1 stalls with two connections, and the stall bound is 5
Isolation              off      With the fence the run passed 11 million states in 250 s and was stopped
Wait bound             4 and 6  Without and with a timeout taking the credit
=====================  =======  ===============================================================

The properties added are given below.

===========================================  ==========  ===============================================================
Property                                     Kind        Statement
===========================================  ==========  ===============================================================
NAK lost with the output never stalled       assertion   No NAK is dropped in a run in which the replay output was never stalled, that is against a neighbour that raises ``rpl_ready`` in the cycle after ``rpl_valid`` rises at the latest
NAK dropped while the replay output moves    assertion   A NAK is dropped only while the output is stalled
Push into a full replay FIFO                 assertion   P5 never pushes into a full FIFO
Replay credits within the FIFO               invariant   Reservations and FIFO entries together never exceed 4
NAK wait within the bound                    invariant   The wait is at most 4 cycles when no timeout has taken the slot
NAK wait within the bound behind a timeout   invariant   The wait is at most 6 cycles when one has
Deadlock                                     stuck       Every state has a rule that changes it
===========================================  ==========  ===============================================================

Both bounds are tight. With the first bound set to 3, the check fails after 17,304 states, and with the second set to 5, after 122,381 states. The first case has four credits held when the NAK arrives and the neighbour refusing the first request once. The second has a NAK and three timeouts in flight, and a timeout takes the credit in the fifth cycle of the wait. The bound of the specification therefore holds as written. Counted without the cycle in which the timeout takes the credit, the longest wait behind a timeout is 5 cycles. Since the wait is bounded and P1 stalls at most 4 cycles in a row at these sizes, a NAK at the head is always selected again, and the bound stands in for a liveness property as in section 3.4.

The cases reached are given below. Each check marks the cases that its sizes can't reach in its start state, and the other check reaches them. The replay check can't reach the first four covers of section 3.5 that need two entries or the fence (write-through yields to a read, drain writes an entry, drain cancelled by a read, fenced event while the fence drains), and the cache check none of the covers below.

=========================================  ===============================================================
Cover                                      Case
=========================================  ===============================================================
NAK dropped on a stalled output            The NAK is selected without credit after two refusals
NAK waits with the replay FIFO empty       Four credits in P1 to P5 and ``rpl_valid`` at 0 (case M1 of the design review)
NAK waits through a refusal                One refusal, and the NAK still waits
NAK waits the full bound                   4 counted cycles without a timeout
NAK waits the full bound behind a timeout  6 counted cycles with a timeout in the slot
Timeout passes a waiting NAK               A timeout takes the credit after the NAK has waited
=========================================  ===============================================================

With ReplayRule set to 0 the check fails on the first property, after 3,099 states with one thread, so that the search reports a shortest trace. Four timeouts on connection 0 are selected in cycles 1 to 4, and a NAK reaches the head in cycle 5. The four reservations are in P2 to P5, the FIFO is empty and ``rpl_valid`` has never been 1, so the output is not stalled, and the NAK is selected without credit and dropped. Any four events that reserve a credit give the same loss, and four NAKs on distinct connections selected in cycles 2 to 5 are also a trace of the model. The bench case nak_model_trace of section 7 offers it with NAKs.

The replay check leaves out the points below.

- The fence and the isolation sequence. A fenced NAK reserves a credit and pushes nothing, so its credit returns as it leaves P5, no later than a pushed one.
- Received data and ACK headers. They need no replay credit, and a NAK arrives at the head with either state of the alternation in their place.
- The tighter bounds of the specification while ``rpl_ready`` is held at 0 (2 cycles after the first refusal, 4 from an empty FIFO). They lie within the checked bounds but were not checked on their own.
- NAKs and timeouts that issue no request (nothing outstanding, a stale timeout). Every selected NAK or timeout with credit pushes one.
- The reserved slot's counter and indirect accesses, which share the slot. A register access can only take the slot from a timeout.
- Per-connection limits on replay requests. Any connection may hold any number of them.

The figures of the ``make model-eco`` run of this change are given below, with the same tools and options as section 6. The target applies the patches, derives the cache check and the release 3.0 variant by sed of the constants, and fails when the replay or cache check fails or the variant does not lose a NAK. The whole target took 1 min 35 s, compiles included.

========================  ==========  ============  ==========  ======================================
Model                     States      Rules fired   Time        Result
========================  ==========  ============  ==========  ======================================
ctx_pipeline (rule 1)     155,317     1,367,889     19 s        No error, 15 covers hit
ctx_pipeline_cache        455,955     3,163,100     48 s        No error, 15 covers hit
ctx_pipeline_release30    3,099       5,803         below 1 s   NAK lost with the output never stalled
========================  ==========  ============  ==========  ======================================

Larger sizes were tried first and stopped. With the replay events at release 3.0's sizes the run passed 850,000 states in 90 s with its queues still growing. Three connections and two entries passed 4 million states in 280 s, and two connections in two banks with one entry and the fence passed 11 million in 250 s. Without the fence and in one bank it gave the figures above.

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

4.1 Variants
------------

The checkpoint rules of the interface specification and the receive rule of release 1.1 passed on their first run. Five variants of the message model, each set by the constants given and run by ``make model-variants``, break one rule or drop one limit of a check and must fail. Their first counterexamples are given below. Variants 1 to 3 stop at the first error, and the four threads race to it, so their state counts differ from run to run. Variants 4 and 5 explore every state before the liveness proof, so theirs are fixed.

=======  ============================  ==========================================================  ==============================  ================
Variant  Constants                     Rule broken or limit dropped                                First failure                   States explored
=======  ============================  ==========================================================  ==============================  ================
1        Variant = 1                   Fetch frees every entry before the last flagged descriptor  Replay request into a freed     122
                                       also for a checkpoint (C1)                                  entry
2        Variant = 2                   A checkpoint is recorded only at exactly W/2 rounded down   Skip of D or more               48,710
                                       past the replay point (C2)
3        Variant = 3                   No checkpoint, as before the change (S3)                    Skip of D or more               1,116
4        TimerOff = 1, NakRule = 0     Timer-off check with the receive rule of release 1.0        All data acknowledged           3,127
5        TimerOff = 2                  Timer-off check with the data wire out of order             All data acknowledged           208,489
=======  ============================  ==========================================================  ==============================  ================

Variant 1, at W = 2. Message 0 is stamped PSN 14 with replay_point, and message 1 packet 0 is stamped PSN 15 with checkpoint. A NAK of 14 (from a trimmed copy), or the timer before any ACK, issues a request naming message 0 with skip 0. Fetch reads the checkpoint flag first and frees message 0, and then takes the request. Under the specified rule the checkpoint flag keeps the entries from message 0.

Variant 2, at W = 3, with the che    ckpoint 1 past the replay point. PSN 14 (message 0) is the replay point and PSN 15 (message 1 packet 0) the checkpoint. PSN 0 (message 1 packet 1) is stamped, and the ACK of 15 promotes the checkpoint. The descriptor 1 past the new replay point is already stamped, so no checkpoint is recorded. PSN 1 (message 2 packet 0) is stamped and arrives trimmed, and the NAK of 1 issues a request with skip 2 from PSN 15, where D - 1 is 1.

Variant 3, at W = 2. PSNs 14 and 15 are stamped, 14 is received, and 15 arrives trimmed. The NAK of 15 issues a request with skip 1 from PSN 14, where D - 1 is 0.

Variant 4, at W = 3, is the copy of the expected packet trimmed twice. PSNs 14 and 15 are received whole, and the ACK of 15 leaves nothing outstanding. Message 1 packet 1 is stamped PSN 0 as the new replay point and arrives trimmed, so the peer sends a NAK of 0 and sets nak_sent. The NAK issues a request with skip 0, and the replay-start is stamped PSN 0 again. The replayed copy also arrives trimmed, and with nak_sent set the release 1.0 rule sends nothing. PSN 1 (message 2 packet 0) then arrives whole as a gap and sends nothing either. The return path stays empty and no rule can start a replay, so completion is out of reach. Only the second trimmed copy of PSN 0 separates this from a passing run, because under the release 1.1 rule it sends a second NAK of 0. No ACK overtakes a NAK here, as none can in this check, so the trace is not case E2 of the design review. It is case B9 of section 7.

Variant 5, at W = 2, reorders the data wire. In the trace of this change's run, PSN 15 arrives trimmed and sets nak_sent while a replay is under way. The replay sends 14, 15 and PSN 0, and 0 overtakes 15. PSN 0 is taken as a gap with nak_sent set and sends nothing, 15 then arrives whole and clears nak_sent, and 0 is gone with nothing left to request it. This is the way of E1, with the overtaking copy whole instead of trimmed, and shows why the check keeps data in order.

The skip limit fails first in variants 2 and 3 because a request can follow the lost packet at once, while a refusal needs more descriptors. With the receive rule of release 1.0, each of them was also run to the end by hand with errors made non-fatal (Rumur's ``--max-errors``). Variant 2 then failed the refusal bound in 2,064 states and variant 3 in 20,064. Variant 1 also reads freed entries when it sends descriptors, and is asked to keep an entry it has already freed. Those runs also reported deadlocks, which were not analysed.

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
D8    Fetch applies a flag when it reads the descriptor from the transmit     The request and the flags reach fetch on different ports, and both
      output, and takes a replay request before or after it                   orders are explored (variant 1 needs the request to come second)
D9    Fetch frees whole send-queue entries (messages) and keeps the entry     A request from inside a message must find the message's first packet
      that holds the kept descriptor
====  ======================================================================  ====================================================================

The models also show two points of the settled rules. No replay request can be issued while flush is set, because next equals oldest until the replay-start is stamped, so a second request never meets an older replay-start, and the generation compare of rule 2 never decides. It stays as a guard. A timeout that follows a NAK replay finds nothing outstanding and only disarms the timer.

For the checkpoint, the model confirms the statements of the interface specification, section 4.4, at W = 2 and W = 3. The checkpoint always lies exactly D past the replay point, every request has a skip of at most D - 1, and every window-full return leaves at least W - D + 1 packets unacknowledged, with a return at exactly that bound reached. No checkpoint is held when a descriptor becomes a new replay point, so the drop under rule 4 matters only after an indirect write. At W = 2, D is 1 and the replay point equals oldest whenever packets are outstanding, so every skip is 0.

6 Runs
======

The results below were produced by the ``make model`` run of the release 1.1 receive rule (``make model`` runs ``make -f model/model.mk model``) with Rumur 2025.02.02 (Debian package rumur) and ``cc -O2 -mcx16`` (GCC 12.4), on 4 threads of a 15-core machine that other jobs also used, where repeated runs varied by about 10%. The timer-off check is built from ``model/gbn_protocol.m`` with TimerOff set to 1 by sed. The generated C, the verifiers and the logs are in ``build/model/``. The target installs nothing and fails when ``rumur`` is missing or a verifier reports an error.

=======================  ==========  ============  ==========  ======================================
Model                    States      Rules fired   Time        Of which
=======================  ==========  ============  ==========  ======================================
gbn_protocol             4,791,623   36,003,899    135 s       31 s search, 104 s liveness proof
gbn_protocol_timer_off   3,712       9,497         below 1 s
ctx_pipeline             455,955     3,163,100     49 s        search only
=======================  ==========  ============  ==========  ======================================

The whole target took 3 min 29 s, compiles included. ``make model-variants`` builds the five variants of section 4.1 in the same folder and fails when one of them passes. Its run for the release 1.1 rule took 46 s, compiles included, and each variant failed as section 4.1 gives.

The release 1.1 rule sends more NAKs, so the full check grew. The model before the change, built by hand from the previous revision with the same options, gave the figures below.

=========================  ==========  ============  ==========  ======================================
Receive rule               States      Rules fired   Time        Of which
=========================  ==========  ============  ==========  ======================================
Release 1.0 (before)       4,359,087   32,757,181    115 s       29 s search, 86 s liveness proof
Release 1.1 (make model)   4,791,623   36,003,899    135 s       31 s search, 104 s liveness proof
=========================  ==========  ============  ==========  ======================================

Both models were cut down to stay within five minutes. With the checkpoint added at W = 2 and 3 and five packets, the message model with the trimmed bit on the wire and free-running generation, deadline and epoch counts passed 30 million states in 212 s of search and was stopped. Taking the trim as a choice at arrival, forgetting the replay point with nothing outstanding and restarting the generation at 0 when no copy is in flight gave 8,071,366 states in 223 s, 173 s of them in the liveness proof. Restarting the deadline and the epoch in the same way gave the figures above. Before the checkpoint, the message model with a 2-entry transmit output, a 2-bit epoch and a 2-bit deadline explored 34,153,423 states and passed, but its liveness proof, which Rumur runs on one thread, took 932 s in all. The transmit output went to 1 entry and the epoch and deadline to 1 bit each, which gave 4,345,487 states. An earlier run with a 2-entry replay output never dropped a NAK for want of an entry, so that output went to 1 entry first. The pipeline model with a 2-bit counter per connection explored 8,444,864 states in 542 s with three connections. The lag abstraction of D7 and symmetric cache entries brought four connections to 455,955 states. Rumur's liveness proof on that model did not end in 15 minutes, so the stall bound of section 3.4 replaced it.

7 Cases for the testbench
=========================

Each counterexample of section 4 and decision D1 is a test of the bench, in the run named in the Amarante-RCT specification, section 11.1 (B1, B2 and B6 to B8 in tx_replay, B9 with the trimmed headers of rx_window). After each of B6 to B8 the bench's fetch carries out the replay and an ACK of the last PSN, so the connection ends idle. The cases below use connection 5 for the transmit cases, with W = 2 and N = 2, and messages 40 (one packet), 41 (two packets of 1,024 bytes) and 42 (one packet). PSNs start at 0xFFFFFE, so the sequence wraps.

B1, stale window-full return (F1). Connection 5 opened with next = oldest = 0xFFFFFE.

1. Descriptors 40/0 and 41/0 are stamped 0xFFFFFE (replay_point set) and 0xFFFFFF (checkpoint set).
2. Descriptors 41/1024 and 42/0 are offered back to back. 41/1024 is returned window-full and 42/0 flushed.
3. With ``tx_out_ready`` held low, a NAK of 0xFFFFFE arrives. ``rpl_data`` carries sq_index 40, offset 0, skip 0, generation 1.
4. The bench's fetch takes the request, sends 40/0 with replay_start and generation 1, then 41/0, and only then reads the window-full return, which it must ignore.
5. Expected on ``tx_out_data``: 40/0 stamped 0xFFFFFE with replay_point, then 41/0 stamped 0xFFFFFF with checkpoint. A resume of 41/1024 offered ahead of the replay-start is returned flushed.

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

B6, checkpoint flag read ahead of a request (variant 1). TICK = 7 and TIMEOUT = 16 as in B2, so the request comes at least 120 cycles after the stamps. Connection 5 opened with next = oldest = 0xFFFFFE.

1. Descriptors 40/0 and 41/0 are stamped 0xFFFFFE (replay_point set) and 0xFFFFFF (checkpoint set), and no ACK arrives.
2. The timeout issues a request with sq_index 40, offset 0, skip 0 and generation 1.
3. The bench's fetch reads both stamped descriptors before it takes the request, and keeps message 40 by the rule of the interface specification, section 3.5.
4. Expected on ``tx_out_data``: 40/0 with replay_start stamped 0xFFFFFE with replay_point, then 41/0 stamped 0xFFFFFF with checkpoint.

B7, a checkpoint D past a promoted replay point (variant 2). Connection 5 with W = 3, so D = 2, and messages 40 (one packet), 41 and 42 (two packets of 1,024 bytes each), opened with next = oldest = 0xFFFFFE.

1. Descriptors 40/0, 41/0 and 41/1024 are stamped 0xFFFFFE (replay_point set), 0xFFFFFF and 0x000000 (checkpoint set).
2. An ACK of 0xFFFFFF promotes 41/1024.
3. Descriptors 42/0 and 42/1024 are stamped 0x000001 and 0x000002 (checkpoint set), with no window-full return.
4. A NAK of 0x000001 arrives.
5. Expected on ``rpl_data``: sq_index 41, offset 1,024, skip 1, generation 1.

B8, a NAK that promotes the checkpoint (variant 3). As B6 up to step 1, then, with no ACK offered, a NAK of 0xFFFFFF arrives, as the peer sends when 0xFFFFFF reaches it trimmed. Expected on ``rpl_data``: sq_index 41, offset 0, skip 0, generation 1, because the NAK's ACK part promotes the checkpoint before the request is formed.

B9, the copy of the expected packet trimmed twice (variant 4). Connection 4 opened with expected PSN 500 and N = 16, with no other traffic.

1. A trimmed data header PSN 500 gives a NAK of 500 with trimmed set, and sets nak_sent.
2. A data header PSN 501 is a gap and gives nothing.
3. A trimmed data header PSN 500, the replayed copy, gives a second NAK of 500 with trimmed set within 12 cycles. Release 1.0 gives nothing here.
4. A data header PSN 501 gives nothing.
5. A data header PSN 500 with ack_request gives an ACK of 500 and clears nak_sent, and a data header PSN 502 then gives a NAK of 501.

nak_model_trace, a NAK lost with ``rpl_ready`` high (section 3.7). Connections 1 to 5 are opened with PSNs 100 to 103 stamped and not acknowledged, so that a NAK of 101 on each issues a replay. Transmit is idle and no timeout is due. Cycles are counted from the first header offered on ``rx_hdr``.

1. Cycles 0 to 4: NAK headers of 101 on connections 1, 2, 3, 4 and 5 are offered one a cycle, and ``rx_hdr_ready`` stays 1.
2. ``rpl_ready`` is held at 1 throughout. In a second run it is 0 until ``rpl_valid`` rises and 1 from the next cycle, so the neighbour still takes every request within a cycle.
3. Expected on release 3.1: five replay requests on ``rpl_data``, for connections 1 to 5 in that order, each with sq_index and offset of PSN 100 and skip 1, and NAK_DROPPED unchanged. The fifth NAK waits at the head at most 4 counted cycles.
4. Expected on release 3.0: four replay requests, for connections 1 to 4, and NAK_DROPPED counts 1. Connection 5 is replayed only by its timeout.
