..  ----------------------------------------------------------------
..  release_notes.rst
..  Release 1.0 of the transport engine
..  ----------------------------------------------------------------

=================================
Amarante-RCT release notes, 1.0
=================================

1 Release
=========

Release 1.0 of Amarante-RCT is the reliable-connection transport engine of one port of the NIC, taken from RTL to signed-off GDS in ASAP7 at 800 MHz at the two levels ``amarante_rct`` and ``rct_cx``. It contains the checkpoint change, with which ACKs move the replay point (review case S3), and the floorplan that routes the top with 10% of every signal layer held back. The figures below come from the layouts of run 12, which run 13 rebuilt from a clean checkout of commit ``c885738`` and signed off again at the release bars. Both levels gave SIGNOFF PASS in both runs.

2 Contents
==========

The release holds the items below. The hand-off views are described in the Amarante-RCT hand-off (``release/README.rst``).

==============================  ==================================================================================
Item                            Where
==============================  ==================================================================================
RTL and testbench               ``rtl/``, ``tb/`` (14 runs of the top's bench, the partition's bench ``rct_cx_tb``)
Protocol models                 ``model/``, with the Amarante-RCT protocol models
Constraints by mode             ``constraints/``
Flow, one script a stage        ``flow/``, ``tools/``, driven by the ``Makefile``
Sign-off configuration          ``signoff/``, with the locked limits
GDS, netlists, SPEF             built by ``make handoff`` into ``build/handoff``, sums in ``release/manifest.txt``
SDC, LEF, Liberty, UPF, bumps   ``release/``
IR results                      ``release/ir_results.rst`` and the drop maps in ``release/ir/``
Sign-off excerpts               ``release/amarante_rct.signoff.rst``, ``release/rct_cx.signoff.rst``
Documents                       specification, interface specification, integration notes, design review, runs
==============================  ==================================================================================

3 Figures against the targets
=============================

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

4 Changes since the first sign-off
==================================

The first sign-off (run 8) left the periodic refusal of a loss-free stream open. The checkpoint change closes it. The replay PSN and the oldest unacknowledged PSN are now kept as 12-bit distances back from the next PSN, which frees 51 bits of the word for a checkpoint recorded D = W/2 rounded up packets past the replay point. An ACK that reaches the checkpoint makes it the replay point, so a refusal needs at least W - D + 1 unacknowledged packets (2,048 at W = 4,095), and the stream run of 131,560 packets meets no refusal below that bound and no timeout. The firmware-visible context layout changed with it (Amarante-RCT interface specification, section 4.1), and stamped descriptors carry a checkpoint flag on bit 82, which send-queue fetch must follow (section 3.5).

The top now routes with 10% of every signal layer held back in global routing, with no overflow and a clean detailed route. The timers moved east and a placement region below the partition's south-east corner holds the read multiplexer and the partition's command drivers (run 11). The three mutants that no port could see are proved equal to their units, and a partition bench catches the read-valid mutants of ``rct_cx``.

5 Open items and known limits
=============================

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
