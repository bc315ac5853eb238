..  ----------------------------------------------------------------
..  r22_old_releases.rst
..  Releases 1.0, 1.1 and 2.0 rebuilt from their commits
..  ----------------------------------------------------------------

=================================================================
Run 33: releases 1.0, 1.1 and 2.0 rebuilt from their commits
=================================================================

1 Setting
=========

``make -j2 old-releases`` ran in a fresh clone of commit ``db2efdc`` with an empty build folder, from the first hour of the work on release 3.0 (the target has not changed since). For each earlier release it took the release commit by ``git archive`` into a folder of its own, ``build/old_releases/1.0``, ``1.1`` and ``2.0``, and ran that commit's own ``make signoff SIGNOFF_FLAGS=--release`` there: release 1.0 from ``c885738``, release 1.1 from ``fe2656f``, which builds release 1.0 again as the base of its change, and release 2.0 from ``de08400``, the commit that run 24 signed off from a clean checkout. Each commit's own limits, bench, manifest and scripts judge it. The target then held the rebuilt sums to the manifests kept on the main line, in ``release/1.0``, ``release/1.1`` and ``release/2.0``. It took 156 minutes, two releases at a time at four threads each, beside the layout runs of release 3.0.

2 Results
=========

The results are given below. Flat timing is on the final netlists and parasitics of both levels.

==================================  =========================================  =========================================  =========================================
Check                               Release 1.0 (``c885738``)                  Release 1.1 (``fe2656f``)                  Release 2.0 (``de08400``)
==================================  =========================================  =========================================  =========================================
``make signoff``                    ended with status 0                        ended with status 0                        ended with status 0
Sign-off, ``rct_cx``                SIGNOFF PASS, 28 checks                    SIGNOFF PASS, 28 checks                    SIGNOFF PASS, 28 checks
Sign-off, top                       SIGNOFF PASS, 30 checks                    SIGNOFF PASS, 30 checks for release        SIGNOFF PASS, 30 checks
                                                                               1.0's top, 31 for the change
Sums against the main line's copy   every sum of ``release/1.0/manifest.txt``  every sum of ``release/1.1/manifest.txt``  every sum of ``release/2.0/manifest.txt``
Flat ``func``, setup SS / hold FF   +130.8 / +13.5 ps                          +130.8 / +13.5 ps                          +139.0 / +15.4 ps
Flat ``shift``, setup SS / hold FF  +841.8 / +4.2 ps                           +841.8 / +4.2 ps                           +821.9 / +15.4 ps
Own scripts of the commit           all pass                                   all pass                                   all pass
==================================  =========================================  =========================================  =========================================

Each sign-off run passes one check fewer than when the release was made, the lock, which has no locked copy to compare with in a folder under ``build/`` and reports N/A. Every flat timing figure equals that of the release's own record (runs 13, 17 and 24).

3 Not checked
=============

As when each release was made: the SRAMs have typical-only views, the DRC check samples windows of the top, and LVS runs without a kit deck.
