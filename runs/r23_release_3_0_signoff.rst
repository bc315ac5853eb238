..  ----------------------------------------------------------------
..  r23_release_3_0_signoff.rst
..  Whole sign-off runs of release 3.0
..  ----------------------------------------------------------------

=================================================================
Runs 32, 38 and 39: whole sign-off runs of release 3.0
=================================================================

1 Setting
=========

Run 32 signed off run 31's layout whole with ``make signoff SIGNOFF_FLAGS=--record`` in the working build, four threads throughout. ``rct_cx`` passed with 28 checks. The top failed one goal: its standard cells drew 10.21 mW on the workload against at most 10.10 mW, with 2.96 mW in the clock tree (release 2.0: 2.44 mW). The cause was the 165 padding buffers that the clock balance had put in front of early leaf drivers (``runs/r21_release_3_0_layout.rst``). Every other check of the top passed (29 of 30). ``make signoff`` stopped there, so the own scripts did not run on that layout.

Run 36 took run 31's layout without the pads. Its views were committed (commit ``7bc5db6``, manifest head in ``23db7c7``), and run 38 signed it off whole with ``--record`` in the working build. Run 39 then ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``f27e81c``: both levels from the RTL to GDS, the hand-off views against the committed manifest, a whole sign-off run of each level at the release bars, the IR results, the excerpts and every own script. A first start of that run with ``--release --record`` together rebuilt both levels and the views and then stopped, since the sign-off command takes the record only in a run of its own.

2 Results
=========

Run 38 gave SIGNOFF PASS at both levels: ``rct_cx`` with 28 checks and the top with 30, its five goals among them (die area 36,532 um2 within 36,279 to 36,786 um2, ``cell_power_mw`` 9.73 mW against at most 10.10 mW). Every own script passed on it: flat timing in both modes at both corners, the clock check (``clk`` skew 29.4 ps at SS), the abstract pins of both levels against release 2.0's, the floorplan, bump, spare-cell and scan rules (utilization 52.1% at placement), the SLVT share (4.0%) and ``make check-own`` (scan shift through every chain, four-state reset with 190 reset registers known, power-down on the RTL and netlists, power-up of the cache, reset after a ring read, ring frames, the UPF read). Every bad input of the own checks was caught again on this layout (``make check-fail-cases``, ``check-clock-cases``, ``check-own-cases`` and ``mutant-proofs-case``), and the four survivors that no port can see were proved equal again (``make mutant-proofs``). The mutant draw left the same survivors as run 23: the three proved equal, the ring's output load, which the own test of ring frames catches, and the response valid in reset, which the sign-off command found equivalent.

Run 39, the release run, took 42 minutes at four threads in a fresh clone with an empty build folder. It rebuilt both levels from the RTL to GDS and every view, and every sum equalled the committed manifest (``PASS  hand-off 3.0``). It gave SIGNOFF PASS at the release bars for ``rct_cx`` with 29 checks and for the top with 31, the comparison of every figure with the record of run 38 among them. The IR results and drop maps came out equal to the committed ones, every own script passed with the figures of run 38, and ``git status`` showed no change after the run.

3 Before and after
==================

The figures of release 3.0 are given below against release 2.0's (run 23). Area figures name their stage.

=============================================  ========================  =========================
Figure                                         Release 2.0 (run 23)      Release 3.0 (runs 36, 38)
=============================================  ========================  =========================
Die area, core area                            39,366 um2, 38,496 um2    36,532 um2, 35,694 um2
Utilization, flat, placed / final              48.3% / 50.4%             52.1% / 54.4%
Cells of the top, placed / final               7,249 / 7,891 um2         7,244 / 7,895 um2
Cells after synthesis, top                     34,114                    34,114
Placed cells of the top, all kinds             not recorded              46,310
Spare cells, top / ``rct_cx``                  378 / 32                  380 / 32
Clock gates                                    109                       109
Wire length of the top                         532,614 um                557,739 um
Global route, overflow / tightest              0 / 117%                  0 / 118%
Top ``func`` setup SS / FF                     +150.9 / +332.0 ps        +173.8 / +330.5 ps
Top ``func`` hold SS / FF                      +34.3 / +14.4 ps          +31.3 / +13.1 ps
Top ``shift`` setup SS / hold FF               +825.8 / +14.4 ps         +815.4 / +13.1 ps
``rct_cx`` setup SS / hold FF                  +35.0 / +9.8 ps           +35.0 / +9.8 ps
Flat ``func`` setup SS / hold FF               +139.0 / +15.4 ps         +169.4 / +13.2 ps
Flat ``shift`` setup SS / hold FF              +821.9 / +15.4 ps         +805.4 / +13.2 ps
``clk`` skew SS / FF                           66.1 / 39.6 ps            29.4 / 25.6 ps
``clk`` insertion SS, min / mean / max         250.4 / 271.0 / 316.5 ps  238.6 / 253.4 / 268.0 ps
``clk`` port registers SS / FF                 269.6 / 163.5 ps          246.6 / 150.6 ps
``ring_clk`` mean SS / FF                      168.5 / 105.2 ps          124.2 / 73.3 ps
Power of the top on the workload               58.60 mW                  58.71 mW
Clock tree / flops / other cells               2.44 / 4.13 / 3.05 mW     2.48 / 4.08 / 3.17 mW
``cell_power_mw``                              9.62 mW                   9.73 mW
IR at the workload, top VDD / VDD_CX / VSS     1.441 / 1.304 / 1.519%    1.277 / 1.319 / 1.442%
IR at the workload, ``rct_cx`` VDD_CX / VSS    0.242 / 0.250%            0.242 / 0.250%
IR at 1.25x, VDD / VDD_CX / VSS (both levels)  1.801 / 1.932 / 2.211%    1.596 / 1.952 / 2.114%
SLVT share                                     1.6%                      4.0%
=============================================  ========================  =========================

No hold figure fell by more than 2.2 ps (flat ``func`` at FF, +15.4 to +13.2 ps). Setup at SS rose by 22.9 ps at the top and 30.4 ps flat. The mean clock arrival is 17.6 ps earlier at SS and the skew 36.7 ps smaller, which the derated clock edges of every path see. The die is 7.2% smaller, yet the wire length of the top grew by 4.7%, and the tightest gcells lie at the west timer's west edge. The SLVT share rose from 1.6% to 4.0%, far within 35%.

The two questions left open above were traced afterwards, without a new run, in run 36's reports and in those of release 2.0's rebuild in run 33, whose sums equal run 23's. The SLVT share is counted on the netlists after global placement, and both releases leave synthesis with the same netlist and 444 SLVT cells. The only repair of that stage is the repair of the timing-driven global placement (``repair_design`` between its passes), which added nearly the same area in both (325.3 um2 in release 2.0 and 332.7 um2 in release 3.0) but chose faster cells in release 3.0. It inserted 625 SLVT buffers and inverters (against 126) and resized 682 cells to SLVT (against 291), and it took 2,988 cells to LVT (against 825). The placement estimate that it repaired against was worse on the smaller die, with a worst slack of -79.1 ps against -43.1 ps at the end of the stage, so more of its choices fell on the faster flavours for the same area. The later repairs changed the final netlist's SLVT count only a little (1,595 after global placement, 2,363 in the final top), and the check counts the placed netlists as the specification states.

The wire length grew before routing. The half-perimeter length after detailed placement is 531,809 um in release 3.0 against 511,471 um in release 2.0 (+4.0%), and routing added about the same share to both (556,740 against 531,616 um routed, a ratio of 1.047 and 1.039 over the placed figure). Nets to the macros and to the ports did not grow (152,765 against 153,874 um, and 3,110 against 3,010 um). The growth is in the nets among the synthesized logic gates, 364,409 against 341,160 um, with 2,259 of them longer than 50 um against 1,787. The macros keep their sizes on the smaller core, so the channels between them, where that logic sits, are narrower, and a cone that spans two channels is spread over a longer path. This cause is inferred from where the growth lies, and was not isolated by a run of its own.

4 Not checked
=============

As in run 23: the SRAMs have typical-only views, so every figure through them is an estimate, the DRC check samples windows of the top, and LVS runs without a kit deck. The power of each SRAM is what its view states, and the SRAM clocks are not gated.
