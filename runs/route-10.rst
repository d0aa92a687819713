=========================================
route-10: tie cells at their pins, rel-10
=========================================

Run rel-09 failed sign-off on six tied inputs of one frame buffer macro. This record covers
the cause in the placement stage and its fix, a short to the ground grid that the ECO stage
passed over in the first clean run, one more try at the clock tree's padding, and the clean
run rel-10 with its sign-off.

Tie cells
=========

The placement stage splits the netlist's one tie cell of each kind into groups of at most
eight loads and places each new tie cell at the mean position of its group. It took a
load's position from its cell's origin. For a macro that is the lower-left corner, so every
tied pin of a macro read one position, up to 900 um from where the pin lies on the pin
edge, and the groups mixed pins from both ends of the edge. Groups of cell loads were runs
of neighbours in a 20 um strip, but a sparse strip put loads up to 1,242 um apart into one
group. In rel-09 the tie cell of ``u_fb_e2h_tc0.u_lo``'s port-B inputs ended 100 um from the
pins, the antenna rounds put four diodes on its net, and the weak tie output gave 0.443 ns
of slew at fast against the macro's 0.38 ns.

Commit 5e840c2 takes each load's position from its pin, keeps a macro's pins apart from
cell pins, and ends a group at eight loads or where the next load lies more than 60 um from
the group's first one. The placement stage on rel-09's floorplan (run place-10):

.. list-table::
   :header-rows: 1

   * - figure
     - rel-09
     - place-10
   * - farthest tied load from its tie cell
     - 1,242 um (915 um on a macro pin)
     - 62 um
   * - tie cells (tiehi, tielo)
     - 856, 67
     - 1,190, 90
   * - placement slack at slow
     - +0.292 ns
     - +0.292 ns

On rel-10's first extraction the worst tied input reads 12 ps of slew at fast, and sign-off's
``electrical`` passes at every corner and mode.

A short that the ECO passed over
================================

The first clean run of 5e840c2 (rel-10a) stopped in the final stage:

.. code-block:: text

   eco round 0: setup 0.023 ns, hold 0.025 ns, 0 markers between two nets (0 nets to route again), 47 on one net, antennas none
   eco: clean after 0 rounds
   detailed route: 1 violations Short 1
   Error: final.tcl, 23 routing violations left (see build/flow/reports/5_eco_drc.rpt)

The routing stage's last detailed route had left one short, signal net ``_02094_`` against
``VSS`` on Metal5. The ECO's own rule check (``check_drc`` on the database) does not list
shorts to the supply grid, and with hold above the ECO's 0.02 ns floor it ran no round, so
the router's report reached the final stage unchanged. Commit 3740d6c reads the last router
report in every ECO round, routes its signal nets again, and counts a round clean only when
that report is empty. The stage is now the first one that differs from rel-10a, so rel-10
took the earlier stages from it (same keys) and ran from the ECO on.

The padding window (cts-10a)
============================

In rel-09 every sink within 0.1 ns of the latest (254 sinks) had at least 0.45 ns of clock
pads on its path, while the latest sink with no pad read 2.973 ns. The pads are placed on the
global-route estimate to bring early branches within 0.35 ns of the latest one, and the
padded branches then drifted later than the rest. Run cts-10a widened the window to 0.45 ns
from rel-10's placement and was routed through the ECO:

.. list-table::
   :header-rows: 1

   * - figure at slow
     - rel-10
     - cts-10a
   * - core_clk at the tree stage's global route
     - 2.483 to 2.967 ns after 2,132 pads
     - 2.396 to 2.968 ns after 1,020 pads
   * - insertion delay, final database
     - 2.398 to 2.950 ns
     - 2.309 to 3.031 ns
   * - skew
     - 0.552 ns
     - 0.722 ns
   * - clock-tree pins over 150 ps (slow, typical, fast)
     - 50, 20, 8
     - 65, 24, 15

Half the pads left the early branches 0.09 ns earlier and the latest sink 0.08 ns later than
in rel-10, so skew failed. Not taken.

Insertion delay and the timing derates
======================================

``scripts/clock_report.tcl`` reads each mode's SDC, whose 5% late derate is in every
arrival it reports, so its insertion delay and skew are 1.05 times the tree's own delays.
Sign-off reports its clock figures without the derate: for rel-09 it gave a mean core_clk
arrival of 2.622 ns at slow and a skew of 0.551 ns, which are the project check's 2.753 ns
and 0.578 ns divided by 1.05, and for rel-10 2.516 ns and 0.526 ns against 2.642 ns and
0.552 ns. Read without the derate, rel-09's latest sink was 2.940 ns. The project check
keeps the derated reading, which is the stricter one.

The clean run rel-10
====================

Run rel-10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 5e840c2
with an empty build folder and an empty HOME at 8 threads, through the routing stage, then
continued in the same folder at commit 6836a98 (the ECO fix above and the pending list
without the electrical row), which reran the ECO and every later step.

.. code-block:: text

   sg13g2_tiehi: 1190 tie cells of at most 8 loads
   sg13g2_tielo: 90 tie cells of at most 8 loads
   core_clk at global route: 2.483 to 2.967 ns after 2132 pads
   global route: setup -0.072 ns at u_emu_rx.lane_abort_old_reg/D, hold 0.030 ns, floor -0.250 ns
   5_route_unrepaired: WNS 0.168 ns, TNS 0.000 ns
   [INFO RSZ-0032] Inserted 1090 hold buffers.
   eco round 0: setup 0.023 ns, hold 0.025 ns, 0 markers between two nets, 47 on one net, 1 in the router's report (1 nets to route again), antennas none
   eco round 1: setup 0.064 ns, hold 0.046 ns, 1 markers between two nets, 0 on one net, 0 in the router's report (1 nets to route again), antennas none
   eco round 2: setup 0.064 ns, hold 0.046 ns, 0 markers between two nets, 0 on one net, 0 in the router's report (0 nets to route again), antennas none
   6_final: WNS 0.064 ns, TNS 0.000 ns, utilization 53.8% (cells and macros over the core)
   SIGNOFF PASS soissons_dla: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The worst setup path now starts at ``u_emu_tx.stage_tc[0]_reg``, whose clock arrives 0.5 ns
after that of its capture flop ``u_emu_tx.marked[7]_reg``; it passes with 0.064 ns, against
0.312 ns in rel-09. After the ECO's first round, which routed the short's net and the 2,830
nets whose stored wires the router misreads again, setup read +0.064 ns, against +0.023 ns
before it.

``scripts/clock_report.tcl`` on the final database:

.. code-block:: text

   func slow: insertion delay 2.398 to 2.950 ns, mean 2.642 ns; macro pins 2.482 to 2.860 ns
   func slow: skew 0.552 ns (earliest u_fb_h2e_tc0.boundary\[174\]_reg/CLK, latest u_emu_tx.u_word_fifo.storage\[5\]\[16\]_reg/CLK)
   func slow: worst slew 264 ps at clock_pad_2065/A, 50 pins over 150 ps
   func typ: insertion delay 1.531 to 1.975 ns, skew 0.443 ns, 20 pins over 150 ps
   func fast: insertion delay 1.050 to 1.405 ns, skew 0.355 ns, 8 pins over 150 ps

.. list-table::
   :header-rows: 1

   * - figure
     - rel-09
     - rel-10
     - target
   * - sign-off
     - FAIL (electrical)
     - PASS, 28 checks
     -
   * - setup, slow
     - +0.312 ns
     - +0.064 ns
     - met
   * - hold, fast
     - +0.061 ns
     - +0.046 ns
     - met
   * - worst tied input slew, fast
     - 443 ps
     - 12 ps
     - 380 ps
   * - wire length
     - 5.40 m
     - 4.99 m
     -
   * - insertion delay, slow
     - 2.509 to 3.087 ns
     - 2.398 to 2.950 ns
     - 3.0 ns
   * - skew (slow, typical, fast)
     - 0.578, 0.440, 0.340 ns
     - 0.552, 0.443, 0.355 ns
     - 0.6 ns
   * - clock-tree pins over 150 ps (slow, typical, fast)
     - 48, 17, 9
     - 50, 20, 8
     - none

The tree read 2.967 ns at the tree stage's global route and 2.950 ns on the final database,
where rel-09's had drifted from 2.925 to 3.087 ns. Both runs have the same tree code; rel-10
had 8% less wire after the tie nets shrank, and its ECO repaired no hold. Which of these kept
the drift away was not measured, so one run does not show that the insertion delay will
hold in the next. The clock-pin slew is still over at every corner, and the row stays on the
pending list.

Run release-10 is ``signoff run --release`` on the same layout in rel-10's folder, with the
figures that rel-10 recorded: SIGNOFF PASS with 29 checks, the record among them. The views
of ``make views`` pass ``views-check`` there as well. That layout is release 1.1.
