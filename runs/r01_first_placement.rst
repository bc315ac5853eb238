..  ----------------------------------------------------------------
..  r01_first_placement.rst
..  First synthesis and placement of both levels
..  ----------------------------------------------------------------

==============================
Run 1: first placement
==============================

1 Setting
=========

Both levels were synthesized at the slow corner with LVT, RVT and SLVT cells, with ``CACHE_ENTRIES`` at the planned 16, and taken through the floorplan, scan flop swap, global placement with chains stitched by location, repair and detailed placement. The outline was the plan's 230 x 153 um.

2 Results
=========

The figures of the run are given below.

================  ============  =============
Figure            ``rct_cx``    amarante_rct
================  ============  =============
Synthesis cells   821           34,026
Placed cells      n/a           43,632
Registers         406           8,638
Setup WNS, 4_gpl  +94.8 ps      +35.3 ps
Setup WNS, place  +93.1 ps      +70.9 ps
Flat utilization  52.4%         (both levels)
SLVT share        3.5%          (both levels)
================  ============  =============

The worst path after global placement was a 32-bit counter of the register block (``u_regs.counter[2][0]`` to ``u_regs.counter[2][31]``). After detailed placement it was the update loop into the cache write (``u_update.result_q[0]`` to ``u_cache.data[1069]``) at +71 ps. Flat timing over both levels gave the same figure, and the worst boundary path, from the drain choice into a bank command register of ``rct_cx``, had +146 ps. No path needed an RTL change.

3 Decision
==========

Both levels together had 34,847 synthesized cells against the estimate of 50,000, so the cache size was to be set from trial synthesis (run 2).

4 Not checked
=============

Shift-mode timing, hold, the power grid's drop and the DRC of the grid vias were not run. Before the clock tree, flat hold shows -5.5 ps on the ring input ports, which the clock tree changes.
