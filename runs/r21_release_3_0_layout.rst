..  ----------------------------------------------------------------
..  r21_release_3_0_layout.rst
..  Outline, placement and clock skew of release 3.0
..  ----------------------------------------------------------------

=====================================================================
Runs 25 to 37: outline, placement and clock skew of release 3.0
=====================================================================

1 Setting
=========

Release 3.0 puts release 2.0's design on the outline of 234.09 x 156.06 um (commit ``9c87757`` and the commits after it), with the pins in release 2.0's order over the new spans, the bump map made from the outline, the timers placed again, the SRAM clock buffers of the top beside the driver of the tree net that they tap, and no padding ahead of the root. Runs 25 to 31 and 34 to 37 took the top from synthesis to global route, or to GDS, at four threads. ``rct_cx`` was rebuilt in each run from its unchanged scripts and came out identical to release 2.0's (every sum of its views equals release 2.0's manifest).

The clock skew target took three attempts, each a run of its own below: the split of the cache data gates (run 25), a balance of leaf drivers that moves late ones up the tree and pads early ones (runs 27 and 28), and a balance that only pads early ones (runs 29 to 31). The third met 35 ps, but its padding buffers took the top over its power limit in the whole sign-off of run 32 (``runs/r23_release_3_0_signoff.rst``), and runs 34 to 37 took them out again.

2 Runs
======

The runs are given below. Skew is of ``clk`` at SS over all its registers, on global routes of the tree stage's database (the balance passes), or on the final database with extracted parasitics.

===  ==============================================  ===================================  ==========================================================
Run  Change                                          Global route                         Result
===  ==============================================  ===================================  ==========================================================
25   outline, pins, bumps, timers, four-slice split  1 gcell of overflow at (60.4, 46.2)  placed at 52.3%; skew 27.6 ps estimated, 43.0 ps on global
     of the cache data gates                         um; 3.4% of the die over 100%        routes; setup +59.4 ps at SS on global routes
26   placement driven by routability as well         6 gcells at x 65.5 and 76.4 um;      dropped
                                                     4.3% of the die over 100%
27   split kept, balance: late drivers up, early     not reached                          skew 41.7, 84.0, 147.9 ps over three passes; stopped
     ones padded, to the median
28   no split, same balance                          1 gcell at (82.1, 44.5) um           skew 36.9, 30.2, 34.2, 35.1 ps over four passes
29   no split, balance by pads only                  1 gcell at (82.1, 44.5) um           skew 36.9, 34.4, 29.1, 23.9 ps, 606 pads
30   register tree without double spacing            no overflow, 1.3% over 100%          skew 35.8, 24.5 ps, 259 pads; detailed routing left 314
                                                                                          faults at the ACK queue's pins
31   ACK queue on release 2.0's offsets to the       no overflow, 1.2% over 100%          skew 29.7, 29.1 ps on global routes, 165 pads; GDS with
     tracks, rows and straps                                                              no router fault; 29.1 ps at SS and 24.7 ps at FF final
34   pads of the smallest buffers                    no overflow; 2 gcells at the west    skew 29.7, then 36.4 ps with 103 pads, which were taken
                                                     timer's edge after repair            out again; stopped at the overflow
35   no cells within 5 um west of the timers         1 gcell at (65.6, 39.3) um           skew 44.9, 31.3 ps, 39 pads; stopped at the overflow
36   run 31 without pads: one pass that times and    no overflow, 1.3% over 100%, none    skew 29.7 ps on global routes; GDS with no router fault;
     reports the leaves                              after repair                         29.4 ps at SS and 25.6 ps at FF final
37   run 31 with a goal of 26 ps, as a second        not reached                          stopped once run 36 had routed
     candidate
===  ==============================================  ===================================  ==========================================================

3 Outline and placement
=======================

Run 25 placed the design at 52.3% flat utilization (7,303 um2 of the top's cells, 278 um2 of ``rct_cx``'s, 5,056 and 4,213 um2 of macros over the 32,201 um2 that the core leaves beside the keep-out), within one point of 52%. The 379 spare cells of the top (0.98% of its cells) filled all 95 row squares of 13.0 um. The congestion map showed a crowded band over the cache and along the west timer's west edge, and global routing kept one gcell of overflow. A placement driven by routability as well (run 26) spread the cache, but overflowed in six gcells along the columns of the cache data gates, and was dropped. Without the split and with the ACK queue on its offsets, runs 31 and 36 placed at 52.1% (7,244 um2 of the top's cells), with 380 spare cells, 0.98% of the top's 38,646 cells. Their final databases read 54.7% (run 31) and 54.4% (run 36), with the clock tree, repair and spare cells.

4 Clock skew
============

The four-slice split of the cache data gates (commit ``802eeaa``) did not bring each slice's flops together: the bits of one field feed the bank write data, the operand multiplexer and the drain in different places, so a slice of 48 bits still spread over up to 140 um. On global routes the registers spread over 41.7 ps with the split (run 27) and 36.9 ps without it (run 28), on the same floorplan and flow, and the 128 data gates and their trees crowded the cache. The split was taken out again (commit ``f5bb202``), and release 3.0's RTL is release 2.0's.

The tree is balanced on wires estimated from the placement, where run 25 read 27.6 ps of skew. On global routes the same tree read 43.0 ps: the gated trees of the cache spread over the whole cache, and in run 26 a branch in the east went out from the root and back west before it reached its leaves. The clock tree stage therefore balances the leaf drivers on global routes (``flow/clock_balance.tcl``). Moving late drivers one level up (runs 27 and 28) added their loads to the upper nets and made other branches later, and the skew stopped at 35 ps. Padding only the early drivers, each behind one or two buffers whose delays were measured in place, brought it to 23.9 ps on global routes in run 29, and a pass that makes the spread worse is taken back.

Global routing of runs 28 and 29 kept one gcell of overflow at the north edge of the bank logic region, where the root net of ``clk`` crossed with double spacing. The top's register tree now takes no non-default rule, as its gated trees already did, and run 30 routed globally without overflow.

Detailed routing of run 30 left 314 faults (127 metal spacing and 77 shorts on M4, the rest end-of-line rules) at the ACK queue's M4 pins, x 224.7 um, y 67 to 83 um. Flush with the new east edge, the queue stood at another offset to the tracks, rows and straps than in release 2.0. It now keeps release 2.0's offsets, modulo 10.8 um in x and 2.16 um in y, and stands 1.9 um from the east edge of the core at y 69.0 um. Run 31 routed with no fault.

The whole sign-off of run 31's layout (run 32) read 10.21 mW for the top's standard cells against the 10.10 mW allowed, with 2.96 mW in the clock tree (release 2.0: 2.44 mW). The 165 padding buffers were strong low-threshold ones, the buffers that padded the root in release 2.0, while each drives only one clock pin beside it. Pads of the smallest buffers (run 34) changed the skew on global routes for the worse, and were taken out again, and the layout then kept two gcells of overflow at the west timer's edge after repair on global routes. Rows cut west of the timers (run 35) changed the tree and moved the overflow into the cache. Since the pads of run 31 had taken the skew on global routes only from 29.7 to 29.1 ps, run 36 took run 31's layout without them: the balance step times and reports the leaves once and pads none. It routed with no overflow and no router fault, and its final skew is 29.4 ps.

The final figures of run 36, from ``make check-clock`` on the final database and its extracted parasitics, are given below against release 2.0 (run 23) and run 31.

===================================  =======================  =======================  =======================
Figure                               Release 2.0 (run 23)     Run 31                   Release 3.0 (run 36)
===================================  =======================  =======================  =======================
``clk`` skew at SS / FF              66.1 / 39.6 ps           29.1 / 24.7 ps           29.4 / 25.6 ps
``clk`` insertion at SS              250.4 / 271.0 / 316.5    244.9 / 258.0 / 274.1    238.6 / 253.4 / 268.0
(min / mean / max)
``clk`` insertion at FF              151.9 / 167.6 / 191.5    143.7 / 157.6 / 168.4    142.3 / 154.6 / 167.9
(min / mean / max)
``clk`` port registers at SS / FF    269.6 / 163.5 ps         257.0 / 157.2 ps         246.6 / 150.6 ps
``ring_clk`` mean at SS / FF         168.5 / 105.2 ps         123.6 / 73.0 ps          124.2 / 73.3 ps
``ring_clk`` port registers, SS/FF   167.4 / 104.4 ps         123.5 / 72.3 ps          124.3 / 72.8 ps
Clock gates                          109                      109                      109
Padding buffers of the balance       none                     165                      none
Setup SS / hold FF, top, final       +150.9 / +14.4 ps        +143.3 / +13.2 ps        +170.0 / +13.2 ps
===================================  =======================  =======================  =======================

The mean arrivals fell with the root padding that release 2.0 needed to hold release 1.1's arrival, and the hand-off constraints of release 3.0 state the new ones. On run 36's final database the earliest registers, at 238.6 ps, are the ACK/NAK output FIFO's entries in the east strip (x 216 to 223 um, y 61 to 77 um), under a gate of their own, and the latest, at 268.0 ps, are cache data (timed leaf net by leaf net on the final database and its parasitics, outside the flow).

5 Not checked
=============

Runs 25 to 30 and 34 to 37 were not signed off. Run 31 was signed off whole in run 32, and run 36 in runs 38 and 39 (``runs/r23_release_3_0_signoff.rst``).
