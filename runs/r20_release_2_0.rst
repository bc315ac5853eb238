..  ----------------------------------------------------------------
..  r20_release_2_0.rst
..  Release sign-off of release 2.0 from a clean checkout
..  ----------------------------------------------------------------

==============================================================
Run 24: release sign-off of release 2.0 from a clean checkout
==============================================================

1 Setting
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``de08400`` (the release 2.0 views, built from commit ``128dbb3`` and committed in ``9aa4056``) with an empty build folder, at four threads. It synthesized both levels and took them to GDS with the top's hold ECO, made the hand-off views and held every sum to the committed manifest, ran the sign-off command whole on ``rct_cx`` and on the top at the release bars, where nothing may be open, wrote the excerpts and the IR results, and ran every own script. It took 43 minutes.

2 Results
=========

The results are given below.

======================================  ========================================================================
Check                                   Result
======================================  ========================================================================
Hand-off sums                           every sum equals ``release/manifest.txt``
Sign-off, ``rct_cx``                    SIGNOFF PASS at the release bars, 29 checks, the record within 2% included
Sign-off, ``amarante_rct``              SIGNOFF PASS at the release bars, 31 checks, levels, goals and record included
Flat timing                             ``func`` +139.0 / +15.4 ps, ``shift`` +821.9 / +15.4 ps (setup SS / hold FF)
Clock check                             ``clk`` port registers +7.5 / -6.4 ps, the mean over all registers +11.3 ps at SS (note)
Abstract pins                           both levels equal release 1.1's, 579 and 797 pins
Own checks                              scan shift, reset, power-down, power-up of the cache, reset after a ring read, ring frames (RTL and netlists), UPF read: all pass
Floorplan, spare-cell and scan rules    pass; 48.3% flat utilization, reported below 52% with its reason; 17 spare flops named
SLVT share                              1.6%
``git status`` after the run            no change, ``release/ir_results.rst`` and the drop maps included
======================================  ========================================================================

Every figure equals run 23's, so the layouts are that run's layouts, and the goal ``cell_power_mw`` reads 9.62 mW against at most 13.77 mW. The excerpts of run 23's reports are the committed ``release/*.signoff.rst``.

After this run the own benches took one shared harness for their ports, clocks and drivers. On this run's layout every own check then passed with the same figures, and every bad input was caught as before.

3 Not checked
=============

The SRAMs have typical-only views, so every figure through them is an estimate. The DRC check samples windows of the top, and LVS traces the GDS to the cells' pins without a kit deck.
