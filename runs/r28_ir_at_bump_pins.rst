..  ----------------------------------------------------------------
..  r28_ir_at_bump_pins.rst
..  Static IR of release 4.0 at its bump pins
..  ----------------------------------------------------------------

=====================================================
Runs 65 and 66: static IR of release 4.0 at its bumps
=====================================================

1 Fault
=======

The top's sign-off configuration listed 126 feed points for the static drop analysis, three along the centre line of each M9 strap segment under a bump. The list was generated once from the bump map of the 243 x 162 um outline, whose pads stood at x = 21.5 + 50k and y = 31 + 50k um, and nothing wrote it again when release 3.0 moved the bump grid to x = 17.045 + 50k and y = 28.03 + 50k um. Every bump of releases 3.0, 3.1 and 4.0 was therefore fed 4.455 um east and 2.97 um north of the bump that the chip has. The points were held to the M9 bump pins of each release's abstract, with the result below.

=========  ===============  ===============  ===============
Release    VDD on a pin     VDD_CX on a pin  VSS on a pin
=========  ===============  ===============  ===============
1.0        54 of 54         18 of 18         54 of 54
1.1        54 of 54         18 of 18         54 of 54
2.0        54 of 54         18 of 18         54 of 54
3.0        24 of 54         8 of 18          24 of 54
3.1        24 of 54         8 of 18          24 of 54
4.0        24 of 54         8 of 18          24 of 54
=========  ===============  ===============  ===============

2 Fix
=====

The list, its generator and its make target were removed, with the pin list that the grid script wrote for it. The sign-off command feeds a net that has no listed sources over its block pins on their top layer. At the top these are the M9 strap segments under each bump's 10 um footprint, which the floorplan draws from the bump map and the abstract hands over, so the feed is the specification's (section 8.2) and follows any later change of the bump map. The traffic window of the power stays in the ``[power]`` table. No other committed input of sign-off follows the floorplan. The constraints take their clock arrivals by query from the layout, the outline's area is a locked target, and the views and the bump map are held to the manifest.

3 Runs
======

Run 65 was ``make signoff`` on the working tree of the fix at eight threads (22 min). The change of the grid script reran the top from its floorplan, every hand-off sum equalled the manifest, so the layout is release 4.0's, and both levels gave SIGNOFF PASS (``rct_cx`` 29 checks, the top 31) with every own script passing. On the same database, with ``rct_cx``'s passing run in place, ``--only power,ir`` was run with the old list, which gave run 63's figures to the digit, and with three points along each segment of the real bump pins, the old method put right. Two earlier ``--only power,ir`` runs, made before ``rct_cx``'s run was in place, counted the partition at 0 mW and are not used. Run 66 was ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``e9404ce``.

The top's drop at the workload's power (73.01 mW, 20.45 mW of it in ``rct_cx``) is given below for the three feeds. The worst points stay where they were, two SRAM clock buffers at a row end beside bank 1 on VDD, the partition's load point on VDD_CX and the ACK queue macro at the east edge on VSS.

=============================  ========  ========  ========  =====
Feed                           VDD       VDD_CX    VSS       Run
=============================  ========  ========  ========  =====
Old list, release 2.0's bumps  1.936%    1.638%    1.794%    65
Three points a segment, pins   1.871%    1.571%    1.983%    65
Whole segments (bump pins)     1.856%    1.520%    1.877%    65
=============================  ========  ========  ========  =====

With the real bumps VDD gains margin and VSS loses it. The ACK queue point is 55.4 um from the nearest real VSS pin (B31) against 51.4 um from the nearest old point. The three-point feed leaves VSS 0.017 points below its share. Whole segments are the specification's feed, and the three points were only its approximation from before the bump pins were drawn.

The drops of both levels added, at the workload's power and at 1.25 times it, are given below (run 65). ``rct_cx`` keeps 0.301% on VDD_CX and 0.310% on VSS, since its feed did not change.

======  ===================  =========  ============  ==========
Rail    Seen by              Drop       At 1.25x      Target
======  ===================  =========  ============  ==========
VDD     the top's cells      1.856%     2.320%        3%
VDD_CX  the partition        1.821%     2.276%        3%
VSS     the partition        2.187%     2.734%        3%
======  ===================  =========  ============  ==========

4 Clean checkout
================

Run 66 rebuilt both levels from the RTL to GDS in 25 minutes at eight threads. The results are given below with run 63's, the sign-off of release 4.0 before the fix.

==================================  ==========================  ==========================
Check                               Run 63 (``48c29fa``)        Run 66 (``e9404ce``)
==================================  ==========================  ==========================
``make signoff``                    ended with status 0         ended with status 0
Sign-off, ``rct_cx`` / top          PASS, 29 / 31 checks        PASS, 29 / 31 checks
Hand-off sums                       equal to the manifest       equal to the manifest
Top's drop, VDD / VDD_CX / VSS      1.936 / 1.638 / 1.794%      1.856 / 1.520 / 1.877%
Setup SS, top / ``rct_cx``          +86.6 / +38.1 ps            +86.6 / +38.1 ps
Hold FF, top / ``rct_cx``           +13.1 / +4.5 ps             +13.1 / +4.5 ps
Flat ``func``, setup / hold         +78.8 / +13.2 ps            +78.8 / +13.2 ps
Standard-cell energy                60.83 nJ                    60.83 nJ
Mutants, top, all / control         29 of 30, 17 of 20          29 of 30, 17 of 20
Own scripts                         all pass                    all pass
``git status``                      no change                   no change
==================================  ==========================  ==========================

The IR results that run 66 wrote equal those of run 65, which are committed. In run 65 the mutant check of the top proved survivor 29 (``rct_timers.sv`` line 163) equivalent and counted 30 of 30, while run 66 left it a survivor, as runs 62 and 63 did. The sign-off command's proof of that mutant does not decide the same way in every run, and the control figure is 17 of 20 in both.

5 Not done
==========

The IR results of releases 3.0 and 3.1 stay as released, computed at release 2.0's bumps. Their layouts were not rebuilt to analyse them again.
