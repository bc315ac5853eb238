..  ----------------------------------------------------------------
..  r03_outline.rst
..  Outline sized for 52% flat utilization at 32 entries
..  ----------------------------------------------------------------

================================
Runs 3 to 5: outline
================================

1 Cause
=======

The outline of run 1 was sized from the plan's 230 x 153 um. With 32 cache entries the floorplan check failed:

.. code-block:: text

   FAIL  amarante_rct: utilization 60.5% flat: cells 9267 + 214 um2,
         macros 5056 + 4213 um2, over 31011 um2, target 52.0% within 3.0 points

2 Fix
=====

The outline was sized again from the placed cell area, keeping 3:2 and the site and row grids, and the bump map was centred on the new outline. The first step overshot, because repair buffered less in the larger core. The figures are given below.

===  ==================  ==========  ===========  ==================
Run  Outline (um)        Cell area   Utilization  Setup WNS, placed
===  ==================  ==========  ===========  ==================
3    229.99 x 153.09     9,267 um2   60.5%        +67.9 ps
4    248.02 x 165.24     8,396 um2   49.4%        +26.1 ps
5    243.00 x 162.00     8,339 um2   51.3%        +44.5 ps
===  ==================  ==========  ===========  ==================

Run 5 passes every rule of the floorplan and scan check, with 13 chains on the top (twelve of 955 to 959 flops on ``clk`` and one of 398 on ``ring_clk``) and one of 406 in ``rct_cx``. Its worst path is a 32-bit counter of the register block. The outline is not frozen yet, because the clock tree, repair and routing will add cells.
