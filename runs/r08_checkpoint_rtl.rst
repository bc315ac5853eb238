..  ----------------------------------------------------------------
..  r08_checkpoint_rtl.rst
..  Placement and bench of the checkpoint change
..  ----------------------------------------------------------------

====================================================
Run 10: placement and bench of the checkpoint change
====================================================

1 Setting
=========

The RTL of the checkpoint change (specification, section 3.3) was synthesized and placed with the flow of run 8, through detailed placement of both levels at four threads. The question was whether the one-cycle P4 update still meets timing with the ACK window, the promotion compare and the replay point multiplexer in it. The bench ran all 13 runs on the same RTL with the reference model of the changed interface specification.

2 How P4 is built
=================

The first version compared the ACK's PSN with oldest and next in three 24-bit compares. The context now holds oldest as unacked, a 12-bit distance back from next, so the test is (next - 1 - a) mod 2^24 < unacked. That difference is never formed in 24 bits. Its upper half is checked by equality with a[23:12] or a[23:12] + 1, which P3 registers, and its lower half by three 14-bit sums of three operands, against unacked (window), checkpoint_distance (promotion) and unacked + 1 (the NAK's reach of rule V1). One 12-bit compare of the lower halves chooses between the two cases for all of them. The three skip candidates (no ACK applied, ACK applied, checkpoint promoted) are formed beside the compares and selected by them. Window-full and the checkpoint rule compare replay_distance with the registered W and D.

A variant that selected the skip by bit masks instead of a multiplexer let synthesis build the skip sum as a ripple chain, and the worst P4 endpoint fell to +70.1 ps. It was dropped.

3 Results
=========

The figures at detailed placement of the top are given below, at SS with 5% OCV on ideal clocks.

========================================  ======================  ===========================
Figure                                    Before (run 8 RTL)      Checkpoint RTL (run 10)
========================================  ======================  ===========================
Worst setup slack of the top              +132.5 ps               +64.7 ps
Worst path                                cache drain choice      P1 lookup to entries_ok
Worst P4 endpoint                         +186.8 ps (next PSN)    +162.1 ps (receive window)
Worst ACK and replay endpoint             n/a                     +162.7 ps (next PSN)
Cells, top + ``rct_cx`` (synthesis)       48,004                  48,636
========================================  ======================  ===========================

The worst path of the top is the P1 lookup, which the change does not touch. Its slack at placement moved between +59.7 and +138.4 ps over four syntheses of nearly the same RTL, because synthesis sizes logic only until its own estimate is met, so a figure at placement varies by tens of ps from one netlist to the next. The P4 loop lost 24.7 ps and keeps more than 160 ps.

All 13 bench runs passed on this RTL (two-state simulator): workload 1000 events per 1,000 cycles, NAK latency 8 cycles, and stream with 131,560 packets, 302 promotions, 36 window-full returns (all at or above the bound of W - D + 1 or in the stated transient after a write of W), 7 replays and no timeout. The run stream also passed on the four-state simulator (325,093 cycles). An earlier snapshot of the RTL issued a replay for each of 7 duplicated NAKs, against rule V1 of the Amarante-RCT design review, and the bench reported each by name. The RTL was corrected before this run.

4 Not checked
=============

The clock tree, routing and sign-off of this RTL follow in the runs after this one. The bench does not offer an ACK and a descriptor of one connection together (their order is free), nor a write of W while descriptors are in flight.
