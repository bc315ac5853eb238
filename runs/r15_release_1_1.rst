..  ----------------------------------------------------------------
..  r15_release_1_1.rst
..  Release sign-off of both releases from a clean checkout
..  ----------------------------------------------------------------

===============================================================
Run 17: release sign-off of both releases from a clean checkout
===============================================================

1 Setting
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``fe2656f`` (the release 1.1 views, built from commit ``ee79e6c``) with an empty build folder, at four threads. It synthesized both levels and took them to GDS with release 1.0's hold ECO, made the release 1.1 change on release 1.0's routed top, made the hand-off views of both releases and held every sum to the committed manifests, ran the sign-off command whole on ``rct_cx``, on release 1.0's top and on the ECO at the release bars, where nothing may be open, wrote the excerpts and the IR results, and ran the project's own scripts on both releases. It took 80 minutes.

2 Results
=========

The results are given below.

======================================  ========================================================================
Check                                   Result
======================================  ========================================================================
Patch of the ECO                        two rounds, 4 endpoints, 11 gates added, 7 removed, as in run 15
Hand-off sums, release 1.0              every sum equals ``release/1.0/manifest.txt``
Hand-off sums, release 1.1              every sum equals ``release/manifest.txt``
Sign-off, ``rct_cx``                    SIGNOFF PASS at the release bars, 29 checks
Sign-off, ``amarante_rct`` (1.0)        SIGNOFF PASS at the release bars, 31 checks, the record within 2% included
Sign-off, ``amarante_rct-eco`` (1.1)    SIGNOFF PASS at the release bars, 32 checks, frozen, goals and the record included
Flat timing, 1.0                        ``func`` +130.8 / +13.5 ps, ``shift`` +841.8 / +4.2 ps (setup SS / hold FF)
Flat timing, 1.1                        ``func`` +130.9 / +13.5 ps, ``shift`` +841.6 / +4.2 ps
Own checks, 1.0 and 1.1                 scan shift, reset, power-down on RTL and netlists, UPF read: all pass
Floorplan and scan rules                pass; 51.6% flat on release 1.0's placed top, 52.3% on the ECO's routed top
SLVT share                              3.4% (1.0, placed), 3.5% (1.1, routed)
``git status`` after the run            no change, ``release/ir_results.rst`` and the drop maps included
======================================  ========================================================================

At the ECO the mutant check caught 29 of 30 and 18 of 20 at the release bars, and the goals read 11 cells added, 7 removed, none resized or moved and 58 nets rerouted, the figures of run 16. Every figure of the record equals that of runs 12 and 16, so the layouts are those runs' layouts. The excerpts of this run's reports are the committed ``release/*.signoff.rst``.

3 Not checked
=============

The SRAMs have typical-only views, so every figure through them is an estimate. The DRC check samples 85 of the top's 425 windows, and LVS traces the GDS to the cells' pins without a kit deck.
