..  ----------------------------------------------------------------
..  design_review.rst
..  Plan review findings, fixes and coverage
..  ----------------------------------------------------------------

============================
Amarante-RCT design review
============================

1 Review
========

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Their task was to break it with concrete cases and to report only faults that they could show. A second review of the plan added the cases S1 to S5, a review of the checkpoint change, which lets ACKs move the replay point, added C1 to C4 (section 3), and the review of the change made after release 1.0 added E1 to E3 (section 4). The review of release 2.0, which adds clock gates and spare cells, added G1 to G5 and the minor points M1 to M6 (section 5), and the review of release 3.0, which sizes the outline again for 52% utilization, added D1 to D5 and the minor points N1 to N3 (section 6). The fixes are stated in the Amarante-RCT specification and the Amarante-RCT interface specification. Each row names the bench run, protocol model or check that covers it. The bench runs pass on the RTL of the checkpoint change (run 10).

2 Findings
==========

The findings, their fixes and the runs and checks that cover them are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - VDD_CX returns while connections 512 to 1,023 are still taken. A header for connection 700 misses, reads the power-up contents of bank 2 and decides an ACK from unknown data. A clean cache entry of connection 600 outlives the power cycle and is written back over its cleared row. The timers of 512 to 1,023 keep firing.
     - The fence is judged at P0 and carried with the event, from the rise of ``cx_iso`` until the hardware re-clear of banks 2-3 and timers 512 to 1,023 ends after its fall. Cache entries of those connections are invalidated before the clamps close, and the scanner skips the second timer macro while fenced.
     - bench run isolation, pipeline model with the fence, power-down check
   * - R2
     - high
     - ``rst_n`` falls between edges. ``rx_hdr_ready`` has a synchronous reset and is still 1 at the next edge, so a header is taken at the edge that resets the logic behind it and is lost without a count.
     - Every ready output is gated by its domain's synchronized reset and by the end of the clear.
     - bench runs clk_reset and ring_reset
   * - R3
     - high
     - With an MTU of 1,024 bytes, work requests 40 to 42 are one packet each at PSN 700 to 702, and the retry word is (700, 40, 0). ACK(700) moves the offset to 1,024 inside work request 40, past its end, and a replay resends the wrong bytes and skips work request 41. A reordered ACK behind the oldest PSN counts about 2^24 packets.
     - The retry word is a replay point taken from a stamped transmit descriptor and never derived from the PSN of an ACK. The replay request carries the skip count to the oldest unacknowledged PSN, and send-queue fetch walks forward. The window from the replay point is at most 4,095 packets, and an ACK is applied only inside the outstanding window.
     - go-back-N model with single-packet and multi-packet messages, bench run tx_replay (NAK after a partial ACK across a message boundary, stale ACK)
   * - R4
     - high
     - A timeout issues a replay from PSN 200. ACK(203) then moves the oldest PSN to 204, and the replay-start descriptor that carries the payload of PSN 200 is stamped 204. With a second request outstanding, an older replay-start ends the flush.
     - The next PSN is set back to the oldest when the request is issued, so later ACKs for the abandoned packets fall outside the window. A 2-bit replay generation is echoed by send-queue fetch, and only the current one ends the flush.
     - go-back-N model (timeout racing an ACK, NAK then timeout), bench run tx_replay with both races
   * - R5
     - high
     - A single transmit input register with a registered ready takes a descriptor every second cycle, so a transmit burst runs at 0.5 events per cycle.
     - A transmit input FIFO of 4 entries, as on the receive side.
     - bench run back_to_back, bursts on one connection and on many
   * - R6
     - high
     - The ``cx_iso`` synchronizer is on a scan chain, so in shift the clamp on the chain output of ``rct_cx`` toggles with shift data and a flush pattern reads wrong. A ``clk`` reset with VDD_CX off resets the synchronizer to 0 and opens the clamps onto unknown values.
     - The synchronizer resets to the isolated state, and ``test_mode`` holds the clamps open in ``shift`` by case analysis.
     - scan shift simulation through the chain of ``rct_cx`` (chain 13), power-down check with a ``clk`` reset while isolated, bench run isolation
   * - R7
     - medium
     - A trimmed in-order header sends NAK(500), then PSN 501 arrives as a gap and NAK(500) is sent again. A trimmed header behind a gap sends NAK(503) and breaks the one-NAK rule.
     - Trimmed headers go through the window check and the nak_sent flag like data. Release 1.1 NAKs every trimmed copy of the expected PSN, and this case still gives one NAK (section 4).
     - go-back-N model with trimming, bench run rx_window (trimmed in order, behind a gap, duplicate)
   * - R8
     - medium
     - With 256 consecutive connections in one bank, a connection-ordered transmit sweep sends every miss to one single-port bank, and throughput falls to 0.55 to 0.83 events per cycle.
     - Connection c maps to bank {c[9], c[0]}, row c[8:1].
     - bench run workload with its connection-ordered sweep, 1000 events per 1,000 cycles
   * - R9
     - medium
     - With ``rpl_ready`` held low the replay FIFO fills, a received NAK waits at the head of the header FIFO, and receive stops behind it. With receive and transmit both saturated, register accesses never get a cycle.
     - A received NAK without replay credit is dropped and counted. Timeouts and register accesses share a reserved slot in 16, round-robin.
     - bench run back_pressure with ``rpl_ready`` low under receive traffic and a register access under full load with a bounded wait
   * - R10
     - high
     - Above 24 cache entries the ``clk`` flops in VDD exceed eight chains of 1,000, while the scan ports were fixed at ten.
     - The number of chains follows the flop count, with at most 1,000 flops a chain. The cache size stays between 8 and 32 and is also held to the sustained throughput and to P1 timing.
     - scan shift simulation through all 14 chains, chain length check in the floorplan and scan script (12 chains of at most 959 flops at 32 entries)
   * - R11
     - medium
     - An early macro clock of 60 ps at SS shrinks to about 32 ps at FF, which leaves hold at the macros near zero with LVT bank registers, while the skew allowed at the port registers of ``rct_cx`` is about 30 ps.
     - The advance is set for hold at the fast corner with OCV. The macro outputs of ``rct_cx`` are listed as clocked apart for pin timing, with that reason, and the channels keep room for hold buffers.
     - sign-off hold at FF at both levels (+3.5 ps top, +4.5 ps ``rct_cx``, run 13) and flat timing (+4.2 ps). In ``rct_cx`` the advance was not achieved, and hold into its SRAMs is met by the data wires
   * - R12
     - medium
     - The top's own utilization counts ``rct_cx`` as one 96 x 92 um block and reads about 66% instead of 52%.
     - Utilization is defined flat over both levels and measured by the project's own script. The outline is about 230 x 153 um.
     - floorplan and scan script in CI, 51.3% flat in run 5
   * - R13
     - medium
     - The command of banks 2-3 depends on the tag compare, the read-bank grant, the drain choice and a 16:1 data multiplexer in one cycle, about 720 to 830 ps at SS against an input budget of 750 ps at the partition.
     - The drain entry is chosen a cycle ahead from registered state and cancelled when P1 reads its bank. The input delay at the partition boundary is 1.0 ns.
     - sign-off setup at SS at both levels (+135.6 ps top, +36.5 ps ``rct_cx``, run 13) and flat timing over both levels (+130.8 ps)
   * - S1
     - high
     - A descriptor is returned window-full, ACKs make room, and the descriptors behind it are stamped before it is resent, so PSNs no longer follow send-queue order.
     - A window-full return sets the hold flag. Until the refused descriptor comes back with resume set, others are returned flushed. A replay clears hold.
     - bench run tx_replay, go-back-N model with two descriptors in flight
   * - S2
     - high
     - ACKs never move the replay point, so a replay walks forward over send-queue entries that were acknowledged and may already be reused.
     - Send-queue fetch must keep every entry from the replay point onward. The replay_point flag on the transmit output tells it when a stamp sets the point, and the checkpoint flag when a later ACK may move it there (C1).
     - bench run tx_replay (replay_point flag), bench run stream (checkpoint flag)
   * - S3
     - medium
     - Because ACKs never move the replay point, a loss-free stream is refused every W packets, and a connection can wait without end for room.
     - Fixed by the checkpoint change (section 3). With nothing outstanding, the next packet becomes the replay point, so the connection never hangs. A checkpoint recorded D = W/2 rounded up packets past the replay point becomes the replay point when an ACK reaches it, so a refusal needs at least W - D + 1 unacknowledged packets (2,048 at W = 4,095), and ACKs alone always make room again.
     - bench run tx_replay for the no-hang part, bench run stream (loss-free streams of several W packets, no window-full return below the bound and no timeout)
   * - S4
     - high
     - The asynchronous assertion of a reset reaches registers with synchronous reset and the ready inputs of neighbours that are still running, between clock edges.
     - Reset assertion is synchronized as well as release.
     - bench runs clk_reset and ring_reset, reset check from an all-unknown start
   * - S5
     - high
     - The clear after a reset overlaps the release of banks 2-3, because it starts while the isolation synchronizer still holds its reset value.
     - The clear starts once the isolation synchronizer has settled and clears every powered bank once. The fence is lifted when it ends, before any port is ready.
     - bench runs clk_reset and isolation

3 Review of the checkpoint change
=================================

The checkpoint change lets ACKs move the replay point to a checkpoint recorded from a stamped descriptor, which fixes S3 and keeps R3 fixed. Cases C1 to C4 come from a review of the plan's amendment. The settled change was then reviewed again by reading, from the two specifications alone and by a reader who did not write them, for faults in ordinary operation, at limits, errors and mode changes, and against the budgets. That reading found no fault of high severity and gave V1 to V4. The findings, their fixes and the checks that cover them are given below. The fixes are in the specifications. The bench run stream and the go-back-N model with the checkpoint pass on the changed RTL and plan (run 10 and the Amarante-RCT protocol models, section 6), and the model's variants without the fixes of C1, C2 and S3 fail.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - high
     - The replay point is PSN 0 at send-queue entry 100. The checkpoint, PSN 2,048 at entry 164, is flagged with replay_point, so send-queue fetch reuses entries 100 to 163. PSN 1,500 is lost, and NAK(1,500) leaves the oldest PSN short of the checkpoint, so the replay request sends fetch through reused entries. An ACK event has no output that could announce a promotion instead.
     - The checkpoint has its own flag, bit 82 of the transmit descriptor out, and a new checkpoint is recorded only after the last was promoted or dropped. Fetch keeps every entry from the last flagged descriptor, or from the one before it when the last is a checkpoint.
     - bench run stream (a loss just before an unpromoted checkpoint, then a NAK, with the bench's fetch reusing entries by the flags), go-back-N model with the checkpoint
   * - C2
     - high
     - W = 4,095 and 2,100 packets in flight. At a promotion the descriptor exactly D past the new replay point has already been stamped, so a rule that takes only that descriptor records no checkpoint, and the stream is refused again at the next W. A write of W in mid-stream has the same effect.
     - The checkpoint is the first descriptor stamped D or more past the replay point while none is held, with D = W/2 rounded up. A refusal then needs at least W - D + 1 unacknowledged packets under the conditions stated in the interface specification.
     - bench run stream (descriptors offered while W - D and while W - D + 1 packets are unacknowledged, W = 4,095 and an odd W, W written in mid-stream)
   * - C3
     - high
     - A checkpoint offset stored in 8 KiB units rounds packet 5 of a message at an MTU of 1,024 bytes down to offset 0. A later replay from the promoted point sends the payload of the message's first packets under the PSNs of packets 5 on, and the peer accepts them.
     - The oldest PSN and the replay PSN are stored as 12-bit distances back from the next PSN, which leaves 23 bits for the checkpoint offset in 2-byte units. A point is never rounded, and a descriptor with an odd byte offset is not taken as the checkpoint.
     - bench run stream (replays from a promoted checkpoint inside a multi-packet message at MTU 256 and 1,024, an odd byte offset)
   * - C4
     - medium
     - After ACK(2,046) the oldest PSN is 2,047, while the retry word still names PSN 0, so the retry banks do not hold the position of the oldest unacknowledged packet that the requirements name.
     - The specification states that the retry word holds a position at most D - 1 packets before the oldest unacknowledged packet, reached by the skip count, because the block sees only the positions of stamped descriptors and R3 rules out deriving one from an ACK.
     - specification section 3.3, bench run stream (the skip count after a promotion)

   * - V1
     - medium
     - PSNs 100 to 110 are stamped and 100 is lost. NAK(100) replays them, they are stamped again, and ACK(105) leaves the oldest PSN at 106. A reordered copy of NAK(100) then arrives. Its ACK part is outside the window, yet the rule issued a replay whenever packets were outstanding, so the connection went back to 106, dropped its checkpoint and resent 5 packets. This predates the checkpoint change.
     - A NAK issues a replay only when its PSN lies in the outstanding window or at the next PSN, that is when (next - e) mod 2^24 is at most unacked. The ACK part already forms next - e, so the P4 path gains only the compare.
     - bench run stream (a duplicated NAK after a replay and an ACK issues no request)
   * - V2
     - low
     - The interface specification said that a checkpoint taken late because of an odd byte offset can leave the replay distance above D when promoted. With W unchanged it can't (W = 7, D = 4, checkpoint at 5, promotion leaves at most 2).
     - The text now says that a late checkpoint leaves the replay distance below D, and that only a checkpoint recorded under an earlier W can leave it above.
     - interface specification, section 4.4
   * - V3
     - low
     - The bound was said to hold again from the second promotion after a write of W at the latest. With W lowered from 4,095 to 100 while the replay distance is 3,000, the first promotion leaves it at 952, every descriptor is refused, no checkpoint can be recorded and no second promotion comes.
     - The text now says the bound holds again from the second promotion or the next new replay point, and that a lowered W can need the drain to a new replay point. Room is still made by ACKs alone.
     - interface specification, section 4.4, bench run stream (W lowered in mid-stream)
   * - V4
     - low
     - The number of send-queue entries that fetch must keep was not stated. At W = 5 (D = 3) fetch keeps 6 packets between a promotion and the next checkpoint, more than W.
     - The interface specification states the span: max(W, 2D) packets with even offsets and W unchanged, up to d + W after a write of W or with a late checkpoint.
     - interface specification, section 3.5

The second reading found sound the 192 bits of the word (128 context and 64 retry, the register map's split included), the invariants that the rules and both indirect-write corrections keep, the 12-bit skip count (at most 4,094 with packets outstanding), the ACK window test at unacked 0 and beyond next, the checkpoint placement at W of 0 to 4 and 4,094 to 4,095, a NAK that promotes, timeouts racing ACKs, the fetch keeping rule with flags still in the transmit output buffer, the generation and tag widths, and the clear and isolation. It estimated the one-cycle P4 update at 550 to 750 ps against 1,070 ps at SS (one 24-bit subtraction, a 12-bit compare level, a 12-bit subtraction and the selects). Placed timing is the measure.

4 Review of the change after release 1.0
========================================

Release 1.1 makes every trimmed copy of the expected PSN e send a NAK of e, whatever nak_sent holds, as an engineering change on the routed top database of release 1.0. The rule, its reason and its bound are given in the Amarante-RCT specification, section 3.4. The plan's amendment for the change was reviewed by reading, and that reading found E1 to E3. E1 and E3 are limits of release 1.1 that stay, and E2 is a limit of the model check that the change called for. The row ECO is the change itself, the fault of release 1.0 that it fixes. The change and the findings, with their fixes or the reasons for none and the checks that cover them, are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - ECO
     - high
     - Release 1.0. e arrives trimmed, and its NAK sets nak_sent. The sender replays from its replay point, and the replayed copy of e is trimmed again behind the same congested switch. nak_sent is still set, so no NAK is sent, the packets behind e arrive as gaps and send none, and the connection waits for the retransmit timeout (256 ticks of 1,024 cycles at reset, about 330 us) instead of a NAK round trip.
     - Release 1.1 sends a NAK of e with the trimmed bit for every trimmed copy of e and sets nak_sent. Gaps and duplicates keep their rules, so R7's case still gives one NAK, and nak_sent is still cleared only by e arriving untrimmed. The revision byte of the ID register becomes 0x02.
     - bench case with nak_sent set, then a trimmed header at e, which must give a NAK of e with the trimmed bit within 12 cycles (fails on release 1.0, passes on release 1.1), go-back-N model variant with the rule of release 1.0 (``make model-variants``)
   * - E1
     - high
     - 500 is expected and 501 was the last packet sent. 500 arrives trimmed, and NAK(500) sets nak_sent. In the replay 501 is trimmed as well, and its header overtakes the replayed 500, so it is a gap with nak_sent set and sends nothing. The replayed 500 arrives whole and clears nak_sent, and 501 waits for the retransmit timeout. A model check with reordering and without the timer fails on the new rule as well.
     - None in release 1.1. Recovering the trimmed copy that overtook e needs a context bit, and the 128-bit context and the 64-bit retry word have none spare, so it is left for a revision that may change the context layout. The limit is stated in the specification and the release notes, and the model check without the timer keeps data packets in order.
     - specification section 3.4 and the release notes, go-back-N model with reordering, loss and the timer, which still passes
   * - E2
     - medium
     - Nothing is trimmed or lost. 501 overtakes 500, and NAK(500) sets nak_sent. 500 then arrives and is acknowledged, and ACK(500) overtakes NAK(500) on the return path. The NAK then lies outside the window and issues no replay, and 501 waits with nothing in flight. Without the timer both rules fail this way, so the shortest counterexample of the old rule need not be the double trim.
     - The model check without the timer also keeps ACKs and NAKs in order on the return path and never drops a NAK for want of a replay entry, and the Amarante-RCT protocol models state these limits. The counterexample of the old rule is confirmed to be the copy of e trimmed twice before it becomes a bench case.
     - ``make model-variants``, in which the old rule fails the check without the timer and the new rule passes, the old rule's trace being the copy of e trimmed twice
   * - E3
     - medium
     - Transmit is idle and ``rpl_ready`` high. NAKs for five connections are selected in five cycles. Four take the four replay entries, and the fifth is dropped and counted in NAK_DROPPED, so its sender waits for the timeout although the replay output is not held. The change makes such bursts likelier.
     - None in release 1.1. A replay FIFO as deep as the credit loop (8 entries) adds flops, which the engineering change does not, so it is left for the next revision of the base layout. The limit is stated in the specification.
     - bench figure of NAKs dropped with ``rpl_ready`` high in the workload and stream runs, directed case of NAKs on five connections in five cycles

The reading found sound the rule at d = 0 itself, R7's case with its single NAK, the bound of one NAK for each trimmed copy received, stale NAKs before and after the replay-start, a single replay request in flight for each connection, the replay point and the checkpoint over repeated replays, the one-cycle P4 loop, the credit of the ACK queue, the fence and the re-clear of banks 2-3, and the method of the change, which adds no flop, pin, macro or clock.

5 Review of release 2.0
=======================

Release 2.0 is a new base layout of release 1.1's function, with clock gates in front of most of the top's flops and spare cells at both levels. The gated groups, the registers that are never gated and the power target are given in the Amarante-RCT specification, section 5.7, and the spare cells in section 7.6. The plan's amendment was reviewed by reading, against the RTL and flow scripts of release 1.1, and that reading found G1 to G5, all of high severity. The findings, their fixes and the checks that cover them are given below. Every covering check passed on release 2.0's RTL and final layout, and each own check failed on its bad input (run 23).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G1
     - high
     - Each cache entry was to have one gate on its write enable. Header A for connection 5 misses in P1 and is allocated entry 3, whose gate opens only at A's P4 write, so the tag is not stored at allocation. Header B for connection 5, with the next PSN, misses again, reads the bank before A's write-through and sends a false NAK. With the valid and dirty bits in the group, P5's clear of dirty and the isolation drop are lost. Entries then never become replaceable and the pipeline stops after 32 connections, and after a power-up a header for the closed connection 600 hits a stale open context.
     - Each entry has two groups, its tag on its allocation in P1 and its data on the P4 write decode. The 64 valid and dirty bits stay ungated. A group is gated only where exactly one enable writes all its registers.
     - release 1.1's bench, unchanged, on the gated RTL and on the netlists (bench runs back_to_back and workload among its twelve), own directed test on the RTL and the final netlist: isolation of banks 2-3, power-up, then a header to a connection of 512 or above before firmware opens it, which must be dropped and counted as for a closed connection (``make check-power-up-cache`` and its netlist run, failing on the bad input ``cache_flags_gated``)
   * - G2
     - high
     - The clock tree script hangs each SRAM clock on the leaf that clocks the registers feeding the macro, and climbs only through buffers. With the timer command registers gated (16 and 10 flops on one enable), both clock pins of each timer macro land on a gated net. The 256-cycle clear after a reset then clocks no timer word, and a connection that goes idle after a loss never times out. RTL simulation can't show it, because the macro clocks are joined to the tree only in the layout.
     - Registers that drive an SRAM macro's inputs are never gated, so every macro clock pin stays on a free-running net. The clock check fails when an SRAM clock pin has a clock gate in its fan-in.
     - clock check (``make check-clock``), seen failing once on a database with a gated macro clock (``sram_clock_gated``), release 1.1's bench on the routed netlist with its timer runs
   * - G3
     - high
     - A reset term added to every gate's enable reloads the read data held for the ring crossing. A ring read of RX_APPLIED (1,234) has ``core_ack`` high when ``rst_n`` falls 8 ns later. The held data and status reload to 0 and done, and the ring side copies a wrong value marked done. Release 1.1 returns 1,234 or status not ready.
     - Only a gate whose group holds synchronously reset flops gets the domain's synchronized reset in its enable. Data held for a clock-domain crossing, the ring endpoint's request and response fields, is never gated.
     - own directed test on the RTL and the final netlist: ``rst_n`` falls 10 ns after a ring read response, and the ring side must receive the value read or status not ready (``make check-ring-reset`` and its netlist run, failing on the bad input ``ring_response_gated``)
   * - G4
     - high
     - The port delays of the hand-off constraints include the mean clock arrival at the port registers (259.7 ps at SS and 165.4 ps at FF in release 1.1), and the integration notes give it. Gating the header FIFO, the replay FIFO and the register set moves that arrival by a gate's delay, about 35 to 50 ps at SS, or leaves gated port registers late when the tree is not balanced. A chip built to release 1.1's numbers then loses that margin at every port.
     - The first and last register at each port are never gated, and the tree is balanced across gated and free sinks. The arrival at the port registers is a target of the clock tree and stays within 10 ps of release 1.1's at SS and FF, so the port delays of the hand-off constraints stand.
     - clock check (``make check-clock``), which fails when the port-register arrival moves by more than 10 ps at SS or FF, seen failing once on a database with the port registers' clock delayed (``port_clock_late``), the clock tree figures before and after, the sign-off command's port skew check
   * - G5
     - high
     - Spare scan flops with tied inputs are on no chain, so the project's floorplan and scan check, which fails on a scan flop that is on no chain, fails in CI on every landing after the spares go in.
     - Spare flops are plain flops without scan, because a metal-only fix can't restitch a chain. The project's scan, structure and endpoint checks list the spares by name with that reason.
     - floorplan and scan check on the layout with spares (``make check-floorplan``, in CI at global placement), which names the spare flops

The reading also gave the minor points below. M1 to M5 are taken into the plan, and M6 was not taken, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - M1
     - low
     - The E3 fix, a replay FIFO as deep as the credit loop, was left for the next base layout, which release 2.0 is. With it, five NAKs in five cycles with ``rpl_ready`` high give five replays, while release 1.1's bench expects four and the fifth dropped and counted in NAK_DROPPED, so release 2.0 would fail the bench that judges it.
     - E3 stays a stated limit of release 2.0. The fix changes what the bench's case expects and is left for a functional revision.
     - release 1.1's bench, unchanged, with its NAK burst case, on the RTL and the netlists
   * - M2
     - low
     - A revision byte held in ordinary logic is folded by synthesis into the read multiplexer. A later metal-only fix that changes the function then has no cell to rewire for the revision, and firmware can't tell the fixed layout from the one before.
     - ID keeps 0x52435402, because nothing that firmware or the peer sees changes. Its revision byte is driven by eight tie cells that the flow keeps.
     - bench run registers, in which ID reads 0x52435402, on the RTL and the netlists, the eight tie cells by name in the final netlist
   * - M3
     - low
     - A group of reset flops whose gate lacks the reset term is not clocked in reset and stays unknown. The four-state reset check judged only control outputs, so such a group passes it unless its value reaches a control output during the check, which WINDOW does only once a descriptor is stamped.
     - The four-state reset check requires every synchronously reset flop to be known after reset.
     - four-state reset check, extended to every synchronously reset flop
   * - M4
     - low
     - The plan gave one flop count for the top. About 400 of its 11,924 flops are on ``ring_clk``, which has no gate, so a share of gated flops taken over the whole count mixes the two clocks.
     - The count is split by clock, about 11,500 on ``clk`` and 400 on ``ring_clk``.
     - specification sections 5.7 and 9, chain lengths of the scan shift simulation
   * - M5
     - low
     - Spares at 1% of each level's cells give ``rct_cx``, with 821 cells after synthesis, eight spares over its two tiles, too few for one of each kind near every part of the partition.
     - ``rct_cx`` gets at least 32 spares.
     - floorplan and scan check on the layout with spares
   * - M6
     - low
     - A release rebuilt in a folder of its own under ``build/`` was thought to fail the sign-off command's lock check.
     - Not taken. There the lock check has no locked copy to compare with and reports N/A, and the limits committed with the release judge it.
     - ``make old-releases``, which requires SIGNOFF PASS for ``rct_cx``, release 1.0's top and the engineering change of release 1.1

6 Review of release 3.0
=======================

Release 3.0 puts release 2.0's design on the outline that 52% utilization at placement gives for it, 234.09 x 156.06 um, with release 2.0's RTL. The outline, the PLL corner, the placement, the pins and the bump map are given in the Amarante-RCT specification, sections 7, 8.2 and 10.1, and the split and the skew target in section 5.7. The plan's amendment was reviewed by reading. The reading recomputed the outline, the keep-out, the utilization at the three outlines, the die bounds, the pin spacing and the VDD_CX bump sites and found them consistent, and it found D1 to D5. The findings, their fixes and the checks that cover them are given below. The covering checks run on release 3.0's layout, and the run records give their results.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D1
     - high
     - Run 23's table of runs gives the top 7,891 um2 of standard cells. With the macros (9,270 um2) that is already 17,161 um2, more than the 16,797 um2 that 48.3% of 34,750 um2 gives. The table's figure is that of the final database, after the clock tree and repair. An outline sized from it and the partition's final 355 um2 for 52% would be 238.95 x 159.30 um, outside the locked die area, and on 234.09 x 156.06 um the same figures read 54.4%, which fails a check at 53.0%.
     - Utilization is the figure that the floorplan check measures after detailed placement, flat over both levels. Release 2.0 used 16,797 um2 there (run 23), which gives 52.2% on 234.09 x 156.06 um. Every area figure names its stage, and the final figure is reported beside the placed one.
     - floorplan check at placement, which fails outside 51.0 to 53.0% (``make check-floorplan``, which fails on its bad input ``outline_wide``), the placed and final figures in the run records
   * - D2
     - medium
     - The PLL corner shrinks with the die from 60.75 x 54.0 um to 58.52 x 52.02 um. A PLL drawn for release 2.0's corner would keep only 2.77 um of halo on its west side and 3.02 um on its north side.
     - Not changed in the block. The requirements define the corner as a quarter of the width by a third of the height with a 5 um halo, so it follows the outline. The integration notes give the new corner, which the chip's PLL must fit.
     - floorplan check of the keep-out (no cell, M1 to M7 blocked, no row, no south pin under it), integration notes, section 3
   * - D3
     - medium
     - The skew target of 35 ps on ``clk`` at SS needs the 192 flops of each cache entry's data split between several gates, which release 2.0's RTL does not hold, while the plan kept that RTL unchanged. In run 23 the gated registers alone spread over 37.3 ps at SS, and the registers of one data group over up to 19.5 ps.
     - The split was the one RTL change allowed, with run 23's skew as its reason, and was made and measured (commit ``802eeaa``): four ``rct_clock_gate`` instances for each entry's data, each over a fixed slice of 48 bits and placed at the centroid of its slice. A slice's flops still spread over the cache, the registers spread over 41.7 ps on global routes against 36.9 ps without the split (runs 27 and 28), and the 128 gates and their trees crowded the cache. The split was taken out again. The tree instead balances its leaf drivers on global routes (specification, section 5.7).
     - release 1.1's bench, unchanged, on the RTL and the netlists, four-state reset check, equivalence, clock figures at SS and FF (``make check-clock``, which fails on its bad input ``clock_leaf_late``)
   * - D4
     - medium
     - The requirements fix the outline at RTL freeze, yet the plan chose it from a placement made after release 2.0's freeze.
     - Release 3.0 has an RTL freeze of its own, release 2.0's RTL once the split was taken out, and the outline is fixed at it from run 23's placed area. Before the first placement the locked die area holds the die between 36,279 and 36,786 um2, which admits only the 3:2 outlines of 288 to 290 steps of 0.81 x 0.54 um.
     - the sign-off command's locked die area goal, floorplan check
   * - D5
     - medium
     - The plan applied the split of 2.0% at the top and 0.4% in ``rct_cx`` to the drop at 1.25 times the workload's power, while the locked limits apply it at the workload's power, where the sign-off command judges it. Read the plan's way, the top's share is 1.6% at the workload's power. Release 2.0's VSS drop at the top, 1.519% (run 23), leaves 0.08 point under that, so a slightly higher drop on the smaller die would fail the plan while it meets the locked limit.
     - The split stands at the workload's power, 2.0% and 0.4%, the locked limits, which is 2.5% and 0.5% at 1.25 times that power and 3% in all, as the requirements set.
     - the sign-off command's IR check of each level, the IR results of both rails at 1.25 times

Every covering check above ran on release 3.0's layout and passed (runs 36 and 38), and each of the project's own checks among them failed on its bad input on that layout. The split of D3 was measured and taken out again (runs 25 to 28).

The reading also gave the minor points below, which are taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - N1
     - low
     - The plan places the top's spare cells again with a new list. Read for both levels, it would also place the 32 spares of ``rct_cx`` again, and the partition's views and spare list would no longer be those of release 2.0 that an engineering change of the partition starts from.
     - ``rct_cx`` keeps its layout, its 32 spare cells and their list with its views. Only the top's spares, about 1% of its cells, are placed again and listed anew.
     - floorplan and scan check at both levels, which names the spare flops (``make check-floorplan``), abstract pin check of ``rct_cx``
   * - N2
     - low
     - Re-centred on the smaller die, the bump grid puts the VSS bump B30 at x 167.045, 3.52 um west of the halo at x 170.57, so its 10 um footprint reaches 1.48 um into the halo, where release 2.0's ended 0.75 um short of it. The halo forbids cells and routing on M1 to M7.
     - The bump stays, because its pin is made only of the M9 straps under its footprint, which the halo allows, and no pad metal is drawn. A site whose footprint reaches the keep-out itself takes no bump (B40), so none stands over the PLL corner. The specification states the rule in section 8.2.
     - floorplan check of the bump sites against the keep-out and the partition (``make check-floorplan``), the keep-out checks for cells and M1 to M7
   * - N3
     - low
     - Release 2.0's timers stand 13 periods of 10.8 um east of their offset, with the pair's east edge at x 168.50. On the new outline that leaves 2.07 um to the PLL halo at x 170.57.
     - Both places are chosen again. The timers keep their offset to the tracks and straps and stand the most whole periods east that leave at least 8 um to the halo, which is 12 periods, with the west timer at x 130.98 and the pair's east edge 12.87 um from the halo.
     - floorplan check of the timer pair, routing and DRC of release 3.0 in its run records

7 Review of release 3.1
=======================

Release 3.1 fixes limit E3 as a metal-only engineering change on release 3.0's routed top. The rule, its bound and the change are given in the Amarante-RCT specification, sections 3.5 and 7.7. The amendment was reviewed by reading, which worked the cases below through the credit loop of section 2.4 and the spare cells of section 7.6. The findings, their fixes and the checks that cover them are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - M1
     - high
     - Five NAKs in five cycles with transmit idle. When the fifth is selected, the first four hold the credits in P1 to P4, the FIFO is empty and ``rpl_valid`` is 0. A send-queue fetch that raises ``rpl_ready`` only after it sees ``rpl_valid``, as valid/ready allows, holds it at 0 then, so a rule keyed on the registered ``rpl_ready`` drops the fifth NAK as release 3.0 does. A one-cycle refusal during a wait drops it too.
     - A NAK is dropped only when the replay output is stalled, that is when ``rpl_valid`` was 1 and ``rpl_ready`` 0 in each of the two previous cycles, as registered. Otherwise it waits.
     - bench cases nak_wait_burst, nak_ready_late, nak_refuse_once and nak_ready_low of the patched bench, each also run on release 3.0
   * - M2
     - high
     - A spare flop clocked from the nearest leaf may sit behind the replay FIFO's entry gate. With the FIFO full and ``rpl_ready`` then held at 0 the gate stays off, the flop keeps its 1, and every NAK waits for as long as ``rpl_ready`` stays 0. On any leaf the new register is a port register, whose arrival the hand-off constraints state.
     - The stall registers are clocked from an ungated leaf net of ``clk`` that already clocks port registers, with their arrival within 10 ps of the stated port-register arrival at SS and FF. The clock check's rule of no clock gate in the fan-in covers them.
     - clock check on the change's database (``make check-clock-eco``), the frozen table's clock tree with the two new sinks excepted
   * - M3
     - high
     - The go-back-N model has one connection, and at most one replay request per connection is in flight, so its FIFO never holds two entries and release 3.0's rule loses nothing there. The failing trace that the plan promised can't exist in that model.
     - The pipeline model takes the rule, with two connections, the replay credit count, a FIFO smaller than its loop and ``rpl_ready`` free. It checks that no NAK is lost against a neighbour that takes every offered request, the wait bound and deadlock. A variant with release 3.0's rule must lose a NAK, and its trace is a bench case.
     - ``make model-eco``: the patched pipeline model passing and its release 3.0 variant failing, with the trace as the bench case nak_model_trace
   * - M4
     - high
     - A run of received NAKs on distinct connections, one a cycle with ``rpl_ready`` at 1. Four credits over an eight-cycle loop admit about one every two cycles (16 in 28 cycles), where release 3.0 takes one a cycle and drops every other one.
     - Not removable in metal, because the loop admits four replay events in about eight cycles in every release, and the waiting rule only trades drops for back-pressure. The specification states the rate as the limit of release 3.1, and the full fix, a FIFO as deep as the loop, is left for a new base layout.
     - bench case nak_run (``FIGURE nak_run_events_per_kcycle``), the limit in the specification, section 3.5, and the release notes
   * - M5
     - medium
     - The patched RTL's register would take the synchronous reset that every register of the design has, while a spare flop has none, so with reset asserted and ``rpl_ready`` at 1 their next states differ and equivalence fails.
     - The stall registers are written without reset in the patch, with the reason, and hold a known value two cycles after the clock runs.
     - equivalence of the change's netlist with the resynthesized patched RTL and with the patched RTL in the change's sign-off, four-state reset check on the change's netlist

The reading also took two minor points into the plan. A fenced NAK, which is dropped anyway, may be kept out of the wait where the spare cells allow it, and the specification states that it waits. The ID register is named as the second register that changes, besides the two stall registers.

8 Review of release 4.0
=======================

Release 4.0 is the 1 GHz speed grade of release 3.1 on release 3.0's footprint, with new locked limits for both levels and release 3.1's testbench locked as its testbench. Its budgets and targets are given in the Amarante-RCT specification, section 10.4. The amendment and the proposed limits were reviewed by reading. The reading found sound the 800 MHz argument, the IR estimate at 1 GHz (VSS at the top about 1.83% against 2.0%), the port budgets at 0.8 times release 3.1's, the units of the energy formula, the testbench at 1.0 ns (no ``ring_clk`` edge meets a ``clk`` edge) and the ring clock ratio going from 8 to 10. The findings, their fixes and the checks that cover them are given below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S1
     - high
     - The testbench counts cycles. With ``rpl_ready`` held at 0, five NAKs taken at edges 0 to 4: the first is selected at edge 1 and pushed at edge 7, refusals at edges 7 and 8 stall the output, and the fifth is selected at edge 9 after a wait of 4, the testbench's exact bound. A split of P3 or a replay output register pushes at edge 8 and stalls at edge 10, a wait of 5, and the case fails. A fifth replay entry removes the wait but changes the requests and drops that the case expects. Any stage between the header's take and ``ack_valid`` adds one to every wait that the testbench derives from the ACK.
     - Release 4.0 is release 3.1 cycle for cycle at the ports: no stage and no entry on any path that the testbench counts (selection 1 cycle after the take, push 6 and ACK 8 cycles after selection, four replay entries). Logic may move between existing stages. The split of P3 and the output register are dropped from the plan.
     - the locked testbench on the RTL and the netlists, with release 3.1's cycle counts; the pipeline model for any change to what the pipeline reads, forwards or reserves
   * - S2
     - high
     - With the pins and the outline fixed, growth has two ceilings. The twelve core chains hold about 11,530 ``clk`` flops, about 470 below 1,000 a chain, and 52.1% at placement leaves about 290 um2 of cells below 53.0%. A new stage of 491 flops would pass neither.
     - The specification states both budgets (section 10.4). ``CACHE_ENTRIES`` may be lowered within the accepted 8 to 32 if the victim and lookup paths can't close at 32 entries, with those paths as the reason and the cell count restated against the estimate.
     - floorplan check at placement (51.0 to 53.0%), scan rules (at most 1,000 flops a chain)
   * - S3
     - medium
     - The plan stated only the port-register arrival. The last new layout moved it from 269.6 to 246.6 ps at SS and from 163.5 to 150.6 ps at FF. A chip whose tree was built for release 3.1's arrival would give the 448 ps input budget about 23 ps less at SS and lose about 13 ps of hold at FF, so the swap would need a change to the chip's clock tree.
     - The port registers' arrival is held within 10 ps of release 3.1's 246.7 ps at SS and 150.6 ps at FF, as release 2.0 held its own.
     - the clock check against those figures, with a bad input that moves the arrival
   * - S4
     - medium
     - The proposed energy bound of 66.9 nJ admits a layout at 65 nJ, 10.4 mW at 800 MHz, which fails release 3.1's locked 10.10 mW.
     - The bound is release 3.1's expressed as energy, 10.10 mW over 6,250 ns, 63.1 nJ.
     - the locked goal ``cell_energy_nj`` of at most 63.1 nJ

The reading also took minor points into the plan and the limits. The locked limits bind the ready ports (``rx_hdr_ready``, ``ack_ready``, ``rpl_ready``) ahead of the patterns of their interfaces, since the first match binds. The die area is held to release 3.0's outline alone. The figure of nak_run, 585 NAKs per 1,000 cycles counted from its ninth NAK, is a locked goal. The integration notes give TICK = 1,279 for release 3.1's tick in microseconds. The setup margins of +20 ps and of +75 ps on SRAM paths stay the project's own targets, measured by its flat timing script.
