# Soissons-DLA

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between a
phone's UFS host and a slower FPGA-based device emulator and terminates the UniPro data
link layer on both sides: each side has a receiver (framing, CRC-16, sequence check), a
transmitter (CRC generation, AFC/NAC insertion, replay) and an acknowledge and credit timer
unit per traffic class, and a shared power-mode shadow relays gear and hibernate changes.
Frames cross the die in 4 KB frame buffers, one per class and direction. The block is one
flat level, `soissons_dla`, in IHP SG13G2 at 115 MHz, with 12 SRAM macros, a register ring
node and memory BIST behind an IEEE 1149.1 TAP.

![routed layout of release 1.1, run rel-10](runs/layout.png)

## Status

**Clock insertion and skew now meet their targets. The clock-pin slew target is open, and
the layout of these figures has no sign-off verdict yet.** The figures below come from run
rel-13a: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 0c11a4b, with an
empty build folder and an empty HOME, at 8 threads. The run was stopped once inside the
routing stage and started again in its folder at the same commit. A second clean run of that
commit without a stop (rel-13c) wrote the same final database byte for byte.

rel-13a's sign-off run passed every check group but drc (electrical, slack, equivalence, LVS,
antennas, IR, power, the bench, coverage and mutants among them). It was then stopped by the
kernel's out-of-memory killer while drc ran, with rel-13c's sign-off beside it, and gave no
verdict, so `runs/signoff.csv` stays rel-12's (SIGNOFF PASS, 28 checks). A second sign-off run
on the same layout had not ended when this was written. What changed and why is in
`runs/route-13.rst`.

The requirements call the block signed off when the sign-off run passes and every project
check passes. rel-13a has no sign-off verdict yet, its `make clock-check` fails on clock-pin
slew, and its BIST simulations ran out of time, so the block is **not signed off**:

- 56 clock-tree pins are over 150 ps of slew at slow, 25 at typical and 14 at fast (worst
  299 ps). The best build so far, rel-12, had 41, 5 and 1 but missed skew. Most are far
  loads of long upper-tree nets, 500 to 900 um on Metal5 with vertical runs on Metal4
  (`runs/route-11.rst`, `runs/route-13.rst`). A repeater level on those nets costs more
  insertion delay than the latest branches have left, and the tries at it are listed with the
  figures in `signoff/pending`. The requirements let a target that three well-founded tries
  have missed stand with its best figure and cause.
- Skew is 0.584 ns and the latest sink 2.999 ns at slow, so both pass with little to spare.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.319 ns at slow; hold +0.238 ns at slow, +0.137 ns at typical, +0.041 ns at fast | rel-13a sign-off, `make timing-report` |
| electrical rules | Liberty's and the SDC's limits, 300 fF | every pin within at every corner and mode (28 of 28 items) | rel-13a sign-off |
| DRC and routing | no violation | routing, LVS and antennas pass on rel-13a; its DRC check had not ended when that sign-off run was stopped, so DRC is not judged on this layout (rel-12: none) | rel-13a sign-off, partial |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 56 pins over at slow (worst 299 ps), 25 at typical, 14 at fast (miss); sign-off's clock check passes | `make clock-check`, rel-13a |
| clock insertion | 3.0 ns | 2.415 to 2.999 ns at slow, 1.529 to 1.988 ns at typical, 1.040 to 1.414 ns at fast, with the 5% late derate | `make clock-check`, rel-13a |
| clock skew | 0.6 ns | 0.584 ns at slow, 0.458 ns at typical, 0.374 ns at fast | `make clock-check`, rel-13a |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | 26 of 30 mutants caught, control 16 of 20, coverage passes (rel-13a); 99.0% lines and 96.7% branches on rel-12, with the same RTL and bench | rel-13a and rel-12 sign-off |
| utilization | 53% | 53.78%: 1.427 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report`, rel-13a |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report`, rel-13a |
| macro read paths | met | worst +0.916 ns setup at slow, +2.189 ns hold at fast | `make macro-paths`, rel-13a |
| idle and partial-load power | 15% and 60% of full load | idle 8.55 mW = 9.2% and partial 54.21 mW = 58.2% of 93.22 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 66.67 mW; sign-off's power check passes | `make power`, rel-13a |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run: 0.479% VDD, 0.384% VSS; scaled linearly to 1.25 times the steady full load of 105.60 mW against the whole run's 66.67 mW: 0.95% VDD, 0.76% VSS (an estimate, not a separate IR run); sign-off's IR check passes; the maps `runs/ir_VDD.png` and `runs/ir_VSS.png` are release 1.1's | rel-13a sign-off, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | on rel-13a all three corners and the stuck-bit case stopped at the simulation's 5,400 s limit, beside two sign-off runs on an overloaded machine, so the check fails there without a result; on rel-12 typical, slow and fast pass with SDF delays from the extraction, and `bist-sim-bad` fails on macro 11 alone, as it must | `make bist-sim`, rel-13a and rel-12 |

## Release 1.1

| item | value |
|---|---|
| version | 1.1, the commit tagged `v1.1` |
| sources | design, constraint and flow files as in commit 6836a98; later commits add records, this README and the plan's clock budget column |
| build | run rel-10: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 5e840c2 with an empty build folder and an empty HOME, continued in that folder at 6836a98 from the post-route ECO on; `make views` and `views-check` pass in it |
| sign-off | run rel-10, `signoff run --record`: SIGNOFF PASS, 28 checks pass |
| release run | run release-10, `signoff run --release` on the same layout: SIGNOFF PASS, 29 checks pass (the record among them, against rel-10's `runs/signoff.csv`) |
| open rows | clock-pin slew: 50 clock-tree pins over 150 ps at slow (worst 264 ps), 20 at typical, 8 at fast (`make clock-check`) |

Version 1.1 passes the sign-off command's release bars. The requirements also ask every
project check to pass, and `make clock-check` fails on clock-pin slew, so the block is
handed over with that row stated in `signoff/pending` and the integration notes, and is not
signed off by the requirements' definition.

Run rel-12 rebuilt the sources of version 1.1 in one clean run and missed skew. Run rel-13a
(the status figures above) differs from version 1.1 only in the tree stage, which now builds
its leaf trees in name order and repeats from run to run. It meets skew and insertion and has
more slow clock pins than rel-10. No release run has been made on it, and the integration
notes keep rel-10's figures.

## Release 1.0

| item | value |
|---|---|
| version | 1.0, the commit tagged `v1.0` |
| sources | design, constraint and flow files as in commit 3dcf465 |
| build | run rel-06: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 3dcf465, then `make views` |
| release run | run release-06b, `signoff run --release`: SIGNOFF FAIL, 29 checks pass, failed: mutants (25 of 30 caught, bar 26) |
| open rows | mutants 25 of 30; clock insertion 3.362 ns, skew 0.896 ns and 62 clock-tree pins over 150 ps at slow (`make clock-check`) |

## Using it

Tools needed: the `signoff` command (the project's sign-off), Verilator, Yosys with
`read_slang`, OpenROAD, KLayout, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and
`rumur` (Debian package) for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing checks and the test command: sign-off's lock, design, bench, coverage and mutants; synthesis, scan, floorplan and placement with their stage checks; the early sign-off run on the placed database; the floorplan and chain checks and the reset X check, each with its failing case (about 17 minutes) |
| `make scan-sim`, `make reset-x` | the scan shift simulation through all 16 chains, and the four-state reset check |
| `make power`, `make design-report`, `make ir-map` | power at the three workloads on the final netlist, utilization and gated flops, and the IR maps from sign-off's results |
| `make clock-check`, `make macro-paths`, `make bist-sim` | clock insertion, skew and slew at every corner and mode, the macro read paths per macro, and the memory BIST in a timing-annotated simulation of the final netlist, each with a failing case (`-bad`) |
| `make cts global-route route eco gds` | clock tree, global route, detailed route with one repair on its extraction in the same session, the post-route ECO (hold, spacing between nets and antennas on the routed database, rerouting only what it changes), final database and GDS |
| `make views`, `make views-check` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) under `build/flow/views`, and their check against the layout (`views-check-bad` is its failing case) |
| `make timing-report` | setup and hold of the final layout in every mode at every corner, one OpenSTA session each, with the worst paths and a summary under `build/flow/reports/timing` (`timing-report-bad` is its failing case) |
| `make pin-table` | `doc/pins.rst`, every pin's side, layer and position, from the routed database |
| `make signoff` | everything to GDS, then `signoff run` and the project's own checks, with the two BIST simulations beside them (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make picture FROM=6_final` | the layout picture above, drawn from the routed database |
| `make synth floorplan place` | the flow stages, one database each under `build/flow` |
| `make model` | the Murphi models of the link protocol and the transmitter pipeline (outside CI) |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, behavioural models of the two SRAM macros, Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`, `bist`) |
| `flow/` | Tcl flow: library procedures and the block's setup, synthesis, floorplan, power grid, placement, clock and ECO scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks and their inputs |
