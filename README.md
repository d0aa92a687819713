# Soissons-DLA

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between a
phone's UFS host and a slower FPGA-based device emulator and terminates the UniPro data
link layer on both sides: each side has a receiver (framing, CRC-16, sequence check), a
transmitter (CRC generation, AFC/NAC insertion, replay) and an acknowledge and credit timer
unit per traffic class, and a shared power-mode shadow relays gear and hibernate changes.
Frames cross the die in 4 KB frame buffers, one per class and direction. The block is one
flat level, `soissons_dla`, in IHP SG13G2 at 115 MHz, with 12 SRAM macros, a register ring
node and memory BIST behind an IEEE 1149.1 TAP.

![routed layout of run rel-18](runs/layout.png)

## Status

**The RTL of this commit is laid out, and its sign-off ends SIGNOFF OPEN: 27 checks pass and
mutants is open at 24 of 30 caught against a bar of 26. Clock-pin slew is open as well, so
the block is not signed off by the requirements' definition.** Run rel-18 is `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 30c70fe with an empty build folder and an
empty HOME, at 8 threads. Its flow ran to GDS in 1 h 37 min. While the router ran, the clone
was moved to commit 91a7e49, which adds the bench's relay cases and changes nothing that a
stage reads, so sign-off ran the bench with three of the four relay cases and no stage of
the flow was redone (`runs/route-18.rst`). The fourth case came at commit d69ea02 and passes
in run bench-18b and in CI. `runs/signoff.csv` is its record.

The RTL mends eight defects against the interface specification, each with a bench case:
ring responses carry their own request's tag, address and data; several control frames can
go at one insertion point, so no AFC class and no AFC behind NACs starves; a new TC0 frame
no longer goes ahead of committed TC1 frames; a replay resends only frames already started;
a replay restarts only after a frame has started, so any replay timeout makes progress; a
frame longer than 144 payload symbols is a framing error whatever its CRC; and a power-mode
done sampled before the request rose is ignored. A gear change is not relayed towards a
hibernated side until it has exited, while a hibernate enter or exit is raised towards it
at once, and the frames marked for it go after its exit, so a relayed exit wakes it. No
frame or replay starts on a side while its request is raised (`runs/rtl-18.rst`). The
bench's port monitor checks the specification's bounds of 9 cycles for an urgent AFC and 11
for a NAC, the 50-symbol prefetch bound of the class order and the two-word hibernate stop
(`runs/verify-16.rst`).

- Mutants: 24 of 30, the same six survivors as before the change of the relay towards a
  hibernated side. None of them changes a port on legal input, and the bench may not look
  inside the block. The miss is listed in `signoff/pending`.
- 38 clock-tree pins are over 150 ps of slew at slow, 3 at typical and none at fast (worst
  191 ps at `clock_pad_1539/A`). The cause and the tries so far are in `signoff/pending` and
  `runs/route-14.rst`.
- Skew is 0.417 ns and the latest sink 2.826 ns at slow, both within their targets.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.274 ns at slow; hold +0.203 ns at slow, +0.133 ns at typical, +0.081 ns at fast | rel-18 sign-off |
| electrical rules | Liberty's and the SDC's limits, 300 fF | every pin within at every corner and mode (28 of 28 items) | rel-18 sign-off |
| DRC and routing | no violation | DRC, routing, LVS and antennas pass | rel-18 sign-off |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 38 pins over at slow (worst 191 ps), 3 at typical, none at fast (miss); sign-off's clock check passes | `make clock-check`, rel-18 |
| clock insertion | 3.0 ns | 2.409 to 2.826 ns at slow, 1.532 to 1.831 ns at typical, 1.052 to 1.288 ns at fast, with the 5% late derate | `make clock-check`, rel-18 |
| clock skew | 0.6 ns | 0.417 ns at slow, 0.300 ns at typical, 0.236 ns at fast | `make clock-check`, rel-18 |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained`, rel-18 sign-off |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency`, rel-18 sign-off |
| coverage | 90% lines and branches | 99.1% lines, 96.9% branches | rel-18 sign-off |
| mutants | 26 of 30; 14 of 20 in control logic | 24 of 30 (miss, listed in `signoff/pending`); 16 of 20 in control logic | rel-18 sign-off, CI run ci-26 |
| utilization | 53% | 53.95%: 1.437 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | rel-18 sign-off, `make design-report` |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run (66.71 mW at typical): 0.512% VDD, 0.361% VSS; sign-off's IR check passes | rel-18 sign-off |
| BIST on the final netlist | all 12 macros pass | all 12 pass at typical, slow and fast with SDF delays from the extraction (2,142 to 2,213 s each, limit 5,400 s), tie-cell interconnects left out; `bist-sim-bad` fails on macro 11 alone, as it must | `make bist-sim`, rel-18 |
| scan and reset | every chain shifts, no unknown after reset | 16 chains of 757, 758 and 168 flops shift; the reset X check passes; each failing case fails | `make scan-sim`, `make reset-x`, rel-18 |
| idle and partial-load power | 15% and 60% of full load | idle 8.7% and partial load 58.5% of full-load standard-cell power, typical corner, 20 to 24 us of each run; idle macro power 0.0%; steady full load 105.46 mW; the whole full-load run 66.53 mW against sign-off's 66.71 mW | `make power`, rel-18 |
| gated flops | 90% | 98.18% (11,408 of 11,619) | `make design-report`, rel-18 |
| macro read paths | met | worst +0.879 ns setup at slow, +2.196 ns hold at fast | `make macro-paths`, rel-18 |
| hand-off views and timing per mode | every view matches the layout | `make views-check` passes (13 views; 12 port arcs within 5% of the routed timing); `make timing-report` gives setup +0.274 ns and hold +0.081 ns at worst over the three modes and corners; each failing case fails | rel-18 |

The IR maps `runs/ir_VDD.png` and `runs/ir_VSS.png` are drawn from rel-18's sign-off by `make
ir-map`. The integration notes still describe release 1.1; they were not renewed for rel-17
or rel-18.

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

Run rel-12 rebuilt the sources of version 1.1 in one clean run and missed skew. Run rel-13a,
of the RTL before the mends, differs from version 1.1 only in the tree stage, which now builds
its leaf trees in name order and repeats from run to run. It meets skew and insertion and has
more slow clock pins than rel-10. A release run on its layout (release-13a, `signoff run
--release` against rel-13a's record) ends SIGNOFF PASS with 29 checks. It is not tagged as a
release: the integration notes still give rel-10's figures, and version 1.1 stays the
hand-off until they are renewed for it.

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
| `make ci` | the landing checks and the test command: sign-off's lock, design, bench, coverage and mutants; synthesis, scan, floorplan and placement with their stage checks; the early sign-off run on the placed database; the floorplan and chain checks and the reset X check, each with its failing case; the function checks run beside the flow (10 min 32 s on a clean clone of 03af5b0, run ci-27) |
| `make scan-sim`, `make reset-x` | the scan shift simulation through all 16 chains, and the four-state reset check |
| `make power`, `make design-report`, `make ir-map` | power at the three workloads on the final netlist, utilization and gated flops, and the IR maps from sign-off's results |
| `make clock-wires` | the wire and via resistance of the core clock tree's nets over 300 um, from the driver to the farthest load (a report; `clock-wires-bad` is its failing case) |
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
