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

This is **release 3.1**, a metal-only change of release 3.0 that fixes its limit E3. A received NAK that finds no replay entry now waits at the head of the receive FIFO until an entry is free, unless the replay output is stalled (a request offered and refused in each of the two previous cycles), where release 3.0 dropped it and left its sender to the retransmit timeout. Ten of release 3.0's 380 spare cells are rewired on M2 to M7: two spare flops hold the stall registers, seven gates make the new selection term, and one inverter on the kept revision tie cell makes the ID read 0x52435403. No cell is added, removed, resized or moved, M8 and M9 are untouched, and `rct_cx`, the outline, the pins, the UPF, the bump map and the port delays of the hand-off constraints are release 3.0's. Release 3.0's RTL, bench, model and flow stay as they are: `make signoff` rebuilds release 3.0 from them as the base of the change, and the RTL, bench and model of release 3.1 are patches in `eco/` that make applies to a copy. The picture below shows the change on the top: free spares in green, used spares in red and the nets of the change in cyan (`make eco-picture`).

![Release 3.1's change on the top](doc/images/amarante_rct_eco_zoom.png)

Release 3.1 is built from commit `a95eecb`, with its hand-off views committed in `afec595` and its sign-off excerpts and IR results in `3dce8b8`. Run 45 signed off `rct_cx`, release 3.0's top and the change whole with the record: **SIGNOFF PASS** for `rct_cx` (28 checks), release 3.0's top (30) and the change (31, with its frozen table, equivalence with the resynthesized and the patched RTL, and its goals), and every own script passed on both releases. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `3dce8b8` rebuilt both levels of release 3.0 from the RTL to GDS, made the change again, reproduced every sum of both manifests and gave **SIGNOFF PASS** at the release bars for `rct_cx` (29 checks), release 3.0's top (31) and the change (32, the comparison with run 45's record included); every own script passed and `git status` showed no change, in 74 minutes (run 46). The views of release 3.1 are in `release/` with their manifest and the top's spare list, and those of release 3.0 in `release/3.0`. Timing and power through the SRAM macros rest on typical-only views and are estimates. The release notes (`doc/release_notes.rst`) give the change, which NAKs each release drops, what firmware and integration see, and every figure with its run.

Release 3.0, the base, is release 2.0's design on the outline that 52% utilization at placement gives for it, 234.09 x 156.06 um. It was signed off from a clean checkout of `f27e81c` in run 39. Releases 1.0, 1.1 and 2.0 still build: `make old-releases` rebuilds each from its release commit (`c885738`, `fe2656f`, `de08400`) in a folder of its own under `build/old_releases` and signs it off there under its own limits and bench. Run 33 gave SIGNOFF PASS for every level of the three releases and every sum of their manifests, which stay in `release/1.0`, `release/1.1` and `release/2.0`.

The targets against the measured results of release 3.1 are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level at the release bars | SIGNOFF PASS from a clean checkout: `rct_cx` 29 checks, release 3.0's top 31, the change 32 | 46 |
| Metal only | no cell added, removed, resized or moved; M8, M9 and their vias unchanged | 0, 0, 0, 0; frozen table of ports, pins, pin order, outline, base layers, clock tree and M8, M9, V7, V8 passes | 45 |
| Spare cells and nets | at most 12 spares and 60 rerouted nets | 10 spares (4 NOR2, 3 INV, 2 DFFHQN, 1 AOI21), 29 nets; masks M2 to M7 and V1 to V6 | 45 |
| Equivalence | the change's netlist equal to the resynthesized and to the patched RTL | equal, 11,926 registers, stall registers without reset | 45 |
| Received NAKs | none dropped while `rpl_ready` moves; wait at most 4 cycles, 6 with a timeout passing | five NAKs in five cycles: five replays (release 3.0: four); longest wait 3 cycles, 4 with `rpl_ready` raised after `rpl_valid` | 42 |
| Run of NAKs, one a cycle | stated limit of release 3.1 | 585 a thousand cycles, none dropped (release 3.0: 1000, every other dropped) | 42 |
| Pipeline model | the rule passes, release 3.0's rule loses a NAK | pass (155,317 states); the variant loses a NAK, whose trace is a bench case | 43 |
| Die area | 36,279 to 36,786 um2 | 36,532 um2, 234.09 x 156.06 um, as release 3.0 | 45 |
| Standard-cell power of the top | at most 10.10 mW on the workload | 9.73 mW: clock tree 2.48, flops 4.09, other cells 3.17 mW; 58.71 mW with the SRAMs and `rct_cx` | 45 |
| Setup, core clock | 800 MHz at SS with 5% OCV; at least +100 ps at the top and flat | +166.8 ps top (release 3.0 +173.8), +35.0 ps `rct_cx`; +161.9 ps flat | 45 |
| Hold at SS and FF | no violation, a loss over 5 ps explained | +13.1 ps top, +9.8 ps `rct_cx` (FF); +13.2 ps flat; no loss | 45 |
| Shift mode at 10 ns | no violation | flat setup +805.3 ps, hold +13.2 ps | 45 |
| `clk` skew and new sinks | at most 35 ps at SS; stall registers within 10 ps of the port-register arrival | 29.4 ps at SS, 25.6 ps at FF; stall registers at 248.7 and 249.1 ps (SS) and 148.5 and 149.5 ps (FF) against 246.6 and 150.6 ps | 45 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000, no NAK dropped | 45 |
| Header to NAK | at most 12 cycles | 8 | 45 |
| ID register | 0x52435403 | 0x52435403 | 45 |
| Static IR drop | 2.0% at the top and 0.4% in `rct_cx` at the workload's power; 3% at 1.25 times | 1.442% and 0.250%, as release 3.0 | 45 |
| Power-down, G1, G3, ring frames, four-state reset, scan shift | pass on the RTL and the released netlists | pass on release 3.1's patched RTL and netlists | 45 |
| Coverage | 90% of lines and branches | 98.7% / 97.5% on the patched copy | 45 |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30 and 17 of 20 on the patched copy; the survivors are release 3.0's | 45 |
| SLVT share | at most 35% of cells | 4.0% placed, 4.8% on the final netlists | 45 |

The clock gates and the register groups behind them are shown below on the top after its clock tree, each unit's registers in a colour of their own (`make pictures`). The cache's data groups fill the large green area: each entry's 192 flops follow the bit order of the datapath, so every data gate drives a tree of two or three levels.

![Clock gates and their groups](doc/images/amarante_rct_gates.png)

The routing congestion of the top (`make congestion-picture CONGESTION_STATE=3_0`) is shown below. Global routing had no overflow, and the tightest gcells, at the west timer's west edge, are at 118% of what the detailed router fills.

![Congestion of release 3.0](doc/images/amarante_rct_congestion_3_0.png)

Closed in this release:
- E3: a NAK without a replay entry waits while the replay output moves, with M1 to M5 of the review each covered: bench cases with `rpl_ready` late, refused once and held low (M1), the clock check of the two stall registers (M2), the pipeline model with the rule and its failing release 3.0 variant (M3), the NAK-run rate stated and measured (M4), equivalence with the stall registers without reset (M5).
- The hand-off of release 3.1 keeps release 3.0's abstracts, UPF, bump map and port delays, and its spare list marks the spares used.

Open points and known limits, each listed in the release notes or the specification:
- A run of received NAKs on distinct connections is taken at about one every two cycles and back-pressures the receive parser: the loop still admits four replay events in about eight cycles. The full fix, a replay FIFO as deep as the loop, is left for a new base layout. E1 stays.
- A fenced NAK waits like any other before it is dropped. The pipeline model checks the rule with one bank and one cache entry, and the workload never runs short of replay entries, so only the directed cases exercise the wait.
- The hand-off constraints of release 3.1 keep release 3.0's port delays, which differ from the change's own arrivals by at most 0.102 ps, as each file's head states.
- The locked bench misses one mutant that the ports can see (the ring endpoint's output load condition stuck at 1); the own test of ring frames catches it. The proofs of the other survivors were made on release 3.0's units, which the change does not touch, and were not run again.
- The list of reset registers for the reset check is read from the RTL by an open synthesizer's front end, since the team's synthesis tool was seen to fail at it.
- Flat utilization of the final database is 54.4% against 52.1% at placement, and the global routes keep little room at the west timer's west edge (118%).
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them. The DRC check samples windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool.
- The locked limits give `rx_hdr_ready`, `ack_ready` and `rpl_ready` no budget. The project's configuration adds the plan's budgets for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and the locked testbench (lock, design, bench, coverage and mutants), and on `rct_cx` with its own bench, runs release 3.1's patched bench on its patched RTL (`make bench-eco`, started first and run beside the other steps, since its build is one long compile), takes both levels through global placement with their spare cells, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan, spare-cell and scan rules. It ends with a line `ci: N passed, N failed`.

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
| `make eco`, `make bench-eco`, `make bench-eco-on-3.0`, `make model-eco` | Release 3.1: the change on release 3.0's routed top, the patched bench on the patched RTL and on release 3.0's (where its new cases must fail), and the patched pipeline model with its release 3.0 variant (outside CI) |
| `make check-own-eco`, `make check-clock-eco`, `make check-own-eco-cases` | Every own check on the change's database and netlists, the clock check with the stall registers, and each seen failing on its bad input |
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
| `doc/release_notes.rst` | Releases 3.1, 3.0, 2.0, 1.1 and 1.0: the change, contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views, the manifest and how they are made; `release/3.0` keeps the views of the ECO's base, and `release/1.0`, `release/1.1` and `release/2.0` the earlier releases' manifests and views |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
