===========================================================
route-09: the clock estimate against the extraction, rel-09
===========================================================

Run rel-08 missed the clock targets at slow on its long clock nets, whose slew the tree
stage's global-route estimate does not show. Commit 9a22322 then ended a pad chain to one far
cell beside that cell, with one routed sample (cts-08b) and no clean run. This record
covers what the extraction makes of a clock wire, five tries in the tree stage judged at
global route, the clean run rel-09 of that commit and its sign-off, a slew repair in the ECO
that was not kept, the power figures of rel-08, which a dump parser had inflated, and the
bench change that answered the last mutant needed.

What the extraction reads on a clock net
========================================

We fitted the total resistance of each of the 8,140 clock-tree nets in rel-08's typical
extraction against the wire length per layer and the cut count per via layer, taken from
the routed database. The fit is exact to a median of 0.1%:

.. code-block:: text

   Metal2 0.440   Metal3 0.443   Metal4 0.440   Metal5 0.436 ohm/um
   Metal5 under the clock rule (0.4 um wide) 0.442 ohm/um
   TopMetal1 0.011 ohm/um
   Via1 to Via4 20.0 ohm a cut, TopVia1 4.0 ohm a cut

The extraction rules hold one width per layer, so a wire under the clock rule's double
width on Metal5 reads the resistance of a minimum-width one, and every cut of Via1 to Via4
reads the technology LEF's 20 ohm. The tree stage's estimate takes the platform's figures:
0.684 ohm/um on Metal5 but 2 ohm a cut, a tenth of the LEF's. A long clock net carries 30 to
50 cuts: ``clock_group_west_1_0_net`` has 1,087 um of Metal5, 265 um of TopMetal1 and 135 um
of Metal4 over a 553 um span, with 30 Via4 and 8 Via3 cuts, and reads 1,652 ohm in all.

The global route also takes these nets well round their span. On rel-09's tree, the 62
clock nets that span 500 um or more have global-route guides 1.58 times their span at the
median and 2.34 times at the 90th percentile; ``clock_pad_1955_net`` of rel-08 was routed
with 1,140 um of Metal5, 432 um of TopMetal1 and 216 um of Metal4 for a 487 um span.

Against rel-08's extraction at slow, the global-route estimate of the same final tree
gives the 11,339 sinks:

.. list-table::
   :header-rows: 1

   * - estimate
     - sinks (ns)
     - extracted minus estimated, median (ns)
     - correlation
     - pins over 150 ps marked, of 41
   * - platform's vias
     - 2.458 to 2.946
     - -0.021
     - 0.750
     - 13 by its slew; 40 with four times the wire delay added (15 false)
   * - the LEF's vias
     - 2.547 to 3.114
     - -0.097
     - 0.816
     - 22 by its slew; 39 with twice the wire delay added (16 false)
   * - extraction
     - 2.416 to 3.185
     -
     -
     -

The estimate's pi model gives each load its driver's slew, so the wire's own share is
missing; added in quadrature as a multiple of the load's estimated wire delay, it marks
nearly every pin over 150 ps. With the LEF's vias the multiple is about two, as for a
distributed RC line, and the estimate sits about 0.1 ns above the extraction.

Tries in the tree stage
=======================

Each started from rel-08's placement and was judged at the tree stage's last global route.
The predicted pins are those over 150 ps with the wire's share added as above.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk at global route (ns)
     - result
   * - cts-09a
     - the global-route slew split takes the wire's share (four times the wire delay),
       splits the group nets too, and runs twice; a pad chain to one far cell is spread
       along the way with its last pad beside the cell
     - 2.675 to 3.286 after 2,217 pads (3.221 before padding); 49 pins predicted
     - 251 splits put a level on the latest branches, and the spread pads, each driving
       50 um, took 0.15 ns against the 0.13 ns that padding counts; not taken
   * - cts-09b
     - the same split once before and once after the pads, pads as in 9a22322
     - 2.560 to 3.020 after the pads, 2.569 to 3.185 after the last split; 37 predicted
     - the split after the pads lands on late branches too; not taken
   * - cts-09c
     - clock nets above the leaves on Metal3 to TopMetal1, since Metal2 to Metal5 read one
       resistance
     - 3.383 to 4.186 after 2,300 pads (4.068 before)
     - the estimate gives Metal3 and Metal4 the platform's higher resistance and
       capacitance, and the tree is built against it; not taken
   * - cts-09d
     - the LEF's vias in the tree stage's estimate, and the split with twice the wire
       delay, group nets included, before the pads
     - 2.491 to 3.057 after 2,146 pads; 55 predicted
     - 200 splits, and more slow pins than without them; not taken
   * - cts-09e
     - the LEF's vias in the tree stage's estimate alone
     - 2.590 to 3.056 after 2,156 pads
     - the same tree as 9a22322 in a truer estimate; not routed
   * - rel-09 tree
     - 9a22322 (the pad chain to a far cell ends beside it)
     - 2.523 to 2.925 after 2,149 pads; read again with the LEF's vias 2.431 to 2.941,
       13 predicted
     - the clean run below

In the truer estimate only 9a22322's tree keeps the predicted slow pins low, because its pad
chains end on a buffer beside each far gate. Splitting long nets by the estimate's slew adds
a level wherever it acts and then leaves new long nets behind its buffers.

The clean run rel-09
====================

Run rel-09 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 9243282
with an empty build folder and an empty HOME at 8 threads, the first clean build of
9a22322's tree.

.. code-block:: text

   core_clk at global route: 2.523 to 2.925 ns after 2149 pads
   global route: setup -0.071 ns at u_emu_rx.lane_abort_old_reg/D, hold 0.031 ns, floor -0.250 ns
   5_route_unrepaired: WNS 0.162 ns, TNS 0.000 ns
   nets repaired on the extraction: 159
   [INFO RSZ-0032] Inserted 1086 hold buffers.
   5_route_repaired: WNS 0.303 ns, TNS 0.000 ns
   eco round 0: setup 0.367 ns, hold 0.019 ns, 3 markers between two nets (2 nets to route again), 41 on one net, antennas none
   [INFO RSZ-0032] Inserted 77 hold buffers.
   eco round 1: setup 0.307 ns, hold 0.061 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas left
   [INFO GRT-0015] Inserted 18 diodes.
   eco round 2: setup 0.312 ns, hold 0.061 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas none
   6_final: WNS 0.312 ns, TNS 0.000 ns, utilization 53.8% (cells and macros over the core)

``scripts/clock_report.tcl`` on the routed database before the repair and on the final one:

.. code-block:: text

   before the repair, slow: insertion delay 2.505 to 3.020 ns, skew 0.515 ns, worst slew 254 ps at clock_pad_2092/A, 44 pins over 150 ps
   func slow: insertion delay 2.509 to 3.087 ns, mean 2.753 ns; macro pins 2.662 to 2.926 ns
   func slow: skew 0.578 ns (earliest u_host_tx.u_table_tc1.replay_index\[0\]_reg/CLK, latest u_host_tx.u_word_fifo.storage\[3\]\[59\]_reg/CLK)
   func slow: worst slew 285 ps at u_clkrst.u_gate_fb_e2h_tc0_rd.u_gate/CLK, 48 pins over 150 ps
   func typ: insertion delay 1.589 to 2.030 ns, skew 0.440 ns, 17 pins over 150 ps
   func fast: insertion delay 1.083 to 1.423 ns, skew 0.340 ns, 9 pins over 150 ps

Skew now passes at every corner, and the worst clock-pin slew fell from 485 to 285 ps,
while the count of pins over 150 ps stayed where it was. The latest sink moved from
2.925 ns at global route to 3.020 ns on the first extraction and to 3.087 ns on the final
database: between those two the whole tree came 47 ps later at the median sink (99th
percentile 80 ps), as the 1,163 hold buffers and the reroutes filled the routing beside
the clock wires. The tree stage aims its latest sink at the target with no allowance for
either step. The pins over 150 ps are now mostly the loads of the group nets at the taps
(``clock_group_west_4_0_net`` gives two root gates 285 ps) and of the root gate buffers'
nets to split buffers and pads.

.. list-table::
   :header-rows: 1

   * - figure at slow
     - rel-08
     - rel-09
     - target
   * - insertion delay
     - 2.416 to 3.185 ns
     - 2.509 to 3.087 ns
     - 3.0 ns
   * - skew (slow, typical, fast)
     - 0.769, 0.561, 0.421 ns
     - 0.578, 0.440, 0.340 ns
     - 0.6 ns
   * - clock-tree pins over 150 ps (slow, typical, fast)
     - 46, 26, 15
     - 48, 17, 9
     - none
   * - worst clock-tree pin slew
     - 485 ps
     - 285 ps
     -

Sign-off of rel-09 ended SIGNOFF FAIL on one check, ``electrical``, with the mutants open:

.. code-block:: text

   FAIL  electrical   22 of 28 items passed
         fail slew/func/typ_1p20V_25C: 6 pins over; worst u_fb_e2h_tc0.u_lo/B_WEN 0.4931 ns (at most 0.476)
         fail slew/func/fast_1p32V_m40C: 6 pins over; worst u_fb_e2h_tc0.u_lo/B_WEN 0.4428 ns (at most 0.38)
   SIGNOFF FAIL soissons_dla (not signed off): 26 passed; failed: electrical; open: mutants

The six pins are port-B inputs of a frame buffer macro that the RTL ties low (that port only
reads). Their tie cell ``tielo_33`` sits 100 um below the macro's pin edge with eight
loads; the routing stage's antenna rounds put four diodes on its net, and the tie cell,
the kit's weakest driver, then gave the pins 0.44 ns of slew at fast against the macro's
limit of 0.38 ns. No stage after the routing repair read slew or capacitance, so nothing
saw it. Every other project check of ``make signoff`` passed on rel-09 (``scan-sim``,
``reset-x``, ``check-floorplan``, ``power``, ``design-report``, ``macro-paths``, ``views``
and ``views-check``, ``timing-report``, and ``bist-sim`` at three corners), except
``clock-check``.

Power read from the dumps
=========================

Run rel-08's steady full-load window read 13.0 mW more cell power than rel-07's, while the
whole run did not move. The window's dump holds real values of the SRAM model's timing
variables (``r19996.452 #4,``). OpenSTA's ``read_vcd`` has no case for them: it drops the
value and takes the id for the next token, and an id that begins with ``#`` reads as a time
stamp. Every change after it in the window's first block was dated 4 ps, so the tie-high
net, which feeds 5,540 flop reset pins, read a duty of 6, and the flops' internal power rose
by 12.5 mW. Commit 16ae573 takes the real values out of every dump in
``scripts/netlist_sim.sh``. ``make power`` from that commit (run pw-09):

.. list-table::
   :header-rows: 1

   * - layout
     - full load, cells
     - partial load
     - idle
     - whole run, cells
   * - rel-08 as recorded
     - 106.19 mW
     - 57.3%
     - 7.7%
     - 61.47 mW
   * - rel-08, real values out
     - 93.68 mW
     - 58.0%
     - 8.7%
     - 61.47 mW
   * - rel-09, real values out
     - 93.22 mW
     - 57.7%
     - 9.1%
     - 61.37 mW

rel-09's own ``make power`` ran before the fix and gave the same figures, since none of its
real-valued ids begins with ``#``. Both workloads stay within the specification's 60% and
15%, and partial load is now 2.3 points from its limit.

Mutants
=======

The BIST compare-bit survivor needed a fault inside a macro's read data. The bench now has
models of its own of the two SRAM macros, given to sign-off as their models (``[[macro]]
model``), which behave as the kit's and stick one read-data bit when a package of the bench
asks for it. The ``mbist`` run sweeps the bit over every position of every port, one port at
a time, and then over four subsets of the macros, and requires the BIST to flag exactly the
macros that hold it. Sticking a bit on both ports of a two-port macro at once would not have
caught the survivor, which sits in port B's compare, since port A would still flag the
macro. With one compare bit masked in a scratch copy of the RTL the run fails, as it must.

.. code-block:: text

   PASS  mutants  (26 of 30 caught, control 16 of 20)
   survivors: 1 and 104 (fetch_busy), 2 (old_flush), 10 (bnd_wr_en_q stuck at 1), 15 (meta not reset);
   control: 91 (wr_busy), 92 (capture_q2 stuck at 0), 93 (read_issue_q[1] stuck at 1), 104

All 12 bench runs take 11.3 s (``mbist`` 8.5 s, 7.28 ms simulated), against the 40 s bar,
and coverage (99.03% of lines, 96.72% of branches), ``macros`` and ``gatesim`` pass with
the new models. The mutants row left the pending list.

A slew repair in the ECO, not kept
==================================

Trial eco-09 gave the ECO stage a slew and capacitance check on the extraction at both
corners, with a repair at the driver of each data net over its limit (the next buffer size,
or a buffer beside any other driver), and ran it with the final stage on rel-09's routed
database. Its first version also held the routing stage's own 0.8 ns limit: it found ten
nets in the first round, and the incremental global route of the second stopped with
``GRT-0232 Routing congestion too high``. Held to the Liberty's limits, the first round
found nothing, since the tie net read under its limit on the extraction before the ECO's own
reroute, and the second found it:

.. code-block:: text

   eco round 1: setup 0.307 ns, hold 0.061 ns, 1 nets over their slew or capacitance limit, ...
   eco round 1: nets repaired for slew or capacitance: 1
   eco round 2: setup 0.311 ns, hold 0.061 ns, 1 nets over their slew or capacitance limit, ...

With a ``sg13g2_buf_8`` beside ``tielo_33`` the six pins read 0.72 ns at slow against the
macro's 0.60 ns, where they had read 0.54 ns, and 0.38 ns at fast. The second round's
incremental route needed ``-allow_congestion`` to go on at all. We stopped the trial there
and took both changes out (commit 7fbbc53): a buffer does not mend a tie cell's net, and
what the six pins need is a tie cell of their own beside the macro's pin edge, which the
placement stage's tie sharing does not give a macro pin. The miss is on the pending list.

Sign-off of the rel-09 layout
=============================

Run full-09 is ``signoff run --record -j 12`` on rel-09's layout from commit e4cbad5, with the
new bench and models and the pending list above.

.. code-block:: text

   OPEN  electrical   22 of 28 items passed
   PASS  slack        60 of 60 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN soissons_dla (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, and ``runs/signoff.csv`` holds its figures: setup +0.312 ns, hold
+0.061 ns, 66.81 mW for the whole ``full_load`` run. The lock reads N/A because the run
started from a clone outside the project's folder.

What is open
============

Sign-off's ``electrical`` on the six tied macro inputs, clock insertion at slow (3.087 ns)
and the clock-pin slew (48 pins at slow). For the tree, the measurements above point at two
things that no try here changed: the tree stage's estimate gives vias a tenth of the
extraction's resistance and sees no wire slew, and the long clock nets take global routes
1.5 to 2.3 times their span. The tree also needs an allowance for the 0.16 ns that routing,
its repair and the ECO add after the tree stage.
