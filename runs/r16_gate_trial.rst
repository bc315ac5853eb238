..  ----------------------------------------------------------------
..  r16_gate_trial.rst
..  First clock gate tried on one register group
..  ----------------------------------------------------------------

==========================================================
Run 18: the first clock gate, tried on one register group
==========================================================

1 Setting
=========

Before any other group was gated, the clock gate wrapper ``rct_clock_gate`` was tried on one group, the arbiter's indirect data (192 flops on the selection of an indirect access), on release 1.1's RTL with its change folded in (commit ``7fa7734``). The top was synthesized and taken through the floorplan, the scan swap and global placement with chain stitching, at four threads. ``rct_cx`` kept its views.

2 Results
=========

The checks of the trial are given below.

==========================================  =====================================================================
Check                                       Result
==========================================  =====================================================================
Synthesis                                   47,831 cells, one ``ICGx2_ASAP7_75t_R`` kept, the 192 flops on its output without hold multiplexers
Sign-off command, ``equiv`` and ``rtl``     both pass on the placed netlist (6 of 6 items each), compared with ``scan_en`` = 0
Bench, twelve runs                          all pass, workload 1000 events per 1,000 cycles, NAK latency 8 cycles
Scan shift simulation                       pass through all 14 chains at their lengths (12 x 960, 398, 406), the gated flops among them
==========================================  =====================================================================

The sign-off command's equivalence checks compare the netlists with ``scan_en`` at 0 only, so the gate's test input is judged by the scan shift simulation, in which every chain shifts through the gated flops with the gate open on ``scan_en``.

3 Not checked
=============

The trial stopped at global placement, so the clock tree through the gate and its timing were first seen in the full pass of run 20.
