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

**Not signed off.** The RTL gained root clock gates for the idle and partial-load power
targets (commit a87da90, reason in its message: power-01 and full-04 missed both shares),
and the flow now does its repairs before the first detailed route and one repair after it
in the router's own session (commit e9b632a). The figures below come from run route-05d:
the chain to GDS of that RTL and flow (bench of commit 7a847d7, which changes no RTL), with
`signoff run --record` and the project's own checks run side by side on its layout
(run full-05). Sign-off's open rows are setup and hold (hold misses by 6 ps on one scan
path at the fast corner; setup is met in every mode) and the mutants (25 of 30).
The electrical rules pass at every corner. Idle and partial-load power now meet their shares.
The project's own misses are the clock tree's insertion, skew and slew (see
`signoff/pending` and `runs/route-05.rst`). Run full-05 was made on the build folder of this checkout, not from a
clean clone.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup met in func, shift and bist at slow and fast; hold -0.006 ns at fast on one scan path (miss) | full-05 |
| electrical rules | Liberty's and the SDC's limits, 300 fF | no pin over at any corner | full-05 |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 81 pins over at slow (worst 387 ps), 25 at typical, 10 at fast (miss) | `make clock-check` |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| utilization | 53% | 53.46%: 1.408 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report` |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report` |
| macro read paths | met | worst +0.960 ns setup at slow, +2.151 ns hold at fast | `make macro-paths` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | 99.0% lines, 96.7% branches; 25 of 30 mutants caught, control 15 of 20 (open) | commit 7a847d7 |
| clock insertion, skew | 3.0 ns, 0.6 ns | 2.829 to 3.712 ns, skew 0.883 ns at slow; skew 0.628 ns at typical (misses) | `make clock-check` |
| idle and partial-load power | 15% and 60% of full load | idle 7.68 mW = 8.4% and partial 52.37 mW = 57.4% of 91.17 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 64.94 mW against sign-off's 65.12 mW | `make power` |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run (65.12 mW): 0.502% VDD, 0.388% VSS (maps `runs/ir_VDD.png`, `runs/ir_VSS.png`); scaled linearly to 1.25 times the steady full load of 103.54 mW: 1.00% VDD, 0.77% VSS (an estimate, not a separate IR run) | full-05, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | no verdict on this layout: the run had not ended when the machine stopped | `make bist-sim` |

Open items that sign-off tracks, and the project's own misses, are in `signoff/pending`.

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
