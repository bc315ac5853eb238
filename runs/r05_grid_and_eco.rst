..  ----------------------------------------------------------------
..  r05_grid_and_eco.rst
..  Top-level power grid, bump pins and hold ECO
..  ----------------------------------------------------------------

=======================================
Run 7: power grid, bump pins and ECO
=======================================

1 Cause
=======

Run 6 left the top with three failing sign-off checks: the drop on every rail, the M9 width rule at the bump pads, and hold by 0.65 ps on one scan input path (``r04_first_signoff.rst``).

2 Fix
=====

The top's M9 became 1.0 um straps at a 4 um pair pitch and its M8 2.0 um straps at a 6 um pair pitch, over the core and, carrying VDD_CX and VSS, over ``rct_cx``. Straps of 1 um and wider need 1 um of spacing in the deck, which sets how dense the mesh can be. With the mesh alone VDD still dropped 2.3% and VSS 2.5% at the timer macros, because the 8.4 um wide register files each got only one M5 strap a net. Those three macros now have their own grid with M5 straps every 1.08 um and M7 every 2.7 um. The partition's VSS straps now lie on the lines of the core's, joined across the halo by short straps.

The 10 um M9 pads were removed. Each bump's pin is the M9 strap segments of its net under its 10 um footprint, and the feed points of the drop analysis are three points on each of those segments, 126 in all, generated from the bump map.

A scripted ECO stage after the final stage reads the routed database and its parasitics at both corners, repairs hold with a margin of 12 ps, places the new buffers, reroutes the touched nets and fills again. It added 542 hold buffers (0.2% of the area) with no router violation.

3 Results
=========

The figures before and after are given below, from the sign-off command's ``--only ir,grid``, ``--only slack`` and ``--only drc`` runs on the database after the ECO.

============================  ============  ============
Figure                        Run 6         Run 7
============================  ============  ============
Drop VDD (limit 2.0%)         4.30%         1.12%
Drop VDD_CX (limit 2.0%)      3.84%         1.28%
Drop VSS (limit 2.0%)         6.57%         1.59%
M9.W.5 markers                3             0
Hold, worst, FF               -0.65 ps      +14.0 ps
Setup, worst, SS              +140.4 ps     +72.6 ps
============================  ============  ============

Setup fell because the dense M8 and M9 take via sites on M7, but it stays far above zero. Flat timing over both levels (``make check-timing-flat``) gives setup +63.7 ps at SS and hold +14.6 ps at FF in ``func``, and +899.8 and +14.6 ps in ``shift``. The own checks pass on the routed netlists: every chain shifts at its length, no control output is unknown after reset, and the power-down run shows no unknown beyond the clamps. The DRC check samples 85 of 425 windows of the die.

4 Whole sign-off
================

A whole run of the sign-off command on the top after the ECO gave SIGNOFF PASS, with 29 checks passed and frozen, antenna, rebuilt, faults and record not applicable. Its main figures are given below, and they are recorded in ``runs/signoff.csv``.

==========================  ==========================================
Figure                      Value
==========================  ==========================================
Setup slack                 +72.6 ps
Hold slack                  +14.0 ps
Drop VDD, VDD_CX, VSS       1.12%, 1.28%, 1.59%, limit 2.0%
Power                       64.7 mW, at the workload's activity
Clock latency, skew         268 ps, 24.7 ps
Port skew                   13.6 ps
Coverage                    98.5% of lines, 97.7% of branches
Mutants caught              96.7% of all, 90.0% in control logic
Cells, both levels          47,917 synthesized, 54,481 placed at the top
==========================  ==========================================

The run rests on SRAM views that are typical only, so timing and power through the macros are estimates, and its DRC samples 85 of 425 windows of the die.
