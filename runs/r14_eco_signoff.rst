..  ----------------------------------------------------------------
..  r14_eco_signoff.rst
..  Sign-off of the release 1.1 ECO
..  ----------------------------------------------------------------

========================================
Run 16: sign-off of the release 1.1 ECO
========================================

1 Setting
=========

The ECO database of run 15 was signed off whole with its own configuration, ``signoff/amarante_rct_eco.toml``, which holds the top's locked limits, the patched copy as its design and bench, a frozen table against release 1.0's routed top and the change's own goals. The run used ``--record``, so that ``runs/signoff.csv`` holds the figures of ``amarante_rct-eco``. ``rct_cx`` kept its run of release 1.0 (run 12), which the check ``levels`` read. Flat timing in both modes and the project's own checks then ran on the ECO (``make check-own-eco``). The hand-off views of release 1.1 were made by ``make handoff``, and release 1.0's were made again and compared with its manifest.

2 Results
=========

The run gave SIGNOFF PASS for ``amarante_rct-eco`` with 31 checks passed, in 34 minutes. The checks that judge the change are given below.

==========  ==============================================================================================
Check       Result
==========  ==============================================================================================
bench       16 of 16 items, the twelve runs of the release 1.1 bench
coverage    98.6% of lines, 97.8% of branches
mutants     29 of 30 and 18 of 20 in control logic; the survivors are the three proved equal to their units
equiv       the final netlist against the synthesis of the patched copy, 6 of 6 items
rtl         the final netlist against the patched RTL, 6 of 6 items
frozen      ports, pins, pin order, outline and clock tree unchanged; placement unchanged but for the 7 removed gates that the table lists
goals       cells added 11 (target 11), removed 7 (7), resized 0 (0), moved 0 (0), nets rerouted 58 (106)
==========  ==============================================================================================

The sign-off command counts 58 nets rerouted, five more than the 53 nets whose wires the ECO stage took up, because the router also moved a few neighbours. The own checks all passed on the ECO: scan shift through the 14 chains, the four-state reset with ``cx_iso`` at 0 and 1, power-down on the patched RTL and on the release 1.1 netlists, the UPF read onto the ECO's netlist, the floorplan and scan rules, and the SLVT share. ``make handoff-compare HANDOFF_VERSION=1.0`` reproduced every sum of release 1.0's manifest.

3 Before and after
==================

Release 1.0 is run 13, whose layouts equal those of run 12. The figures are given below. Setup is at SS, hold at FF unless the row names another corner, and flat timing reads both levels' netlists and parasitics.

=====================================  ====================  ====================
Figure                                 Release 1.0 (run 13)  Release 1.1 (run 16)
=====================================  ====================  ====================
Setup, ``func``, SS, top               +135.6 ps             +135.7 ps
Setup, ``func``, FF, top               +304.3 ps             +304.3 ps
Hold, ``func``, FF, top                +13.3 ps              +13.3 ps
Hold, ``func``, SS, top                +34.7 ps              +34.7 ps
Setup, ``shift``, SS, top              +837.9 ps             +838.1 ps
Hold, ``shift``, FF, top               +3.5 ps               +3.5 ps
Setup, ``func``, SS, flat              +130.8 ps             +130.9 ps
Hold, ``func``, FF, flat               +13.5 ps              +13.5 ps
Setup, ``shift``, SS, flat             +841.8 ps             +841.6 ps
Hold, ``shift``, FF, flat              +4.2 ps               +4.2 ps
Cells added, removed                   n/a                   11, 7
Cells resized, moved                   n/a                   0, 0
Nets rerouted                          n/a                   58
Logic cells, top                       47,755                47,589
Cell area, top                         8,519.4 um2           8,519.7 um2
Wire length, top                       582,855 um            583,009 um
Power, top (``rct_cx`` included)       68.67 mW              68.67 mW
Drop, VDD, top                         1.547%                1.547%
Drop, VDD_CX, top                      1.304%                1.304%
Drop, VSS, top                         1.679%                1.679%
Drop at 1.25x, VDD, both levels        1.934%                1.934%
Drop at 1.25x, VDD_CX, both levels     1.932%                1.932%
Drop at 1.25x, VSS, both levels        2.411%                2.411%
Utilization, flat, routed              52.3%                 52.3%
SLVT share, routed netlists            3.5%                  3.5%
=====================================  ====================  ====================

No setup or hold figure lost more than 0.2 ps. The logic cell count of the top falls by 166 because the sign-off command counts the cells of the new synthesis for that figure, and the synthesis of the patched copy came out 178 cells smaller, not because the layout lost cells. The layout gained four cells net. The power and drop stay within 0.01 mW and 0.001 points, although the workload of release 1.1 sends its NAKs without spacing them. Utilization and the SLVT share are given here for the routed databases of both releases, with fill left out, so they differ from the placed figures of release 1.0 (51.6% and 3.4%).

4 Not checked
=============

The SRAM views are typical only, so timing and power through them are estimates. The DRC check ran on 85 of the top's 425 windows, and LVS traced the GDS to the cells' pins without a kit deck. ``rct_cx`` was not signed off again in this run, since its database did not change.
