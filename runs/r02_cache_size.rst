..  ----------------------------------------------------------------
..  r02_cache_size.rst
..  Cache size chosen from trial synthesis
..  ----------------------------------------------------------------

============================
Run 2: cache size
============================

1 Cause
=======

The specification sets ``CACHE_ENTRIES`` between 8 and 32 after the first synthesis, to bring the design nearest the estimate of 50,000 cells, provided that the sustained workload holds 0.9 events per cycle and P1 meets timing. Run 1 gave 34,847 cells at 16 entries.

2 Results
=========

The top level was synthesized again at 24 and 32 entries with the same script. ``rct_cx`` does not depend on the cache and stays at 821 cells. The counts are given below.

=======  ==========  ============  ==========
Entries  Top cells   Both levels   Registers
=======  ==========  ============  ==========
16       34,026      34,847        8,638
24       40,718      41,539        n/a
32       47,373      48,194        11,908
=======  ==========  ============  ==========

Each entry adds about 830 cells, most of them in the two 192-bit read multiplexers of the cache and the entry registers.

3 Decision
==========

``CACHE_ENTRIES`` is 32, which gives 48,194 cells. The full flow at 32 entries placed with +67.9 ps of setup slack (run 3), so P1 meets timing. The top then has about 11,500 ``clk`` registers in VDD, which need twelve chains of at most 1,000 flops, so the scan ports grew from 12 to 14 bits. The throughput at 32 entries is measured by the testbench's workload run.
