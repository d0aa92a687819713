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

**Not signed off.** The figures below come from run rel-06: `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 3dcf465 with an empty build folder, which
built the layout and ran sign-off and the project's checks (its last ones, `bist-sim-bad`
and the views, had not ended when these figures were taken; `make views views-check
views-check-bad` passed on the same layout from the release commit), and from sign-off run full-06
(`signoff run --record`) on that layout with the sources of the release commit, whose
design, constraint and flow files are those of 3dcf465. In rel-06 sign-off ended SIGNOFF
FAIL only because the pending list still held a row for hold, which that layout meets (see
`runs/route-06.rst`). With the row gone, full-06 ends SIGNOFF OPEN, with 28 checks passed and the mutants
open.

Closed since the last full run: setup and hold are met in every mode and corner (+0.235 ns
setup at slow, +0.048 ns hold at fast), the electrical rules pass at every corner, and idle
and partial-load power meet their shares. Open: the mutants (25 of 30, bar 26, after four
rounds) and the clock tree's insertion, skew and slew at the slow corner, which the
project's `make clock-check` measures. Each is listed in `signoff/pending`.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.235 ns at slow, hold +0.048 ns at fast; no endpoint misses in func, shift or bist at any corner | full-06, `make timing-report` |
| electrical rules | Liberty's and the SDC's limits, 300 fF | no pin over at any corner | full-06 |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 62 pins over at slow (worst 301 ps), 23 at typical, 14 at fast (miss) | `make clock-check`, rel-06 |
| clock insertion, skew | 3.0 ns, 0.6 ns | 2.465 to 3.362 ns, skew 0.896 ns at slow; skew 0.612 ns at typical (misses); fast 0.437 ns | `make clock-check`, rel-06 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | 99.0% lines, 96.7% branches; 25 of 30 mutants caught, control 15 of 20 (open) | full-06 |
| utilization | 53% | 53.71%: 1.423 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report`, rel-06 |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report`, rel-06 |
| macro read paths | met | worst +0.818 ns setup at slow, +2.153 ns hold at fast | `make macro-paths`, rel-06 |
| idle and partial-load power | 15% and 60% of full load | idle 7.63 mW = 8.3% and partial 52.73 mW = 57.3% of 91.97 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 65.52 mW against sign-off's 65.70 mW | `make power`, rel-06 |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run (65.70 mW): 0.536% VDD, 0.367% VSS (maps `runs/ir_VDD.png`, `runs/ir_VSS.png`); scaled linearly to 1.25 times the steady full load of 104.35 mW: 1.06% VDD, 0.73% VSS (an estimate, not a separate IR run) | full-06, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | typical, slow and fast pass with SDF delays from the extraction (rel-06); the stuck-bit case `bist-sim-bad` was still running when these figures were taken | `make bist-sim`, rel-06 |

Open items that sign-off tracks, and the project's own misses, are in `signoff/pending`.

## Release 1.0

| item | value |
|---|---|
| version | 1.0, the commit tagged `v1.0` |
| sources | design, constraint and flow files as in commit 3dcf465; later commits add records, the pending list, this README and `make timing-report` |
| build | run rel-06: `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 3dcf465 with an empty build folder and an empty HOME, then `make views` (views-check passes) |
| sign-off | run full-06, `signoff run --record`: SIGNOFF OPEN, 28 checks pass, the mutants open |
| release run | run release-06b, `signoff run --release`: SIGNOFF FAIL, 29 checks pass, failed: mutants (25 of 30 caught, bar 26) |
| open rows | mutants 25 of 30; clock insertion 3.362 ns, skew 0.896 ns and 62 clock-tree pins over 150 ps at slow (`make clock-check`) |

The release bars allow nothing open, so version 1.0 is not signed off. The layout meets
timing, the electrical rules, DRC, LVS, antennas, IR drop and power, and is handed over with
the open rows above stated in `signoff/pending` and in the integration notes.

## Using it

Tools needed: the `signoff` command (the project's sign-off), Verilator, Yosys with
`read_slang`, OpenROAD, KLayout, Icarus Verilog, the IHP SG13G2 kit in `$PDK_ROOT`, and
`rumur` (Debian package) for the protocol models.

| command | what it does |
|---|---|
| `make ci` | the landing checks and the test command: sign-off's lock, design, bench, coverage and mutants; synthesis, scan, floorplan and placement with their stage checks; the early sign-off run on the placed database; the floorplan and chain checks and the reset X check, each with its failing case (about 15 minutes) |
| `make scan-sim`, `make reset-x` | the scan shift simulation through all 16 chains, and the four-state reset check |
| `make power`, `make design-report`, `make ir-map` | power at the three workloads on the final netlist, utilization and gated flops, and the IR maps from sign-off's results |
| `make clock-check`, `make macro-paths`, `make bist-sim` | clock insertion, skew and slew at every corner and mode, the macro read paths per macro, and the memory BIST in a timing-annotated simulation of the final netlist, each with a failing case (`-bad`) |
| `make cts global-route route gds` | clock tree, global route, detailed route with one repair on its extraction in the same session, final database and GDS |
| `make views`, `make views-check` | the hand-off views (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode) under `build/flow/views`, and their check against the layout (`views-check-bad` is its failing case) |
| `make timing-report` | setup and hold of the final layout in every mode at every corner, one OpenSTA session each, with the worst paths and a summary under `build/flow/reports/timing` (`timing-report-bad` is its failing case) |
| `make pin-table` | `doc/pins.rst`, every pin's side, layer and position, from the routed database |
| `make signoff` | everything to GDS, then `signoff run` and the project's own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make picture FROM=6_final` | the layout picture above, drawn from the routed database |
| `make synth floorplan place` | the flow stages, one database each under `build/flow` |
| `make model` | the Murphi models of the link protocol and the transmitter pipeline (outside CI) |

`build/` holds every result and is rebuilt from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | one SDC per mode (`func`, `shift`, `bist`) |
| `flow/` | Tcl flow: library procedures and the block's setup, synthesis, floorplan, power grid, placement, clock and ECO scripts |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `scripts/`, `tests/` | the project's own checks and their inputs |
