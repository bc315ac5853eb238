..  ----------------------------------------------------------------
..  r27_old_releases.rst
..  Releases 1.0, 1.1, 2.0, 3.0 and 3.1 rebuilt from their commits
..  ----------------------------------------------------------------

========================================================================
Run 64: releases 1.0, 1.1, 2.0, 3.0 and 3.1 rebuilt from their commits
========================================================================

1 Setting
=========

The five targets of ``make old-releases`` ran one after the other, alone on the machine, from the checkout of commit ``9a47e9b``, in the order 3.0, 3.1, 2.0, 1.1, 1.0 (``make old-release-3.0``, then 3.1 and so on), so that the two releases that the earlier attempt left unfinished came first. Each target clones the checkout into a folder of its own under ``build/old_releases``, checks out the release commit there and runs that commit's own ``make signoff SIGNOFF_FLAGS=--release`` at that commit's thread count (four for every one of these commits), so that each release is judged by its own limits, bench, manifest and scripts. The target then requires the number of SIGNOFF PASS lines of that release and holds the rebuilt sums to the manifests kept on the main line:

- release 3.0 from ``f27e81c``: ``rct_cx`` and the top, sums against ``release/3.0``;
- release 3.1 from ``3dce8b8``: ``rct_cx``, release 3.0's top as the base and the engineering change, sums against ``release/3.0`` and ``release/3.1``;
- release 2.0 from ``de08400``: both levels, sums against ``release/2.0``;
- release 1.1 from ``fe2656f``: ``rct_cx``, release 1.0's top as the base and the engineering change, sums against ``release/1.1``;
- release 1.0 from ``c885738``: both levels, sums against ``release/1.0``.

The earlier attempt in the work on release 4.0 ran these beside release 4.0's layout and sign-off runs and did not complete: release 3.0's gate-level stream run found no verdict within 20 minutes on the loaded machine, and release 3.1's was stopped. Releases 1.0, 1.1 and 2.0 were last rebuilt in run 33.

2 Results
=========

Flat timing is the commit's own check on the final netlists and parasitics of both levels, at the commit's clock (1.25 ns for all five). Each sign-off run passes one check fewer than when the release was made, the lock, which has no locked copy to compare with in a folder under ``build/`` and reports N/A.

==================================  ==========================  ==========================  ==========================
Check                               Release 3.0 (``f27e81c``)   Release 3.1 (``3dce8b8``)   Release 2.0 (``de08400``)
==================================  ==========================  ==========================  ==========================
Time                                41 min                      79 min                      47 min
``make signoff``                    ended with status 0         ended with status 0         ended with status 0
Sign-off, ``rct_cx``                SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
Sign-off, top                       SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
                                                                for release 3.0's top, 31
                                                                for the change
Sums against the main line's copy   every sum of                every sum of                every sum of
                                    ``release/3.0``             ``release/3.0`` and         ``release/2.0``
                                                                ``release/3.1``
Flat ``func``, setup SS / hold FF   +169.4 / +13.2 ps           +161.9 / +13.2 ps           +139.0 / +15.4 ps
Flat ``shift``, setup SS / hold FF  +805.4 / +13.2 ps           +805.3 / +13.2 ps           +821.9 / +15.4 ps
Own scripts of the commit           all pass                    all pass                    all pass
``git status`` in the clone         no change                   no change                   no change
==================================  ==========================  ==========================  ==========================

==================================  ==========================  ==========================
Check                               Release 1.1 (``fe2656f``)   Release 1.0 (``c885738``)
==================================  ==========================  ==========================
Time                                75 min                      45 min
``make signoff``                    ended with status 0         ended with status 0
Sign-off, ``rct_cx``                SIGNOFF PASS, 28 checks     SIGNOFF PASS, 28 checks
Sign-off, top                       SIGNOFF PASS, 30 checks     SIGNOFF PASS, 30 checks
                                    for release 1.0's top, 31
                                    for the change
Sums against the main line's copy   every sum of                every sum of
                                    ``release/1.1``             ``release/1.0``
Flat ``func``, setup SS / hold FF   +130.9 / +13.5 ps           +130.8 / +13.5 ps
Flat ``shift``, setup SS / hold FF  +841.6 / +4.2 ps            +841.8 / +4.2 ps
Own scripts of the commit           all pass                    all pass
``git status`` in the clone         no change                   ``release/ir_results.rst``
                                                                rewritten (see below)
==================================  ==========================  ==========================

The five targets took 4 hours 47 minutes in all. Release 1.0's commit writes its IR results file anew at each sign-off, with the times at which the runs finished and the commit it was generated at. In the clone only those three lines changed: the SHA-256 of both layouts and every drop figure in the file equal the committed ones. From release 1.1 on, the file's generator writes no run times and no commit, and those clones showed no change. Release 1.1's flat figures are those of its change; its base, release 1.0's top, gave the figures of the release 1.0 column.

Every flat timing figure equals that of the release's own record (runs 13, 17, 24, 39 and 46), and for release 3.1 the flat figures of the change, with those of its base equal to release 3.0's.

3 Not checked
=============

As when each release was made: the SRAMs have typical-only views, the DRC check samples windows of the top, and LVS runs without a kit deck. Release 3.1's sign-off configuration runs its bench without nak_model_trace, as its own record states.
