..  ----------------------------------------------------------------
..  r24_release_3_1_change.rst
..  Model, bench and metal-only change of release 3.1
..  ----------------------------------------------------------------

=====================================================================
Runs 40 to 44: model, bench and metal-only change of release 3.1
=====================================================================

1 Setting
=========

Release 3.1 makes a received NAK without replay credit wait unless the replay output is stalled (Amarante-RCT specification, section 3.5), as a metal-only change on release 3.0's routed top (section 7.7). The RTL, bench and pipeline model changes are patches in ``eco/`` that ``make eco-source`` applies to a copy in ``build/eco/src``, and release 3.0's sources still build its database, whose hand-off sums equal ``release/3.0/manifest.txt``. The targets of the change (no cell added, removed, resized or moved, at most 12 spares and 60 rerouted nets, M1 to M7 only) were written into ``signoff/amarante_rct_eco.toml`` and ``flow/spare_eco.tcl`` before the stage first ran. The runs were made on 2026-12-21 at four threads (the router at eight).

2 Runs
======

The runs are given below.

===  ==========================================  ================================================================
Run  What                                        Result
===  ==========================================  ================================================================
40   Change stage, first try                     Failed its own target. The flop for ``refused_last`` was chosen by its data pins alone and sat 36 um from its clock leaf. It arrived 14.2 ps after the stated port-register arrival at SS, and ``rpl_ready`` to that flop missed hold by 6.0 ps at FF
41   Change stage, spare choice counting the     Passed: 10 spares, 29 nets, 0 router markers, setup at SS 170.0 to 162.6 ps on the stage's
     flop's distance to its leaf                 own timing, hold at FF 13.2 ps unchanged. Sign-off groups logic, timing and layout: 20 checks PASS, equiv and rtl equal (11,926 registers), frozen 11 of 11
42   Patched bench, ``make bench-eco`` and       Every run of the patched bench passes on release 3.1's RTL, and nak_burst, nak_wait_burst,
     ``make bench-eco-on-3.0``, run again once   nak_ready_late, nak_refuse_once, nak_run, nak_model_trace and registers each fail on release 3.0's. Release 3.0's bench
     nak_model_trace was added                   passes unchanged. nak_model_trace waits 3 cycles, and 4 with ``rpl_ready`` raised after ``rpl_valid``
43   Pipeline model, ``make model-eco``          The rule passes (155,317 states, 17 s) with waits of at most 4 and 6 cycles, bounds of 3 and 5 fail, release 3.0's rule loses a NAK (3,099 states), release 3.0's cache check passes (455,955 states)
44   Whole sign-off of the change and its own    SIGNOFF FAIL on rebuilt (no committed views yet) and record (the last record of that name was release 1.1's change). Every other check passed, 30 in all, with ``cell_power_mw`` 9.73 mW. Own checks all pass
     checks, before the views were committed
===  ==========================================  ================================================================

3 The change
============

Each function of the specification's mapping took the nearest free spare of its kind to the pins it connects, repeated until no choice moved, and each flop also counts its distance to the nearest ungated leaf of ``clk`` whose port registers arrive within 5 ps of the stated arrival. The nets of release 3.0 that the change taps were found by query from named registers, each checked against the kind of its driver. The spares used are given below.

==================  ================  ==========  ====================  ======================================
Function            Spare             Kind        Place (um)            Inputs
==================  ================  ==========  ====================  ======================================
Refusal             spare_nor2_031    NOR2x1      164.3, 50.1           replay head valid (QN), ``rpl_ready``
``refused_last``    spare_dffhqn_009  DFFHQNx1    210.3, 63.0           refusal, ``clknet_leaf_203_clk``
Its inverse         spare_inv_042     INVx2       209.8, 76.0           ``refused_last`` (QN)
``refused_before``  spare_dffhqn_011  DFFHQNx1    203.8, 76.0           ``refused_last``, ``clknet_leaf_204_clk``
Stalled             spare_nor2_051    NOR2x1      206.7, 69.5           both stall register outputs (QN)
May wait            spare_nor2_053    NOR2x1      190.4, 76.0           replay credit, stalled
Kind is NAK         spare_nor2_055    NOR2x1      174.1, 82.5           kind bit 1 (QN), kind bit 0
Receive ready       spare_aoi21_028   AOI21x1     187.2, 82.5           may wait, kind is NAK, release 3.0's term
Its inverse         spare_inv_041     INVx2       193.6, 69.5           receive ready, to the term's four loads
Revision bit 0      spare_inv_032     INVx2       148.0, 56.6           the kept tie-low cell of bit 0
==================  ================  ==========  ====================  ======================================

Run 41's stage figures are given below.

==================================  =================================================================
Figure                              Run 41
==================================  =================================================================
Spares used                         10 of 380 (4 NOR2x1, 3 INVx2, 2 DFFHQNx1, 1 AOI21x1), target 12
Cells added, removed, resized       0, 0, 0, and 0 moved
Nets rerouted                       29, target 60: 10 new, 9 with changed pins, 10 tie nets of the used spares. No neighbour was moved
Layers with changed shapes          M2 to M7 and V1 to V6 (nets per layer: M2 29, M3 20, M4 17, M5 11, M6 4, M7 2). M1, M8, M9, V7, V8 and every supply wire unchanged
Router markers                      0
New sinks at SS / FF                248.7 / 148.5 ps and 249.1 / 149.5 ps, against 246.6 / 150.6 ps
Setup at SS, stage timing           170.0 to 162.6 ps, on ``rpl_ready`` to the replay FIFO's entry 28, since the buffered ``rpl_ready`` now also drives the refusal gate
Paths through the new cells         setup at SS +291.0 ps at worst (header FIFO head to entry 53 through kind, ready and its inverse), hold at FF +31.0 ps (``refused_last`` to ``refused_before``) and +36.2 ps (``rpl_ready`` to ``refused_last``)
==================================  =================================================================

The stage takes about 30 s and a rerun gives the same DEF. The mask layers that change are M2 to M7 and V1 to V6. M1 keeps its shapes because the router reaches the spare pins from M2.

4 Findings on the way
=====================

The hand-off constraints of release 3.0 count every port delay from the arrival of the port register nearest the mean. The two new sinks moved the mean by a fraction of a picosecond, which picked another register, and the change's extraction moved the arrival of ``ring_clk``'s reference register by 0.102 ps, so the port delays came out up to 0.36 ps apart from release 3.0's. The hand-off of release 3.1 now keeps release 3.0's reference registers and port delays, fails when the layout's own number is more than 1 ps away, and states the largest difference in each file's head (0.004 ps on ``clk``, 0.102 ps on ``ring_clk``).

The floorplan check's utilization rule is a placement target, and a routed database reads 54.5%. On the change's database the check instead holds die, core, cell count, cell area and utilization to release 3.0's routed top, and a spare marked used must drive a load. Its bad inputs, a buffer added in place of fill and a used spare still tied, each fail it.

5 Not checked
=============

The pipeline model was cut to two connections in one bank with one cache entry and no isolation, and its cache properties run in a second check at release 3.0's sizes without replay events (Amarante-RCT protocol models, section 3.7). It leaves out indirect accesses, data and ACK headers and NAKs that issue no request, and it did not check the tighter bounds with ``rpl_ready`` held at 0 on their own. The workload never runs short of replay entries, so the wait is exercised only by the directed cases.
