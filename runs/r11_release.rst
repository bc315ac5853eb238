..  ----------------------------------------------------------------
..  r11_release.rst
..  Release sign-off from a clean checkout
..  ----------------------------------------------------------------

==============================================
Run 13: release sign-off from a clean checkout
==============================================

1 Setting
=========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit ``c885738`` with an empty build folder, at four threads. It synthesized both levels, took them to GDS with the top's hold ECO, made the hand-off views and held every sum to the committed manifest, ran the sign-off command whole on ``rct_cx`` and then on ``amarante_rct`` at the release bars, where nothing may be open, wrote the excerpts and the IR results, and ran the project's own scripts. It took 50 minutes.

2 Results
=========

The results are given below.

==================================  ===============================================================
Check                               Result
==================================  ===============================================================
Hand-off sums                       every one of the 28 sums equals the committed manifest
Sign-off, ``rct_cx``                SIGNOFF PASS at the release bars, 29 checks, the record within 2% included
Sign-off, ``amarante_rct``          SIGNOFF PASS at the release bars, 31 checks, the record and levels included
Flat timing, ``func``               setup +130.8 ps (SS), hold +13.5 ps (FF)
Flat timing, ``shift``              setup +841.8 ps (SS), hold +4.2 ps (FF)
Scan shift                          every chain of the 14 at its length
Reset from unknown state            no unknown control output, ``cx_iso`` at 0 and 1
Power-down, RTL and netlists        no unknown beyond the clamps in 6,253 cycles
UPF                                 read onto the routed netlist
Floorplan and scan rules            pass at both levels, 51.6% flat utilization
SLVT share                          3.4%
IR results                          the figures of the committed ``release/ir_results.rst``
==================================  ===============================================================

The layouts equal those of run 12, since the hand-off GDS, netlists and parasitics gave the sums of the manifest that run 12 wrote. At the release bars the extra benches do not count, so the mutant checks read 28 of 30 and 18 of 20 at the top and 27 of 30 and 14 of 20 at ``rct_cx``, above the bars of 26 and 14.

3 Not checked
=============

The SRAMs have typical-only views, so every figure through them is an estimate. The DRC check samples 85 of the top's 425 windows, and LVS traces the GDS to the cells' pins without a kit deck. The commits after ``c885738`` change documents, records, the release excerpts and the extra bench of the top, which the release bars do not count, and no source of the layouts.
