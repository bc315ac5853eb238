..  ----------------------------------------------------------------
..  release_notes.rst
..  Releases 4.0, 3.1, 3.0, 2.0, 1.1 and 1.0 of the transport engine
..  ----------------------------------------------------------------

==========================
Amarante-RCT release notes
==========================

1 Release 4.0
=============

1.1 Change and reason
---------------------

Release 4.0 is the 1 GHz speed grade of release 3.1, so that one port takes 1,000 million events a second instead of 800 million. It is a new layout of both levels of release 3.1's function, closed with ``clk`` at 1.0 ns on release 3.0's outline, pins, bump map, grid and UPF. Release 3.1's change is folded into the sources, and its testbench, locked, judges release 4.0 with its twelve runs, nak_model_trace among them. The stall registers take the ``clk`` reset now that they are ordinary flops. The trial at 1 GHz left no path class below +75 ps at placement, so no change of the RTL was made for timing, and ``CACHE_ENTRIES`` stays 32. The closure was in the layout: the setup repair works to +40 ps, the boundary of ``rct_cx`` keeps 250 ps for its command wires and 400 ps for its read data, the spare cells take every place of their lattice, and the hold ECO moves the strong clock buffers off the row ends beside macros, which held VDD's drop 0.5 points over its limit (runs 47 to 61).

1.2 What firmware and integration see
-------------------------------------

Firmware and the peer see release 3.1. The ID register reads 0x52435403, so firmware can't tell release 4.0 from 3.1 by it. The tick is TICK + 1 cycles of ``clk``, so at the reset value every timeout in microseconds is 20% shorter at 1 GHz, and TICK = 1,279 keeps release 3.1's 1.28 us.

Integration gets the abstracts, UPF, bump map and bump picture of release 3.0, byte for byte, and a new GDS, netlists, parasitics, timing models, constraints and spare list. Each interface keeps its share of the period: receive headers 448 ps in, transmit 500 ps in and out, ACK/NAK 400 ps out, replay requests 544 ps out, with each ready taking its interface's budget. The chip closes the replay route to the far neighbour at 544 ps. The port registers arrive at 243.8 ps at SS and 150.7 ps at FF, 2.9 ps earlier and 0.1 ps later than in release 3.1, and the hand-off constraints state it. At 800 MHz the same part meets release 3.1's budgets (section 1.4).

1.3 How it is made
------------------

Release 4.0 is built from the RTL through the whole flow at eight threads, as release 3.0 was, and ``make signoff`` rebuilds it from a clean checkout. Releases 3.0 and 3.1, the earlier base and change, are rebuilt from their release commits by ``make old-releases``, with releases 1.0, 1.1 and 2.0: run 64 rebuilt all five, one at a time, with SIGNOFF PASS at every level of each and every sum of their manifests equal. The specification states release 4.0's budgets and targets (section 10.4), which were written before its first layout at 1 GHz.

1.4 Figures
-----------

Every target of release 4.0 is given below with its bar, release 3.1's figure from run 45 and release 4.0's figure and run. Run 61 made the layout and run 62 signed it off whole with the record. Run 66 rebuilt it from a clean checkout and signed it off at the release bars, with the top's static drop fed at its bump pins. Release 3.1's drop figures were computed at feed points on release 2.0's bump grid (record "Runs 65 and 66: static IR of release 4.0 at its bumps").

================================  ==========================================  ==========================  ================================  ===
Target                            Bar                                         Release 3.1                 Release 4.0                       Run
================================  ==========================================  ==========================  ================================  ===
Sign-off, every level             SIGNOFF PASS at the release bars            PASS, 29, 31, 32 checks     PASS, 29 and 31 checks            66
Setup, SS, top / ``rct_cx``       at least +20 ps                             +166.8 / +35.0 ps           +86.6 / +38.1 ps                  62
Hold, FF, top / ``rct_cx``        no violation, a loss over 5 ps explained    +13.1 / +9.8 ps             +13.1 / +4.5 ps                   62
Standard-cell energy              at most 63.1 nJ                             60.84 nJ (9.73 mW)          60.83 nJ (12.17 mW, 5 us)         62
Static IR drop, workload          2.0% top, 0.4% ``rct_cx``                   1.442%, 0.250%              1.877%, 0.310%                    66
IR drop, 1.25 times, per rail     at most 3%                                  n/a                         2.320%, 2.276%, 2.734%            66
Coverage, lines and branches      90%                                         98.7% / 97.5%               98.7% / 97.5%                     62
Mutants, top                      85% and 70%                                 29 of 30, 17 of 20          29 of 30, 17 of 20                62
Setup, SS, flat, ``func``         at least +20 ps; +75 ps at SRAM pins        +161.9 ps at 1.25 ns        +78.8 ps; from an SRAM +167.3,    61
                                                                                                          into an SRAM +122.4 ps
Hold, flat                        no violation, a loss over 5 ps explained    +13.2 ps                    +13.2 ps                          61
Shift, flat                       no violation                                +805.3 ps, +13.2 ps         +815.6 ps, +13.2 ps               61
800 MHz, flat at 1.25 ns          no violation                                n/a                         +192.8 ps, hold +13.2 ps          61
``clk`` skew, SS / FF             at most 35 ps at SS                         29.4 / 25.6 ps              34.0 / 27.8 ps                    61
Port-register arrival, SS / FF    within 10 ps of 246.7 / 150.6 ps            246.7 / 150.6 ps            243.8 / 150.7 ps                  61
Die, outline                      release 3.0's, 36,532 um2                   36,532 um2                  36,532 um2, 234.09 x 156.06 um    59
Utilization, flat, placed         51.0 to 53.0%                               52.1% (3.0)                 52.3%                             59
Abstracts, UPF, bumps             release 3.0's                               equal                       equal, byte for byte              61
Scan chains                       one domain, at most 1,000 flops             961                         961                               59
Spare cells                       about 1% of the top, at least 32 in         380, 32                     405 (1.04%), 36                   59
                                  ``rct_cx``
SLVT share                        at most 35% of cells                        4.8%                        8.8%                              59
Sustained workload                at least 900 per 1,000 cycles               1000                        1000                              62
Header to NAK                     at most 12 cycles                           8                           8                                 62
Run of NAKs, nak_run's figure     at least 585 per 1,000 cycles, from its     585                         585                               62
                                  ninth NAK
Own checks                        pass, each failing on its bad input         pass                        pass                              63
Releases 1.0 to 3.1 rebuilt       SIGNOFF PASS, every sum equal               1.0 to 2.0 PASS, run 33     all five PASS, every sum equal    64
================================  ==========================================  ==========================  ================================  ===

The top's power on the workload is 73.01 mW at 1 GHz, of which the SRAM macros and ``rct_cx`` take 60.85 mW and the standard cells 12.17 mW, which over the workload's 5,000 ns is 60.83 nJ, as release 3.1's 60.84 nJ over 6,250 ns. ``rct_cx`` keeps +4.5 ps of hold at FF alone, 5.3 ps less than release 3.1, on the path from its scan input to the first flop of its chain, timed against an input delay of 0 at its boundary. Flat, the path starts at the top's last flop of the chain and the design keeps +13.2 ps. No other hold figure lost more than 5 ps. The SLVT share rose from 4.8% to 8.8% of cells, the repair's choice at 1 GHz.

1.5 Open items and known limits
-------------------------------

The skew of ``clk`` at SS is 34.0 ps against the limit of 35 ps, a thin margin. The top's static drop is 1.88% on VSS and 1.86% on VDD against 2.0%, and a cell of ``rct_cx`` sees 2.73% on VSS at 1.25 times the power, against 3%. The deep trees of the cache data gates come later on extracted wires than the tree was balanced for, and the shallow gated trees earlier, and none of the four tried corrections of the tree brought the extracted skew below run 50's (runs 52 to 58). The worst point of VDD is at two SRAM clock buffers at a row end beside bank 1's context macro, and that of VSS at the ACK queue macro on the east edge, 55 um from the nearest VSS bump. The IR results of releases 3.0 and 3.1 were computed at feed points on release 2.0's bump grid and were not computed again. ``rct_cx`` keeps +4.5 ps of hold at FF where release 3.1 kept +9.8 ps, the loss explained in section 1.4.

The limits of release 3.1 stand: a run of received NAKs on distinct connections is taken at 4 NAKs in 7 cycles (about 571 per 1,000 cycles), E1, fenced NAKs wait before they are dropped, and the pipeline model checks the replay rule with one bank and one cache entry. The SRAM views are typical only, so every path through a macro is an estimate, which the +75 ps margin covers. The DRC check samples windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool. The locked bench misses one mutant that the ports can see (the ring endpoint's output load condition), which the own test of ring frames catches. The list of reset registers for the reset check is read by an open synthesizer's front end.

2 Release 3.1
=============

2.1 Change and reason
---------------------

Release 3.0 drops a received NAK that finds no replay entry, even while send-queue fetch takes every request that it is offered (limit E3). The replay FIFO holds four entries and the credit loop is about eight cycles long, so five NAK or timeout events within the loop drop the fifth NAK, and its sender waits for the retransmit timeout, about 330 us at the reset values, instead of a NAK round trip. Release 3.1 makes such a NAK wait at the head of the receive FIFO until an entry is free, unless the replay output is stalled, that is unless a request was offered and refused in each of the two previous cycles. A stopped send-queue fetch therefore still never holds the receive port for more than a few cycles. The rule, its wait bound and the limit that replaces E3 are in the Amarante-RCT specification, section 3.5, and its review (M1 to M5) in the Amarante-RCT design review, section 7.

The change is made in metal only on release 3.0's routed top. Ten of release 3.0's 380 spare cells are rewired: two spare flops hold the stall registers, seven gates compute the new selection term, and one inverter on the kept tie cell of the revision byte makes the ID read 0x52435403. No cell is added, removed, resized or moved, M8 and M9 are untouched, and ``rct_cx`` keeps release 3.0's layout and views.

2.2 What firmware and integration see
-------------------------------------

The NAKs that each release drops are given below.

==========================================================  ======================  ======================
NAK without a replay entry                                  Releases 1.1 to 3.0     Release 3.1
==========================================================  ======================  ======================
Replay output moving, fetch takes every request             Dropped and counted     Waits, then replays
Fetch raises ``rpl_ready`` a cycle after ``rpl_valid``      Dropped and counted     Waits, then replays
``rpl_ready`` at 0 for two cycles with a request offered    Dropped and counted     Dropped and counted
==========================================================  ======================  ======================

Firmware reads ID 0x52435403 and finds NAK_DROPPED at 0 as long as send-queue fetch keeps ``rpl_ready`` moving. The receive parser can see ``rx_hdr_ready`` at 0 for up to 4 cycles while a NAK waits, 6 when a timeout passes it. A run of received NAKs on distinct connections, one a cycle, is taken at about one every two cycles with none dropped, where release 3.0 takes one a cycle and drops every other one. This is the limit of release 3.1. The full fix, a replay FIFO as deep as the credit loop, needs flops of the datapath and is left for a new base layout. E1 stays.

Integration gets the same abstracts, UPF, bump map and port delays as release 3.0, which ``make handoff-3.1-compare-base`` checks, and a new GDS, netlists, parasitics and timing models. The two stall registers are new sinks of ``clk`` on leaves that already clock port registers, within 2.5 ps of the stated port-register arrival. The spare list with the used spares marked is in ``release/amarante_rct.spares.txt``. The integration notes give the details in section 2.

2.3 How it is made
------------------

Release 3.0's RTL, bench, model and flow stay as they are, and ``make signoff`` rebuilds release 3.0 from them as the base, holding its views to ``release/3.0``. The RTL, bench and pipeline model of release 3.1 are patches in ``eco/`` that make applies to a copy. The pipeline model took the rule first: with it no NAK is lost against a neighbour that takes every request within a cycle, the wait stays within 4 cycles, 6 with a timeout passing, and nothing deadlocks, while the release 3.0 variant loses a NAK (run 43). The patched bench's new cases pass on release 3.1's RTL, and each that depends on the rule fails on release 3.0's, while the case with ``rpl_ready`` held at 0 passes on both, as it must (run 42). The change's stage (``flow/spare_eco.tcl`` with ``eco/replay_wait.spares.tcl``) finds every tapped net by query from named registers, picks the nearest free spare of each kind, rewires, reroutes the touched nets on M2 to M7 and fails when a target of the specification is missed. Its sign-off configuration holds the top's locked limits, a frozen table against release 3.0's routed DEF and the change's targets, which were written before the stage first ran.

2.4 Figures
-----------

Every target of release 3.1 is given below with its bar, release 3.0's figure from run 38, and release 3.1's figure and run. Run 41 made the change, run 45 signed off ``rct_cx``, release 3.0's top and the change whole with the record, and run 46 rebuilt all three from a clean checkout and signed them off at the release bars.

================================  =========================================  ==========================  ================================  ===
Target                            Bar                                        Release 3.0                 Release 3.1                       Run
================================  =========================================  ==========================  ================================  ===
Sign-off, every level             SIGNOFF PASS at the release bars           PASS (29 and 31 checks)     PASS: 29, 31 and the change 32    46
Frozen layout                     ports, pins, order, outline, base layers,  n/a                         0 changes; clock tree with the    45
                                  clock tree, M8, M9, V7, V8                                             two stall flops excepted
Cells changed                     none added, removed, resized or moved      n/a                         0, 0, 0, 0                        45
Spare cells used                  at most 12                                 none of 380                 10 (4 NOR2, 3 INV, 2 DFFHQN,      41
                                                                                                         1 AOI21)
Nets rerouted                     at most 60                                 n/a                         29                                45
Layers changed                    M1 to M7 and their vias                    n/a                         M2 to M7, V1 to V6                41
Equivalence                       netlist equal to the resynthesized and     equal                       equal, 11,926 registers           45
                                  to the patched RTL
Standard-cell power of the top    at most 10.10 mW on the workload           9.73 mW                     9.73 mW                           45
Setup, SS, top and flat           at least +100 ps                           +173.8 ps, +169.4 ps        +166.8 ps, +161.9 ps              45
Hold, FF, top and flat            no violation, a loss over 5 ps explained   +13.1 ps, +13.2 ps          +13.1 ps, +13.2 ps                45
Shift mode, setup and hold, flat  no violation                               +805.4 ps, +13.2 ps         +805.3 ps, +13.2 ps               45
``clk`` skew at SS / FF           at most 35 ps at SS                        29.4 / 25.6 ps              29.4 / 25.6 ps                    45
Stall registers' arrival          within 10 ps of 246.6 / 150.6 ps           n/a                         248.7 / 148.5, 249.1 / 149.5 ps   45
Static IR drop, workload          2.0% top, 0.4% ``rct_cx``                  1.442%, 0.250%              1.442%, 0.250%                    45
Sustained workload                at least 900 per 1,000 cycles              1000                        1000                              45
NAKs dropped, ``rpl_ready`` high  none in the burst cases                    1 of 5 in nak_burst         0                                 42
Longest NAK wait                  4 cycles, 6 with a timeout passing         n/a (dropped)               3, 4 with ``rpl_ready`` late      42
Run of NAKs, one a cycle          stated as the limit                        1000, every other dropped   585 over nak_run from its ninth   42
                                                                                                         NAK, none dropped
Header to NAK                     at most 12 cycles                          8                           8                                 45
ID register                       0x52435403                                 0x52435402                  0x52435403                        45
Pipeline model                    rule passes, release 3.0's rule fails      n/a                         pass, variant loses a NAK         43
Coverage, lines and branches      90%                                        98.6% / 97.5%               98.7% / 97.5%                     45
Mutants                           26 of 30 and 14 of 20                      29 of 30, 17 of 20          29 of 30, 17 of 20                45
Views kept from release 3.0       abstracts, UPF, bumps, port delays         n/a                         equal                             45
SLVT share                        at most 35% of cells                       4.0%                        4.0% placed, 4.8% final           45
Own checks                        pass, each failing on its bad input        pass                        pass                              45
================================  =========================================  ==========================  ================================  ===

The setup loss of 7.0 ps at the top is on ``rpl_ready`` to the replay FIFO's entry 28, since the buffered ``rpl_ready`` now also drives the refusal gate. No hold figure changed. The mutants that survive on the patched bench are the four of release 3.0 (three proved equal by ``make mutant-proofs``, the ring's output load caught by the own test of ring frames) and one that the sign-off command proved equivalent.

2.5 Open items and known limits
-------------------------------

A run of received NAKs on distinct connections is taken at about one every two cycles, which back-pressures the receive parser, and the full fix, a replay FIFO as deep as the loop, is left for a new base layout. E1 stays. A fenced NAK waits like any other before it is dropped, because the spare cells left no room for the fence term. The two stall registers have no reset and are known from the second cycle of ``clk`` in reset. The pipeline model checks the rule with one bank and one cache entry, and the workload does not exercise the wait, which only the directed cases do. The hand-off constraints keep release 3.0's port delays, which differ from the change's own arrivals by at most 0.102 ps. The known limits of release 3.0 stand, as listed in section 2.5.

The change's sign-off configuration listed the NAK line of the bench without nak_model_trace, so the sign-off command's bench, its gate-level runs and its mutants of release 3.1 never ran that case. It ran on the patched RTL in ``make bench-eco`` (run 42) only. Run 46's record said that the command's bench ran it, which was wrong, and the record now says so. Release 4.0's configuration runs the twelve runs of the locked bench exactly, nak_model_trace among them, which a project check holds.

3 Release 3.0
=============

3.1 Change and reason
---------------------

Release 3.0 puts release 2.0's design on the outline that 52% utilization at placement gives for it. Release 2.0 kept release 1.1's outline of 243 x 162 um, and its gated registers need no hold multiplexers, so its flat utilization at placement fell to 48.3% (run 23), and its die was about 7% larger than the design needs. Release 3.0 is a new base layout of 234.09 x 156.06 um (36,532 um2, 7.2% less), derived from run 23's placed area in the Amarante-RCT specification, sections 7.1 and 10.1. It also brings the skew of ``clk`` at SS from 66.1 ps to at most 35 ps. The review of the change is in the Amarante-RCT design review, section 6.

The RTL is release 2.0's. The one RTL change that the plan allowed, the split of each cache entry's data gate into four bit slices for skew, was made and measured, and taken out again, since each slice's flops still spread over the cache and the split made both the skew and the routing worse (runs 25 to 28). The skew came down instead in the tree: the buffer of each SRAM clock that climbs the tree now stands beside the driver of the net that it taps, the root padding that held release 1.1's arrival is gone, and the register tree takes no double spacing.

3.2 What firmware and integration see
-------------------------------------

Firmware and the peer see nothing new. Function, ports, registers, the context layout, latencies and ID (0x52435402) are those of release 2.0, so firmware can't tell release 3.0 from release 2.0 by it. Release 1.1's bench judges release 3.0 unchanged, so the limits E1 and E3 stay.

Integration gets a new abstract of the top, with the same ports on the same edges, in the same order and on the same layers at new places, a new PLL corner of 58.52 x 52.02 um with its 5 um halo, a re-centred bump map, a new GDS, netlists, parasitics, timing models and constraints. The clock arrival is no longer held to earlier releases. The hand-off constraints state it at their head: on ``clk`` a mean of 253.4 ps at SS and 154.6 ps at FF, with the port registers at 246.6 and 150.6 ps (release 2.0: 271.0 and 167.6 ps, port registers 269.6 and 163.5 ps). ``rct_cx`` keeps release 2.0's layout, and its abstract and models are release 2.0's to the byte. The integration notes give the details in section 2.

3.3 How it is made
------------------

Release 3.0 is built from the RTL through the whole flow. Every place of the floorplan is computed from the outline by the flow scripts: the PLL corner, the partition, the bank tiles, the timers and the ACK queue, the pin spans, the bump map and the grid. The timers and the ACK queue keep release 2.0's offsets to the tracks, rows and straps, since their M4 pins reach the router only there. The pins take release 2.0's order from its abstract, stretched over the new spans. The floorplan check holds flat utilization at placement within one point of 52%, the bump rules, and the pins against release 2.0's abstract, and the clock check holds ``clk`` skew at SS to 35 ps. Each of these checks was seen failing on its bad input. The outline of release 2.0 (``outline_wide``) fails the floorplan check at 48.3%.

Releases 1.0, 1.1 and 2.0 stay buildable. ``make old-releases`` takes each release commit (``c885738``, ``fe2656f`` and ``de08400``) into a folder of its own under ``build/old_releases``, runs that commit's own ``make signoff SIGNOFF_FLAGS=--release`` there and holds the rebuilt sums to the manifests kept in ``release/1.0``, ``release/1.1`` and ``release/2.0``. Run 33 gave SIGNOFF PASS for every level of the three releases and every sum of their manifests.

3.4 Figures
-----------

Every target of release 3.0 is given below with its bar, the figure of release 2.0 from runs 23 and 24, and the figure and run of release 3.0. Run 36 made the layout, run 38 signed it off whole with the record, and run 39 rebuilt and signed it off from a clean checkout.

================================  =========================================  ========================  ==============================  ===
Target                            Bar                                        Release 2.0               Measured                        Run
================================  =========================================  ========================  ==============================  ===
Sign-off, both levels             SIGNOFF PASS at the release bars           PASS (29 and 31 checks)   PASS (29 and 31)                39
Die area                          36,279 to 36,786 um2 (3:2 on the grid)     39,366 um2, 243 x 162 um  36,532 um2, 234.09 x 156.06 um  36
Utilization, flat, placed         within one point of 52%                    48.3%                     52.1% (54.4% final)             36
Standard-cell power of the top    at most 10.10 mW on the workload           9.62 mW                   9.73 mW                         38
Setup, SS, top and flat           at least +100 ps                           +150.9 ps, +139.0 ps      +173.8 ps, +169.4 ps            38
Setup, SS, ``rct_cx``             no violation                               +35.0 ps                  +35.0 ps                        38
Hold, FF, top and flat            no violation, a loss over 5 ps explained   +14.4 ps, +15.4 ps        +13.1 ps, +13.2 ps              38
Hold, FF, ``rct_cx``              no violation                               +9.8 ps                   +9.8 ps                         38
Shift mode, setup and hold, flat  no violation                               +821.9 ps, +15.4 ps       +805.4 ps, +13.2 ps             38
``clk`` skew at SS / FF           at most 35 ps at SS                        66.1 / 39.6 ps            29.4 / 25.6 ps                  36
``clk`` mean arrival (hand-off)   stated in the constraints                  271.0 / 167.6 ps          253.4 / 154.6 ps                36
``clk`` port registers            stated in the notes                        269.6 / 163.5 ps          246.6 / 150.6 ps                36
``ring_clk`` mean arrival         stated in the constraints                  168.5 / 105.2 ps          124.2 / 73.3 ps                 36
Port skew                         the sign-off command's port skew check     pass                      pass                            38
SRAM clock pins behind a gate     none, by the clock check                   none                      none                            38
Clock gates                       one enable per group, at least 8 flops     109, 8,532 flops          109, 8,532 flops                36
Spare cells, top and ``rct_cx``   about 1% of the top's cells, at least 32   378 and 32                380 (0.98%) and 32              36
Sustained workload                at least 900 per 1,000 cycles              1000                      1000                            38
Header to NAK                     at most 12 cycles                          8                         8                               38
G1 and G3 own tests               pass on the RTL and netlists               pass                      pass                            38
ID register                       0x52435402                                 0x52435402                0x52435402                      38
Four-state reset                  every synchronously reset flop known       190 registers known       190 registers known             38
Power-down                        no unknown beyond the clamps               none                      none                            38
Scan chains                       within one domain, at most 1,000 flops     12 x 960, 398, 406        12 x 960, 398, 406              38
Coverage, lines and branches      90%                                        98.6% / 97.5%             98.6% / 97.5%                   38
Mutants                           26 of 30 and 14 of 20                      29 of 30, 17 of 20        29 of 30, 17 of 20              38
SLVT share                        at most 35% of cells                       1.6%                      4.0%                            38
Static IR drop, workload          2.0% top, 0.4% ``rct_cx``                  1.519%, 0.250%            1.442%, 0.250%                  38
Static IR drop at 1.25x           3% on each rail                            1.801%, 1.932%, 2.211%    1.596%, 1.952%, 2.114%          38
DRC and LVS                       no class of error beyond a stock block's   pass                      pass                            38
Pins of the top                   release 2.0's names, layers, edges, order  579 pins                  579 pins, order kept            38
Abstract of ``rct_cx``            release 2.0's                              797 pins                  equal                           38
Bumps                             VDD_CX over ``rct_cx``, none over the PLL  15 sites                  15 sites, B40 empty             38
Releases 1.0, 1.1, 2.0 rebuilt    SIGNOFF PASS, every sum equal              three PASS (1.0, 1.1)     all PASS, every sum equal       33
================================  =========================================  ========================  ==============================  ===

3.5 Open items and known limits
-------------------------------

The two limits of release 1.1, E1 and E3, stay in release 3.0. They are stated in the Amarante-RCT specification, section 3.4. The fix of E3 changes what the locked bench expects.

The known limits of release 2.0 stand, as listed in section 4.5, except that the list of reset registers is now recorded as a step that the team's synthesis tool was seen to fail at (``tools/README.rst``), and the clock arrival is no longer held. Flat utilization of the final database is 54.4% against 52.1% at placement, by the clock tree, repair and spare cells. The VSS bump nearest the PLL reaches 1.48 um into its halo with M9 straps only, which the halo allows.

4 Release 2.0
=============

4.1 Change and reason
---------------------

Release 2.0 is a new base layout of release 1.1's function, with clock gates and spare cells. In releases 1.0 and 1.1 synthesis maps every register enable to a recirculating multiplexer, so each of the top's 11,924 flops takes every edge of its clock. On the workload of release 1.1 the top's standard cells, counted as the top's power less its SRAM macros and ``rct_cx``, draw 19.68 mW (run 17). Of that, 11.84 mW is in the flops, 4.76 mW in the clock tree and 3.09 mW in the other cells. The tags and data of the in-flight cache alone hold 6,464 of the flops.

The gating of release 2.0, as the specification gives it, puts 8,532 of the top's 11,924 flops behind 109 clock gates. The groups include the tag and the data of every cache entry, the entries of the output buffers behind the first, the arbiter's indirect data and the register set. Every group, the registers that are never gated and the reasons are given in the Amarante-RCT specification, section 5.7. Both levels also carry spare cells, so that a later fix can be made in metal only, and the revision byte of ID is driven by eight tie cells that the flow keeps, so that such a fix can change the revision as well (section 7.6 of the specification). The function, ports, registers, context layout, latencies and protocol rules are those of release 1.1. The review of the change is in the Amarante-RCT design review, section 5.

4.2 What firmware and integration see
-------------------------------------

Firmware and the peer see nothing new. ID reads 0x52435402, as in release 1.1, so firmware can't tell release 2.0 from release 1.1 by it. Every register, the context layout, every descriptor and every outcome at the ports are those of release 1.1.

Integration gets the ports, pins, pin order, outline, macro placement, bump map and grid of release 1.1. The clock arrival at the port registers is held within 10 ps of release 1.1's at SS and FF (+7.5 and -6.4 ps on ``clk``, run 23). The mean arrival over all registers, which the hand-off constraints count port delays from, moved +11.3 ps at SS and +2.2 ps at FF, and the constraints of release 2.0 state their own. The timing models, netlists, GDS and parasitics are rebuilt and contain the gates and the spare cells. The standard cells of the top have a power target of 13.77 mW, and the SRAM clocks stay free-running. Every gate is open in scan shift, and the spare flops are on no chain. The integration notes give the details in section 3.

4.3 How it is made
------------------

Release 2.0 is built from the RTL through the whole flow, as release 1.0 was, and is not an engineering change. Release 1.1's change is now in ``rtl/`` itself, and release 1.1's bench is in ``tb/``, where the sign-off command's lock check holds it unchanged, so the same twelve runs judge release 2.0. Every gate is an instance of the wrapper ``rct_clock_gate`` around the kit's integrated clock gate, placed by hand in the RTL, and the clock tree is built through the gates. The spare cells are placed after global placement at both levels. The sign-off configuration keeps the locked limits of release 1.1 and adds the goal ``cell_power_mw``, the top's ``power_mw - macro_power_mw``, at most 13.77 mW.

Run 24 rebuilt release 2.0 from a clean checkout, reproduced every sum of its manifest and gave SIGNOFF PASS at the release bars at both levels. After the first full pass (run 20) the RTL changed three times, each for a reason that a report gave: every counter became two gated halves of 16 bits, since synthesis had made a gated 32-bit increment a chain of 27 OR gates; the replay FIFO's entries behind the head are gated on use, which takes ``rpl_ready`` out of their enables; and four arrays written under gated clocks became packed arrays, which the sign-off command's RTL reader had left as memories. The records of runs 18 to 23 give the details.

Releases 1.0 and 1.1 stay buildable. ``make old-releases`` takes release 1.1's commit (``fe2656f``) into ``build/old_releases``, rebuilds release 1.0 there and makes the change of release 1.1 on its routed top. It signs off ``rct_cx``, release 1.0's top and the change at the release bars under the limits committed with them, and holds the rebuilt sums to the manifests kept in ``release/1.0`` and ``release/1.1``.

4.4 Figures
-----------

Every target of release 2.0 is given below with its bar, the figure of release 1.1 from runs 12 to 17, and the figure and run of release 2.0. The bars of ID, the outline and the pins are those of release 1.1, and the gate count is the one that the specification gives.

====================================  ========================================  ============================  ===========================  ===
Target                                Bar                                       Release 1.1                   Measured                     Run
====================================  ========================================  ============================  ===========================  ===
Sign-off, both levels                 SIGNOFF PASS at the release bars          PASS, ``rct_cx`` and the ECO  PASS (29 and 31 checks)      24
Standard-cell power of the top        at most 13.77 mW on the workload          19.68 mW                      9.62 mW                      23
Setup, SS, top and flat               at least +100 ps                          +135.7 ps, +130.9 ps          +150.9 ps, +139.0 ps         23
Setup, SS, ``rct_cx``                 no violation                              +36.5 ps                      +35.0 ps                     23
Hold, FF, top and flat                no violation, a loss over 5 ps explained  +13.3 ps, +13.5 ps            +14.4 ps, +15.4 ps           23
Hold, FF, ``rct_cx``                  no violation                              +4.5 ps                       +9.8 ps                      23
Shift mode, setup and hold, flat      no violation                              +841.6 ps, +4.2 ps            +821.9 ps, +15.4 ps          23
``clk`` port-register arrival         within 10 ps of release 1.1's, SS and FF  262.1 ps SS, 169.9 ps FF      +7.5 ps, -6.4 ps             23
``ring_clk`` port-register arrival    within 10 ps of release 1.1's, SS and FF  165.9 ps SS, 105.7 ps FF      +1.5 ps, -1.3 ps             23
``clk`` mean arrival (hand-off)       reported                                  259.7 ps SS, 165.4 ps FF      +11.3 ps, +2.2 ps            23
Port skew                             the sign-off command's port skew check    pass                          pass                         23
SRAM clock pins behind a gate         none, by the clock check                  none                          none                         23
Clock gates                           one enable per group, at least 8 flops    none                          109, 8,532 flops             23
Spare cells, top and ``rct_cx``       about 1% of the top's cells, at least 32  none                          378 and 32                   23
Spare flops on a chain                none, each named by the checks            none                          none, 15 and 2 named         23
Sustained workload                    at least 900 per 1,000 cycles             1000                          1000                         23
Header to NAK                         at most 12 cycles                         8                             8                            23
Trimmed copy of e with nak_sent set   NAK within 12 cycles                      8 cycles                      8 cycles                     23
NAKs dropped with ``rpl_ready`` high  stated limit E3                           0 (workload and stream)       0 (workload and stream)      23
Header above 511 after power-up (G1)  dropped and counted, RTL and netlist      not tested                    pass                         23
``rst_n`` after a ring response (G3)  value or not ready, RTL and netlist       not tested                    pass, 8 of 8 with the value  23
ID register                           0x52435402                                0x52435402                    0x52435402                   23
Four-state reset                      every synchronously reset flop known      control outputs known         190 registers known          23
Power-down                            no unknown beyond the clamps              none                          none                         23
Scan chains                           within one domain, at most 1,000 flops    12 x 960, 398, 406            12 x 960, 398, 406           23
Coverage, lines and branches          90%                                       98.6% / 97.8%                 98.6% / 97.5%                23
Mutants                               26 of 30 and 14 of 20                     29 of 30, 18 of 20            29 of 30, 17 of 20           23
Utilization, flat                     reported against 52%                      52.3%                         48.3% placed                 23
SLVT share                            at most 35% of cells                      3.5%                          1.6%                         23
Static IR drop at 1.25x               3% on each rail                           1.934%, 1.932%, 2.411%        1.801%, 1.932%, 2.211%       23
DRC and LVS                           no class of error beyond a stock block's  pass                          pass                         23
Outline, pins, pin order, bumps       those of release 1.1                      243 x 162 um                  equal, 579 and 797 pins      23
Releases 1.0 and 1.1 rebuilt          three SIGNOFF PASS, every sum equal       three PASS, every sum equal   three PASS, every sum equal  19
====================================  ========================================  ============================  ===========================  ===

4.5 Open items and known limits
-------------------------------

The two limits of release 1.1 stay in release 2.0. They are stated in the Amarante-RCT specification, section 3.4.

- E1. A trimmed copy of a later packet that overtakes e while nak_sent is set is a gap and sends nothing, so when it is the last packet in flight it waits for the retransmit timeout. Recovering it needs a context bit, and the context and retry word have none spare.
- E3. More than four NAK or timeout events within the replay credit loop drop a NAK even with ``rpl_ready`` high, because the replay FIFO holds four entries and the loop is about eight cycles long. A FIFO as deep as the loop changes what the bench's NAK burst case expects, and release 1.1's bench judges release 2.0 unchanged, so the fix is left for a functional revision.

The locked bench misses one mutant that the ports can see, the ring endpoint's output load condition stuck at 1, because it never has two ring frames pending at once. The own test of ring frames catches it (run 23). The mean clock arrival over all registers moved +11.3 ps at SS, more than the port registers' 10 ps, so the port delays of the hand-off constraints differ from release 1.1's by that much, and the skew of ``clk`` grew from 22.4 to 66.1 ps at SS.

The limits of section 6.5 that do not depend on the layout also stand, among them the typical-only SRAM views, the sampled DRC, LVS without a kit deck, no ATPG and the UPF read only by the place-and-route tool. The SRAM clocks are not gated, because the kit's SRAM views charge every clock edge whether the macro is selected or not, so a saving there would rest on the model, and the power target is set on the standard cells alone.


5 Release 1.1
=============

5.1 Change and reason
---------------------

Release 1.1 changes one receive rule of release 1.0. A trimmed data header at the expected PSN e now sends a NAK of e with the trimmed bit set whatever nak_sent holds, and sets nak_sent. In release 1.0 only the first trimmed copy of e got a NAK. After a NAK of e the sender replays from its replay point, and the replayed copy of e is likely to be trimmed again behind the same congested switch. Release 1.0 then sent nothing, the packets behind it arrived as gaps and sent nothing either, and the connection waited for the retransmit timeout, 256 ticks of 1,024 cycles at reset (about 330 us), instead of a NAK round trip. The requirements give a trimmed header an immediate NAK. The gap and duplicate rules are unchanged, so case R7 (a trimmed 500, then 501 as a gap) still gives exactly one NAK, and the receiver sends at most one NAK for each trimmed copy that it receives. The ID register reads 0x52435402. The rule and its bound are in the Amarante-RCT specification, section 3.4, and the review of the change in the Amarante-RCT design review, section 4.

5.2 What firmware and the peer see
----------------------------------

Firmware sees the revision byte of ID go from 0x01 to 0x02. Every other register, the context layout and every port are unchanged. The peer receives one NAK of e, with the trimmed bit, for each trimmed copy of e, where release 1.0 sent one only until e arrived whole. NAKS_SENT counts each of them. Send-queue fetch sees more replay requests behind a congested switch and fewer timeout replays. The integration notes give the behaviour in section 9.3.

5.3 How it was made
-------------------

The change is an engineering change on release 1.0's routed top. Release 1.0's RTL, testbench, constraints and scripts are unchanged, and ``make signoff`` still rebuilds and signs off release 1.0. The RTL, reference model and bench changes are the patches in ``eco/``, which ``make eco-source`` applies to a copy. ``make eco`` synthesizes the copy, takes the changed cones into the routed database, legalizes only the new gates, reroutes the touched nets and fills the gaps again (``flow/func_eco.tcl``). ``rct_cx`` keeps its release 1.0 layout. No flop, pin, macro or clock changed. The ECO has its own sign-off configuration, ``signoff/amarante_rct_eco.toml``, with the top's locked limits, a frozen table that keeps ports, pins, pin order, outline, clock tree and placement, and its own targets on the change. These patches, targets and scripts belong to release 1.1's commit (``fe2656f``), which ``make old-releases`` builds, and the main line now carries the change in its RTL (section 3.3).

5.4 Figures
-----------

The figures of release 1.1 come from runs 14 to 16 (``runs/``). Run 17 rebuilt both releases from a clean checkout of commit ``fe2656f``, whose views were built from commit ``ee79e6c``, reproduced every sum of both manifests and every figure of runs 12 and 16, and gave SIGNOFF PASS at the release bars for ``rct_cx``, release 1.0's top and the ECO. Every target of section 5.3 that the change can move is given below with release 1.0's figure beside it.

======================================  =========================  =========================  =======
Target or figure                        Release 1.0 (run 13)       Release 1.1                Run
======================================  =========================  =========================  =======
Sign-off of the top                     SIGNOFF PASS, 31 checks    SIGNOFF PASS, 32 checks    16, 17
Setup, SS, top and flat                 +135.6 ps, +130.8 ps       +135.7 ps, +130.9 ps       16
Hold, FF, top and flat                  +13.3 ps, +13.5 ps         +13.3 ps, +13.5 ps         16
Shift mode, setup and hold, flat        +841.8 ps, +4.2 ps         +841.6 ps, +4.2 ps         16
Header to NAK                           8 cycles                   8 cycles                   14, 16
Trimmed copy of e with nak_sent set     no NAK                     NAK in 8 cycles (bar 12)   14
Sustained workload                      1000 per 1,000 cycles      1000 per 1,000 cycles      14, 16
NAKs dropped with ``rpl_ready`` high    not measured               0 (workload and stream)    14
Coverage, lines and branches            98.6% / 97.8%              98.6% / 97.8%              16
Mutants, at the release bars            28 / 30, 18 / 20           29 / 30, 18 / 20           16
Cells added, removed                    n/a                        11, 7 (targets 11, 7)      16
Cells resized, moved                    n/a                        0, 0 (targets 0, 0)        16
Nets rerouted                           n/a                        58 (target 106)            16
Power, top with ``rct_cx``              68.67 mW                   68.67 mW                   16
Static IR drop at 1.25x                 1.934%, 1.932%, 2.411%     1.934%, 1.932%, 2.411%     16
Utilization, routed, flat               52.3%                      52.3%                      16
SLVT share, routed                      3.5%                       3.5%                       16
======================================  =========================  =========================  =======

The drops are those of VDD, VDD_CX and VSS with both levels added. ``rct_cx`` keeps its figures of release 1.0. The frozen table of the ECO's configuration passed: ports, pins, pin order, outline, clock tree and the placement of every cell but the seven gates that the change removed are those of release 1.0. The equivalence checks proved the final netlist equal to the synthesis of the patched copy and to the patched RTL. Release 1.0's hand-off was made again and gave every sum of its manifest.

5.5 Open items and known limits
-------------------------------

The limits of release 1.0 in section 6.5 stand, except that the sign-off bench of release 1.1 counts the runs ``stream`` and ``bank_words`` among its twelve runs, so they count at the release bars. Two limits of this revision are stated in the Amarante-RCT specification, section 3.4.

- E1. A trimmed copy of a later packet that overtakes e while nak_sent is set is a gap and sends nothing, so when it is the last packet in flight it waits for the retransmit timeout. Recovering it needs a context bit, and the context and retry word have none spare.
- E3. More than four NAK or timeout events within the replay credit loop drop a NAK even with ``rpl_ready`` high, because the replay FIFO holds four entries and the loop is about eight cycles long. The dropped NAK is counted in NAK_DROPPED and its connection waits for the timeout. The workload (seeds 1 to 6 and the default) and the stream dropped none, so only a directed case shows it. A FIFO as deep as the loop needs more flops and is left for the next revision of the base layout.
- The patch script finds a changed endpoint only where its patterns or the equivalence check of its round show one. The equivalence checks of the sign-off command prove the final netlist, not the script.
- The workload's peer of release 1.1 sends NAKs without spacing them, so the activity behind the power and IR figures differs slightly from release 1.0's.


6 Release 1.0
=============

6.1 Release
-----------

Release 1.0 of Amarante-RCT is the reliable-connection transport engine of one port of the NIC, taken from RTL to signed-off GDS in ASAP7 at 800 MHz at the two levels ``amarante_rct`` and ``rct_cx``. It contains the checkpoint change, with which ACKs move the replay point (review case S3), and the floorplan that routes the top with 10% of every signal layer held back. The figures below come from the layouts of run 12, which run 13 rebuilt from a clean checkout of commit ``c885738`` and signed off again at the release bars. Both levels gave SIGNOFF PASS in both runs.

6.2 Contents
------------

The release holds the items below. ``make old-releases`` rebuilds it from release 1.1's commit (``fe2656f``), so its sources are those of that commit. The hand-off views are described in the Amarante-RCT hand-off (``release/1.1/README.rst``).

==============================  ==================================================================================
Item                            Where
==============================  ==================================================================================
RTL and testbench               ``rtl/``, ``tb/`` (14 runs of the top's bench, the partition's bench ``rct_cx_tb``)
Protocol models                 ``model/``, with the Amarante-RCT protocol models
Constraints by mode             ``constraints/``
Flow, one script a stage        ``flow/``, ``tools/``, driven by the ``Makefile``
Sign-off configuration          ``signoff/``, with the locked limits
GDS, netlists, SPEF             built by ``make old-releases`` into ``build/old_releases/src/build/handoff``, sums in ``release/1.0/manifest.txt``
SDC, LEF, Liberty, UPF, bumps   the top's LEF and Liberty in ``release/1.0/``; the partition's views, the UPF and the bumps are those of release 1.1 in ``release/1.1/``, and the SDC differ from them only in the slack figures of their heads
IR results                      those of release 1.0 are in the history of ``release/ir_results.rst`` (commit ``3f41cae``)
Sign-off excerpts               ``release/1.0/amarante_rct.signoff.rst``, and ``release/1.1/rct_cx.signoff.rst``
Documents                       specification, interface specification, integration notes, design review, runs
==============================  ==================================================================================

6.3 Figures against the targets
-------------------------------

Every target of the specification is given below with its measured figure and the run that made it.

======================================  ==============================================  ==================================================================  =========
Target                                  Specification                                   Measured                                                            Run
======================================  ==============================================  ==================================================================  =========
Setup, core clock                       800 MHz at SS, 0.63 V, 100 C, 5% OCV            +135.6 ps top, +36.5 ps ``rct_cx``, +130.8 ps flat                  12, 13
Hold                                    none at SS and FF                               +13.3 ps top, +4.5 ps ``rct_cx``, +13.5 ps flat (FF)                12, 13
Scan shift mode                         10 ns, no violation                             setup +837.9 ps, hold +3.5 ps top; flat +841.8 / +4.2 ps            12, 13
Uncertainty                             35 ps core, 300 ps ring and shift, 8 ps hold    as constrained; the sign-off command's sdc check passes             12, 13
Port budgets                            560, 625, 625, 500, 680 ps and 4 ns             as constrained; sdc check passes, port skew 12.0 ps                 12, 13
Cells                                   about 50,000                                    48,689 after synthesis (47,868 top, 821 ``rct_cx``)                 12
SRAMs                                   11                                              11: 4 context, 4 retry, ACK queue, 2 timer macros                   12
In-flight cache                         8 to 32 entries                                 32                                                                  2
Sustained workload                      at least 900 events per 1,000 cycles            1000                                                                12, 13
Header to NAK                           at most 12 cycles                               8                                                                   12, 13
Outline                                 3:2, fixed at RTL freeze                        243 x 162 um, the locked die-area goal met                          12, 13
PLL keep-out, pin sides, layers         as the requirements place them                  met, by the floorplan and scan check                                12, 13
Utilization                             52%                                             51.6%, flat over both levels                                        12, 13
SLVT share                              at most 35% of cells                            3.4%                                                                12, 13
Static IR drop                          3% at 1.25 times the workload's power           VDD 1.934%, VDD_CX 1.932%, VSS 2.411% (both levels added)           12, 13
Power-down                              no unknown beyond the clamps                    none in 6,253 cycles, RTL and released netlists, across a reset     12, 13
Scan chains                             within one domain, at most 1,000 flops          12 x 960 on ``clk``, 398 on ``ring_clk``, 406 in ``rct_cx``         12, 13
Coverage                                90% of lines and branches                       top 98.6% / 97.8%, ``rct_cx`` 100% / 100%                           12, 13
Mutants                                 26 of 30 and 14 of 20                           top 28 and 18; ``rct_cx`` 27 and 14, at the release bars            12, 13
Routing reserve                         10% on every signal layer (closure)             10%, no overflow, no router marker                                  11, 12
DRC and LVS                             no class of error beyond a stock block's        pass at both levels                                                 12, 13
======================================  ==============================================  ==================================================================  =========

6.4 Changes since the first sign-off
------------------------------------

The first sign-off (run 8) left the periodic refusal of a loss-free stream open. The checkpoint change closes it. The replay PSN and the oldest unacknowledged PSN are now kept as 12-bit distances back from the next PSN, which frees 51 bits of the word for a checkpoint recorded D = W/2 rounded up packets past the replay point. An ACK that reaches the checkpoint makes it the replay point, so a refusal needs at least W - D + 1 unacknowledged packets (2,048 at W = 4,095), and the stream run of 131,560 packets meets no refusal below that bound and no timeout. The firmware-visible context layout changed with it (Amarante-RCT interface specification, section 4.1), and stamped descriptors carry a checkpoint flag on bit 82, which send-queue fetch must follow (section 4.5).

The top now routes with 10% of every signal layer held back in global routing, with no overflow and a clean detailed route. The timers moved east and a placement region below the partition's south-east corner holds the read multiplexer and the partition's command drivers (run 11). The three mutants that no port could see are proved equal to their units, and a partition bench catches the read-valid mutants of ``rct_cx``.

6.5 Open items and known limits
-------------------------------

Nothing of the specification's targets is open. The limits below stand, and the integration notes say what the chip must allow for.

- The SRAM macros have typical-only timing views, so every timing and power figure through them is an estimate (a 10% derate stands in for the corners).
- The sign-off command's DRC samples 85 of the top's 425 windows of the top, and its LVS traces the GDS to the cells' pins without a kit deck, because ASAP7 has none.
- No ATPG was run. The scan chains are simulated in shift only.
- The UPF is read only by the place-and-route tool, and no power-aware simulation was run. The isolation clamps are the RTL's own AND cells, merged by synthesis into the bank multiplexer, and no second isolation may be inserted.
- The SS and FF parasitics are equal, because the kit has one set of extraction rules.
- In ``rct_cx`` the SRAM clocks arrive with the bank registers rather than ahead of them. Hold into the SRAMs is met by wires and hold buffers.
- The timing model of the top leaves out the two exceptions that end at ``cx_iso_ack``, which the chip must apply itself.
- The refusal bound of W - D + 1 needs even byte offsets and an unchanged W. At an odd MTU it is W - D, and after a write of WINDOW it holds again from the second promotion or the next new replay point.
- The testbench does not offer an ACK and a transmit descriptor of one connection together (their order is free), nor write WINDOW while descriptors are in flight. The go-back-N model leaves out a write of W, odd offsets, W of 0 and 1, and indirect writes.
- The mutant of timer macro 1's clear flag is proved equal at the macro pins as the macro takes them, not at the raw pins, where it changes write data and mask while write enable is low.
- The sign-off bench takes twelve runs, so the runs ``stream`` and ``bank_words`` and the partition's bench ``rct_cx_tb`` join coverage and mutants as extra benches, which the release bars do not count. With them the top's mutant check catches 29 of 30 and 18 of 20, and the partition's 30 and 20. The three mutants left at the top are proved equal to their units (``make mutant-proofs``), and the fourth that the release bars count, bit 7 of the checkpoint-held test, is caught by ``stream``.
- The locked limits give ``rx_hdr_ready``, ``ack_ready`` and ``rpl_ready`` no budget. The project's configuration adds the plan's budgets for them.
