<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 800 MHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

| Placed (run 23) | Routed, signal layers (run 23) |
|---|---|
| ![Placed top level](doc/images/amarante_rct_placed.png) | ![Routed top level](doc/images/amarante_rct_routed.png) |
| ![Placed partition](doc/images/rct_cx_placed.png) | ![Routed partition](doc/images/rct_cx_routed.png) |

The top level (upper row) has `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner. The shaded box below the partition's south-east corner is the placement region of the bank read multiplexer and the partition's command drivers. The partition (lower row) holds banks 2-3 as two tiles with their pins on the south edge.

## Status

This is **release 2.0**, a new base layout of release 1.1's function with clock gates and spare cells. 109 clock gates, each an instance of the wrapper `rct_clock_gate` around the kit's integrated clock gate, stop the clock of 8,532 of the top's 11,924 flops in the cycles that don't load them: the tag and the data of each cache entry, the output FIFO entries behind their heads, the arbiter's indirect data and the register set's groups. Both levels carry spare cells (378 at the top, 32 in `rct_cx`) for later fixes in metal only, and the revision byte of ID comes from eight kept tie cells. The function, ports, registers and latencies are those of release 1.1, whose bench judges release 2.0 unchanged, and ID still reads 0x52435402. The outline, pins, pin order, macro placement, bump map and grid are release 1.1's, and the abstract of each level keeps every pin.

Release 2.0 is built from commit `128dbb3`, with its hand-off views committed in `9aa4056`. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `de08400` rebuilt both levels from the RTL to GDS, reproduced every sum of the manifest and gave **SIGNOFF PASS** at the release bars for `rct_cx` (29 checks) and the top (31, with the goal `cell_power_mw`), every own script passed and `git status` showed no change (run 24). The commits after `9aa4056` add an own test, records and documents, and change no source of the layouts. The top's standard cells draw 9.62 mW on the workload against the target of 13.77 mW (release 1.1: 19.68 mW). The views of release 2.0 are in `release/`, with their manifest. Timing and power through the SRAM macros rest on typical-only views and are estimates. The release notes (`doc/release_notes.rst`) give the change, what firmware and integration see, and every figure with its run.

Releases 1.0 and 1.1 still build: `make old-releases` rebuilds both from release 1.1's commit `fe2656f` in `build/old_releases` and signs them off there under their own limits and bench. Run 19 gave SIGNOFF PASS for `rct_cx`, release 1.0's top and release 1.1's change at the release bars, and every sum of their manifests, which stay in `release/1.0` and `release/1.1`.

The targets against the measured results of release 2.0 are given below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Standard-cell power of the top | at most 13.77 mW on the workload (70% of release 1.1's 19.68 mW) | 9.62 mW: clock tree 2.44, flops 4.13, other cells 3.05 mW; 58.60 mW with the SRAMs and `rct_cx` | 23, 24 |
| Setup, core clock | 800 MHz at SS, 0.63 V, 100 C with 5% OCV; at least +100 ps at the top and flat | +150.9 ps top, +35.0 ps `rct_cx`; +139.0 ps flat | 23 |
| Hold at SS and FF | no violation, a loss over 5 ps explained | +14.4 ps top, +9.8 ps `rct_cx` (FF); +15.4 ps flat; none fell by more than 0.4 ps | 23 |
| Shift mode at 10 ns | no violation | setup +825.8 ps, hold +14.4 ps top; flat +821.9 / +15.4 ps | 23 |
| Clock arrival at the port registers | within 10 ps of release 1.1's at SS and FF | `clk` +7.5 / -6.4 ps, `ring_clk` +1.5 / -1.3 ps; the mean over all registers +11.3 / +2.2 ps, stated in the hand-off constraints | 23 |
| SRAM clocks | no clock gate in their fan-in | none | 23 |
| Cells | about 50,000 | 34,935 after synthesis (34,114 top, 821 `rct_cx`), since gated registers need no hold multiplexer | 23 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | 23 |
| Header to NAK | at most 12 cycles | 8, and 8 for a trimmed copy of e with nak_sent set | 23 |
| Power-up of the cache (G1), reset after a ring read (G3) | closed connection dropped; value or not ready | pass on the RTL and the released netlists | 23 |
| Utilization | 52% | 48.3% flat, placed: the outline is fixed and the cell area fell by 7% | 23 |
| SLVT share | at most 35% of cells | 1.6% | 23 |
| Static IR drop | 3% at 1.25 times the workload's power | VDD 1.801%, VDD_CX 1.932%, VSS 2.211% (both levels added) | 23 |
| Power-down | no unknown beyond the clamps | none, on the RTL and the released netlists | 23 |
| Scan | chains of at most 1,000 flops in one clock and domain | 12 x 960 on `clk`, 398 on `ring_clk`, 406 in `rct_cx`, every gate open on `scan_en`; the 17 spare flops on no chain | 23 |
| Coverage | 90% of lines and branches | 98.6% / 97.5% top, 100% / 100% `rct_cx` | 23 |
| Mutants | 26 of 30, 14 of 20 in control logic | top 29 and 17; of the survivors three are proved equal and one, the ring's output load, is caught by the own test of ring frames; `rct_cx` 30 and 20 | 23 |

The clock gates and the register groups behind them are shown below on the top after its clock tree, each unit's registers in a colour of their own (`make pictures`). The cache's data groups fill the large green area: each entry's 192 flops follow the bit order of the datapath, so every data gate drives a tree of two or three levels.

![Clock gates and their groups](doc/images/amarante_rct_gates.png)

The routing congestion of the top (`make congestion-picture CONGESTION_STATE=2_0`) is shown below. Global routing had no overflow.

![Congestion of release 2.0](doc/images/amarante_rct_congestion_2_0.png)

Closed in this release:
- Clock gating and spare cells, with G1 to G5 of the plan review each covered by a check that was seen failing on its bad input: the power-up test of the cache, the clock check for SRAM clocks behind a gate and for the port registers' arrival, the reset test after a ring read, and the floorplan check that names the spare flops.
- The four-state reset check holds all 190 synchronously reset registers, not only the control outputs.

Open points and known limits, each listed in the release notes or the specification:
- E1 and E3 of release 1.1 stay: a trimmed later packet that overtakes the expected one waits for the timeout, and more than four NAK or timeout events within the replay credit loop drop a NAK. The fix of E3 changes what the locked bench expects.
- The mean clock arrival over all registers moved +11.3 ps at SS, more than the 10 ps that the port registers keep, so the hand-off constraints' port delays differ from release 1.1's by that much. The skew of `clk` grew from 22.4 to 66.1 ps at SS.
- The locked bench misses one mutant that the ports can see (the ring endpoint's output load condition stuck at 1), because it never has two ring frames pending at once. The own test of ring frames (`make check-ring-frames`) catches it.
- The list of reset registers for the reset check is read from the RTL by an open synthesizer's front end, not by the team's synthesis tool.
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them. The DRC check samples windows of the top, LVS runs without a kit deck, no ATPG was run, and the UPF is read only by the place-and-route tool.
- The locked limits give `rx_hdr_ready`, `ack_ready` and `rpl_ready` no budget. The project's configuration adds the plan's budgets for them.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and the locked testbench (lock, design, bench, coverage and mutants), and on `rct_cx` with its own bench, takes both levels through global placement with their spare cells, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan, spare-cell and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make signoff` | `make route`, the hand-off views, one whole sign-off run of `rct_cx` and of the top, the IR results and every own script (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make old-releases` | Releases 1.0 and 1.1 rebuilt and signed off at the release bars from release 1.1's commit `fe2656f`, in `build/old_releases`, with their sums held to `release/1.0/manifest.txt` and `release/1.1/manifest.txt` |
| `make handoff`, `make handoff-compare`, `make release` | The hand-off views in `build/handoff`, their sums against `release/manifest.txt`, and the committed views copied into `release/` |
| `make ir-results` | IR tables and drop maps of every rail from the last whole sign-off runs |
| `make check-own` | Scan shift, reset, power-down, power-up of the cache (G1), reset after a ring read (G3) and ring frames, on the RTL and the released netlists, and the UPF read |
| `make check-clock` | Skew, insertion delay and clock arrival at the registers and the port registers against release 1.1's, and SRAM clocks clear of clock gates |
| `make check-lef-pins` | Each level's abstract against release 1.1's: outline and every pin |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make mutant-proofs` | Equivalence proofs of the four mutants that no port can see |
| `make model`, `make model-variants` | The two protocol models, and the variants that must fail (outside CI) |
| `make check-floorplan`, `make check-timing-flat`, `make check-fail-cases`, `make check-own-cases`, `make check-clock-cases`, `make mutant-proofs-case` | The project's own checks, and each seen failing on its bad input |
| `make pictures`, `make congestion-picture` | The layout pictures, the clock gates with their register groups, and the congestion map in `doc/images/` |

To rebuild and check the hand-off from a clean checkout, run `make signoff SIGNOFF_FLAGS=--release`. It ends with SIGNOFF PASS for `rct_cx` and the top, `make handoff-compare` holds every built file to the committed manifest, and `git status` shows no change in `release/`. The IR results and drop maps are written into `release/` from the runs and come out the same, and the sign-off excerpts are written into the build folder, for `make release` to copy.

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout for the pictures, Verilator, Rumur for the models, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test and derived sizes |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/release_notes.rst` | Releases 2.0, 1.1 and 1.0: the change, contents, figures against every target, open items and known limits |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `release/README.rst` | The hand-off views, the manifest and how they are made; `release/1.0` and `release/1.1` keep the earlier releases' manifests and views |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
