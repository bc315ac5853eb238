<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 800 MHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

| Placed (run 36) | Routed, signal layers (run 36) |
|---|---|
| ![Placed top level](doc/images/amarante_rct_placed.png) | ![Routed top level](doc/images/amarante_rct_routed.png) |
| ![Placed partition](doc/images/rct_cx_placed.png) | ![Routed partition](doc/images/rct_cx_routed.png) |

The top level (upper row, 234.09 x 156.06 um) has `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner. The shaded box below the partition's south-east corner is the placement region of the bank read multiplexer and the partition's command drivers. The partition (lower row) holds banks 2-3 as two tiles with their pins on the south edge.

## Status

This is **release 3.0**, release 2.0's design on the outline that 52% utilization at placement gives for it: 234.09 x 156.06 um (36,532 um2) in place of 243 x 162 um, 7.2% less die. The RTL, function, ports, registers, latencies and ID (0x52435402) are release 2.0's, and release 1.1's bench judges it unchanged. The pins keep their edges, order and layers at new places, the PLL corner, bump map, GDS, timing models and constraints are new, and `rct_cx` keeps release 2.0's layout and views. The skew of `clk` at SS came down from 66.1 to 29.4 ps: the buffers that clock the SRAMs ahead of their registers stand beside the tree net they tap, and the root padding of release 2.0 is gone. A split of the cache's data gates for skew was tried and taken out again (runs 25 to 28).

Release 3.0 is built from commit `ef73966`, with its hand-off views committed in `7bc5db6` and `23db7c7`. Run 38 signed the layout off whole with the record: **SIGNOFF PASS** for `rct_cx` (28 checks) and the top (30, with the goals `cell_power_mw` and die area among them), and every own script passed. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `f27e81c` rebuilt both levels from the RTL to GDS, reproduced every sum of the manifest and gave **SIGNOFF PASS** at the release bars for `rct_cx` (29 checks) and the top (31, the comparison with the record included), every own script passed and `git status` showed no change, in 42 minutes (run 39). The top's standard cells draw 9.73 mW on the workload against the limit of 10.10 mW. The views of release 3.0 are in `release/3.0`, with their manifest, and `release/` takes those of release 3.1. Timing and power through the SRAM macros rest on typical-only views and are estimates. The release notes (`doc/release_notes.rst`) give the change, what firmware and integration see, and every figure with its run.

Releases 1.0, 1.1 and 2.0 still build: `make old-releases` rebuilds each from its release commit (`c885738`, `fe2656f`, `de08400`) in a folder of its own under `build/old_releases` and signs it off there under its own limits and bench. Run 33 gave SIGNOFF PASS for every level of the three releases and every sum of their manifests, which stay in `release/1.0`, `release/1.1` and `release/2.0`.

The targets against the measured results of release 3.0 are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels at the release bars | SIGNOFF PASS from a clean checkout: `rct_cx` 29 checks, the top 31 | 39 |
| Die area | 36,279 to 36,786 um2, 3:2 on the site and row grid | 36,532 um2, 234.09 x 156.06 um | 36 |
| Utilization | 52%, within one point at placement | 52.1% flat at placement, 54.4% on the final database | 36 |
| Standard-cell power of the top | at most 10.10 mW on the workload (release 2.0's 9.62 mW and 5%) | 9.73 mW: clock tree 2.48, flops 4.08, other cells 3.17 mW; 58.71 mW with the SRAMs and `rct_cx` | 38 |
| Setup, core clock | 800 MHz at SS, 0.63 V, 100 C with 5% OCV; at least +100 ps at the top and flat | +173.8 ps top, +35.0 ps `rct_cx`; +169.4 ps flat | 38 |
| Hold at SS and FF | no violation, a loss over 5 ps explained | +13.1 ps top, +9.8 ps `rct_cx` (FF); +13.2 ps flat; none fell by more than 2.2 ps | 38 |
| Shift mode at 10 ns | no violation | flat setup +805.4 ps, hold +13.2 ps | 38 |
| `clk` skew | at most 35 ps at SS | 29.4 ps at SS, 25.6 ps at FF (release 2.0: 66.1 / 39.6 ps) | 36 |
| Clock arrival | stated in the hand-off constraints | `clk` mean 253.4 / 154.6 ps at SS / FF, port registers 246.6 / 150.6 ps | 36 |
| SRAM clocks | no clock gate in their fan-in | none | 38 |
| Cells | about 50,000 | 34,935 after synthesis (34,114 top, 821 `rct_cx`) | 38 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | 38 |
| Header to NAK | at most 12 cycles | 8, and 8 for a trimmed copy of e with nak_sent set | 38 |
| Power-up of the cache (G1), reset after a ring read (G3) | closed connection dropped; value or not ready | pass on the RTL and the released netlists | 38 |
| SLVT share | at most 35% of cells | 4.0% | 38 |
| Static IR drop | 2.0% at the top and 0.4% in `rct_cx` at the workload's power; 3% at 1.25 times | 1.442% and 0.250%; at 1.25 times VDD 1.596%, VDD_CX 1.952%, VSS 2.114% (both levels added) | 38 |
| Power-down | no unknown beyond the clamps | none, on the RTL and the released netlists | 38 |
| Scan | chains of at most 1,000 flops in one clock and domain | 12 x 960 on `clk`, 398 on `ring_clk`, 406 in `rct_cx`; the 17 spare flops on no chain | 38 |
| Spare cells | about 1% of the top's cells | 380 at the top (0.98%), 32 in `rct_cx` | 36 |
| Coverage | 90% of lines and branches | 98.6% / 97.5% top, 100% / 100% `rct_cx` | 38 |
| Mutants | 26 of 30, 14 of 20 in control logic | top 29 and 17; of the survivors three are proved equal and one, the ring's output load, is caught by the own test of ring frames; `rct_cx` 30 and 20 | 38 |

The clock gates and the register groups behind them are shown below on the top after its clock tree, each unit's registers in a colour of their own (`make pictures`). The cache's data groups fill the large green area: each entry's 192 flops follow the bit order of the datapath, so every data gate drives a tree of two or three levels.

![Clock gates and their groups](doc/images/amarante_rct_gates.png)

The routing congestion of the top (`make congestion-picture CONGESTION_STATE=3_0`) is shown below. Global routing had no overflow, and the tightest gcells, at the west timer's west edge, are at 118% of what the detailed router fills.

![Congestion of release 3.0](doc/images/amarante_rct_congestion_3_0.png)

Closed in this release:
- The outline at 52% utilization at placement (52.1%), with D1 to D5 of the review each covered by a check or run: the floorplan check within one point of 52% (bad input `outline_wide`), the keep-out and bump rules (`bump_switched_off`, `bump_over_pll`), the abstract pins against release 2.0 (`lef_pin_swapped`, `lef_pin_layer`), the clock check's skew limit (`clock_leaf_late`), and the sign-off command's die area goal and IR check.
- The skew of `clk` at SS within 35 ps.
- The synthesis tool's attempt at the list of reset registers is recorded in `tools/README.rst` (it found 3 of 129), and the open synthesizer keeps that step alone.

Open points and known limits, each listed in the release notes or the specification:
- E1 and E3 of release 1.1 stay: a trimmed later packet that overtakes the expected one waits for the timeout, and more than four NAK or timeout events within the replay credit loop drop a NAK. The fix of E3 changes what the locked bench expects.
- The locked bench misses one mutant that the ports can see (the ring endpoint's output load condition stuck at 1), because it never has two ring frames pending at once. The own test of ring frames (`make check-ring-frames`) catches it.
- The list of reset registers for the reset check is read from the RTL by an open synthesizer's front end, since the team's synthesis tool was seen to fail at it.
- Flat utilization of the final database is 54.4% against 52.1% at placement, by the clock tree, repair and spare cells. The global routes keep little room at the west timer's west edge (118%), where small changes of the layout gave one or two gcells of overflow in runs 34 and 35.
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them. The DRC check samples windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool.
- The locked limits give `rx_hdr_ready`, `ack_ready` and `rpl_ready` no budget. The project's configuration adds the plan's budgets for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and the locked testbench (lock, design, bench, coverage and mutants), and on `rct_cx` with its own bench, takes both levels through global placement with their spare cells, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan, spare-cell and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make signoff` | `make route`, release 3.0's hand-off views against `release/3.0`, the ECO of release 3.1 and its views against `release/` and release 3.0, one whole sign-off run of `rct_cx`, release 3.0's top and the ECO, the IR results and every own script on release 3.0 and the ECO (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make old-releases` | Releases 1.0, 1.1 and 2.0 rebuilt and signed off at the release bars from their commits, each in its own folder under `build/old_releases`, with their sums held to `release/1.0`, `release/1.1` and `release/2.0` |
| `make handoff`, `make handoff-compare`, `make release-3.1` | Release 3.1's hand-off views in `build/handoff_3.1`, their sums against `release/manifest.txt` with the abstracts, UPF, bump map and port delays against release 3.0's (`make handoff-3.1-compare-base`), and the committed views copied into `release/` |
| `make handoff HANDOFF_VERSION=3.0`, `make handoff-compare HANDOFF_VERSION=3.0`, `make release-3.0` | The same for release 3.0 in `build/handoff`, against `release/3.0/manifest.txt` and into `release/3.0` |
| `make ir-results` | IR tables and drop maps of every rail from the last whole sign-off runs |
| `make check-own` | Scan shift, reset, power-down, power-up of the cache (G1), reset after a ring read (G3) and ring frames, on the RTL and the released netlists, and the UPF read |
| `make check-clock` | Skew (at most 35 ps for `clk` at SS), insertion delay and clock arrival at the registers and the port registers against release 2.0's, and SRAM clocks clear of clock gates |
| `make check-lef-pins`, `make check-lef-pins-3.1` | Release 3.0's top abstract against release 2.0's (pin names, directions, layers, edges and order), and the partition's against release 2.0's in full; both abstracts of release 3.1 against release 3.0's in full |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make mutant-proofs` | Equivalence proofs of the four mutants that no port can see |
| `make model`, `make model-variants` | The two protocol models, and the variants that must fail (outside CI) |
| `make check-floorplan`, `make check-floorplan-eco`, `make check-timing-flat`, `make check-fail-cases`, `make check-handoff-cases`, `make check-own-cases`, `make check-clock-cases`, `make mutant-proofs-case` | The project's own checks, and each seen failing on its bad input |
| `make pictures`, `make congestion-picture` | The layout pictures, the clock gates with their register groups, and the congestion map in `doc/images/` |

To rebuild and check the hand-off from a clean checkout, run `make signoff SIGNOFF_FLAGS=--release`. It ends with SIGNOFF PASS for `rct_cx`, release 3.0's top and the ECO, `make handoff-compare` holds every built file of each release to its committed manifest, and `git status` shows no change in `release/`. The IR results and drop maps are written into `release/3.0` and `release/` from the runs and come out the same, and the sign-off excerpts are written into the build folders, for `make release-3.0` and `make release-3.1` to copy.

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the pictures, Verilator, Rumur for the models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test and derived sizes |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/release_notes.rst` | Releases 3.0, 2.0, 1.1 and 1.0: the change, contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views, the manifest and how they are made; `release/3.0` keeps the views of the ECO's base, and `release/1.0`, `release/1.1` and `release/2.0` the earlier releases' manifests and views |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
