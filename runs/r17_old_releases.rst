..  ----------------------------------------------------------------
..  r17_old_releases.rst
..  Releases 1.0 and 1.1 rebuilt from their commit
..  ----------------------------------------------------------------

=========================================================
Run 19: releases 1.0 and 1.1 rebuilt from their commit
=========================================================

1 Setting
=========

``make old-releases`` ran in a fresh clone of commit ``8db9c89`` with an empty build folder. It took release 1.1's commit ``fe2656f`` by ``git archive`` into ``build/old_releases/src`` and ran that commit's own ``make signoff SIGNOFF_FLAGS=--release`` there: both levels of release 1.0 from the RTL to GDS with its hold ECO, the engineering change of release 1.1 on release 1.0's routed top, the hand-off views of both releases against that commit's manifests, a whole sign-off run of ``rct_cx``, release 1.0's top and the ECO at the release bars under that commit's own limits and bench, and that commit's own scripts. The target then held the rebuilt sums to the copies of both manifests kept on the main line, in ``release/1.0`` and ``release/1.1``. It took 93 minutes at four threads, beside other jobs.

2 Results
=========

The results are given below.

======================================  ========================================================================
Check                                   Result
======================================  ========================================================================
Hand-off sums, release 1.0              every sum equals that commit's ``release/1.0/manifest.txt``
Hand-off sums, release 1.1              every sum equals that commit's ``release/manifest.txt``
Sums against the main line's copies     every sum equals ``release/1.0/manifest.txt`` and ``release/1.1/manifest.txt``
Sign-off, ``rct_cx``                    SIGNOFF PASS at the release bars, 28 checks passed
Sign-off, ``amarante_rct`` (1.0)        SIGNOFF PASS at the release bars, 30 checks passed
Sign-off, ``amarante_rct-eco`` (1.1)    SIGNOFF PASS at the release bars, 31 checks passed
Flat timing, 1.0                        ``func`` +130.8 / +13.5 ps, ``shift`` +841.8 / +4.2 ps (setup SS / hold FF)
Flat timing, 1.1                        ``func`` +130.9 / +13.5 ps, ``shift`` +841.6 / +4.2 ps
Own checks, 1.0 and 1.1                 scan shift, reset, power-down on RTL and netlists, UPF read: all pass
======================================  ========================================================================

Each sign-off run passes one check fewer than in run 17, the lock, which has no locked copy to compare with in a folder under ``build/`` and reports N/A. The limits and bench committed with the release judge it. Every figure equals run 17's.

3 Not checked
=============

As in run 17: the SRAMs have typical-only views, the DRC check samples 85 of the top's 425 windows, and LVS runs without a kit deck.
