# Soissons-DLA

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between a
phone's UFS host and a slower FPGA-based device emulator and terminates the UniPro data
link layer on both sides: each side has a receiver (framing, CRC-16, sequence check), a
transmitter (CRC generation, AFC/NAC insertion, replay) and an acknowledge and credit timer
unit per traffic class, and a shared power-mode shadow relays gear and hibernate changes.
Frames cross the die in 4 KB frame buffers, one per class and direction. The block is one
flat level, `soissons_dla`, in IHP SG13G2 at 115 MHz, with 12 SRAM macros, a register ring
node and memory BIST behind an IEEE 1149.1 TAP.

![routed layout of run rel-13a](runs/layout.png)

## Status

**The RTL of this commit has not been laid out.** It mends eight defects against the
interface specification, and seven of them have a bench case that fails on the RTL before
the mend (the class-order case passes there, because its check allows frames already held
in the prefetch):
ring responses now carry their own request's tag, address and data; several control
frames can go at one insertion point, so no AFC class and no AFC behind NACs starves; a
new TC0 frame no longer goes ahead of committed TC1 frames; a replay resends only frames
already started, and frames taken but not started follow it as new frames; a replay
restarts only after a frame has started, so any replay timeout makes progress; a frame
longer than 144 payload symbols is a framing error whatever its CRC; a power-mode done
sampled before the request rose is ignored; and no relay is raised towards a hibernated
side. The bench figures (throughput and acknowledgment latency below) are this commit's.
A clean run of this RTL to global route (probe-15b, commit c553f6c, `runs/rtl-15.rst`)
reads setup +0.016 ns after repair with no overflow, as earlier clean runs did at that
point. It was not routed in detail, so every layout and sign-off figure below belongs to
run rel-13a, whose RTL is the one before the mends, and the block must be laid out and
signed off again from this commit.

**On rel-13a, sign-off passes on a layout built from a clean checkout, and clock insertion
and skew meet their targets. Clock-pin slew is open, so that layout is not signed off by the
requirements' definition.** Run rel-13a is `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of commit 0c11a4b, with an empty build folder and an empty HOME, at 8 threads. The run
was stopped once inside the routing stage and started again in its folder at the same
commit; a second clean run of that commit without a stop (rel-13c) wrote the same final
database byte for byte. This commit's constraint and flow-stage files are those of 0c11a4b.

Sign-off of rel-13a ends **SIGNOFF PASS** with 28 checks passed (DRC, LVS, antennas,
electrical rules, slack in every mode and corner, equivalence, IR, power, the bench, coverage
and mutants among them), and `runs/signoff.csv` is its record. It ran again in rel-13a's folder
on the finished layout, since the first sign-off run there was stopped by the kernel's
out-of-memory killer beside a second one (`runs/route-13.rst`, `runs/route-14.rst`). `make
signoff` then ends `failed: clock-check`: every other project check passes, the BIST
simulations on the final netlist among them, and every failing case fails on its bad input.

- 56 clock-tree pins are over 150 ps of slew at slow, 25 at typical and 14 at fast (worst
  299 ps). The best build so far, rel-12, had 41, 5 and 1 but missed skew. Most are far
  loads of long upper-tree nets, 400 to 900 um. On those nets the extraction gives a wire the
  same resistance per um at any width and every via 20 ohm, and vias are 54% of the path
  resistance to the farthest load: the router steps between Metal5 and Metal4 tens of times a
  net (`runs/route-14.rst`, `make clock-wires`). Routing the clock nets alone first halved the
  worst nets' path resistance in one experiment, not yet a flow stage. The tries so far are
  listed in `signoff/pending`; the requirements let a target that three well-founded tries
  have missed stand with its best figure and cause.
- Skew is 0.584 ns and the latest sink 2.999 ns at slow, so both pass with little to spare.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at 1.08 V, 125 C | setup +0.319 ns at slow; hold +0.238 ns at slow, +0.137 ns at typical, +0.041 ns at fast | rel-13a sign-off, `make timing-report` |
| electrical rules | Liberty's and the SDC's limits, 300 fF | every pin within at every corner and mode (28 of 28 items) | rel-13a sign-off |
| DRC and routing | no violation | DRC, routing, LVS and antennas pass | rel-13a sign-off |
| clock-pin slew | 150 ps at every corner (SDC `set_max_transition -clock_path`) | 56 pins over at slow (worst 299 ps), 25 at typical, 14 at fast (miss); sign-off's clock check passes | `make clock-check`, rel-13a |
| clock insertion | 3.0 ns | 2.415 to 2.999 ns at slow, 1.529 to 1.988 ns at typical, 1.040 to 1.414 ns at fast, with the 5% late derate | `make clock-check`, rel-13a |
| clock skew | 0.6 ns | 0.584 ns at slow, 0.458 ns at typical, 0.374 ns at fast | `make clock-check`, rel-13a |
| throughput | a 288-byte frame every 37 cycles | 36.97 cycles | bench `sustained` |
| acknowledgment latency | 8 cycles or less | 6 cycles | bench `ack_latency` |
| coverage, mutants | 90% lines and branches; 26 of 30 mutants, 14 of 20 in control logic | this commit's RTL and bench: coverage passes, 24 of 30 mutants caught (miss, listed in `signoff/pending` with its six survivors), control 15 of 20; on rel-13a's RTL 26 of 30 and 16 of 20 | `make ci` on a clean clone (run ci-21), rel-13a sign-off |
| utilization | 53% | 53.78%: 1.427 mm2 of standard cells and 1.806 mm2 of macros on the 6.01 mm2 core | `make design-report`, rel-13a |
| gated flops | 90% | 98.2% (11,340 of 11,549) | `make design-report`, rel-13a |
| macro read paths | met | worst +0.916 ns setup at slow, +2.189 ns hold at fast | `make macro-paths`, rel-13a |
| idle and partial-load power | 15% and 60% of full load | idle 8.55 mW = 9.2% and partial 54.21 mW = 58.2% of 93.22 mW standard-cell power at full load, typical corner, 20 to 24 us of each run; idle macro power 0.0%; the whole full-load run reads 66.67 mW; sign-off's power check passes | `make power`, rel-13a |
| static IR drop | 2% per rail at 1.25 times full load | sign-off's whole full-load run: 0.479% VDD, 0.384% VSS; scaled linearly to 1.25 times the steady full load of 105.60 mW against the whole run's 66.67 mW: 0.95% VDD, 0.76% VSS (an estimate, not a separate IR run); sign-off's IR check passes; maps in `runs/ir_VDD.png` and `runs/ir_VSS.png` | rel-13a sign-off, `make ir-map` |
| BIST on the final netlist | all 12 macros pass | all 12 pass at typical, slow and fast with SDF delays from the extraction (4,428 to 4,564 s each, limit 5,400 s); `bist-sim-bad` fails on macro 11 alone, as it must | `make bist-sim`, rel-13a |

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
| `make ci` | the landing checks and the test command: sign-off's lock, design, bench, coverage and mutants; synthesis, scan, floorplan and placement with their stage checks; the early sign-off run on the placed database; the floorplan and chain checks and the reset X check, each with its failing case; the function checks run beside the flow (12 min 3 s on a clean clone of 436b447, run ci-22) |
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
