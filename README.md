# Soissons-DLA

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between a
phone's UFS host and a slower FPGA-based device emulator and terminates the UniPro data
link layer on both sides: each side has a receiver (framing, CRC-16, sequence check), a
transmitter (CRC generation, AFC/NAC insertion, replay) and an acknowledge and credit timer
unit per traffic class, and a shared power-mode shadow relays gear and hibernate changes.
Frames cross the die in 4 KB frame buffers, one per class and direction. The block is one
flat level, `soissons_dla`, in IHP SG13G2 at 115 MHz, with 12 SRAM macros, a register ring
node and memory BIST behind an IEEE 1149.1 TAP.

![placed layout](runs/layout.png)

## Status

**Not signed off.** RTL freeze is not declared. The design has been routed to GDS once, on
the 2,850 x 1,900 um core of commit bcd64b5 (run route-01 in `runs/runs.rst`). The full
sign-off run on that layout passed DRC, LVS, routing, antennas, the power grid, IR drop, power,
gate-level simulation of every bench run on the final netlist (the mbist run included),
equivalence and coverage. Setup, hold, electrical rules, clock-pin slew and the clock targets
are missed, and each miss is listed with its figure in `signoff/pending`. Since then the chain
15 scan constraints were fixed, the crossings listed, a repair stage on the extracted wiring
written (its incremental reroute still stops with DRT-1010, so it is not yet in the chain to GDS), and the core enlarged to 3,000 x 2,000 um for 53% utilization
(commit 051245e). That outline has been placed and routed (run route-02) but not yet repaired
or signed off. Bench figures come from the sign-off run of bcd64b5.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | routed: setup -2.166 ns, hold -0.114 ns (misses); 3,000 x 2,000 um core at global route: -0.031 ns, hold +0.03 ns | route-01, route-02 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| standard cells | about 31,000 (plan) | 38,876 in the final netlist, buffers and ties aside (sign-off `size`) | route-01 |
| utilization | 53% | 58.4% routed on the old core; 52.5% at global route on the new one | route-01, route-02 |
| scan | 16 chains, 0 to 14 within 5% | 15 x 751 or 752 flops, chain 15 168 ring_clk flops; shift simulation passes | `make scan-sim` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants | coverage passes; 23 of 30 mutants caught (open) | sign-off |
| clock insertion, skew | 3.0 ns, 0.6 ns | 3.245 ns and 0.663 ns at slow (misses); typical 2.204 and 0.510 ns | route-01, `make clock-check` |
| idle and partial-load power | 15% and 60% of full load | 26.1% and 69.4% (misses; clock tree power of about 24 mW at idle) | `runs/power-01.rst` |
| gated flops | 90% | 93.7% (10,802 of 11,527) | `make design-report` |
| idle macro power | 5% of full load | 0.03% | `runs/power-01.rst` |
| static IR drop | 1.6% per rail at full load | 0.88% VDD, 0.62% VSS (sign-off `ir`, maps in `runs/ir_VDD.png`, `runs/ir_VSS.png`) | route-01 |
| BIST on the final netlist | all 12 macros pass | passes in sign-off's gate-level runs (zero delay); the timing-annotated run is open | route-01 |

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
| `make eco` | the repair round on the extracted wiring after detailed routing (not yet in the chain to GDS) |
| `make signoff` | everything to GDS, then `signoff run` and the project's own checks |
| `make picture` | the layout picture above |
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
