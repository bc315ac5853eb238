..  ----------------------------------------------------------------
..  r25_release_3_1_signoff.rst
..  Sign-off of release 3.1 and its base
..  ----------------------------------------------------------------

=====================================================
Runs 45 and 46: sign-off of release 3.1 and its base
=====================================================

1 Runs
======

Run 45 signed off ``rct_cx``, release 3.0's top and release 3.1's change whole, with ``make signoff SIGNOFF_FLAGS=--record`` in the working build (commit ``afec595`` and the two before run 45's record), at four threads, in 63 minutes. The base was the build of release 3.0, whose hand-off views equalled ``release/3.0/manifest.txt`` (``PASS  hand-off 3.0``), and the change's views equalled ``release/manifest.txt`` and release 3.0's abstracts, UPF, bump map and port delays (``PASS  hand-off 3.1``, ``PASS  hand-off against release/3.0``). The three sign-off runs gave SIGNOFF PASS: ``rct_cx`` with 28 checks, release 3.0's top with 30 and the change with 31, its frozen table, equivalence with the resynthesized and with the patched RTL, and its goals (no cell added, removed, resized or moved, 29 nets rerouted against at most 60, die area and ``cell_power_mw`` of the lock) among them. The patched bench in that run predates the case nak_model_trace, which run 42 ran on both releases. The change's sign-off configuration does not list it, so run 46 did not run it either (see the correction below).

Every own script passed on release 3.0 and on the change: flat timing in both modes at both corners, the clock check (``clk`` skew 29.4 ps at SS, the two stall registers within 2.5 ps of the port-register arrival), the floorplan, spare and scan rules (utilization, cells and area equal to the base's, 10 spares used and connected), SLVT, the abstract pins (release 3.0's against release 2.0's, release 3.1's against release 3.0's), and ``make check-own`` with the released netlists of each release (scan shift through every chain, four-state reset, power-down, power-up of the cache, reset after a ring read, ring frames, the UPF read). Earlier the same day the bad inputs of the change's checks were caught (``make check-own-eco-cases``: scan_joined, iso_ack_no_reset, window_gate_no_reset, clamp_open, clamp_open_netlist, upf_missing_instance, cache_flags_gated, ring_response_gated, ring_out_load_always on release 3.1's RTL and netlists, cell_added, spare_used_idle and stall_flop_gated, and ``make check-handoff-cases``: a moved port delay).

Run 46 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``3dce8b8`` with an empty build folder. Its result is given in section 3.

2 Release 3.1 against release 3.0
=================================

The figures of release 3.1 are given below against release 3.0's. Both columns come from run 45, whose release 3.0 figures equal run 38's.

=============================================  ===========================  ===========================
Figure                                         Release 3.0 (run 45)         Release 3.1 (run 45)
=============================================  ===========================  ===========================
Spare cells used, of 380                       none                         10: 4 NOR2x1, 3 INVx2, 2 DFFHQNx1, 1 AOI21x1
Cells added, removed, resized, moved           n/a                          0, 0, 0, 0
Nets rerouted                                  n/a                          29 (10 new, 9 with changed pins, 10 tie nets)
Masks changed                                  n/a                          M2 to M7, V1 to V6
Wire length of the top                         557,739 um                   558,012 um
Top ``func`` setup SS / TT / FF                +173.8 / +278.0 / +330.5 ps  +166.8 / +271.9 / +325.1 ps
Top ``func`` hold SS / TT / FF                 +31.3 / +20.8 / +13.1 ps     +31.3 / +20.8 / +13.1 ps
Top ``shift`` setup SS / FF                    +815.4 / +1006.2 ps          +815.0 / +1006.1 ps
Top ``shift`` hold SS / FF                     +31.3 / +13.1 ps             +31.3 / +13.1 ps
``rct_cx`` setup SS / hold FF                  +35.0 / +9.8 ps              +35.0 / +9.8 ps (unchanged)
Flat ``func`` setup SS / FF                    +169.4 / +328.3 ps           +161.9 / +322.4 ps
Flat ``func`` hold SS / FF                     +31.5 / +13.2 ps             +31.5 / +13.2 ps
Flat ``shift`` setup SS / hold FF              +805.4 / +13.2 ps            +805.3 / +13.2 ps
``clk`` skew SS / FF                           29.4 / 25.6 ps               29.4 / 25.6 ps
``clk`` port registers SS / FF                 246.6 / 150.6 ps             246.7 / 150.6 ps
Stall registers SS / FF                        n/a                          248.7 / 148.5 and 249.1 / 149.5 ps
Power of the top on the workload               58.709 mW                    58.711 mW
Clock tree / flops / other cells               2.478 / 4.084 / 3.169 mW     2.479 / 4.086 / 3.169 mW
``cell_power_mw``                              9.73 mW                      9.73 mW
IR, top VDD / VDD_CX / VSS                     1.277 / 1.319 / 1.442%       1.277 / 1.319 / 1.442%
IR, ``rct_cx`` VDD_CX / VSS                    0.242 / 0.250%               0.242 / 0.250%
Coverage, lines / branches                     98.6 / 97.5%                 98.7 / 97.5%
Mutants, all / control                         29 of 30, 17 of 20           29 of 30, 17 of 20
NAKs dropped, workload / stream                0 / 0                        0 / 0
NAK dropped in the burst of five               1                            0
Longest NAK wait, workload / directed cases    n/a                          1 / 4 cycles
Run of NAKs, one a cycle                       1000, every other dropped    585 a thousand cycles, none dropped
=============================================  ===========================  ===========================

The change cost 7.0 ps of setup at the top and 7.5 ps flat, on ``rpl_ready`` to the replay FIFO's entry 28, because the buffered ``rpl_ready`` now also drives the refusal gate. No hold figure moved. The mean arrival at the port registers rose by 0.1 ps at SS with the two new sinks and the extra load on their leaves. Power and drop are unchanged to the third digit. The mutant survivors are those of release 3.0. Three sit in units that the patch does not touch (``rct_timers``, ``rct_rx_check``), so the proofs of ``make mutant-proofs`` on release 3.0's units still apply, and they were not run again. The ring's output load is caught by the own test of ring frames, which passed on release 3.1's RTL and netlists and caught that mutant again as its bad input. The fifth is the one that the sign-off command proves equivalent.

3 The release run
=================

Run 46 took ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of ``3dce8b8`` with an empty build folder, at four threads, in 74 minutes. It rebuilt both levels of release 3.0 from the RTL to GDS and its views, whose sums all equalled ``release/3.0/manifest.txt``, made the change again on that routed top, and its views equalled ``release/manifest.txt`` and release 3.0's abstracts, UPF, bump map and port delays. The results are given below.

==================================  ===========================================================================
Item                                Run 46
==================================  ===========================================================================
``rct_cx``                          SIGNOFF PASS, 29 checks
Release 3.0's top                   SIGNOFF PASS, 31 checks, the comparison with run 45's record included
Release 3.1's change                SIGNOFF PASS, 32 checks: frozen, equiv, rtl, goals and the record comparison among them, the patched bench without nak_model_trace (see below)
Hand-off sums                       PASS for release 3.0 and release 3.1, and release 3.1 against release 3.0
Own scripts, release 3.0            flat timing, clock check (29.4 ps), abstract pins against release 2.0, floorplan, SLVT 4.0%, ``make check-own``: all PASS
Own scripts, release 3.1            ``make check-own-eco`` (flat timing, floorplan against the base, SLVT 4.8%), clock check with the stall registers, abstract pins against release 3.0: all PASS
Working tree after the run          no change (``git status``)
==================================  ===========================================================================

Every figure of run 46 equals run 45's but the mutant figures of ``rct_cx``. At the release bars the sign-off command counts the design's own bench alone there, without the partition bench ``rct_cx_tb``, and gives 27 of 30 and 14 of 20 against the bars of 85% and 70%. Run 45 counted both benches (30 of 30 and 20 of 20) and noted the release figure, which is the same.

Correction. The change's sign-off configuration lists the bench's NAK line without nak_model_trace (``+test=nak_latency,trimmed_nak,nak_burst,nak_wait_burst,nak_ready_late,nak_refuse_once,nak_ready_low,nak_run``), so the sign-off command's bench, its gate-level runs and its mutants of runs 45 and 46 never ran that case. The table above first said that they did. nak_model_trace ran on the patched RTL in ``make bench-eco`` alone (run 42). This is a known limit of release 3.1.

4 Not checked
=============

As in release 3.0: the SRAMs have typical-only views, so every figure through them is an estimate, the DRC check samples windows of the top, and LVS runs without a kit deck. The proofs of the surviving mutants were not run again, as given above.
