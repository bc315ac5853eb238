..  ----------------------------------------------------------------
..  r06_clean_signoff.rst
..  Sign-off from a clean checkout
..  ----------------------------------------------------------------

=====================================
Run 8: sign-off from a clean checkout
=====================================

1 Setting
=========

``make signoff`` ran in a fresh clone of commit ``c03e47a`` with an empty build folder. It synthesized both levels, took them through the whole flow to GDS, the top's hold ECO included, ran the sign-off command whole on ``rct_cx`` and then on ``amarante_rct``, and then the project's own scripts. It took 26 minutes.

2 Results
=========

The final layouts were equal to those of runs 6 and 7, byte for byte in their DEF files, since the flow runs at a fixed thread count. The verdicts are given below.

==================================  =========================================================
Check                               Result
==================================  =========================================================
Sign-off, ``rct_cx``                SIGNOFF PASS, 28 checks, the record within 2% included
Sign-off, ``amarante_rct``          SIGNOFF PASS, 30 checks, the levels check included
Flat timing, ``func``               setup +63.7 ps (SS), hold +14.6 ps (FF)
Flat timing, ``shift``              setup +899.8 ps (SS), hold +14.6 ps (FF)
Scan shift                          every chain of the 14 at its length
Reset from unknown state            no unknown control output, ``cx_iso`` at 0 and 1
Power-down                          no unknown beyond the clamps in 6,253 cycles
UPF                                 read onto the routed netlist
Floorplan and scan rules            pass at both levels, 51.8% flat utilization
SLVT share                          3.2% of 52,701 cells
==================================  =========================================================

3 Not checked
=============

The sign-off command's DRC samples 85 of the die's 425 windows, and its LVS traces metal to the cells' pins, since the kit has no LVS deck. The SRAMs have typical views only, so every figure through them is an estimate.
