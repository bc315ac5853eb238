..  ----------------------------------------------------------------
..  integration.rst
..  Notes for placing the transport engine in the NIC
..  ----------------------------------------------------------------

==============================
Amarante-RCT integration notes
==============================

1 Design
========

The NIC carries two instances of ``amarante_rct``, one per port. Each instance contains a partition ``rct_cx``, which holds context banks 2-3 and retry banks 2-3 on the switched rail VDD_CX, and each instance is a separate node of the register ring. The function, ports and registers are given in the Amarante-RCT specification and the Amarante-RCT interface specification. The hand-off views and their limits are listed in the document Amarante-RCT hand-off.

Figures in this document name the run that made them. Run 12 made the routed layouts of release 1.0 and signed them off, and run 13 rebuilt both levels from a clean checkout to the same layouts and signed them off again at the release bars. Release 1.1 changed the top of that layout by an engineering change that kept its ports, pins, outline, clock tree and the placement of every cell that the change did not touch (run 16). Release 2.0 is a new layout, signed off in run 23, whose figures section 4 gives. Release 3.0 puts release 2.0's design on a smaller outline, release 3.1 changes its top in metal only, and section 3 gives what integration sees of both. Release 4.0, the 1 GHz speed grade, is a new layout of both levels on release 3.0's footprint (section 2). The sections on pins and bumps give release 3.0's places, and the other sections keep the figures of earlier releases until the runs of release 3.0 replace them. The physical frame of one instance of releases 3.0 and 3.1 is given below.

=================  ===================================================================================
Item               Value
=================  ===================================================================================
Outline            234.09 x 156.06 um (36,532 um2), a 3:2 rectangle (releases 1.0 to 2.0: 243 x 162 um)
PLL keep-out       x 175.57 to 234.09, y 0 to 52.02 um, with a 5 um halo to x 170.57 and y 57.02. It holds no cell and no M1 to M7 shape of the block, and the block's M8 and M9 straps cross it
``rct_cx``         North-west corner, x 1.1 to 97.2, y 63.2 to 155.0 um
Signal layers      M1 to M7, with pins on M4 (west and east) and M5 (south)
Power layers       M8 and M9, with the bump pins on M9
Rails              VDD and VSS always on, VDD_CX switched by the board regulator, all at the same voltage
=================  ===================================================================================

2 Release 4.0
=============

Release 4.0 is the 1 GHz speed grade of release 3.1: the same function, cycle for cycle at the ports, with ``clk`` at 1.0 ns. It keeps release 3.0's outline, PLL corner, pins, bump map, grid and UPF, so the chip swaps it in with new timing views and constraints only. What integration sees is given below.

====================================  ====================================================================================
Item                                  Release 4.0
====================================  ====================================================================================
Ports, formats, registers             Release 3.1's. The ID register reads 0x52435403, so firmware can't tell release 4.0 from 3.1 by it
``clk``                               1.0 ns, 35 ps setup and 8 ps hold uncertainty. ``ring_clk`` and scan shift stay at 10 ns
Outline, pins, abstract, bumps, UPF   Release 3.0's, unchanged. The abstracts of both levels equal release 3.0's in every pin
GDS, netlists, parasitics, timing     New, from a new layout of both levels
Port budgets                          Each interface's share of the period, as at 800 MHz (section 7.2)
Port-register arrival                 243.8 ps at SS and 150.7 ps at FF (release 3.1: 246.7 and 150.6 ps), in the head of each hand-off constraint file
Static IR drop                        At the bump pins of the abstract, the worst rail of the top 1.877% (VSS) against 2.0% (section 8)
Tick                                  TICK + 1 cycles of ``clk``. At the reset value the tick is 1.024 us, 20% shorter than at 800 MHz, so every timeout in microseconds is too. Firmware that writes TICK = 1,279 keeps release 3.1's 1.28 us
====================================  ====================================================================================

The replay requests leave on the south edge for a send-queue fetch that can sit far away. Their budget is 544 ps of the period outside the block, and the chip must close that route at 1 GHz. The port registers arrive 2.9 ps earlier at SS and 0.1 ps later at FF than in release 3.1, within the 10 ps that the specification allows, so a chip whose tree was built for release 3.1 needs no change of it.

At 800 MHz the same part meets timing with the budgets of release 3.1, since every setup constraint at 1.0 ns is tighter and hold does not depend on the period. The flat timing of release 4.0's layout at 1.25 ns with those budgets gives +192.8 ps of setup at SS and +13.2 ps of hold at FF (run 61).

3 Releases 3.0 and 3.1
======================

Release 3.1 is a metal-only engineering change on release 3.0's routed top. A received NAK that finds no replay entry now waits at the head of the receive FIFO until an entry is free, unless the replay output is stalled, where release 3.0 drops it and leaves its sender to the retransmit timeout (Amarante-RCT specification, section 3.5). Every cell keeps its place and master, and the change rewires spare cells of release 3.0 on M1 to M7 only. What integration sees of release 3.1 is given below against release 3.0.

====================================  ====================================================================================
Item                                  Release 3.1
====================================  ====================================================================================
Ports, formats, registers             Unchanged. ID reads 0x52435403
Received NAK without a replay entry   Waits unless ``rpl_valid`` was 1 and ``rpl_ready`` 0 in each of the two previous cycles (Amarante-RCT interface specification, section 4.2). ``rx_hdr_ready`` can be 0 during the wait once the receive FIFO is full
Outline, pins, abstract, bumps, UPF   Those of release 3.0, unchanged
``rct_cx``                            Release 3.0's layout and views
GDS, netlists, parasitics, timing     New, from the changed top. The masks that change are listed in the run record
Hand-off constraints                  Release 3.0's port delays. The clock arrival at the head is the new layout's
Resets, isolation, power-up, scan     Unchanged. The two new registers have no reset and are on no scan chain
====================================  ====================================================================================

Release 3.0 puts release 2.0's design on the outline that 52% utilization at placement gives for it, 234.09 x 156.06 um in place of 243 x 162 um, which takes 7.2% off the die (Amarante-RCT specification, sections 1, 7 and 10.1). It keeps release 2.0's RTL, since the split of the cache data gates that was tried for the skew of ``clk`` was taken out again. The interface is unchanged. The ports, descriptor formats, registers, context layout, latencies, reset, isolation and power-up sequences, scan chains and ID (0x52435402) are those of release 2.0, and firmware can't tell the two apart. What integration sees of release 3.0 is given below against release 2.0.

====================================  ====================================================================================
Item                                  Release 3.0
====================================  ====================================================================================
Ports, formats, registers, ID         Unchanged, with ID 0x52435402
Outline                               234.09 x 156.06 um (36,532 um2), in place of 243 x 162 um (39,366 um2)
PLL corner                            58.52 x 52.02 um in the south-east corner (release 2.0: 60.75 x 54.0 um), with the 5 um halo to x 170.57 and y 57.02. The chip's PLL must fit the new corner
Pins                                  The same ports on the same edges, in the same order along each edge and on the same layers, at new places (section 7.1)
``rct_cx``                            The layout and views of release 2.0, at x 1.1 to 97.2, y 63.2 to 155.0 um
Bump map and power grid               The 50 um grid re-centred on the new die, with the same net at every site (section 8). The grid keeps its pitches and layers
Timing models, netlists, GDS          Rebuilt from the new layout
Hand-off constraints                  New. Their heads state the mean clock arrival of each clock, which every port delay carries (section 3.1)
Power                                 The top's standard cells draw at most 10.10 mW on the workload, within 5% of release 2.0's 9.62 mW. The drop of every rail is analysed again on the new grid, at feed points on release 2.0's bump grid (section 8)
Resets, isolation, power-up, scan     Unchanged
====================================  ====================================================================================

3.1 Clock arrival and constraints
---------------------------------

The skew of ``clk`` must be at most 35 ps at SS on release 3.0's layout, against 66.1 ps in release 2.0. The split of the cache data gates was tried and taken out again. SRAM clock buffers that stand beside the driver of the tree net they tap, and a tree without the root padding of release 2.0, bring it to 29.4 ps at SS and 25.6 ps at FF (run 36, Amarante-RCT specification, section 5.7). Release 2.0 held the arrival at its port registers within 10 ps of release 1.1's by buffers ahead of the root of its tree. Release 3.0 comes with new constraints and pin places, so those buffers are removed, and its arrivals are not held to release 2.0's (on ``clk`` a mean of 271.0 ps at SS and 167.6 ps at FF, and 269.6 and 163.5 ps at the port registers, run 23). The mean arrival of each clock and its reference register stand at the head of each of release 3.0's hand-off constraints, and every port delay carries that arrival: on ``clk`` 253.4 ps at SS and 154.6 ps at FF, with the port registers at 246.6 and 150.6 ps, and on ``ring_clk`` 124.2 and 73.3 ps (run 36). A chip must take the arrivals from there and must not reuse the numbers of release 2.0. Release 3.1 adds two registers on leaves that clock port registers, at 248.7 and 249.1 ps at SS and 148.5 and 149.5 ps at FF, and keeps release 3.0's reference registers and port delays in its constraints, which differ from the arrivals of its own layout by at most 0.102 ps (run 41). The run records give the mean and port-register arrivals of release 3.0 at SS and FF against release 2.0's.

3.2 Earlier releases
--------------------

Releases 1.0, 1.1, 2.0, 3.0 and 3.1 stay buildable. ``make old-releases`` takes the release commit of each into a folder of its own under ``build/old_releases``, rebuilds it there with that commit's own ``make signoff`` at the release bars, and holds the sums of the rebuilt views to the manifest kept in the release's folder. Release 3.1's commit rebuilds release 3.0 as the base of its change, and release 1.1's commit release 1.0. The committed views of each release stay in its folder. Run 33 rebuilt releases 1.0, 1.1 and 2.0 from their commits (``c885738``, ``fe2656f``, ``de08400``), and run 64 rebuilt all five, with releases 3.0 (``f27e81c``) and 3.1 (``3dce8b8``): SIGNOFF PASS at every level and every sum equal.

4 Release 2.0
=============

Release 2.0 is a new base layout of release 1.1's function. Clock gates stop the clock of a register group in the cycles that don't load it, and spare cells at both levels let a later fix be made in metal only (Amarante-RCT specification, sections 5.7 and 7.6). The function, ports, descriptor formats, registers and context layout are those of release 1.1. What integration sees of release 2.0 is given below against release 1.1, with the figures of run 23.

====================================  ====================================================================================
Item                                  Release 2.0
====================================  ====================================================================================
Ports, pins and pin order             Unchanged. The abstract of each level keeps its pins and their places
Outline, PLL keep-out, ``rct_cx``     Unchanged
Bump map and power grid               Unchanged
Clock arrival at port registers       Within 10 ps of release 1.1's at SS and FF (+7.5 and -6.4 ps on ``clk``, +1.5 and -1.3 ps on ``ring_clk``)
Timing models                         Rebuilt from the new layout
Netlists, GDS and parasitics          Rebuilt. They contain the clock gates and the spare cells
Power                                 58.60 mW on the workload, of which 9.62 mW in the top's standard cells (release 1.1: 68.67 and 19.68 mW). The SRAM clocks run free as before
Resets, isolation and power-up        Unchanged. The clock into ``rct_cx`` has no gate
Scan                                  The same ports, chains and domains, with every gate open in shift (section 11)
ID register                           0x52435402, as in release 1.1
====================================  ====================================================================================

4.1 Clocks and timing models
----------------------------

The gates sit in the top's ``clk`` tree, which is built through them and balanced across gated and free sinks. The first and last register at each port are never gated. The clock arrival at the port registers, which the chip's paths to the ports see, is a target of release 2.0's tree and stays within 10 ps of release 1.1's at both corners: 269.6 ps at SS and 163.5 ps at FF on ``clk`` (release 1.1: 262.1 and 169.9 ps). The mean arrival over all registers, from which the hand-off constraints count each port delay, moved more: 271.0 ps at SS and 167.6 ps at FF (release 1.1: 259.7 and 165.4 ps), because the gated trees leave the port registers a little ahead of the mean. The hand-off constraints of release 2.0 state their own mean at their head and carry it in every port delay, so a chip that reads them gets the port delays that the block was signed off with. A chip built to release 1.1's numbers sees port registers within 10 ps of those it was built for. The skew of ``clk`` grew from 22.4 to 66.1 ps at SS with the gated trees (run 23). ``ring_clk`` and the clock of ``rct_cx`` have no gate. The timing models are rebuilt, because the arcs inside the block change with the new layout.

4.2 Power
---------

The gates cut the power of the top's standard cells, counted as the top's power less its SRAM macros and ``rct_cx``. In release 1.1 the standard cells draw 19.68 mW on the workload (run 17), and the target of release 2.0 is at most 13.77 mW, 70% of that. The SRAM clocks stay free-running, because the kit's SRAM views charge every clock edge whether the macro is selected or not, so a saving there would rest on the model. On the layout of release 2.0 the top draws 58.60 mW on the workload, 9.62 mW of it in its standard cells (2.44 mW in the clock tree, 4.13 mW in the flops, 3.05 mW in the other cells), and the static drop at 1.25 times that power is 1.801% on VDD, 1.932% on VDD_CX and 2.211% on VSS with both levels added (run 23, release IR results). Section 7 gives the figures of run 12, which release 1.1 kept.

4.3 Spare cells and the revision byte
-------------------------------------

Both levels carry spare cells, 378 at the top (about 1% of its cells) and 32 in ``rct_cx``, as inverters, buffers, two-input NAND and NOR gates, AOI and OAI gates and a few flops. They are spread over the standard-cell rows of every region and domain, with their inputs tied and their outputs open, and they are in the netlists, the GDS and the parasitics like any other cell. The spare flops are not scan flops and are on no chain, because a metal-only fix can't restitch one. The flow writes the list of spares with their masters and places, which an engineering change reads.

The revision byte of ID, bits [7:0], is driven by eight tie cells that the flow keeps, so that a later metal-only fix that changes the function can change the revision as well. In release 2.0 it reads 0x02, as in release 1.1. ID therefore reads 0x52435402 in both, and firmware can't tell release 2.0 from release 1.1 by it. Nothing that firmware or the peer sees differs between the two.

4.4 Releases 1.0 and 1.1
------------------------

Releases 1.0 and 1.1 stay buildable. ``make old-releases`` takes release 1.1's commit (``fe2656f``) into ``build/old_releases``, rebuilds release 1.0 there from the RTL to GDS and makes the engineering change of release 1.1 on its routed top. It signs off ``rct_cx``, release 1.0's top and the change at the release bars, under the limits committed with them, and holds the sums of the rebuilt views to the manifests kept in ``release/1.0`` and ``release/1.1``. The committed views of both releases stay in those folders.

5 Clocks
========

The clocks of release 4.0 are given below, and releases 1.0 to 3.1 run ``clk`` at 1.25 ns (800 MHz). ``clk`` and ``ring_clk`` are asynchronous to each other, and the crossings between them are inside the block.

=============  ============  =================  ===============  ======================  =================
Clock          Port          Functional mode    Scan shift       Setup uncertainty       Hold uncertainty
=============  ============  =================  ===============  ======================  =================
Core           ``clk``       1.0 ns (1 GHz)     10 ns (100 MHz)  35 ps, 300 ps in shift  8 ps
Register ring  ``ring_clk``  10 ns (100 MHz)    10 ns (100 MHz)  300 ps                  8 ps
=============  ============  =================  ===============  ======================  =================

The latency from each clock port to its sinks as built in release 1.0 is given below (run 12), in ps, with propagated clocks, the derates of the sign-off and the final parasitics. The mean register arrival is the reference of the port budgets in section 7. The figures of ``rct_cx`` are counted from the partition's clock pin, which is a sink of the top's ``clk`` tree.

==============  ======  =================  ==============  ============  ======
Clock           Corner  Mean at registers  Earliest sink   Latest sink   Spread
==============  ======  =================  ==============  ============  ======
``clk``         SS      259.7              140.4           289.7         149.3
``clk``         FF      165.4              91.4            186.3         94.9
``ring_clk``    SS      166.3              152.8           179.9         27.1
``ring_clk``    FF      106.2              97.3            115.0         17.7
``rct_cx`` clk  SS      115.1              104.4           126.7         22.3
``rct_cx`` clk  FF      59.9               53.6            66.5          13.0
==============  ======  =================  ==============  ============  ======

The earliest ``clk`` sinks of the top are the SRAM clock pins, which the tree reaches about 119 ps (SS) ahead of the mean register arrival to meet hold into the macros. The spread of ``clk`` is therefore not a register skew. The skew among the port registers is 12.0 ps, from the sign-off command's port skew check (run 12).

The chip must clock the registers that drive and take the ports of an instance together with the block's port registers. Its tree must therefore deliver the edge to each clock port ahead of those neighbouring registers by the mean arrival that the head of the release's hand-off constraints states for that clock and corner (in release 1.0, 259.7 ps at SS and 165.4 ps at FF on ``clk``, and 166.3 ps and 106.2 ps on ``ring_clk``). The hand-off constraints hold these arrivals as numbers counted from the edge at the clock port. A chip that clocks its neighbours with the edge at the clock port must take the arrival out of each port delay. Both clocks must run while a reset is asserted.

6 Resets and power sequences
============================

6.1 Resets
----------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``, active low and asynchronous at the port. Each passes a two-stage synchronizer of its own clock, so assertion and release both act 2 cycles later. The sequence of ``rst_n`` is given below, in cycles of ``clk`` counted from the step before.

====  ===============  ==========  ===================================================================
Step  Event            After       State
====  ===============  ==========  ===================================================================
1     ``rst_n`` falls  2 cycles    Every ready output is 0. ``cx_iso_ack`` is 1, the clamps are closed and ``rct_cx`` is held in reset
2                      1 cycle     ``tx_out_valid``, ``ack_valid`` and ``rpl_valid`` are 0, and the queues and pipeline are empty
3     ``rst_n`` rises  2 cycles    The domain leaves reset
4                      4 cycles    The isolation synchronizer has settled on ``cx_iso``, and the clear of the powered banks starts
5                      256 cycles  The clear ends. With ``cx_iso`` at 0, banks 2-3 were included and ``cx_iso_ack`` falls
6                      2 cycles    The ready outputs rise. A release before rising edge 0 allows the first transfer at edge 264
====  ===============  ==========  ===================================================================

A reset of ``clk`` alone leaves the ring forwarding, and a request for the node is answered with status not ready until the clear ends. A reset of ``ring_clk`` alone drops every frame that it overlaps and holds ``ring_out_valid`` at 0. An access already started on ``clk`` completes and its response is dropped, and the next request is served. The full rules are in the Amarante-RCT interface specification, sections 5.3 and 6.1.

6.2 Power-down of VDD_CX
------------------------

``cx_iso`` is a level from the chip's power controller. It passes a two-stage synchronizer, and the controller must hold it until ``cx_iso_ack`` follows. When ``cx_iso`` is 0 at the release of ``rst_n``, or after it falls, it must stay 0 until ``cx_iso_ack`` has fallen, because ``cx_iso_ack`` is 1 throughout the clear that follows while the clamps are open and banks 2-3 are written. The entry into isolation is given below.

====  ======================  ================================================================
Step  After                   Action
====  ======================  ================================================================
1     ``cx_iso`` rises        The power controller asks for isolation
2     2 cycles                Connections 512 to 1,023 are fenced from the next selection on
3     Events in P1 to P5 end  The cache entries of banks 2-3 are invalidated, the clamps close and ``rct_cx`` is held in reset
4     At most 16 cycles       ``cx_iso_ack`` rises, counted from the rise of ``cx_iso``
5     ``cx_iso_ack`` seen     The board regulator may remove VDD_CX
====  ======================  ================================================================

Traffic on connections 0 to 511 goes on throughout. While fenced, a transmit descriptor for connections 512 to 1,023 is returned with status unavailable and a header for them is dropped and counted.

6.3 Power-up of VDD_CX
----------------------

VDD_CX must be stable before ``cx_iso`` falls. The return from isolation is given below.

====  ======================  ================================================================
Step  After                   Action
====  ======================  ================================================================
1     ``cx_iso`` falls        The power controller releases isolation
2     2 cycles                ``rct_cx`` leaves reset and the clamps open
3     At once                 Banks 2-3 are cleared and timers 512 to 1,023 disarmed in 256 cycles, beside other traffic
4     At most 272 cycles      ``cx_iso_ack`` falls and the fence is lifted, counted from the fall of ``cx_iso``
====  ======================  ================================================================

Connections 512 to 1,023 are then closed until firmware opens them. ``cx_iso`` must stay 0 until ``cx_iso_ack`` has fallen (section 6.2). To boot in the half-connection profile, ``cx_iso`` is held at 1 through the release of ``rst_n``. Only banks 0-1 are then cleared, and ``cx_iso_ack`` stays at 1.

6.4 Power-down check
--------------------

The power-down check runs a banks 0-1 workload with every output of ``rct_cx`` forced unknown from the moment ``cx_iso_ack`` rises, across a reset of ``clk`` while isolated, and fails on any unknown beyond the clamps. It runs on the RTL (``make check-power-down``) and on the released netlists of both levels (``make check-power-down-netlist``). In the flat netlist the clamps are unnamed gates, so it judges the block's outputs, the clamp enable register and the 192 operand registers of the update stage, the first registers past the clamps. The ends of the 13 scan chains of the top have no reset and are left out there. The figures of both runs are given below (run 12).

==========================  ========  =======  ========  ======  ====================
Phase                       Transmit  ACK/NAK  Replay    Result  Cycles, VDD_CX off
==========================  ========  =======  ========  ======  ====================
Powered                     9         12       3         pass
Isolated                    13        16       4         pass
After a reset, isolated     13        16       4         pass    6,253 in all
==========================  ========  =======  ========  ======  ====================

The outputs are counted by the check's own scoreboard, which compares every transmit descriptor, ACK/NAK and replay request with its expected value. Both runs give the same counts, and each fails on its bad input, a clamp left open.

7 Ports and budgets
===================

7.1 Pin sides
-------------

The pins of release 3.0 keep the edges, the layers and the order along each edge of release 2.0's, and only their places change. Each pin's place is stretched from release 2.0's span of its edge onto the new span and put on the nearest free track, at least two tracks (0.096 um) from the pin before it (Amarante-RCT specification, section 7.4). The spans of the edges, each 2 um clear of ``rct_cx`` or the PLL halo, are given below with their mean pitch.

=====  ====  ===================  =====================  ==========  =====
Edge   Pins  Span, release 3.0    Span, release 2.0      Mean pitch  Layer
=====  ====  ===================  =====================  ==========  =====
West   130   y 1.08 to 61.18      y 1.08 to 67.12        0.47 um     M4
East   326   y 59.02 to 154.98    y 61.00 to 160.92      0.29 um     M4
South  120   x 1.08 to 168.57     x 1.08 to 175.25       1.41 um     M5
=====  ====  ===================  =====================  ==========  =====

The pins of each interface as the floorplan places them (the same in runs 25 to 31) are given below, in um from the south-west corner. Interfaces overlap along an edge where their pins were interleaved in release 2.0. The north edge has no pin, and the abstract gives the place of every pin.

=====================================  =====  ====  ==================  =====
Interface                              Edge   Pins  Span                Layer
=====================================  =====  ====  ==================  =====
Receive headers                        West   130   y 1.12 to 61.16     M4
Transmit in                            East   130   y 59.05 to 154.91   M4
Transmit out and ACK/NAK out           East   196   y 61.26 to 93.08    M4
Replay requests                        South  66    x 85.69 to 132.78   M5
Register ring, ``ring_clk``            South  20    x 87.90 to 110.51   M5
``clk``, ``rst_n``, ``test_mode``      South  3     x 130.81 to 152.12  M5
``cx_iso``, ``cx_iso_ack``             South  2     x 150.59 to 151.21  M5
``scan_en``, ``scan_in``               South  15    x 1.12 to 92.70     M5
``scan_out``                           South  14    x 139.88 to 168.54  M5
=====================================  =====  ====  ==================  =====

7.2 Budgets
-----------

The external delays of the synchronous ports of release 4.0 are given below, in ps, at 1 GHz and, for a port run at 800 MHz, at 1.25 ns. Each interface keeps its share of the period. The maximum delays count from the mean register arrival of their clock (section 5), and the minimum delays are 0. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and a load of 5 fF on each output.

===============  =====  ============  =======================================  =====  =======  =======
Interface        Edge   Clock         Ports                                    Share  1.0 ns   1.25 ns
===============  =====  ============  =======================================  =====  =======  =======
Receive headers  West   ``clk``       ``rx_hdr_valid``, ``rx_hdr_data`` in,    44.8%  448      560
                                      ``rx_hdr_ready`` out
Transmit in      East   ``clk``       ``tx_in_valid``, ``tx_in_data`` in,      50%    500      625
                                      ``tx_in_ready`` out
Transmit out     East   ``clk``       ``tx_out_valid``, ``tx_out_data`` out,   50%    500      625
                                      ``tx_out_ready`` in
ACK/NAK out      East   ``clk``       ``ack_valid``, ``ack_data`` out,         40%    400      500
                                      ``ack_ready`` in
Replay requests  South  ``clk``       ``rpl_valid``, ``rpl_data`` out,         54.4%  544      680
                                      ``rpl_ready`` in
Register ring    South  ``ring_clk``  ``ring_in_*`` in, ``ring_out_*`` out     40%    4,000    4,000
Scan             South  its chain's   ``scan_in``, ``scan_out``                20%    200      250
===============  =====  ============  =======================================  =====  =======  =======

The worst setup path of release 4.0 starts at ``rpl_ready`` with +78.8 ps at SS, flat (run 61), so the replay interface has the least margin, as in every release. The scan ports of the ``ring_clk`` chain take 20% of 10 ns. ``rst_n``, ``ring_rst_n`` and ``cx_iso`` go to synchronizers, and only their wires to the first stage are bounded, to one ``clk`` period, with no hold check. ``cx_iso_ack`` comes from a register and its wire is bounded to one period for the power controller's synchronizer. The timing model of the top leaves out the two exceptions that end at ``cx_iso_ack``, so the chip must apply them itself.

8 Power and bumps
=================

The bump map is the hand-off file ``amarante_rct.bumps``, one site a line with its rail and pad, and the picture ``amarante_rct_bumps.png`` shows it over the floorplan. The flow writes it from the floorplan. Bumps sit on a 50 um grid centred on the die, in 5 columns and 3 rows. Columns alternate between VDD and VSS from the west, the VDD column over ``rct_cx`` carries VDD_CX, and a site whose pad reaches the PLL keep-out has no bump. The sites of release 3.0 are given below by their centres in um. Every site carries the same net as in release 2.0, whose grid stood 4.455 um further east and 2.97 um further north (x 21.5 to 221.5, y 31 to 131).

=========  ============  ==========  ===========  ===========  ===========
Row        x 17.045      x 67.045    x 117.045    x 167.045    x 217.045
=========  ============  ==========  ===========  ===========  ===========
y 128.03   VDD_CX (B02)  VSS (B12)   VDD (B22)    VSS (B32)    VDD (B42)
y 78.03    VDD_CX (B01)  VSS (B11)   VDD (B21)    VSS (B31)    VDD (B41)
y 28.03    VDD (B00)     VSS (B10)   VDD (B20)    VSS (B30)    none (B40)
=========  ============  ==========  ===========  ===========  ===========

M9 may be no wider than 2 um, so a bump has no pad in the layout. Its pin in the abstract is the three 1 um M9 strap segments of its rail under its 10 um footprint. The footprint of B30, the VSS bump nearest the PLL, reaches 1.48 um into the halo and ends 3.52 um short of the keep-out itself. The halo allows M8 and M9, and the bump's pin is made only of M9 straps, so the halo still holds no cell and no M1 to M7 shape of the block, and no bump stands over the PLL corner (Amarante-RCT specification, section 8.2).

The static drop at the top is computed with the strap segments under each footprint, the bump pins of the abstract, as ideal sources, so the package and everything above the bumps are not included. Each level is judged at the workload's power against its share of the 2.4% that the specification's 3% at 1.25 times that power allows, 2.0% at the top and 0.4% in ``rct_cx``, which are 2.5% and 0.5% at 1.25 times. The results of release 4.0 at the power of the bench run ``workload``, averaged over its traffic (262,466 to 267,466 ns), are given below (run 66). The full tables and a drop map of each rail are in the IR results of the release.

================  ========  ==========  ======  =====  =====
Level             Rail      Power (mW)  Drop    Share  Run
================  ========  ==========  ======  =====  =====
``amarante_rct``  VDD       52.56       1.856%  2.0%   66
``amarante_rct``  VDD_CX    20.45       1.520%  2.0%   66
``amarante_rct``  VSS       73.01       1.877%  2.0%   66
``rct_cx``        VDD_CX    20.45       0.301%  0.4%   66
``rct_cx``        VSS       20.45       0.310%  0.4%   66
================  ========  ==========  ======  =====  =====

A cell of ``rct_cx`` sees the drops of both levels, 1.821% on VDD_CX and at most 2.187% on VSS, which are 2.276% and 2.734% at 1.25 times the power, within 3%. VDD reaches 2.320% at 1.25 times. The power of one instance at the workload's activity is 73.0 mW, 20.5 mW of it on VDD_CX. The macros are counted at 2.5 mW for each 256x128 and 1.5 mW for each other macro, the specification's figures scaled to 1 GHz, so the power and drop figures are estimates. The drops of releases 3.0 and 3.1 in their IR results were computed at feed points on release 2.0's bump grid, 4.455 um east and 2.97 um north of their bumps, and were not computed again. Those of releases 1.0 to 2.0 were computed at their own bumps.

9 Send-queue fetch
==================

Send-queue fetch is the only source of transmit descriptors and the only user of replay requests. It must follow the procedure below for each connection. The exact rules are in the Amarante-RCT interface specification, sections 3.2 to 3.5, 4.4 and 4.5.

1. Send descriptors in send-queue order with ``sq_index`` and ``byte_offset`` set, and keep a tag of at least 4 bits in payload_info (bits [127:83]) that counts the replay requests taken. Bit 82 of the input is ignored. A descriptor with an odd byte offset is not taken as a checkpoint. Every offset is even at an even MTU, which keeps the refusal bound of the Amarante-RCT interface specification, section 4.4.
2. Watch the stamped descriptors (status 0) on ``tx_out_data``. A flagged descriptor is one stamped with replay_point (bit 81) or checkpoint (bit 82) set. When the last flagged one carries replay_point, keep every send-queue entry from it. When it carries checkpoint, keep every entry from the flagged descriptor before it. Earlier entries may be reused.
3. Keep room for the span of entries that this needs. With even byte offsets and W unchanged, it is at most max(W, 2D) packets (4,096 at the reset value W = 4,095, where D = 2,048). After a write of WINDOW, or after a checkpoint taken late, it can reach d + W, where d is the distance of the checkpoint from its replay point.
4. On a window-full return (status 1) whose tag is current, stop and resend the refused descriptor with resume set, then the ones after it. Until then the block returns the other descriptors of the connection flushed. A resume that still finds no room is returned window-full again. A window-full return with a tag older than the last replay request taken is ignored.
5. On a replay request, go back to its ``sq_index`` and ``byte_offset``, skip ``skip`` packets, and send the next descriptor with replay_start set and the request's ``generation``. Then go on in order and advance the tag. A replay request also ends a pending window-full, so the refused descriptor is sent again in the replay's order and needs no resume.
6. A flushed return (status 2) needs no action, because the resume or replay that follows sends the packet again. Status closed (3) means that the connection is not open, and unavailable (4) that banks 2-3 are fenced.

7. Take replay requests as soon as it can. In release 3.1 a received NAK without a replay entry waits for one while the replay output moves, and ``rpl_ready`` may rise one cycle after ``rpl_valid`` or fall for a cycle without a NAK being lost. When ``rpl_ready`` stays 0 for two cycles with a request offered, the next such NAK is dropped and counted in NAK_DROPPED, as in every earlier release, and its connection is recovered by the timeout. Holding ``rpl_ready`` at 0 is therefore allowed, but costs NAKs.

An ACK can make the checkpoint the replay point without any output, which is why step 2 keeps entries by the flags. A replay point or checkpoint written by firmware through the indirect access carries no flag, so firmware must then set up send-queue fetch to match.

10 Register ring and firmware
=============================

10.1 Ring
---------

Each instance is one node of the 8-bit register ring on ``ring_clk``. A frame has 8 bytes, and a request whose hop count is 0 is for the node, which replaces it by a response. Every other frame is forwarded with the hop count of a request decreased by 1, so firmware addresses the two instances by their places on the ring. A forwarded frame leaves 2 to 24 ``ring_clk`` cycles after it arrived, and the ring master must have at most one request outstanding. The frame format and the forwarding rules are in the Amarante-RCT interface specification, sections 5.1 and 5.2.

10.2 Register map
-----------------

The registers are 32 bits wide at byte addresses. They are summarized below, and the map with all fields is in the Amarante-RCT interface specification, section 5.4.

==============  ===============================  ============================================================
Addresses       Registers                        Use
==============  ===============================  ============================================================
0x000, 0x004    ID, STATUS                       Identifier 0x52435403 (release 1.0: 0x52435401, 1.1 to 3.0: 0x52435402). Clear running, banks 2-3 fenced, indirect access busy
0x008 to 0x014  COALESCE, WINDOW, TIMEOUT, TICK  ACK coalescing N, window W (reset 4,095), retransmit timeout T (reset 256 ticks) and tick length (reset 1,024 cycles)
0x020, 0x024    CONN_SEL, CONN_CMD               Connection and command of the indirect access (start, write, advance)
0x040 to 0x054  CONN_DATA0 to CONN_DATA5         The 128-bit context and the 64-bit retry word of the selected connection
0x080 to 0x0A4  Ten counters                     Applied and dropped headers, stale ACKs and timeouts, stamped and returned descriptors, replays, ACKs and NAKs sent
==============  ===============================  ============================================================

Firmware opens a connection by writing its context through the indirect access. The response to the write of CONN_CMD is sent when the access has completed, so no polling is needed, and with advance set CONN_SEL steps to the next connection. A request during the clear after a reset is answered not ready and must be repeated.

Firmware tells release 1.0 from the later releases by the revision byte of ID, bits [7:0], which reads 0x01 in release 1.0, 0x02 in releases 1.1, 2.0 and 3.0, and 0x03 in releases 3.1 and 4.0. Every other register and the context layout are the same in all six, so releases 2.0 and 3.0 can't be told from release 1.1, nor release 4.0 from 3.1, at the registers (sections 2, 3 and 4.3).

Keep WINDOW at least twice the peer's COALESCE N, or have senders set ack_request on every packet. A refusal can find only about W/2 packets unacknowledged, which a peer coalescing every N packets does not acknowledge until N have arrived, so with W below 2N a refusal can wait for the retransmit timeout, and with W below N every W packets wait for it (Amarante-RCT interface specification, section 5.4).

10.3 NAKs of trimmed headers
----------------------------

From release 1.1 every trimmed header at the expected PSN is answered by a NAK of that PSN with the trimmed bit set, also when a NAK of it was sent before. In release 1.0 only the first was answered, so a replayed copy of the expected packet that a congested switch trimmed again left the connection waiting for the retransmit timeout, about 330 us at the reset values of TIMEOUT and TICK. A gap still sends one NAK until the expected PSN arrives whole. The peer therefore receives one NAK for each trimmed copy of the expected packet, and a go-back-N sender replays on each one that falls in its outstanding window. NAKS_SENT counts each one. Two limits stay in releases 1.1, 2.0 and 3.0 (Amarante-RCT specification, section 3.4). A trimmed later packet that overtakes the expected one while a NAK is pending is taken as a gap and recovered only by the timeout. More than four NAKs or timeouts within about eight cycles drop a NAK even with ``rpl_ready`` high, counted in NAK_DROPPED, and that connection is recovered by the timeout. Release 3.1 removes that drop: such a NAK waits at most 4 cycles, 6 when a timeout passes it, and a run of NAKs on distinct connections, one a cycle, is taken at 4 NAKs in 7 cycles (about 571 per 1,000 cycles) with none dropped, which back-pressures the receive parser. E1 stays in releases 3.1 and 4.0.

10.4 Connection context
-----------------------

With the checkpoint change the context no longer stores the oldest unacknowledged PSN or the replay PSN. Both are now 12-bit distances back from ``next``, and the freed bits hold the checkpoint. Every field above ``next`` has moved, so firmware written for the former layout must be changed. The fields that changed are given below.

=========================  ============================  ==================================================
Quantity                   Former layout                 Present layout
=========================  ============================  ==================================================
Oldest unacknowledged PSN  ctx[71:48], a PSN             unacked, ctx[59:48], oldest = next - unacked
Replay point PSN           rpt[23:0], a PSN              replay_distance, rpt[11:0], PSN = next - replay_distance
Checkpoint                 none, ctx[127:101] reserved   checkpoint_distance rpt[23:12], checkpoint_sq_index ctx[104:89], checkpoint_offset ctx[127:105] in 2-byte units
open to hold               ctx[100:72]                   ctx[88:60]
=========================  ============================  ==================================================

PSN arithmetic is modulo 2^24, and a distance of 0 means nothing outstanding or no checkpoint held. A new connection is written with its initial PSNs, open set and all three distances at 0, and its first stamped descriptor then becomes the replay point. An indirect write stores the word as written with two corrections. An unacked above the written replay_distance is stored as replay_distance, and a checkpoint_distance that is not below the stored unacked is stored as 0. Distances above W are stored unchanged, and the connection then behaves as after a write of WINDOW that lowered W. A word read and written back unchanged is stored unchanged. The rules are in the Amarante-RCT interface specification, section 4.1.

11 Test
=======

Scan is mux-D. The chains are stitched by location after global placement, and each stays within one clock and one power domain. They are given below with their lengths as built (run 12).

===============  =====================================  ============  ========  ===============
Chains           Ports                                  Clock         Domain    Flops
===============  =====================================  ============  ========  ===============
Core             ``scan_in[11:0]``, ``scan_out[11:0]``  ``clk``       VDD       12 x 960
Ring             ``scan_in[12]``, ``scan_out[12]``      ``ring_clk``  VDD       398
``rct_cx``       ``scan_in[13]``, ``scan_out[13]``      ``clk``       VDD_CX    406
===============  =====================================  ============  ========  ===============

In scan shift ``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns (100 MHz). ``test_mode`` takes each reset straight from its port, bypassing its synchronizer, so the tester must drive ``rst_n`` and ``ring_rst_n`` in step with the shift clocks. It also holds the isolation clamps open, so the chain of ``rct_cx`` reaches ``scan_out[13]`` through its clamp, and VDD_CX must be on for that chain. In functional mode both pins must be 0. The shift mode meets setup with +837.9 ps at SS and hold with +3.5 ps at FF (run 12), and a pattern shifts end to end through all 14 chains in simulation of the routed netlists (run 12).

From release 2.0 every clock gate takes ``scan_en`` on its test input, so in scan shift every gate is open and each chain shifts through gated and free flops alike. The ports, clocks and domains of the chains are unchanged, and the spare flops are on no chain.

12 What was not checked
=======================

The points below were not checked, or were checked only in part, and the chip must allow for them.

- No ATPG was run. No capture mode is constrained, and there is no fault coverage figure. Only the shift through the chains is simulated.
- The SRAM macros have typical-only Liberty views, so the timing and power figures through them are estimates. The macros carry a 10% derate in place of 5%, and the timing model of ``rct_cx`` reads about 10 ps better than flat timing on outputs that come straight from an SRAM.
- The sign-off command's DRC samples 85 of the top's 425 windows of 10 um (run 12).
- The kit has no LVS deck. The sign-off command's LVS holds each cell's layout to its library's, traces the GDS metal and vias to every pin, supplies included, for opens, shorts and ports, and checks that each n-well reaches a tap. No device is extracted, and the SRAMs, which have no layout in the kit, are black boxes whose pins are compared.
- The UPF is read only by the place-and-route tool, onto the final netlist, where it finds both domains, the partition and the isolation enable register. Synthesis, the simulator, the equivalence checker and the sign-off command read no power intent, and no power-aware simulation was run. The power-down behaviour was checked by simulation of the RTL and of the released netlists with the outputs of ``rct_cx`` forced unknown (section 6.4).
- The isolation clamps are the RTL's AND gates on all outputs of ``rct_cx``, on VDD, enabled by the register ``u_cx_ctrl/clamp_en``. Synthesis merged them into the cells of the bank multiplexer, so they carry no names. The UPF strategy ``iso_cx`` describes them, and a tool that inserts cells from strategies must leave it out, because a second clamp would add a gate to the bank read path.
- The order of ``cx_iso_ack`` and the removal of VDD_CX is a rule for the power controller that no tool has checked.
- The SS and FF parasitics are equal, because the kit has one set of extraction rules.
