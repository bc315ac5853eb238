<!-- ----------------------------------------------------------------
     README.md
     Amarante-RCT block, status and how to build it
     ---------------------------------------------------------------- -->

# Amarante-RCT

Amarante-RCT is the reliable-connection transport engine of one 400G RDMA NIC port. It keeps the sequence state of 1,024 connections and takes one event a cycle at 800 MHz: received headers are checked against a 24-bit modular window, transmit descriptors are stamped with sequence numbers, coalesced ACKs and immediate NAKs go back to the peer, and go-back-N replay requests go to send-queue fetch. Connection contexts live in four 256x128 context banks and four 256x64 retry banks. Banks 2-3 sit in the partition `rct_cx` on the switched rail VDD_CX, so that the port can boot in a half-connection profile with that rail off. The design is built in ASAP7 at two levels, `amarante_rct` and `rct_cx`.

![Placed top level, run 5](doc/images/amarante_rct_placed.png)

The picture shows the placed top level (run 5): `rct_cx` in the north-west corner, the bank tiles 0-1 along the north edge, the timer macros in the south, the ACK queue in the east strip and the PLL keep-out in the south-east corner.

## Status

The design is **not signed off**. The RTL, testbench and constraints are complete and both levels are placed on the designed floorplan. Clock trees, routing, GDS and the whole sign-off run are the next work. Figures below come from commit `a772b39` and the runs named beside them.

The targets of the specification against the measured results are given below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 800 MHz at SS, 0.63 V, 100 C with 5% OCV | placed setup WNS +44.5 ps (top), +93.1 ps (`rct_cx`), ideal clocks | runs/r03_outline.rst, run 5 |
| Hold at SS and FF | no violation | not judged yet (no clock tree) | open |
| Cells | about 50,000 | 48,194 synthesized (47,373 top, 821 `rct_cx`) | runs/r02_cache_size.rst |
| In-flight cache | 8 to 32 entries | 32 | runs/r02_cache_size.rst |
| Utilization | 52% | 51.3%, flat over both levels | run 5 |
| SLVT share | at most 35% of cells | 2.2% after global placement | `make check-slvt`, run 5 |
| Sustained workload | at least 900 events per 1,000 cycles | 1000 | bench run `workload` |
| Header to NAK | at most 12 cycles | 8 | bench run `nak_latency` |
| Port budgets | as the specification's port table | constrained; early sign-off passes | `make early` |
| Static IR drop | 3% at 1.25 times the workload power | not run yet | open |
| Power-down | no unknown beyond the clamps | not run yet | open |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the installed sign-off command on the RTL and testbench (lock, design, bench, coverage and mutants), takes both levels through global placement, checks the flow gate (unconstrained endpoints, constraints that match nothing, macros, supplies), proves the placed netlists equal to the RTL, runs the early sign-off on each level and checks the floorplan and scan rules. It ends with a line `ci: N passed, N failed`.

Other targets:

| Target | Result |
|---|---|
| `make place` | Both levels through detailed placement, checkpoints in `build/LEVEL/` |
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
| `doc/design_review.rst` | The plan review findings with their fixes and covering tests |
| `runs/runs.rst` | The table of implementation runs and their records |
