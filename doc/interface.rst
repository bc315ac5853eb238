..  ----------------------------------------------------------------
..  interface.rst
..  Ports, descriptors, registers and their outcomes
..  ----------------------------------------------------------------

=====================================
Amarante-RCT interface specification
=====================================

1 Overview
==========

Amarante-RCT keeps the sequence state of 1,024 reliable connections for one port of the NIC. It takes received headers from the receive parser and transmit descriptors from send-queue fetch, and it returns stamped transmit descriptors, ACK/NAK descriptors for the peer and go-back-N replay requests for send-queue fetch. Every event is a read-modify-write of one connection context, and events are applied one at a time in the order in which the block selects them. Firmware reaches the block over an 8-bit register ring.

This document states what is seen at the ports and registers of release 4.0, and of releases 1.1 to 3.1 where they differ. Releases 2.0 and 3.0 are new layouts of release 1.1's function, and they change nothing stated here. Their ports, descriptor formats, registers and outcomes are those of release 1.1, and their ID register also reads 0x52435402. Release 3.1 differs from them only in when a received NAK without a replay entry is selected (section 4.2) and in the value of the ID register, 0x52435403. Release 4.0 is release 3.1 with ``clk`` at 1 GHz, cycle for cycle at the ports, and its ID register also reads 0x52435403. Every number that a testbench needs is given here once. Times are in cycles of ``clk`` unless a clock is named. Release 1.0 differs only in the outcome of a trimmed header at the expected PSN (section 4.3) and in the value of the ID register (section 5.4).

2 Ports
=======

2.1 Port list
-------------

Every data interface is a valid/ready pair. A transfer takes place on a rising edge of ``clk`` at which both valid and ready are 1. The ports are listed below.

====================  =====  =========  ==================================================
Port                  Dir    Width      Function
====================  =====  =========  ==================================================
``clk``               in     1          Core clock, 1 GHz (800 MHz to release 3.1)
``rst_n``             in     1          Reset of the ``clk`` domain, active low
``rx_hdr_valid``      in     1          Received header offered
``rx_hdr_ready``      out    1          Received header taken
``rx_hdr_data``       in     128        Received header descriptor (section 3.1)
``tx_in_valid``       in     1          Transmit descriptor offered
``tx_in_ready``       out    1          Transmit descriptor taken
``tx_in_data``        in     128        Transmit descriptor from send-queue fetch (section 3.2)
``tx_out_valid``      out    1          Stamped or returned descriptor offered
``tx_out_ready``      in     1          Stamped or returned descriptor taken
``tx_out_data``       out    128        Stamped or returned descriptor (section 3.3)
``ack_valid``         out    1          ACK/NAK descriptor offered
``ack_ready``         in     1          ACK/NAK descriptor taken
``ack_data``          out    64         ACK/NAK descriptor (section 3.4)
``rpl_valid``         out    1          Replay request offered
``rpl_ready``         in     1          Replay request taken
``rpl_data``          out    64         Replay request (section 3.5)
``ring_clk``          in     1          Register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``        in     1          Reset of the ``ring_clk`` domain, active low
``ring_in_valid``     in     1          Ring byte from the previous node
``ring_in_data``      in     8          Ring byte from the previous node
``ring_out_valid``    out    1          Ring byte to the next node
``ring_out_data``     out    8          Ring byte to the next node
``cx_iso``            in     1          Isolation request for banks 2-3, asynchronous
``cx_iso_ack``        out    1          Banks 2-3 isolated, or their re-clear not yet finished
``scan_en``           in     1          Scan shift enable
``test_mode``         in     1          Test mode, 1 in scan shift
``scan_in``           in     14         Scan chain inputs
``scan_out``          out    14         Scan chain outputs
====================  =====  =========  ==================================================

2.2 Handshake rules
-------------------

A valid output, once asserted, stays asserted with its data unchanged until it is taken, except through a reset of its clock domain. A ready output may rise and fall in any cycle. The block never takes a transfer while the logic behind the port is in reset or while its clear runs (section 6), so every ready output is 0 from the edge at which the synchronized reset is first asserted until the clear that follows it has ended. Data inputs are ignored while their valid is 0. A source may lower valid, or change its data, before the transfer. The ring ports have no ready; the ring is described in section 5.

3 Descriptor formats
====================

Bit numbers are those of the port. A field marked ignored is not read by the block. A reserved output field is 0.

3.1 Received header
-------------------

The receive parser presents one header a transfer on ``rx_hdr_data``. Its fields are given below.

=========  ===========  ==============================================================
Bits       Field        Meaning
=========  ===========  ==============================================================
[1:0]      kind         0 data, 1 ACK, 2 NAK, 3 reserved (dropped and counted)
[2]        trimmed      The payload was cut by a congested switch (data only)
[3]        ack_request  The sender asks for an ACK at once (data only)
[13:4]     connection   Connection number, 0 to 1,023
[37:14]    psn          Data: the packet's PSN. ACK: the PSN acknowledged. NAK: the peer's expected PSN
[127:38]   ignored      Other header fields of the parser
=========  ===========  ==============================================================

3.2 Transmit descriptor in
--------------------------

Send-queue fetch presents one packet a transfer on ``tx_in_data``. Its fields are given below.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
[0]        replay_start  First descriptor sent after a replay request
[2:1]      generation    Replay generation echoed from the request (with replay_start)
[3]        resume        Resent after a window-full return (section 4.4)
[13:4]     connection    Connection number
[29:14]    sq_index      Send-queue index of the packet's work request
[53:30]    byte_offset   Byte offset of the packet in its work request
[82:54]    ignored       Overwritten on output
[127:83]   payload_info  Carried unchanged to the output
=========  ============  =============================================================

3.3 Transmit descriptor out
---------------------------

Every transmit descriptor taken comes out once on ``tx_out_data``, in the order in which the descriptors were taken, either stamped with a PSN or returned with a status. Its fields are given below.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
[53:0]     as input      Bits [53:0] of the input descriptor
[77:54]    psn           The stamped PSN when status is 0, else 0
[80:78]    status        0 sent, 1 window-full, 2 flushed, 3 closed, 4 unavailable
[81]       replay_point  The descriptor became the connection's replay point (status 0 only)
[82]       checkpoint    The descriptor became the connection's checkpoint (status 0 only, never with replay_point)
[127:83]   payload_info  Bits [127:83] of the input descriptor
=========  ============  =============================================================

Bit 82 is the lowest bit of the former payload_info. It is the one bit that can be taken for the checkpoint flag, because every bit below it carries a field of the stamped descriptor, while the block never reads payload_info and send-queue fetch needs only 4 bits of it (section 4.4). payload_info is therefore bits [127:83], and bit 82 of an input descriptor is ignored.

3.4 ACK/NAK descriptor
----------------------

The block sends one ACK or NAK for the peer a transfer on ``ack_data``. Its fields are given below.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
[0]        nak           0 ACK, 1 NAK
[1]        trimmed       NAK caused by a trimmed header that arrived in order
[2]        duplicate     ACK sent at once for a duplicate
[12:3]     connection    Connection number
[36:13]    psn           ACK: the last PSN received in order (expected - 1). NAK: the expected PSN
[63:37]    reserved      0
=========  ============  =============================================================

3.5 Replay request
------------------

A replay request tells send-queue fetch to resend a connection from its replay point. Its fields are given below.

=========  ============  =============================================================
Bits       Field         Meaning
=========  ============  =============================================================
[9:0]      connection    Connection number
[25:10]    sq_index      Send-queue index of the replay point
[49:26]    byte_offset   Byte offset of the replay point
[61:50]    skip          Packets from the replay point to the oldest unacknowledged PSN
[63:62]    generation    Generation that the replay-start descriptor must echo
=========  ============  =============================================================

Send-queue fetch resumes at the replay point, skips ``skip`` packets, and sends the next descriptor with replay_start set and this generation. It must keep every send-queue entry from the replay point onward.

An ACK can make the checkpoint the replay point (section 4.4), and no output reports it, because an ACK event has no output of its own. Send-queue fetch therefore keeps entries by the flags of section 3.3. A flagged descriptor is one stamped with replay_point or checkpoint set, and the rule below uses the last flagged descriptor of the connection seen on ``tx_out_data``.

==============================  ================================================================
Last flagged descriptor         Send-queue fetch keeps every entry from
==============================  ================================================================
replay_point set                That descriptor
checkpoint set                  The flagged descriptor before it
==============================  ================================================================

Entries before that one may be reused. The replay point is always the last flagged descriptor stamped, or the one before it when the last carries checkpoint. This holds because a new checkpoint is recorded only after the last one was promoted or dropped, and a checkpoint dropped by a replay request or a new replay point is always followed by a descriptor with replay_point before the next checkpoint is recorded. A replay request can pass flagged descriptors still waiting in the transmit output buffer, which only delays the reuse of entries. With even byte offsets and W unchanged, at most max(W, 2D) packets lie from the kept descriptor to the newest one stamped (W + 1 at an odd W, between a promotion and the next checkpoint). After a write of W, or with a checkpoint taken late, the span can reach d + W, where d is the distance of the checkpoint from its replay point. Send-queue fetch must keep that many entries of a connection. A replay point or checkpoint written through the indirect access carries no flag, so firmware that writes one for a connection with packets outstanding must set up send-queue fetch to match.

4 Event processing
==================

4.1 Connection context
----------------------

Each connection has a 128-bit context and a 64-bit retry word. Firmware reads and writes both through the indirect access of section 5.4, which is the only way to open a connection. The clear of section 6 writes every bit to 0, which is the closed state with no packet outstanding and no checkpoint held. The layout is given below.

=============  ===================  ===============================================================
Bits           Field                Meaning
=============  ===================  ===============================================================
ctx[23:0]      expected             Next PSN expected from the peer
ctx[47:24]     next                 PSN of the next packet to be stamped
ctx[59:48]     unacked              Packets outstanding, (next - oldest) mod 2^24
ctx[60]        open                 Connection open
ctx[61]        nak_sent             A NAK was sent for the current expected PSN, so a gap sends no further NAK
ctx[65:62]     count                In-order packets received since the last ACK
ctx[66]        armed                Retransmit timer armed
ctx[81:67]     deadline             Copy of the armed timer's deadline, in ticks
ctx[84:82]     retries              Timeout replays since the last ACK progress, saturating at 7
ctx[86:85]     generation           Current replay generation
ctx[87]        flush                Waiting for a replay-start of the current generation
ctx[88]        hold                 A descriptor was returned window-full and not yet resent
ctx[104:89]    checkpoint_sq_index  Send-queue index of the checkpoint
ctx[127:105]   checkpoint_offset    Byte offset of the checkpoint in 2-byte units
rpt[11:0]      replay_distance      (next - replay PSN) mod 2^24
rpt[23:12]     checkpoint_distance  (next - checkpoint PSN) mod 2^24, or 0 when no checkpoint is held
rpt[39:24]     sq_index             Send-queue index of the replay point
rpt[63:40]     byte_offset          Byte offset of the replay point
=============  ===================  ===============================================================

The rules of this section are stated with the three PSNs below, which are derived from the stored fields. All PSN arithmetic is modulo 2^24.

================  ==================================  ======================================
PSN               Value                               Meaning
================  ==================================  ======================================
oldest            next - unacked                      Oldest unacknowledged PSN
replay PSN        next - replay_distance              PSN of the replay point
checkpoint PSN    next - checkpoint_distance          PSN of the checkpoint, when one is held
================  ==================================  ======================================

Packets are outstanding when unacked is not 0, and a checkpoint is held when checkpoint_distance is not 0. The block keeps unacked at most replay_distance, and checkpoint_distance below unacked while a checkpoint is held. The replay point therefore never lies after oldest, and a held checkpoint always lies after it. The three distances are at most 4,095 and never wrap (section 4.5), so PSN wrap needs no special case. checkpoint_sq_index and checkpoint_offset are written only when a checkpoint is recorded and by an indirect write, and they keep their values when the checkpoint is promoted or dropped.

An indirect write stores the word as written, with the two corrections below, so that the relations above hold for every stored word.

- An unacked greater than the written replay_distance is stored as replay_distance. oldest then moves back to the replay point, and a replay resends from there.
- A checkpoint_distance that is not below the unacked value stored is stored as 0, which drops the checkpoint.

Distances larger than W are stored unchanged, and the connection then behaves as after a write of WINDOW that lowered W (section 4.4). A word read through the indirect access and written back unchanged is stored unchanged.

4.2 Event order and fencing
---------------------------

An event is a received header, a transmit descriptor, a timeout or an indirect access. Events are applied one at a time, in selection order, and an event on a connection sees the result of every event selected before it. Events that are selected are never lost or reordered.

When a received header and a transmit descriptor are both waiting, the block alternates between the two. One selection slot in 16 is reserved for timeouts and indirect accesses, which share it round-robin, and the slot goes to the other events when neither is waiting. The order in which a received header and a transmit descriptor that wait together are applied is therefore free, and a user that needs an order must not offer them together.

An event is selected only when its output has room: a received data header needs an entry of the ACK queue, a transmit descriptor an entry of the transmit output buffer, and a timeout an entry of the replay FIFO. An output has room when it holds an entry that is neither filled nor reserved by an event already selected. The ACK queue holds 128 descriptors in all, the transmit output buffer 8, the replay FIFO 4 and the expiry queue of the timers 8. A timeout without room waits. A received NAK without a replay entry is handled as given below. The replay output is stalled when ``rpl_valid`` was 1 and ``rpl_ready`` 0 in each of the two previous cycles.

============  =========================================  ==============================================================
Release       Replay output not stalled                  Replay output stalled
============  =========================================  ==============================================================
1.1 to 3.0    Selected, dropped whole and counted        Selected, dropped whole and counted (``NAK_DROPPED``)
3.1 and 4.0   Waits at the head of the receive FIFO      Selected, dropped whole and counted (``NAK_DROPPED``)
============  =========================================  ==============================================================

From release 3.1 a waiting NAK is selected once a replay entry is free. While it waits, the headers behind it fill the 4-entry receive FIFO, after which ``rx_hdr_ready`` is 0. A NAK waits at most 4 cycles for want of an entry, or 6 when a timeout takes the freed entry in the reserved slot. When ``rpl_ready`` is held at 0 it is dropped at most 2 cycles after the first request is refused, so a held ``rpl_ready`` holds a NAK at the head for at most 4 cycles. A send-queue fetch that takes every request within one cycle of ``rpl_valid`` rising never makes a NAK drop from release 3.1. Four replay entries over a credit loop of 7 cycles with ``rpl_ready`` at 1 admit 4 NAKs in 7 cycles, so a run of received NAKs on distinct connections, one a cycle, is taken at 4 NAKs in 7 cycles (about 571 per 1,000 cycles) once the receive FIFO and the free replay entries are used, where releases 1.1 to 3.0 take one a cycle and drop every other one.

A received header or transmit descriptor at the head of its FIFO whose output has room waits at most 2 cycles for the alternation and the reserved slot, and at most 10 cycles with the stalls of P1, two of at most 4 cycles each (Amarante-RCT specification, section 2.3).

An event for a closed connection changes nothing. A received header for it is dropped and counted in ``RX_DROPPED``, and a transmit descriptor is returned with status closed. While banks 2-3 are fenced (section 6.2), the same holds for connections 512 to 1,023, except that a transmit descriptor is returned with status unavailable. A received NAK for a closed or fenced connection counts in ``RX_DROPPED`` whether or not a replay entry was free. A timeout for a closed or fenced connection is dropped and counted in ``TIMEOUTS_STALE``. An indirect access to a fenced connection completes normally, a read returning all zeros and a write changing nothing.

4.3 Received headers
--------------------

For a received data header with PSN p, let d = (p - expected) mod 2^24. The outcomes are given below. N is the coalescing setting of section 5.4.

======================  ===========  ===============================================================
Case                    Trimmed      Outcome
======================  ===========  ===============================================================
d = 0 (in order)        no           expected + 1, nak_sent cleared, count + 1 modulo 16. An ACK of the new expected - 1 is sent when count reaches N or ack_request is set, and count returns to 0
d = 0 (in order)        yes          expected unchanged. A NAK of expected (trimmed = 1) is sent whatever nak_sent holds, and nak_sent is set. Release 1.0 sends it only when nak_sent is 0
0 < d < 2^23 (gap)      either       expected unchanged. If nak_sent is 0, a NAK of expected is sent and nak_sent is set
otherwise (duplicate)   either       An ACK of expected - 1 (duplicate = 1) is sent at once, and count returns to 0
======================  ===========  ===============================================================

nak_sent holds back only the NAK of a gap, and it is cleared only by an untrimmed header at expected. A trimmed header at expected followed by gaps therefore sends exactly one NAK, and every further trimmed copy of expected sends one more, each with trimmed = 1. Under release 1.0 a trimmed copy of expected that arrives while nak_sent is set sends nothing.

A received ACK of PSN a is applied when (a - oldest) mod 2^24 < unacked, which is the same as (next - 1 - a) mod 2^24 < unacked. Then oldest becomes a + 1, so unacked becomes (next - 1 - a) mod 2^24, retries returns to 0, and the timer is re-armed when packets are still outstanding or disarmed when none are. When a checkpoint is held and the new oldest has reached it, that is when the new unacked is at most checkpoint_distance, the checkpoint is promoted in the same event (section 4.4). An ACK outside the window is ignored and counted in ``ACK_STALE``.

A received NAK of PSN e, with a replay entry, is first applied as an ACK of e - 1 under the same rule, promotion included. Then a replay request is issued (section 4.5) when packets are still outstanding after the ACK part and e lies in the outstanding window or at next, that is when (next - e) mod 2^24 is at most the unacked value before the event. Otherwise the NAK has no further effect, so a stale or duplicated NAK that arrives after the packets it asked for were acknowledged does not force a second replay. A NAK counts in ``ACK_STALE`` when e - 1 is outside the window and e differs from oldest, so the usual NAK of the oldest PSN is not counted there.

``RX_APPLIED`` counts every received header on an open, unfenced connection that is not dropped for lack of a replay entry, ignored ACKs included. Every header taken is therefore counted once in ``RX_APPLIED``, ``RX_DROPPED`` or ``NAK_DROPPED``.

4.4 Transmit descriptors
------------------------

A transmit descriptor is checked in the order below, and the first rule that applies decides. W is the window setting of section 5.4, and D is W/2 rounded up, that is (W + 1) / 2 rounded down (2,048 at W = 4,095).

1. A closed connection returns it with status closed, and a fenced one with status unavailable.
2. With flush set, a replay_start whose generation equals the context's clears flush and hold and goes on to rule 4. Any other descriptor is returned with status flushed.
3. With hold set, a descriptor that is not a resume is returned with status flushed. A resume goes on to rule 4.
4. When no packet is outstanding, or the descriptor is an accepted replay_start, it becomes the new replay point. The retry word takes its sq_index and byte_offset, and replay_distance, unacked and checkpoint_distance are set to 0, which drops a held checkpoint. Otherwise, when replay_distance is at least W, that is when (next + 1 - replay PSN) mod 2^24 > W, the descriptor is returned with status window-full and hold is set.
5. The descriptor is stamped with PSN next. next, unacked and replay_distance increase by 1, and checkpoint_distance increases by 1 when it is not 0. hold is cleared, and status is sent. replay_point is set when rule 4 made the descriptor the replay point. The timer is armed when unacked was 0 before the event.
6. A descriptor stamped under rule 5 that did not become the replay point is recorded as the checkpoint when no checkpoint is held, replay_distance before its stamp is at least D, and its byte_offset is even. checkpoint_sq_index takes its sq_index, checkpoint_offset takes byte_offset / 2, checkpoint_distance becomes 1, and the checkpoint flag of the output is set.

replay_distance before the stamp is the descriptor's distance past the replay point, so rule 6 takes the first descriptor stamped D or more packets past the replay point while none is held. A point is never rounded. A descriptor with an odd byte offset is not taken, and the next one that meets rule 6 is. unacked can be nonzero at rule 4 only for a replay_start that follows an indirect write which left flush set and unacked nonzero, and those packets are then abandoned.

A replay_start that arrives while flush is clear is treated as an ordinary descriptor. W = 0 refuses every descriptor while a packet is outstanding. With W = 0 or W = 1 no descriptor is stamped while a packet is outstanding, because unacked is at most replay_distance, so no checkpoint is ever recorded. After a window-full return, send-queue fetch must resend the refused descriptor with resume set, once ACKs have made room, and then the ones after it. This keeps PSNs in send-queue order. A resume can become the checkpoint like any other descriptor. A replay takes precedence, because it clears hold. A flushed return needs no action from send-queue fetch.

A window-full return can leave the block after a replay request that send-queue fetch has already taken, because the transmit output buffer holds 8 descriptors. Send-queue fetch must therefore ignore a window-full return for a descriptor that it sent before the last replay request it took. It can tell them apart by a tag of at least 4 bits that it keeps in payload_info, which comes back unchanged, since up to 8 requests can pass one return while ``tx_out_ready`` is held low.

A held checkpoint is promoted when an applied ACK, or the ACK part of a received NAK, leaves unacked at most checkpoint_distance, that is when oldest reaches or passes the checkpoint PSN. In the same event replay_distance takes checkpoint_distance, sq_index takes checkpoint_sq_index, byte_offset takes 2 x checkpoint_offset, and checkpoint_distance becomes 0. The replay point thus comes only from a stamped descriptor and is never derived from the PSN of an ACK. A held checkpoint is dropped, by setting checkpoint_distance to 0, in the three cases below, and nothing else ends it.

- A replay request (section 4.5).
- A new replay point under rule 4, whether nothing is outstanding or an accepted replay_start.
- An indirect write whose checkpoint_distance is not below the unacked value stored (section 4.1).

Between new replay points the replay point moves forward only by promotion, so a refusal depends on how far the held checkpoint lies past it. With the checkpoint d packets past the replay point, a refusal finds replay_distance at least W and oldest before the checkpoint, so at least W - d + 1 packets are unacknowledged. When the two conditions below hold, d is at most D, and with W of 2 or more a checkpoint is held at every refusal.

- Every byte offset is even, as it is at every even MTU.
- W has not changed since the last new replay point of rule 4, or at least two promotions have followed the change.

The reason is that a promotion leaves replay_distance at checkpoint_distance, which is at most W - D when the checkpoint lay D past the old replay point, and W - D is at most D. The next checkpoint is therefore recorded exactly D past the new replay point, whatever the number of packets outstanding. A refusal then needs at least W - D + 1 unacknowledged packets (2,048 at W = 4,095), and with W below 2 that bound is the 1 packet that every refusal finds. A stream that offers each descriptor while at most W - D packets are unacknowledged (2,047 at W = 4,095) is therefore never refused. One that offers descriptors while W - D + 1 are unacknowledged is refused when replay_distance reaches W, until the ACK of the packet before the checkpoint promotes it. A checkpoint taken late because of an odd byte offset lies d > D packets past its replay point, so a refusal before its promotion needs W - d + 1 unacknowledged packets (W - D at an odd MTU, where every second offset is odd). Its promotion leaves replay_distance below D, so the next checkpoint is again recorded at the first even offset D or more past the new replay point. After a write of W, a checkpoint recorded under the old W can leave replay_distance above the new D when it is promoted, which moves the next checkpoint out as well. The bound of W - D + 1 then holds again from the second promotion or the next new replay point, whichever comes first. When W was lowered and the first promotion leaves replay_distance at or above the new W, no checkpoint can be recorded, and only the drain to a new replay point restores the bound. In every case room is made by ACKs alone, at the latest when every stamped packet is acknowledged and the resumed descriptor becomes a new replay point, so a loss-free connection whose peer acknowledges every packet received never needs a timeout to leave a refusal. Section 5.4 gives the rule for a peer that coalesces its ACKs.

Under these conditions the replay point lies at most D - 1 packets before oldest, and the skip count of a replay request reaches oldest from it. The retry word can't hold the send-queue position of the oldest unacknowledged packet itself, because the block sees only the positions of stamped descriptors and an ACK carries a PSN but no position.

4.5 Timeouts and replay
-----------------------

Each connection has a 16-bit retransmit timer, which is armed with a deadline of now + T, where now is the 15-bit tick counter in the cycle in which the event is applied and T is the timeout setting of section 5.4. An indirect write also writes the timer, from the armed and deadline fields written. The background scanner reports an armed timer whose deadline has passed, that is (now - deadline) mod 2^15 < 2^14, within four scans of 128 cycles unless the expiry queue stays full, and the report carries the deadline that it saw. A timeout whose deadline or armed flag differs from the context's copy is stale and is dropped. A current timeout issues a replay request when packets are outstanding, and increases retries, or disarms the timer when none are.

A replay request carries the replay point's sq_index and byte_offset, skip = (oldest - replay PSN) mod 2^24 = replay_distance - unacked, and generation + 1 mod 4. For a received NAK these are the values after its ACK part, so a checkpoint that the NAK promotes is already the replay point of its request. When the request is issued, the context's generation increases by 1, flush is set, hold is cleared, next is set back to oldest, and the timer is re-armed. In the stored fields next decreases by unacked, replay_distance becomes skip, unacked becomes 0, and a held checkpoint is dropped. The checkpoint is dropped because it lies after oldest, among the abandoned packets. ACKs for the abandoned packets then fall outside the window and are ignored.

skip is 12 bits wide and is exact. unacked never exceeds replay_distance, so skip is never negative, and replay_distance never exceeds 4,095. replay_distance increases only under rule 5, from 0 for a new replay point and otherwise only from a value below W, and W is at most 4,095. Every other change of it sets it to 0 (rule 4), to checkpoint_distance (a promotion) or to skip (a replay request), each no larger than its old value, and an indirect write stores at most 4,095 in 12 bits. unacked and checkpoint_distance stay below or at replay_distance, so they cannot wrap either. skip is below replay_distance whenever packets are outstanding, and under the conditions of section 4.4 it is at most D - 1.

4.6 Latency and throughput
--------------------------

The block takes one event a cycle, including back-to-back events on one connection. Without contention, a NAK is valid on ``ack_data`` at most 12 cycles after the edge at which its header was taken. The sustained all-connection workload holds at least 0.9 events per cycle.

5 Register ring
===============

5.1 Frames
----------

The ring carries frames of 8 bytes, one byte a ``ring_clk`` cycle with valid set, with no gap inside a frame. A gap ends the frame early and the partial frame is dropped. The frame layout is given below.

======  ==========  ===========================================================
Byte    Field       Meaning
======  ==========  ===========================================================
0       header      [7:6] type: 0 read, 1 write, 2 response, 3 reserved. [5:0] hop count
1-2     address     Register byte address, byte 1 is bits [7:0]
3-6     data        Write data, or read data in a response, byte 3 is bits [7:0]
7       status      Requests: ignored. Responses: 0 done, 1 not ready, 2 bad address
======  ==========  ===========================================================

5.2 Forwarding
--------------

A request whose hop count is 0 is for this node. It is taken off the ring, carried out, and replaced by a response frame with hop count 0, the same address, the read data (0 for a write or any status but done), and a status. Every other frame is forwarded unchanged in order, except that the hop count of a request is decreased by 1. Responses and frames of the reserved type are forwarded as they are. The first byte of a forwarded frame leaves the node at least 2 and at most 24 ``ring_clk`` cycles after its first byte arrived, and a response is sent between forwarded frames. The ring master must have at most one request outstanding. With that rule no frame is lost, and a second request for this node that arrives while one is open is answered with status not ready.

5.3 Resets and the ring
-----------------------

While the ``clk`` domain is in reset or runs its clear, a request for this node is answered with status not ready, and frames are still forwarded. A reset of the ``ring_clk`` domain alone drops whole every frame that it overlaps, being received or sent, and ``ring_out_valid`` is 0 while it lasts. An access that the ``clk`` side has already started is completed there and its response is dropped, and the next request after the reset is served normally.

5.4 Register map
----------------

Registers are 32 bits wide at byte addresses. Reads of unused bits return 0, and an address not listed or not a multiple of 4 gives status bad address. A write to a read-only register is answered done and changes nothing. The registers are listed below.

=======  =================  ======  ===========  ===================================================
Address  Name               Access  Reset        Meaning
=======  =================  ======  ===========  ===================================================
0x000    ID                 RO      0x52435403   Block identifier. [31:8] 0x524354, [7:0] revision 0x03 (0x52435401 in release 1.0, 0x52435402 in 1.1 to 3.0)
0x004    STATUS             RO      0            [0] clear running, [1] banks 2-3 fenced, [2] indirect access busy
0x008    COALESCE           RW      0            [3:0] N - 1, so ACKs go every N in-order packets
0x00C    WINDOW             RW      0x0FFF       [11:0] W, the largest window from the replay point. The checkpoint distance D is W/2 rounded up
0x010    TIMEOUT            RW      0x0100       [14:0] T, the retransmit timeout in ticks, below 2^14
0x014    TICK               RW      0x03FF       [15:0] cycles of ``clk`` per tick, minus 1
0x020    CONN_SEL           RW      0            [9:0] connection of the indirect access
0x024    CONN_CMD           RW      0            Write: [0] start, [1] write, [2] advance. Read: [0] busy
0x040    CONN_DATA0         RW      0            ctx[31:0]: expected, next[7:0]
0x044    CONN_DATA1         RW      0            ctx[63:32]: next[23:8], unacked, open, nak_sent, count[1:0]
0x048    CONN_DATA2         RW      0            ctx[95:64]: count[3:2], armed, deadline, retries, generation, flush, hold, checkpoint_sq_index[6:0]
0x04C    CONN_DATA3         RW      0            ctx[127:96]: checkpoint_sq_index[15:7], checkpoint_offset
0x050    CONN_DATA4         RW      0            rpt[31:0]: replay_distance, checkpoint_distance, sq_index[7:0]
0x054    CONN_DATA5         RW      0            rpt[63:32]: sq_index[15:8], byte_offset
0x080    RX_APPLIED         RW      0            Received headers applied
0x084    RX_DROPPED         RW      0            Received headers dropped (closed, fenced or reserved kind)
0x088    NAK_DROPPED        RW      0            Received NAKs dropped without a replay entry
0x08C    ACK_STALE          RW      0            Received ACKs and NAKs outside the window
0x090    TX_STAMPED         RW      0            Transmit descriptors stamped
0x094    TX_RETURNED        RW      0            Transmit descriptors returned with a status other than sent
0x098    REPLAYS            RW      0            Replay requests issued
0x09C    TIMEOUTS_STALE     RW      0            Timeouts dropped as stale
0x0A0    ACKS_SENT          RW      0            ACK descriptors queued
0x0A4    NAKS_SENT          RW      0            NAK descriptors queued
=======  =================  ======  ===========  ===================================================

Firmware tells release 1.0 from release 1.1 by the revision byte of ID, which reads 0x01 in release 1.0 and 0x02 in release 1.1. The two differ in the rule for a trimmed header of section 4.3. Release 2.0 also reads 0x02, because nothing in this document differs between releases 1.1 and 2.0.

Each in-order header compares its connection's count with the N of COALESCE at that time. A connection whose count is at or above a lowered N sends its next coalesced ACK only after the count wraps at 16, up to 16 packets later. A refusal can find only about W/2 packets unacknowledged (section 4.4), and a peer that coalesces every N packets acknowledges none of them until N have arrived since its last ACK. With W below 2N a refusal can therefore wait for the retransmit timeout, and with W below N every W packets wait for it. Keep W at least 2N, or have the sender set ack_request on every packet.

An indirect access is started by writing CONN_CMD with start set. It becomes an event on the connection in CONN_SEL, ordered with all other events. A read copies the context and retry word into CONN_DATA0 to CONN_DATA5, and a write replaces them with the contents of those registers, corrected as given in section 4.1. Each register holds its bits of the layout of section 4.1, from the lowest field up. The ring response to that write is sent only when the event has completed, so firmware needs no polling. After a write, CONN_DATA0 to CONN_DATA5 keep the words written, without the corrections of section 4.1. CONN_CMD reads busy until then, and a start written while busy is ignored. With advance set, CONN_SEL increases by 1 (mod 1,024) when the access completes, so that firmware can open consecutive connections with one command each. Counters wrap at 2^32. A counter that is written and incremented in one cycle takes the written value.

6 Resets, clear and isolation
=============================

6.1 Resets and clear
--------------------

``rst_n`` and ``ring_rst_n`` are asserted and released through two-stage synchronizers of their own clocks, so both assertion and release act 2 cycles later. The clocks must run while a reset is asserted. When ``rst_n`` falls before rising edge 0 of ``clk``, every ready output is 0 from edge 2 on and every valid output from edge 3 on.

A reset of the ``clk`` domain alone empties the event pipeline, the in-flight cache, every queue and FIFO, sets the registers to their reset values and clears ``tx_out_valid``, ``ack_valid`` and ``rpl_valid``. After its release, the block waits until the isolation synchronizer has settled (4 cycles), then clears every powered bank and disarms their timers, which takes 256 cycles. When ``cx_iso`` is 0 at that time, banks 2-3 are released from reset and included, and the fence is lifted when the clear ends. When it is 1, banks 2-3 stay isolated and fenced. No input port is ready before the clear ends, and ``cx_iso_ack`` is 1 from the synchronized reset until then. When ``rst_n`` rises before rising edge 0 of ``clk``, the first transfer can be taken at edge 264 (2 cycles for the synchronizer, 4 for settling, 256 for the clear and 2 for the registered ready). The tick counter of the timers starts at 0 when the reset is released and advances every TICK + 1 cycles. A TICK write applies from the next cycle, so a TICK below the cycles already counted ends the current tick at once. The ring endpoint behaves as in section 5.3.

6.2 Isolation of banks 2-3
--------------------------

``cx_iso`` passes a two-stage synchronizer that starts in the isolated state. When it rises, connections 512 to 1,023 are fenced from the next selection on. Once the events already selected have completed and the last write to banks 2-3 has reached the macros, their cache entries are invalidated, the clamps hold the outputs of banks 2-3 at 0, banks 2-3 are held in reset, and ``cx_iso_ack`` rises. The power controller removes VDD_CX only after that. ``cx_iso_ack`` rises at most 16 cycles after ``cx_iso``, because the events in P1 to P5 complete whatever the outputs do. While fenced, the outcomes of section 4.2 apply to connections 512 to 1,023 and their timers are not scanned. Traffic on connections 0 to 511 goes on throughout.

When ``cx_iso`` falls, banks 2-3 leave reset, the clamps open, and banks 2-3 are cleared and timers 512 to 1,023 disarmed in 256 cycles while other traffic goes on. ``cx_iso_ack`` then falls and the fence is lifted, at most 272 cycles after ``cx_iso`` fell. Connections 512 to 1,023 are then closed until firmware opens them. ``cx_iso_ack`` is 1 throughout the clear after a reset and this re-clear, while the clamps are open and banks 2-3 are written, so when ``cx_iso`` is 0 at the release of ``rst_n``, or after it falls, it must stay 0 until ``cx_iso_ack`` has fallen.

6.3 Scan shift
--------------

In scan shift, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. ``test_mode`` releases the reset synchronizers from their ports and holds the clamps open, so the chain of banks 2-3 reaches ``scan_out``. The chains and their lengths are given in the Amarante-RCT specification, section 9.

7 Shared resources
==================

Requests that can meet on one resource and their outcomes are given below.

======================================================  ============================================================================================================================================================
Meeting                                                 Outcome
======================================================  ============================================================================================================================================================
Two events on one connection                            Applied in selection order (section 4.2), back to back included
Header and descriptor waiting                           Alternated; their relative order is free
Timer rewrite and a scan of its word                    The scan may report the old deadline, which is then stale and dropped
Two timeouts for one deadline                           The second is stale once the first has been applied
Indirect access and other events                        Ordered with them as one event; firmware sees a consistent word
Fence and events already selected                       Events selected before the rise of ``cx_iso`` complete normally
Counter write and increment                             The written value wins
ACK queue, transmit buffer, replay                      Each output keeps the order in which its events were selected
WINDOW, COALESCE or TIMEOUT write and events in flight  An event selected after the ring response to the write uses the new W and D, N or T. Whether an event already selected uses the old or the new value is free
NAK that reaches the checkpoint                         The checkpoint is promoted by the NAK's ACK part first, and the request is formed from the new replay point
ACK promotion and send-queue fetch                      No output reports the promotion, and fetch keeps entries by the flags (section 3.5)
Indirect write and a held checkpoint                    The written word replaces it, corrected as in section 4.1, and no flag reports the change
======================================================  ============================================================================================================================================================
