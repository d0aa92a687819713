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

**Not signed off.** The figures below come from run rel-09, `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 9243282 with an empty build folder and an
empty HOME, which built the layout and ran sign-off and every project check, and from run
full-09, `signoff run --record` on that layout from commit e4cbad5, whose bench sticks
read-data bits in models of the two macros and whose pending list carries rel-09's misses.
Run full-09 ended SIGNOFF OPEN: 27 checks pass, the mutants among them, and only `electrical` is open. Its record is in `runs/signoff.csv`. What changed and why is in
`runs/route-09.rst`.

Sign-off of rel-09 failed on `electrical` alone. Six inputs of one frame buffer macro, which
the RTL ties low, read 0.44 ns of slew at fast against the macro's 0.38 ns: their tie cell
sits 100 um from the pins, and the routing stage's antenna rounds put four diodes on its
net. A slew repair in the ECO that buffered the net made it worse and was not kept (trial
eco-09). The fix is a tie cell beside the pins, which is not written yet.

Skew now meets 0.6 ns at every corner (0.578 ns at slow), and the worst clock-pin slew fell
from 485 to 285 ps, but insertion delay at slow (3.087 ns) and the 150 ps clock-pin slew
(48 pins over at slow) still miss. The tree reads 2.925 ns at the tree stage's global route
and drifts 0.16 ns later through routing, the repair and the ECO. The mutants pass at 26 of
30 (control 16 of 20).

Open, each in `signoff/pending`: sign-off's `electrical` on the six tied macro inputs, and
the project's `make clock-check` on insertion delay at slow and on clock-pin slew at every
corner.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.312 ns at slow; hold +0.189 ns at slow, +0.120 ns at typical, +0.061 ns at fast | rel-09 sign-off, `make timing-report` |
| electrical rules | Liberty's and the SDC's limits, 300 fF | 6 tied macro inputs over the macro's slew limit at fast (0.443 ns, limit 0.38 ns) and typical (0.493 ns, limit 0.476 ns); every other pin within (open) | rel-09 sign-off |
| DRC and routing | no violation | none; LVS and antennas pass | rel-09 sign-off |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 48 pins over at slow (worst 285 ps), 17 at typical, 9 at fast (miss) | `make clock-check`, rel-09 |
| clock insertion | 3.0 ns | 2.509 to 3.087 ns at slow (miss), 1.589 to 2.030 ns at typical, 1.083 to 1.423 ns at fast | `make clock-check`, rel-09 |
| clock skew | 0.6 ns | 0.578 ns at slow, 0.440 ns at typical, 0.340 ns at fast | `make clock-check`, rel-09 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | 99.0% lines, 96.7% branches; 26 of 30 mutants caught, control 16 of 20 | full-09 sign-off |
| utilization | 53% | 53.82%: 1.429 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report`, rel-09 |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report`, rel-09 |
| macro read paths | met | worst +0.906 ns setup at slow, +2.176 ns hold at fast | `make macro-paths`, rel-09 |
| idle and partial-load power | 15% and 60% of full load | idle 8.50 mW = 9.1% and partial 53.77 mW = 57.7% of 93.22 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 66.63 mW against sign-off's 66.81 mW | `make power`, rel-09 |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run (66.81 mW): 0.478% VDD, 0.376% VSS (maps `runs/ir_VDD.png`, `runs/ir_VSS.png`); scaled linearly to 1.25 times the steady full load of 105.60 mW: 0.94% VDD, 0.74% VSS (an estimate, not a separate IR run) | rel-09 sign-off, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | typical, slow and fast pass with SDF delays from the extraction, and the stuck-bit case `bist-sim-bad` fails on macro 11 alone, as it must | `make bist-sim`, rel-09 |

## Release 1.0

| item | value |
|---|---|
| version | 1.0, the commit tagged `v1.0` |
| sources | design, constraint and flow files as in commit 3dcf465; later commits add records, the pending list, this README and `make timing-report` |
| build | run rel-06: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 3dcf465 with an empty build folder and an empty HOME, then `make views` (views-check passes) |
| sign-off | run full-06, `signoff run --record`: SIGNOFF OPEN, 28 checks pass, the mutants open |
| release run | run release-06b, `signoff run --release`: SIGNOFF FAIL, 29 checks pass, failed: mutants (25 of 30 caught, bar 26) |
| open rows | mutants 25 of 30; clock insertion 3.362 ns, skew 0.896 ns and 62 clock-tree pins over 150 ps at slow (`make clock-check`) |

This section is about the tagged commit. The sources on main have moved on since: commit
9243282 builds the rel-09 layout of the status above, which is not a release.

The release bars allow nothing open, so version 1.0 is not signed off. The layout meets
timing, the electrical rules, DRC, LVS, antennas, IR drop and power, and is handed over with
the open rows above stated in the tagged commit's `signoff/pending` and integration notes.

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
