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

**Not signed off.** RTL freeze is declared on top of commit 4096fc4: the RTL under `rtl/`
is that of commit 4ef2588, unchanged since, and from here an RTL change needs a reason from a
report, a review or a failing test, stated in its commit.

The figures below come from run full-04 on commit d0ae0b6: `signoff run` with `--record` and
every project check that `make signoff` runs (the same targets, side by side), on the layout
that `make gds` builds (two repair rounds
on the extracted wiring, run route-03 in `runs/runs.rst`). That layout was rebuilt from a clean
clone with an empty build folder (run clean-04): every database from synthesis to the final
one is byte-identical, and the GDS differs only in the dates in its headers. Sign-off ends SIGNOFF OPEN: 26 checks pass,
among them DRC, LVS, routing, antennas, the power grid, IR drop, power, equivalence,
crossings, gate-level simulation of every bench run and coverage, and `runs/signoff.csv` is
renewed by the run with the same figures. The memory BIST passes on the final netlist at all
three corners.
Setup at the slow corner, the electrical rules and the mutants are open in sign-off, and each
is listed with its figure in `signoff/pending`, with the project's own misses: the clock tree
misses insertion, skew and slew at the slow corner, and idle and partial-load power miss their
shares. A third repair round (`make eco3`) was tried and is left out of the chain to GDS, since
routing every net again moved setup to -0.220 ns and hold to -0.03 ns
(`runs/route-04.rst`).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup -0.166 ns at slow (22 endpoints, miss); hold met at every corner | full-04 |
| electrical rules | Liberty's and the SDC's limits, 300 fF | 22 slew and 37 capacitance pins over at slow (miss) | full-04 |
| clock-pin slew | 150 ps at typical | passes | full-04 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| standard cells | about 31,000 (plan) | 38,876 in the final netlist, buffers and ties aside (sign-off `size`) | full-04 |
| utilization | 53% | 52.6% routed: 1.355 mm2 of standard cells and 1.806 mm2 of macros on a 6.01 mm2 core | `make design-report` |
| scan | 16 chains, 0 to 14 within 5% | 15 x 751 or 752 flops, chain 15 168 ring_clk flops; shift simulation passes | `make scan-sim` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | coverage passes; 23 of 30 mutants caught (open) | full-04 |
| clock insertion, skew | 3.0 ns, 0.6 ns | 3.496 ns and 0.717 ns at slow (misses); typical and fast pass | `make clock-check` |
| idle and partial-load power | 15% and 60% of full load | idle 25.6% and partial 69.1% of 91.18 mW (misses); idle macro power 0.0% of full load; the whole full-load run reads 70.81 mW against sign-off's 71.00 mW | `make power` |
| gated flops | 90% | 93.7% (10,802 of 11,527) | `make design-report` |
| static IR drop | 1.6% per rail at full load | 0.489% VDD, 0.389% VSS (maps in `runs/ir_VDD.png`, `runs/ir_VSS.png`) | full-04 |
| BIST on the final netlist | all 12 macros pass | typical, slow and fast pass with SDF delays; a stuck bit fails its macro alone | `make bist-sim` |
| macro read paths | met | worst +1.079 ns setup at slow, +2.112 ns hold at fast | `make macro-paths` |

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
