<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 800 MHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

![Placed top level, run 5](doc/images/amarante_rct_placed.png)

The picture shows the placed top level (run 5): `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner.

## Status

RTL freeze is declared at commit `a772b39` with the outline of 243 x 162 um (3:2, 39,366 um2 of die). `make signoff` from a clean checkout of commit `c03e47a` rebuilt both levels from the RTL to GDS, the top's hold ECO included, and gave **SIGNOFF PASS** at both levels (`rct_cx` 28 checks, `amarante_rct` 30 checks), and every own script passed (run 8). The design is therefore signed off against the specification's targets. Timing and power through the SRAM macros rest on views that are typical only and are estimates, and the open points below stand. Figures come from that run and the runs named beside them.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup | 800 MHz at SS, 0.63 V, 100 C with 5% OCV | +72.6 ps top, +36.5 ps `rct_cx`; flat over both levels +63.7 ps | sign-off runs 7 and 6, flat timing |
| Hold at SS and FF | no violation | +14.0 ps top, +4.5 ps `rct_cx` (FF); flat +14.6 ps | sign-off runs 7 and 6, flat timing |
| Shift mode at 10 ns | no violation | setup +899.8 ps, hold +14.6 ps flat | `make check-timing-flat` |
| Cells | about 50,000 | 48,194 synthesized (47,373 top, 821 `rct_cx`) | run 2 |
| In-flight cache | 8 to 32 entries | 32 | run 2 |
| Utilization | 52% | 51.8% flat, routed | run 8 |
| SLVT share | at most 35% of cells | 3.2% | run 8 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | bench run `workload` |
| Header to NAK | at most 12 cycles | 8 | bench run `nak_latency` |
| Static IR drop, top | 2.0% of the 3% budget at 1.25 times the workload power | VDD 1.12%, VDD_CX 1.28%, VSS 1.59% | run 7 |
| Static IR drop, `rct_cx` | 0.4% | 0.249% | run 6 |
| Power-down | no unknown beyond the clamps | none in 6,253 cycles with VDD_CX off, across a reset | `make check-power-down` |
| Scan | chains of at most 1,000 flops, within one clock and domain | 12 x 955-959 on `clk`, 398 on `ring_clk`, 406 in `rct_cx`; all shift at their length | `make check-scan-shift` |
| Coverage | 90% of lines and branches | 98.5% lines, 97.7% branches | sign-off run 7 |

Open points, each listed in the specification or the run records:
- ACKs never move the replay point, so a loss-free stream that always has a packet outstanding is refused every W packets until a timeout replays it (review case S3).
- In `rct_cx` the SRAM clocks arrive with the bank registers rather than ahead of them; hold into the SRAMs is met through the data wires (+26 ps at FF), not by the planned clock advance.
- The top routes with no global-route reserve on any layer, because the read data of the four banks and the partition's commands meet below the partition's south-east corner.
- Three mutants of the sign-off draw survive because no port can see them (specification, section 11.1).
- The DRC check samples 85 of the die's 425 windows.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and testbench (lock, design, bench, coverage and mutants), takes both levels through global placement, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place`, `make route` | Both levels through detailed placement, or to GDS with the top's hold ECO, checkpoints in `build/LEVEL/` |
| `make check-own` | Scan shift, reset, power-down and UPF checks on the routed netlists |
| `make bench` | Every testbench run in the simulator, with its time and figures |
| `make model` | The two protocol models (outside CI) |
| `make check-floorplan`, `make check-timing-flat`, `make check-fail-cases` | The project's own checks, and each seen failing on its bad input |
| `make pictures` | The layout pictures in `doc/images/` |

The tools needed are the installed sign-off command `signoff`, which is the project's sign-off and judges every result, the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD for the pictures, Verilator, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Everything that names the four flow tools stands in `tools/`. `build/` holds every generated file and is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | The specification: units, pipeline, memories, clocks, isolation, floorplan, power, test and derived sizes |
| `doc/interface.rst` | Ports, descriptor formats, event outcomes, register ring and register map |
| `doc/integration.rst` | Integration notes: clocks at the ports, reset and power sequences, port budgets and pin sides, bumps, send-queue fetch, firmware, scan and what was not checked |
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `doc/protocol_models.rst` | The two protocol models, their results and the cases they gave the bench |
| `runs/runs.rst` | The table of implementation runs and their records |
| `tools/README.rst` | The tools of the flow, their versions and which runs each step |
