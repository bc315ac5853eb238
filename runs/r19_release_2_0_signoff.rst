..  ----------------------------------------------------------------
..  r19_release_2_0_signoff.rst
..  Closure and first whole sign-off of release 2.0
..  ----------------------------------------------------------------

===========================================================
Runs 21 to 23: closure and whole sign-off of release 2.0
===========================================================

1 Setting
=========

Three changes followed the paths of run 20, each with its reason. Setup repair now works to 110 ps at the top (the specification's 100 ps and some for extraction), since the flow had repaired only to zero. Each counter became two gated halves of 16 bits, since synthesis had made a gated 32-bit increment a chain of 27 OR gates, and the replay FIFO's entries behind the head are gated on use, which takes ``rpl_ready`` out of their enables. The root padding now also aims the port registers' mean at release 1.1's. Run 21 took both levels to GDS with these (commits ``f7264be`` and ``8619bc3``), and run 22 was its whole sign-off with ``--record``: ``rct_cx`` passed (28 checks), and the top's ``rtl`` check could not read the RTL, because its reader left four arrays that gated clocks write as memories. Run 23 made them packed arrays (commit ``0ab2c79``), took both levels to GDS again and signed both off whole with ``--record``, four threads throughout.

2 Results
=========

Run 23 gave SIGNOFF PASS at both levels: ``rct_cx`` with 28 checks and the top with 30, the goal ``cell_power_mw`` among its five goals. Every own check passed on it: flat timing, the clock check, the pins of both abstracts against release 1.1's, the floorplan, spare-cell and scan rules, the SLVT share, and ``make check-own`` (scan shift through 14 chains, four-state reset over 190 reset registers, power-down, power-up of the cache, reset after a ring read and the UPF read, on the RTL and the released netlists). Each own check failed on its bad input (``make check-fail-cases``, ``check-clock-cases`` and ``check-own-cases``, all caught). The figures are given below against release 1.1's release sign-off (run 17).

=============================================  =========================  ==========================
Figure                                         Release 1.1 (run 17)       Release 2.0 (run 23)
=============================================  =========================  ==========================
Power of the top on the workload               68.67 mW                   58.60 mW
Clock tree                                     4.76 mW                    2.44 mW
Flops (sequential)                             11.84 mW                   4.13 mW
Other cells (combinational)                    3.09 mW                    3.05 mW
SRAM macros and ``rct_cx``                     48.99 mW                   48.98 mW
``cell_power_mw`` (at most 13.77 mW)           19.68 mW                   9.62 mW
Clock gates, flops behind them                 none                       109, 8,532 of 11,924 (74% of ``clk``'s)
Clock tree buffers of the top                  486                        990
``clk`` skew at SS / FF                        22.4 / 17.6 ps             66.1 / 39.6 ps
``clk`` insertion at SS, min / mean / max      247.5 / 259.7 / 270.0 ps   250.4 / 271.0 / 316.5 ps
``clk`` insertion at FF, min / mean / max      155.8 / 165.4 / 173.4 ps   151.9 / 167.6 / 191.5 ps
``clk`` port registers at SS / FF              262.1 / 169.9 ps           269.6 / 163.5 ps (+7.5 / -6.4)
``ring_clk`` port registers at SS / FF         165.9 / 105.7 ps           167.4 / 104.4 ps
Top ``func`` setup SS / FF                     +135.7 / +304.3 ps         +150.9 / +332.0 ps
Top ``func`` hold SS / FF                      +34.7 / +13.3 ps           +34.3 / +14.4 ps
Top ``shift`` setup SS / hold FF               +838.1 / +3.5 ps           +825.8 / +14.4 ps
``rct_cx`` setup SS / hold FF                  +36.5 / +4.5 ps            +35.0 / +9.8 ps
Flat ``func`` setup SS / hold FF               +130.9 / +13.5 ps          +139.0 / +15.4 ps
Flat ``shift`` setup SS / hold FF              +841.6 / +4.2 ps           +821.9 / +15.4 ps
Cells after synthesis, top / ``rct_cx``        47,868 / 821               34,114 / 821
Standard-cell area of the top                  8,519 um2                  7,891 um2
Utilization, flat, placed                      51.6%                      48.3%
SLVT share                                     3.5%                       1.6%
Spare cells, top / ``rct_cx``                  none                       378 / 32
IR at 1.25x, VDD / VDD_CX / VSS                1.934 / 1.932 / 2.411%     1.801 / 1.932 / 2.211%
Coverage, lines / branches                     98.6 / 97.8%               98.6 / 97.5%
Mutants, all / control                         29 of 30, 18 of 20         29 of 30, 17 of 20
=============================================  =========================  ==========================

No hold figure fell by more than 0.4 ps, and none by more than 5 ps. The mean clock arrival over all of ``clk``'s registers, which the hand-off constraints count port delays from, moved +11.3 ps at SS and +2.2 ps at FF, and the hand-off constraints of release 2.0 state their own. The port registers, whose arrival the chip's paths see, moved +7.5 and -6.4 ps, within the 10 ps that the clock check allows. The two means could not both be brought within 10 ps by padding the root, because any buffer adds more delay at SS than at FF, and the gated tree leaves the port registers about 7 ps ahead of the mean at both corners, where release 1.1 had them about 3 ps after it. Utilization is below the 52% target because the outline is fixed at RTL freeze and gated registers need no hold multiplexers, so the standard-cell area fell by 7%.

The mutant check's survivors in run 23 are three that ``make mutant-proofs`` proves equal (timer expiry bit 4, the push into the full header FIFO and the timer clear load) and one that the ports can see: the ring endpoint's output load condition stuck at 1, which loads a frame over one still leaving when two are pending. The locked bench never has two ring frames pending and can't take a new case, so an own test, ``make check-ring-frames`` (32 trials of a response among forwarded frames), catches it and passes on the RTL and the released netlists. The control mutants caught fell from 18 to 17 because this mutant entered the draw. A fourth proof, of the response valid set in reset, covers a survivor of run 20's draw on the first gated RTL.

3 Not checked
=============

As in run 17: the SRAMs have typical-only views, so every figure through them is an estimate, the DRC check samples windows of the top, and LVS runs without a kit deck. The power of each SRAM is what its view states, and the SRAM clocks are not gated.
