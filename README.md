<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 800 MHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

| Placed (run 12) | Routed, signal layers (run 12) |
|---|---|
| ![Placed top level](doc/images/amarante_rct_placed.png) | ![Routed top level](doc/images/amarante_rct_routed.png) |
| ![Placed partition](doc/images/rct_cx_placed.png) | ![Routed partition](doc/images/rct_cx_routed.png) |

The top level (upper row) has `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner. The shaded box below the partition's south-east corner is the placement region of the bank read multiplexer and the partition's command drivers. The partition (lower row) holds banks 2-3 as two tiles with their pins on the south edge.

## Status

This is **release 1.1**, built from commit `ee79e6c`, with its hand-off views committed in `fe2656f`. It changes one receive rule of release 1.0: every trimmed copy of the expected packet now gets a NAK, so a replayed packet that is trimmed again no longer leaves the connection waiting about 330 us for the retransmit timeout. The ID register reads 0x52435402. The change was made as an engineering change on release 1.0's routed top: 11 gates added and 7 removed, 58 nets rerouted, nothing else moved, and `rct_cx` untouched. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `fe2656f` rebuilt release 1.0 from the RTL to GDS, made the change on its routed top, reproduced every sum of both releases' manifests and gave **SIGNOFF PASS** at the release bars for `rct_cx` (29 checks), release 1.0's top (31) and the ECO (32), with the ECO's frozen table and goals met and its final netlist proved equal to the synthesis of the patched copy and to the patched RTL. Every own script passed on both releases, and `git status` showed no change (run 17). Release 1.0 still builds: its RTL, bench, constraints and scripts are unchanged, and its manifest stays in `release/1.0/`. The commits after `fe2656f` add the records and excerpts of run 17, the documents and the picture of the change, and change no source of the layouts. Timing and power through the SRAM macros rest on typical-only views and are estimates. The release notes (`doc/release_notes.rst`) give the change, what firmware and the peer see, and every figure with its run.

The targets of the specification against the measured results of release 1.1 are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock | 800 MHz at SS, 0.63 V, 100 C with 5% OCV | +135.7 ps top, +36.5 ps `rct_cx`; +130.9 ps flat | 16, 17 |
| Hold at SS and FF | no violation | +13.3 ps top, +4.5 ps `rct_cx` (FF); +13.5 ps flat | 16, 17 |
| Shift mode at 10 ns | no violation | setup +838.1 ps, hold +3.5 ps top; flat +841.6 / +4.2 ps | 16, 17 |
| Cells | about 50,000 | 48,511 after synthesis (47,690 top, 821 `rct_cx`); the layout is release 1.0's with 4 cells more | 16, 17 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | 14, 16 |
| Header to NAK | at most 12 cycles | 8, and 8 for a trimmed copy of e with nak_sent set (release 1.0: no NAK) | 14, 16 |
| Loss-free stream | no refusal below W - D + 1 unacknowledged, no timeout | 131,560 packets, none | 14, 16 |
| NAKs dropped with `rpl_ready` high | stated limit E3 | 0 in the workload and the stream | 14 |
| Utilization | 52% | 52.3% flat on the routed database (release 1.0: 51.6% placed, 52.3% routed) | 16, 17 |
| SLVT share | at most 35% of cells | 3.5% of the routed netlists | 16, 17 |
| Static IR drop | 3% at 1.25 times the workload's power | VDD 1.934%, VDD_CX 1.932%, VSS 2.411% (both levels added) | 16, 17 |
| Power-down | no unknown beyond the clamps | none, on the patched RTL and the release 1.1 netlists | 16, 17 |
| Scan | chains of at most 1,000 flops in one clock and domain | 12 x 960 on `clk`, 398 on `ring_clk`, 406 in `rct_cx` | 16, 17 |
| Coverage | 90% of lines and branches | 98.6% / 97.8% top, 100% / 100% `rct_cx` | 12, 16 |
| Mutants | 26 of 30, 14 of 20 in control logic | top 29 and 18, the runs `stream` and `bank_words` now among the twelve; `rct_cx` 27 and 14 (30 and 20 with `rct_cx_tb`) | 12, 16 |
| ECO | cells added, removed, resized, moved; nets rerouted | 11, 7, 0, 0; 58 (targets 11, 7, 0, 0; 106) | 16, 17 |

The picture below shows the part of the routed top that holds the change, with the new gates in green and their nets in yellow (`make eco-picture`).

![The ECO's gates and nets](doc/images/amarante_rct_eco.png)

Closed in this release:
- A trimmed copy of the expected packet gets a NAK whatever nak_sent holds. The bench test `trimmed_nak` fails on release 1.0 (`make bench-eco-on-1.0`) and passes on release 1.1, and the go-back-N model with release 1.0's rule fails on the copy of e trimmed twice (run 14).
- The runs `stream` and `bank_words` count among the twelve runs that the release bars judge.
- The IR results give power columns that add up to each total and no longer record run times.

Open points and known limits, each listed in the release notes or the specification:
- E1: a trimmed later packet that overtakes the expected one while a NAK is pending waits for the timeout. E3: more than four NAK or timeout events within the replay credit loop drop a NAK even with `rpl_ready` high. Both need a change of the base layout.
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them. Hold into the SRAMs is met by wires and hold buffers.
- The DRC check samples 85 of 425 windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool.
- The locked limits give `rx_hdr_ready`, `ack_ready` and `rpl_ready` no budget. The project's configuration adds the plan's budgets for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It makes the patched copy of release 1.1 and runs the installed sign-off command on its RTL and testbench (lock, design, bench, coverage and mutants), and on `rct_cx` with its own bench, takes both levels through global placement, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels of release 1.0 through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make eco` | The release 1.1 change on release 1.0's routed top, into `build/amarante_rct_eco/` |
| `make eco-source`, `make bench-eco`, `make bench-eco-on-1.0` | The patched copy of the RTL and bench in `build/eco/src`, its twelve bench runs, and the new test on release 1.0's RTL, where it must fail |
| `make check-own-eco` | Own checks and flat timing on the ECO |
| `make signoff` | `make route` and `make eco`, the hand-off views of both releases, one whole sign-off run of `rct_cx`, of release 1.0's top and of the ECO, the IR results and every own script (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff`, `make handoff-compare`, `make release` | The hand-off views of release 1.1 in `build/handoff_1.1`, their sums against `release/manifest.txt`, and the committed views copied into `release/`; with `HANDOFF_VERSION=1.0` those of release 1.0 in `build/handoff`, against `release/1.0/manifest.txt` |
| `make ir-results` | IR tables and drop maps of every rail from the last whole sign-off runs |
| `make check-own` | Scan shift, reset, power-down (RTL and released netlists) and UPF checks |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make mutant-proofs` | Equivalence proofs of the three mutants that no port can see |
| `make model`, `make model-variants` | The two protocol models, and the variants that must fail (outside CI) |
| `make check-floorplan`, `make check-timing-flat`, `make check-fail-cases`, `make check-own-cases` | The project's own checks, and each seen failing on its bad input |
| `make pictures`, `make congestion-picture` | The layout pictures and the congestion map in `doc/images/` |

To rebuild and check the hand-off from a clean checkout, run `make signoff SIGNOFF_FLAGS=--release`. It ends with SIGNOFF PASS for `rct_cx`, release 1.0's top and the ECO, `make handoff-compare` holds every built file of both releases to its committed manifest, and `git status` shows no change in `release/`. The IR results and drop maps are written into `release/` from the runs and come out the same, and the sign-off excerpts are written into the build folder, for `make release` to copy.

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the pictures, Verilator, Rumur for the models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test and derived sizes |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/release_notes.rst` | Releases 1.1 and 1.0: the change, contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views, the manifest and how they are made |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
