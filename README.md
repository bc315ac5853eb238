<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 1 GHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

| Placed (run 59) | Routed, signal layers (run 61) |
|---|---|
| ![Placed top level](doc/images/amarante_rct_placed.png) | ![Routed top level](doc/images/amarante_rct_routed.png) |
| ![Placed partition](doc/images/rct_cx_placed.png) | ![Routed partition](doc/images/rct_cx_routed.png) |

The top level (upper row, 234.09 x 156.06 um) has `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner. The shaded box below the partition's south-east corner is the placement region of the bank read multiplexer and the partition's command drivers. The partition (lower row) holds banks 2-3 as two tiles with their pins on the south edge.

## Status

This is **release 4.0**, the 1 GHz speed grade of release 3.1. It is a new layout of both levels of release 3.1's function, cycle for cycle at the ports, with `clk` at 1.0 ns, on release 3.0's outline, pins, bump map, grid and UPF: the abstracts of both levels, the UPF and the bump map are those of release 3.0 byte for byte, so chip integration swaps it in with new timing views and constraints only. Release 3.1's change is folded into the sources and its testbench, locked, judges release 4.0 with its twelve runs. No change of the RTL was needed for timing: the trial at 1 GHz left every path class above +75 ps at placement (run 47), and the closure was in the layout, the repair margin, the partition's boundary, the spare lattice, the port-register arrival and the clock buffers at the ends of rows beside macros (runs 48 to 61, in the record "Runs 47 to 63: trial, closure and sign-off of release 4.0"). The figures are in the release notes (Amarante-RCT release notes, section 1) with their runs, and the specification gives the budgets and targets (section 10.4).

Run 62 signed off both levels of the release database whole, with the record: **SIGNOFF PASS** for `rct_cx` (28 checks) and the top (30), and every own script passed on it (runs 61 and 62). `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `e9404ce` then rebuilt both levels from the RTL to GDS, reproduced every sum of the manifest and gave **SIGNOFF PASS** at the release bars for `rct_cx` (29 checks) and the top (31), with the comparison against run 62's record and the top's static drop fed over its bump pins; every own script passed and `git status` showed no change, in 25 minutes (run 66, record "Runs 65 and 66: static IR of release 4.0 at its bumps"). Timing and power through the SRAM macros rest on typical-only views and are estimates. The hand-off views of release 4.0 are in `release/` with their manifest, the spare list, the sign-off excerpts and the IR results, and those of releases 1.0 to 3.1 in `release/1.0` to `release/3.1`. Release 4.0's views are made from commit `dd66096`, the IR results are committed in `e9404ce` and the sign-off excerpts in `71db1e8`. `make old-releases` rebuilt releases 1.0, 1.1, 2.0, 3.0 and 3.1 from their release commits, one at a time, each under its own limits, bench and scripts: **SIGNOFF PASS** at every level of each, every sum of their manifests equal and every flat timing figure equal to its release's record (record "Run 64: releases 1.0, 1.1, 2.0, 3.0 and 3.1 rebuilt from their commits").

The targets against the measured results of release 4.0 are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level at the release bars | SIGNOFF PASS from a clean checkout: `rct_cx` 29 checks, the top 31 | 66 |
| Setup, `clk` 1.0 ns, SS, 5% OCV | at least +20 ps at the top, in `rct_cx` and flat; +75 ps on paths at SRAM pins | +86.6 ps top, +38.1 ps `rct_cx`, +78.8 ps flat; +167.3 ps from and +122.4 ps into an SRAM, flat | 62, 61 |
| Hold, SS and FF | no violation; a loss over 5 ps explained | +13.1 ps top, +4.5 ps `rct_cx` (release 3.1: +9.8 ps, the partition's scan input, explained in the run record), +13.2 ps flat | 62, 61 |
| Shift at 10 ns | no violation | flat setup +815.6 ps, hold +13.2 ps | 61 |
| Cycle behaviour | release 3.1's locked bench; header to NAK at most 12; at least 900 events per 1,000 cycles; nak_run's figure, counted from its ninth NAK, at least 585 per 1,000 cycles | twelve runs pass on the RTL and the netlists; 8 cycles; 1000; 585 | 62 |
| Footprint | release 3.0's outline, pins, bump map, UPF; flat utilization 51.0 to 53.0% at placement | 234.09 x 156.06 um; abstracts of both levels, UPF and bump map equal release 3.0's byte for byte; 52.3% placed, 54.8% with the final cell areas | 61 |
| Clock | `clk` skew at most 35 ps at SS; port-register arrival within 10 ps of 246.7 / 150.6 ps | 34.0 ps at SS, 27.8 ps at FF; 243.8 / 150.7 ps | 61 |
| Energy | `cell_energy_nj` at most 63.1 nJ | 60.83 nJ, 12.17 mW over 5,000 ns | 62 |
| SLVT | at most 35% of cells | 8.8% | 61 |
| IR | 2.0% top, 0.4% `rct_cx` at the workload's power; 3% a rail at 1.25 times | VDD 1.856%, VDD_CX 1.520% and VSS 1.877% at the top, fed at its bump pins, VDD_CX 0.301% and VSS 0.310% in `rct_cx`; per rail at 1.25 times 2.320%, 2.276% and 2.734% | 66 |
| Scan | every chain within one domain, at most 1,000 flops | 12 core chains of at most 961 flops, the ring chain 398, `rct_cx` 406 | 61 |
| 800 MHz | flat timing at 1.25 ns with the absolute port delays, no violation | setup +192.8 ps, hold +13.2 ps | 61 |
| Coverage, mutants | 90% of lines and branches; the release bars | 98.66% of lines, 97.49% of branches; 29 of 30 and 17 of 20 in control logic at the top, 30 of 30 and 20 of 20 in `rct_cx` | 62 |

The clock gates and the register groups behind them are shown below on the top after its clock tree, each unit's registers in a colour of their own (`make pictures`), and below it the routing congestion of the top on global routes (`make congestion-picture CONGESTION_STATE=4_0`).

![Clock gates and their groups](doc/images/amarante_rct_gates.png)

![Congestion of release 4.0](doc/images/amarante_rct_congestion_4_0.png)

Open points and known limits, each listed in the release notes or the specification:
- The skew of `clk` at SS is 34.0 ps against 35 ps, a thin margin (record of runs 47 to 63, section 4). The top's static drop is 1.88% on VSS and 1.86% on VDD against 2.0%, and a cell of `rct_cx` sees 2.73% on VSS at 1.25 times the power, against 3%. `rct_cx` keeps +4.5 ps of hold at FF alone, 5.3 ps less than release 3.1, on its scan input; flat the design keeps +13.2 ps.
- A run of received NAKs on distinct connections is taken at 4 NAKs in 7 cycles, about 571 per 1,000 cycles (release 3.1's limit); the 585 of nak_run counts its 64 NAKs from the ninth. E1 stays. Fenced NAKs wait before they are dropped, the pipeline model checks the replay rule with one bank and one cache entry, and only the directed cases exercise the wait.
- Release 3.1's sign-off configuration never ran nak_model_trace; release 4.0's runs the twelve locked runs, which `make check-runs` holds.
- The locked bench misses one mutant that the ports can see (the ring endpoint's output load condition), which the own test of ring frames catches. The list of reset registers for the reset check is read by an open synthesizer's front end.
- The IR results of releases 3.0 and 3.1 in their folders were computed at feed points on release 2.0's bump grid, 4.455 um east and 2.97 um north of their bumps, and were not computed again.
- The SRAM views are typical only, the DRC check samples windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool. In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It holds the bench runs of `design.json` to the locked run list, runs the installed sign-off command on the RTL and the locked testbench (lock, design, bench, coverage and mutants), and on `rct_cx` with its own bench, takes both levels through global placement with their spare cells, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan, spare-cell and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make signoff` | `make route`, the hand-off views against `release/manifest.txt`, one whole sign-off run of each level, the sign-off excerpts, the IR results and every own script (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make old-releases` | Releases 1.0, 1.1, 2.0, 3.0 and 3.1 rebuilt and signed off at the release bars from their commits, each in a clone of its own under `build/old_releases`, with their sums held to `release/1.0` to `release/3.1` |
| `make handoff`, `make handoff-compare`, `make release` | The hand-off views in `build/handoff`, their sums against `release/manifest.txt`, and the committed views copied into `release/` |
| `make ir-results` | IR tables and drop maps of every rail from the last whole sign-off runs |
| `make check-own` | Scan shift, reset, power-down, power-up of the cache (G1), reset after a ring read (G3) and ring frames, on the RTL and the released netlists, and the UPF read |
| `make check-timing-flat`, `make check-timing-800` | Flat timing of both levels in both modes at SS and FF, with the margins of +20 ps and of +75 ps at SRAM pins, and once at 1.25 ns with the budgets of 800 MHz |
| `make check-clock` | Skew (at most 35 ps for `clk` at SS), the port registers' arrival within 10 ps of release 3.1's, and SRAM clocks clear of clock gates |
| `make check-lef-pins` | Both abstracts against release 3.0's, outline and every pin in full |
| `make check-runs` | The bench runs of `design.json` against the locked run list |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make mutant-proofs` | Equivalence proofs of the four mutants that no port can see |
| `make model`, `make model-variants` | The two protocol models with the replay rule, and the variants that must fail, release 3.0's rule among them (outside CI) |
| `make check-floorplan`, `make check-fail-cases`, `make check-timing-flat-cases`, `make check-clock-cases`, `make check-runs-cases`, `make check-own-cases`, `make mutant-proofs-case` | The project's own checks, and each seen failing on its bad input |
| `make pictures`, `make congestion-picture` | The layout pictures with their legends and scales, the clock gates with their register groups, and the congestion map in `doc/images/` |

The changes of releases 1.1 and 3.1 were made as ECOs on the routed top of the release before them. Their stage scripts, patches, make includes, bench runs and sign-off configurations stay in `eco/1.1` and `eco/3.1`, with the endpoint comparison of release 1.1 in `tools/`. They run only from their release commits, `fe2656f` for release 1.1 and `3dce8b8` for release 3.1, where `make old-release-1.1` and `make old-release-3.1` run them, and neither the build nor CI reads them.

To rebuild and check the hand-off from a clean checkout, run `make signoff SIGNOFF_FLAGS=--release`. It ends with SIGNOFF PASS for both levels, `make handoff-compare` holds every built file to the committed manifest, and `git status` shows no change. The IR results and drop maps are written into `release/` from the runs and come out the same, and the sign-off excerpts are written into the build folder, for `make release` to copy.

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the pictures, Verilator, Rumur for the models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test, derived sizes and the budgets and targets of release 4.0 |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: release 4.0, clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/release_notes.rst` | Releases 4.0, 3.1, 3.0, 2.0, 1.1 and 1.0: the change, contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views of release 4.0, the manifest and how they are made; `release/1.0` to `release/3.1` keep the earlier releases' manifests and views |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
