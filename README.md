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

This is **release 1.0**, built from commit `c885738`. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilt both levels from the RTL to GDS, the top's hold ECO included, made the hand-off views and reproduced every sum of the manifest, and gave **SIGNOFF PASS** at the release bars at both levels (29 checks at `rct_cx`, 31 at `amarante_rct`). Every own script passed (run 13). The commits after it add the records of that run, the documents, the release excerpts of run 13 and the extra bench of the runs `stream` and `bank_words`, which the release bars do not count, and change no source of the layouts. The design is signed off against the specification's targets. Timing and power through the SRAM macros rest on typical-only views and are estimates.

The targets of the specification against the measured results are given below. The release notes (`doc/release_notes.rst`) give every target with its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, core clock | 800 MHz at SS, 0.63 V, 100 C with 5% OCV | +135.6 ps top, +36.5 ps `rct_cx`; +130.8 ps flat (run 8: +63.7 ps) | 12, 13 |
| Hold at SS and FF | no violation | +13.3 ps top, +4.5 ps `rct_cx` (FF); +13.5 ps flat | 12, 13 |
| Shift mode at 10 ns | no violation | setup +837.9 ps, hold +3.5 ps top; flat +841.8 / +4.2 ps | 12, 13 |
| Cells | about 50,000 | 48,689 after synthesis (47,868 top, 821 `rct_cx`) | 12 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | bench `workload` |
| Header to NAK | at most 12 cycles | 8 | bench `nak_latency` |
| Loss-free stream | no refusal below W - D + 1 unacknowledged, no timeout | 131,560 packets, none | bench `stream` (runs 9, 10) |
| Utilization | 52% | 51.6% flat | 12 |
| SLVT share | at most 35% of cells | 3.4% | 12 |
| Static IR drop | 3% at 1.25 times the workload's power | VDD 1.934%, VDD_CX 1.932%, VSS 2.411% (both levels added) | 12, 13 |
| Power-down | no unknown beyond the clamps | none in 6,253 cycles, RTL and released netlists | 12, 13 |
| Scan | chains of at most 1,000 flops in one clock and domain | 12 x 960 on `clk`, 398 on `ring_clk`, 406 in `rct_cx` | 12, 13 |
| Routing reserve | 10% on every signal layer | 10%, no overflow, no router marker | 11, 12 |
| Coverage | 90% of lines and branches | 98.6% / 97.8% top, 100% / 100% `rct_cx` | 12, 13 |
| Mutants | 26 of 30, 14 of 20 in control logic | top 28 and 18 (29 and 18 with the runs `stream` and `bank_words`); `rct_cx` 27 and 14 (30 and 20 with `rct_cx_tb`) | 12, 13 |

Closed in this release:
- ACKs move the replay point through a checkpoint, so a loss-free stream is no longer refused every W packets (review case S3). The bench run `stream` failed before the change (run 9) and passes after it (run 10).
- The top routes with 10% of every signal layer held back in global routing, with no overflow and a clean detailed route (run 11; congestion maps in `doc/images/`).
- The three mutants that no port can see are proved equal to their units (`make mutant-proofs`), and the partition bench `rct_cx_tb` catches the read-valid mutants of `rct_cx`.
- The locked outline goal of 243 x 162 um is met.

Open points and known limits, each listed in the release notes or the specification:
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them. Hold into the SRAMs is met by wires and hold buffers.
- The DRC check samples 85 of 425 windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool.
- The locked limits give `rx_hdr_ready`, `ack_ready` and `rpl_ready` no budget. The project's configuration adds the plan's budgets for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and testbench (lock, design, bench, coverage and mutants), takes both levels through global placement, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make signoff` | `make route`, the hand-off views, one whole sign-off run a level, the IR results and every own script (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make handoff`, `make handoff-compare`, `make release` | The hand-off views in `build/handoff`, their sums against `release/manifest.txt`, and the committed views copied into `release/` |
| `make ir-results` | IR tables and drop maps of every rail from the last whole sign-off runs |
| `make check-own` | Scan shift, reset, power-down (RTL and released netlists) and UPF checks |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make mutant-proofs` | Equivalence proofs of the three mutants that no port can see |
| `make model`, `make model-variants` | The two protocol models, and the variants that must fail (outside CI) |
| `make check-floorplan`, `make check-timing-flat`, `make check-fail-cases`, `make check-own-cases` | The project's own checks, and each seen failing on its bad input |
| `make pictures`, `make congestion-picture` | The layout pictures and the congestion map in `doc/images/` |

To rebuild and check the hand-off from a clean checkout, run `make signoff SIGNOFF_FLAGS=--release`. It ends with SIGNOFF PASS at both levels, `make handoff-compare` holds every built file to the committed manifest, and `git status` shows no change in `release/`.

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the pictures, Verilator, Rumur for the models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test and derived sizes |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/release_notes.rst` | Release 1.0: contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views, the manifest and how they are made |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
