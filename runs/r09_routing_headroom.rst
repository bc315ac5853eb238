..  ----------------------------------------------------------------
..  r09_routing_headroom.rst
..  Routing reserve at the top level
..  ----------------------------------------------------------------

==================================
Run 11: routing reserve at the top
==================================

1 Congestion map
================

Up to run 8 the top routed only with no global-route capacity held back. With a reserve of 10% on M2 to M7 and the floorplan of run 8, global routing left 23 gcells with overflow, and the route stage stopped. The map below is global routing at that reserve on the clock-tree database of run 8. It was made by the congestion picture (``make congestion-picture CONGESTION_STATE=before``) on run 8's checkout with the reserve set to 10%, and shows the use of each gcell against its capacity.

.. image:: ../doc/images/amarante_rct_congestion_before.png
   :width: 100%

A band of full gcells runs along the partition's south edge and peaks just south-west of its south-east corner. The report put 21 of the 23 gcells in one column at x 92.9 um, y 51 to 68 um, each one or two horizontal tracks over, and the other two at the corner itself, in the gcells that the partition half covers. Three of them are given below, in tracks.

====================================  ==========  ========  =====
Gcell (um)                            Direction   Capacity  Usage
====================================  ==========  ========  =====
(96.90, 68.97) to (97.47, 69.54)      horizontal  4         6
(92.91, 57.00) to (93.48, 57.57)      horizontal  27        28
(92.91, 63.27) to (93.48, 63.84)      horizontal  25        26
====================================  ==========  ========  =====

2 Cause
=======

The nets in that column were traced from the report. They were the read data of banks 0-1 running west to P3 multiplexer cells under the partition, the multiplexer's outputs running back east, and the write data of banks 0-1 from write multiplexers that the placer had put under the partition as well. Every bus between the partition's 795 south pins and the logic east of it crosses the line x = 93 um there. The west timer macro stood right below, at x 87.8 to 96.1 um and y 15.1 to 48.7 um, and blocked M1 to M4, so the buses had a passage of only 20 um between the timer and the partition. The column at x 93 um also holds the M2 to M5 vias of an M5 strap pair, which takes a few tracks.

A second, smaller cause is the step beside the partition. The partition reaches 7.8 um further south than the bank tiles, and cells placed in that step (x 97 to 118 um, y 69 to 77 um) reach the logic below the partition only round its south-east corner.

3 Fix
=====

Three floorplan changes move the crossing of the buses away from the corner and give it room:

* The timers moved east by five periods of 10.8 um, to x 141.782 and 160.142 um, so the passage below the corner is open down to the core's edge and the buses out of the region pass west of them. The period is that of the tracks, the sites and the M5 to M7 straps. A timer's signal pins are 24 nm stubs between its own M4 supply pins, and the router reaches them cleanly only at the offset to the tracks of their first place. Moves off the period, even by 2 nm, left up to 632 router markers at those pins.
* The rows of the step beside the partition, up to tile 0's channel, and the rows within 5 um of the partition's south-east corner were removed, so no cell there draws wires round the corner.
* A placement region holds the P3 multiplexer (660 cells on paths from the banks' read data to the operand register), the operand register (192 bits) and the 404 gates that drive the partition's command and write-data inputs. It lies 19 to 49 um below the partition, within 20 um east and west of its corner (x 77.2 to 117.2 um, y 20.1 to 50.1 um), and the group fills 17% of it. The buses then cross there, well below the partition's pins.

The reserve is 10% on every layer from M2 to M7. The route stage now also stops on overflow left after repair on global routes, and ``ROUTE_STOP=global`` ends it before detailed routing for trials.

4 Results
=========

The trials and the final run used the RTL of run 8 (commit ``6c6bed9``), before the checkpoint change, so that only the floorplan changed between them. The whole sign-off of the changed RTL on this floorplan follows in run 12.

The map after the change, at the same reserve, is given below.

.. image:: ../doc/images/amarante_rct_congestion_after.png
   :width: 100%

Overflow by layer is given below, in gcell edges over the adjusted capacity, with the share of each layer's capacity in use.

=====  ===================  ===================
Layer  Run 8 floorplan      Run 11
=====  ===================  ===================
M2     3 (18.6%)            0 (18.8%)
M3     2 (26.6%)            0 (27.3%)
M4     18 (33.3%)           0 (34.8%)
M5     1 (20.8%)            0 (21.3%)
M6     1 (31.2%)            0 (30.2%)
M7     0 (18.8%)            0 (19.5%)
=====  ===================  ===================

The flow's own figures are given below (setup at SS, hold at FF, in ps).

=======================  ===========  ===========  ===========  ========  ===========
Figure                   Run 8, 0%    Run 8, 10%   Run 11, 10%  Limit     Unit
=======================  ===========  ===========  ===========  ========  ===========
Overflow, global route   0            23           0            0         gcells
Overflow after repair    0            n/a          0            0         gcells
Setup, global route      +40.2        +61.4        +20.7        n/a       ps
Hold, global route       -10.3        -11.1        +3.4         n/a       ps
Setup after repair       +52.7        n/a          +42.8        -10       ps
Hold after repair        +11.3        n/a          +12.3        -5        ps
Setup, detailed route    n/a          n/a          +74.6        n/a       ps
Hold, detailed route     n/a          n/a          +5.3         n/a       ps
Router markers           n/a          n/a          0            0
Setup after hold ECO     n/a          n/a          +74.6        n/a       ps
Hold after hold ECO      n/a          n/a          +15.2        n/a       ps
=======================  ===========  ===========  ===========  ========  ===========

TNS was 0 at every stage of run 11. The hold ECO added 539 buffers and rerouted 1,099 nets without a router marker. Flat utilization is 51.8%, and the floorplan and scan rules pass at both levels. The detailed router closed in one call, and the tightest place left after global routing is the foot of tile 1's channel. ``rct_cx`` is unchanged and routes as in run 8 (setup +33.4 ps, hold +5.5 ps, no marker).

The sign-off command's ``slack`` and ``electrical`` groups passed on the layout after the hold ECO. Their figures are given below beside those of run 8's whole sign-off.

============================  ============  ============
Figure                        Run 8         Run 11
============================  ============  ============
Setup, worst, SS              +72.6 ps      +82.0 ps
Hold, worst, FF               +14.0 ps      +15.4 ps
Electrical items              passed        13 of 13 passed
============================  ============  ============

The worst setup path now runs from ``tx_in_valid`` into the transmit input FIFO, and the worst hold path is a scan path between two operand bits. Flat timing over both levels (``make check-timing-flat``) gives setup +74.6 ps at SS and hold +15.2 ps at FF in ``func``, and +860.0 and +15.2 ps in ``shift``.

5 Trials that failed
====================

Each trial below was judged at global route with the 10% reserve, each on the one before unless it says otherwise, and those marked dropped were not carried on. Setup and hold are before repair on global routes.

================================================  ========  ==========  =========  ===============================
Trial                                             Overflow  Setup (ps)  Hold (ps)  Outcome
================================================  ========  ==========  =========  ===============================
Timers moved east to x 121.5 um                   1         -108.9      -10.4      corner gcell over
Rows of the gap beside the partition removed      3         +17.5       +1.5       corner and x 93 um over
Region east of the corner                         6         -159.3      -0.3       region's west edge over
Rows of the whole step removed (on the second)    0         -21.5       +2.0       632 router markers
Timers on the 10.8 um period at x 120.2 um        0         -43.9       -13.0      91 router markers
Half the capacity within 2 um of the corner       16        -63.3       -16.7      dropped
Rows within 5 um of the corner removed            1         -31.5       -9.1       x 93 um over
East bank's read data on the east edge            3         -24.8       -10.2      dropped
Region below the corner                           3         -21.1       -4.1       corner over
Command gates joined the region                   6         +33.6       +1.0       west timer's edge over
Timers at x 141.78 um                             0         +39.3       -1.2       63 router markers
================================================  ========  ==========  =========  ===============================

The region east of the corner held the operand register away from the cache's read multiplexer, and setup failed on that path. The 91 markers of the fifth trial lay at the partition's corner, under the partition and at the timer's pins, and a second call of the detailed router left 59. Holding capacity back at the corner only moved the overflow round it, because the nets there had nowhere else to go. With the east bank's read data on the partition's east edge, the multiplexer stayed under the partition and those data came back west round the corner. With the timers at x 120.2 um the buses out of the region crossed the west timer. The last trial differs from run 11 only by 2 nm in the timers' place, and all its markers lay at the west timer's pins.

6 Not checked
=============

No whole sign-off run was made on the new layout, so drop, DRC, LVS and the own scripts other than flat timing and the floorplan rules are unchecked. The timers' place in the Amarante-RCT specification, section 7.2, still reads x 87.8 and 106.1 um, and the IR drop at their new place was not checked. The run 8 columns at global route come from the run 8 flow made again, without detailed routing. The SRAM views are typical only, so every figure through the macros is an estimate.
