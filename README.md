# Soissons-DLA

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between a
phone's UFS host and a slower FPGA-based device emulator and terminates the UniPro data
link layer on both sides: each side has a receiver (framing, CRC-16, sequence check), a
transmitter (CRC generation, AFC/NAC insertion, replay) and an acknowledge and credit timer
unit per traffic class, and a shared power-mode shadow relays gear and hibernate changes.
Frames cross the die in 4 KB frame buffers, one per class and direction. The block is one
flat level, `soissons_dla`, in IHP SG13G2 at 115 MHz, with 12 SRAM macros, a register ring
node and memory BIST behind an IEEE 1149.1 TAP.

![routed layout](runs/layout.png)

## Status

**Sign-off passes; the project's clock-pin slew target is still open.** The figures below
come from run rel-10: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
5e840c2 with an empty build folder and an empty HOME, continued in the same folder at commit
6836a98, which changed only the post-route ECO and the pending list. That run built the
layout, ran sign-off and every project check. Sign-off ended **SIGNOFF PASS** with 28
checks passed, and its record is in `runs/signoff.csv`. What changed and why is in
`runs/route-10.rst`.

The electrical miss of rel-09 came from the placement stage, which placed each tie cell at
the cells' origins of its loads, so a macro's tied pins all read the macro's corner. Tie
cells now go to their loads' pins, and the worst tied input reads 12 ps of slew at fast,
against 443 ps before. Clock insertion delay now meets 3.0 ns at slow (2.398 to 2.950 ns)
and skew meets 0.6 ns at every corner.

The requirements call the block signed off when the sign-off run passes and every project
check passes. One project check still fails: `make clock-check` finds 50 clock-tree pins
over 150 ps of slew at slow, 20 at typical and 8 at fast (worst 264 ps). That row stands in
`signoff/pending` with its tries, so the block is **not signed off** yet.

Those 50 pins were sorted by cause on rel-10's database: 35 are the far loads of long
upper-tree nets (430 to 910 um, on Metal5 with vertical runs pushed down to Metal4), 9 are on
pad and split nets to one far load, and 6 are at root gates that drive a large buffer. Five
more tries on the routed database (a wider rule on Metal4 and Metal5, four kinds of clock
repeater) were not kept. Two repeater placements left the router with 185 to 253
violations. The other three were extracted, and each missed both insertion and skew.
`runs/route-11.rst` gives them.
The tree's latest sinks lie within 0.05 ns of the 3.0 ns insertion limit, so a repeater level
on those branches needs room that only the tree stage can make.

A second clean run, rel-11, built the same design and flow files from an empty build folder
(a clone of commit 860377f, continued at b7fccba before the post-route ECO, whose ECO is
rel-10's). Its router took other paths from track assignment on. Sign-off ended **SIGNOFF
PASS** with 28 checks passed, with setup +0.209 ns at slow and hold +0.076 ns at fast. Clock
insertion was 2.407 to 2.989 ns and skew 0.582 ns at slow. It had 51, 19 and 11 clock pins
over 150 ps, the worst at 365 ps. The figures in this README, the release and
`runs/signoff.csv` stay those of rel-10; rel-11 is in `runs/route-11.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.064 ns at slow; hold +0.218 ns at slow, +0.130 ns at typical, +0.046 ns at fast | rel-10 sign-off, `make timing-report` |
| electrical rules | Liberty's and the SDC's limits, 300 fF | every pin within at every corner and mode; worst tied input 12 ps of slew at fast | rel-10 sign-off |
| DRC and routing | no violation | none; LVS and antennas pass | rel-10 sign-off |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 50 pins over at slow (worst 264 ps), 20 at typical, 8 at fast (miss); sign-off's clock check passes | `make clock-check`, rel-10 |
| clock insertion | 3.0 ns | 2.398 to 2.950 ns at slow, 1.531 to 1.975 ns at typical, 1.050 to 1.405 ns at fast, with the 5% late derate | `make clock-check`, rel-10 |
| clock skew | 0.6 ns | 0.552 ns at slow, 0.443 ns at typical, 0.355 ns at fast | `make clock-check`, rel-10 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | 99.0% lines, 96.7% branches; 26 of 30 mutants caught, control 16 of 20 | rel-10 sign-off |
| utilization | 53% | 53.77%: 1.426 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report`, rel-10 |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report`, rel-10 |
| macro read paths | met | worst +0.878 ns setup at slow, +2.174 ns hold at fast | `make macro-paths`, rel-10 |
| idle and partial-load power | 15% and 60% of full load | idle 8.41 mW = 9.0% and partial 53.96 mW = 58.0% of 92.98 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 66.43 mW against sign-off's 66.61 mW | `make power`, rel-10 |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run (66.61 mW): 0.472% VDD, 0.386% VSS (maps `runs/ir_VDD.png`, `runs/ir_VSS.png`); scaled linearly to 1.25 times the steady full load of 105.36 mW: 0.93% VDD, 0.76% VSS (an estimate, not a separate IR run) | rel-10 sign-off, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | typical, slow and fast pass with SDF delays from the extraction, and the stuck-bit case `bist-sim-bad` fails on macro 11 alone, as it must | `make bist-sim`, rel-10 |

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
