..  ----------------------------------------------------------------
..  r07_stream_before.rst
..  Stream run on the design before the checkpoint change
..  ----------------------------------------------------------------

==============================================================
Run 9: stream run on the design before the checkpoint change
==============================================================

1 Setting
=========

The bench run ``stream`` sends loss-free streams through the block and fails on any window-full return or replay request. It ran on the RTL of commit ``6c6bed9``, in the two-state simulator at 1.25 ns, with W = 4,095 and N = 16 (COALESCE = 15). The bench plays both send-queue fetch and the peer. Fetch offers a descriptor in every cycle in which the port is free and the connection has fewer packets in flight than the set count, where the count includes the descriptor offered. The peer takes every stamped packet in order and acknowledges every 16th packet and the last packet of each message. It holds each ACK until fetch is one packet short of the set count, so the count in flight stays there. It also sends its own messages to the block, with ack_request on the last packet of each, and the scoreboard checks every output against the reference model.

Every connection sends 16,380 packets (4 x W) in messages of 1 to 6,000 packets. byte_offset steps by the MTU inside a message and sq_index steps by one a message. The PSNs cross 2^24. The four phases are given below. TIMEOUT is set for each phase to twice the longest wait for a first ACK, so that it never runs out while ACKs arrive.

=====  ===========  =====  =========  ==========
Phase  Connections  MTU    In flight  T (ticks)
=====  ===========  =====  =========  ==========
1      1            256    2,048      8
2      1            1,024  1,000      4
3      4            1,024  2,048      32
4      4            256    1,000      16
=====  ===========  =====  =========  ==========

2 Results
=========

The run fails. The first refusal and the first replay request of phase 1 are shown below, and each later phase repeats them at packet 4,095.

::

    stream: packet 4095 of connection 20 (sq_index 2, byte_offset 1047296) returned window-full,
            4095 packets after the replay point, 2027 in flight
    stream: replay request on connection 20 back to packet 4084 (sq_index 0, byte_offset 0, skip 4084)
    stream: connection 20, 16380 packets, 4 window-full returns, 4 replay requests, at most 2048 in flight
    FIGURE stream_packets 163800
    FIGURE stream_window_full 40
    FIGURE stream_replays 40
    FIGURE stream_in_flight_max 2048
    stream: 40 window-full returns and 40 replay requests on loss-free streams
    BENCH FAIL

Every connection of every phase got 4 window-full returns and 4 replay requests. The figures of each phase are given below, against what the run requires.

=====  =================  ==================  ===============  =========  ========
Phase  Packets            Window-full         Replay requests  Required   Cycles
=====  =================  ==================  ===============  =========  ========
1      16,380             4                   4                0 and 0    53,354
2      16,380             4                   4                0 and 0    37,138
3      4 x 16,380         16                  16               0 and 0    221,366
4      4 x 16,380         16                  16               0 and 0    155,958
=====  =================  ==================  ===============  =========  ========

The whole run took 502,221 cycles and 5.8 s. The scoreboard found no mismatch in 164,342 transmit outputs, 7,301 ACK/NAK outputs and 40 replay requests, and the counters and contexts read at the end of each phase matched the reference model. The other twelve runs passed in the same build.

3 Cause
=======

The run fails as case S3 of the Amarante-RCT design review predicts. ACKs never move the replay point (Amarante-RCT interface specification, section 4.4), so every connection is refused at packet 4,095 past the first packet of its stream, whether 1,000 or 2,048 packets are in flight. The connection then waits for the retransmit timeout. Its replay request starts again from the first packet, with a skip of 4,084 over the packets already acknowledged, and the replay start records the next replay point. The stream therefore stops once every W packets for a whole timeout, here between 4 and 32 ticks of 1,024 cycles. The checkpoint change lets ACKs move the replay point and is meant to remove both counts.

4 Not checked
=============

The run was not repeated on the four-state simulator. Its passing path was tried once, with 4,000 packets a connection, below W, and it then passed with no window-full return and no replay request. It has not run on the design with the checkpoint change.
