..  ----------------------------------------------------------------
..  r12_trimmed_nak_tests.rst
..  Bench and models of the release 1.1 NAK rule
..  ----------------------------------------------------------------

==============================================================
Run 14: bench and models of the release 1.1 NAK rule
==============================================================

1 Setting
=========

Release 1.1 NAKs every trimmed copy of the expected PSN, whatever nak_sent holds (Amarante-RCT specification, section 3.4). Its RTL and bench changes are the two patches in ``eco/``, which ``make eco-source`` applies to a copy in ``build/eco/src``. The bench patch adds the tests ``trimmed_nak`` and ``nak_burst`` and folds the runs into twelve. It was run first on release 1.0's RTL, where the new test must fail, and then on the patched copy. The go-back-N model took the rule before the RTL, with a check that runs without the retransmit timer. All runs used the two-state simulator at 1.25 ns and the model checker at four threads.

2 Release 1.0 fails the new test
================================

``make bench-eco-on-1.0`` builds the patched bench against release 1.0's RTL and runs ``+test=nak_latency,trimmed_nak,nak_burst``. The run fails, as it must. Its first errors are given below.

::

    cycle 8984: NAK latency probe not seen
    cycle 8984: NAK of a trimmed header with the flag set after 999 cycles, above 12
    cycle 8984: 0 ACK/NAK descriptors for a trimmed header at 000500 with the flag set, expected 1
    cycle 14342: replayed copy trimmed again, then two gaps on connection 301: 0 ACK/NAK descriptors, expected 1
    cycle 23328: trimmed in order after the gap on connection 303: 0 ACK/NAK descriptors, expected 2

With nak_sent set by a gap, the trimmed header at the expected PSN 500 gets no NAK at all (999 is the bench's value for a NAK not seen). In the double trim, the replayed copy of e trimmed again and the two gaps behind it send nothing. The part ``nak_burst`` passes on release 1.0, since the replay FIFO is the same in both releases.

3 Release 1.1 passes
====================

``make bench-eco`` runs the twelve runs of the patched copy. Every run passes, in about 15 s together. The runs and their figures are given below.

=======================================  ======  ===============================================================
Run                                      Time    Figures
=======================================  ======  ===============================================================
workload                                 1.9 s   events_per_kcycle 1000, naks_dropped_rpl_ready 0
nak_latency, trimmed_nak, nak_burst      0.4 s   nak_latency_cycles 8, trimmed_nak_latency_cycles 8
back_to_back                             1.7 s
rx_window                                0.5 s
tx_replay                                0.9 s
timers                                   1.5 s
clk_reset, ring_reset                    0.8 s
isolation                                0.9 s
back_pressure                            0.4 s
registers, bank_words                    1.5 s   ID 0x52435402
mixed (seed 3)                           0.4 s
stream                                   4.0 s   stream_packets 131560, stream_timeouts 0, naks_dropped_rpl_ready 0
=======================================  ======  ===============================================================

The workload run with seeds 1 to 6 also gave 1000 events per 1,000 cycles and no NAK dropped with ``rpl_ready`` high. In ``nak_burst`` the four first NAKs each get a replay, the fifth is dropped and counted in NAK_DROPPED, and its connection is replayed by the timeout, which is the stated limit E3. The workload's peer now sends NAKs that would start a replay without spacing them, so the workload carries a few more NAKs and replays than in release 1.0, and its activity for power changes slightly.

4 Models
========

``make model`` and ``make model-variants`` ran on the model with the new rule. The results are given below.

==============================================  ==========  =======  ===================================================
Check                                           States      Time     Result
==============================================  ==========  =======  ===================================================
gbn_protocol (loss, reordering, timer)          4,791,623   160 s    pass
gbn_protocol_timer_off (new rule)               3,712       < 1 s    pass, liveness proved
ctx_pipeline                                    455,955     55 s     pass
variant 4 (release 1.0 rule, timer off)         3,127       < 1 s    fails liveness, as it must
variant 5 (data reordered, timer off)           208,489     3 s      fails liveness, as it must (E1)
==============================================  ==========  =======  ===================================================

The trace of variant 4 is the copy of e trimmed twice, not the reordered ACK of case E2. PSN 0 arrives trimmed and NAK(0) sets the flag, the engine replays from 0, the replayed copy of 0 arrives trimmed again and sends nothing, PSN 1 arrives whole as a gap and sends nothing, and the return path stays empty. The return path carried only ACK(15) and then NAK(0), in order. The lines of the trace are given below.

::

    Rule "peer: receive data", s: data_slot_t_1, trimmed: true fired.
    Rule "engine: receive NAK", s: ack_slot_t_0 fired.
    Rule "fetch: take replay request" fired.
    Rule "peer: receive data", s: data_slot_t_0, trimmed: true fired.
    Rule "peer: receive data", s: data_slot_t_0, trimmed: false fired.
    liveness property "all data acknowledged" violated:

The double trim is the bench case of section 2.

5 Not checked
=============

No NAK was dropped with ``rpl_ready`` high in the workload or the stream, so the bench's count of such drops has run only in the directed case. The model's timer-off check rests on the limits that the Amarante-RCT protocol models state (data and return path in order, no loss, no NAK dropped for want of a replay entry).
