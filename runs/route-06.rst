=========================================================
route-06: clock tree from its own arrivals, hold margin
=========================================================

Run route-05d met setup and the electrical rules, but missed hold by 6 ps on one scan path
at fast, and its routed tree read 2.829 to 3.712 ns at slow, 0.45 ns later at the latest
sink than the tree stage's own estimate at global route. This record covers the flow changes
of commit 3dcf465, the tries at the tree that were judged at global route, and the clean run
rel-06 of that commit.

Where the tree's delay goes
===========================

We wrote the slow-corner arrival at every pin of the ``core_clk`` tree, at global route, for
route-05d's database and for the tries below, and followed the latest sink back to the
port. In route-05d that sink sat 22 cells deep:

.. code-block:: text

   clock_trunk_0 .. clock_trunk_3      buf_16     0.027 .. 0.523   pin to the centre
   clock_group_east_0_0                buf_16     0.704
   clock_split_1, two pads             buf_16     0.845 .. 1.075
   clock_slew_2205                     buf_8      1.215   down to y = 732 um
   u_gate_emu_fetch .. east_channel_1  slgcp_1    1.354   root gate copy at its tap
   clock_slew_2224, clock_root         buf_8/16   1.553 .. 1.709
   two pads                            buf_2/16   1.832 .. 1.979
   clock_slew_2246, clock_slew_2149    buf_8      2.117 .. 2.243   back up to y = 1,072 um
   clock_leaf_755, clock_leaf_747      buf_16/8   2.461 .. 2.661   y = 1,329 um
   _53230__copy_899, clock_slew_1363   slgcp_1    2.814 .. 3.013
   u_emu_tx.u_word_fifo.storage[1][11] flop       3.177

Three things stand out. The root gate copy sits at its region's tap, 600 um from the flops
it clocks, so the branch runs down to the gate and back up through two slew splits. Four pads
lie on the latest path: they were added in one pad round on a branch that a later split or
legalization made the latest, and each ``sg13g2_buf_2`` pad takes 0.12 to 0.16 ns where the
pad count assumed 0.1 ns. And the gate's own ``sg13g2_buf_16`` is too heavy a load for a
``sg13g2_slgcp_1``, so a slew split puts a ``sg13g2_buf_8`` between them on most root gates.

Changes (commit 3dcf465)
========================

- The tree stage's Metal5 and TopMetal1 capacitance is scaled per corner as the extraction
  is read (1.12 at slow, 0.88 at fast). It was set without a corner after the corner
  scaling, so the clock layers kept their unscaled value at slow.
- Each level of a leaf tree spans at most 100 um at the first level and three times as much
  at each level above, where the upper levels had no limit (``clock_leaf_22`` saw 387 ps).
- A pad counts 0.13 ns, and both pad rounds aim below the latest arrival before any pad,
  with a window of 0.35 ns, so the second round no longer chases what the first lifted.
- A tap buffer left without a load (three in route-05d) is taken out.
- The repair after detailed routing keeps 0.1 ns of hold margin, where 0.05 ns left the
  one scan path 6 ps short.

Tries at global route
=====================

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk at global route (slow)
   * - route-05d
     - as committed in e9b632a
     - 2.837 to 3.285 ns
   * - cts-06a
     - every clock wire at the extracted 0.2 fF/um (run route-01), scaled per corner
     - 3.297 to 3.912 ns, 129 slew splits at global route
   * - rel-06
     - commit 3dcf465
     - 2.562 to 3.074 ns
   * - cts-06b
     - 3dcf465, each root gate at the centre of its loads
     - 2.636 to 3.097 ns
   * - cts-06c
     - 3dcf465, a root gate copy for every further region with 4 of its loads (16 before)
     - 2.556 to 2.994 ns

The extracted figure of 0.2 fF/um read every branch 0.3 to 0.7 ns later than route-05d's
estimate and split twice as many nets, more than the routed tree itself had moved, so the
tree stage keeps 1.3 times the platform's Metal5 value and only gains the corner scale.
Moving each root gate to its loads made the feed nets longer and gained nothing. Copies for
regions with as few as four loads took 0.08 ns off the latest sink at global route.

The clean run rel-06
====================

Run rel-06 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3dcf465 with
an empty build folder. Its databases up to placement are byte-identical to those of
route-05d's flow. The tree stage and the routing stages read:

.. code-block:: text

   core_clk at global route: 2.562 to 3.074 ns after 1836 pads
   global route: setup -0.095 ns at u_emu_rx.lane_abort_old_reg/D, hold 0.030 ns, floor -0.250 ns
   5_route_unrepaired: WNS 0.249 ns, TNS 0.000 ns
   nets repaired on the extraction: 176
   [INFO RSZ-0032] Inserted 1232 hold buffers.
   nets to route again: 2756
   6_final: WNS 0.235 ns, TNS 0.000 ns, utilization 53.7% (cells and macros over the core)

The extraction before the repair read +0.249 ns, against +0.010 ns in route-05d. The hold
margin of 0.1 ns took 1,232 hold buffers, and the 2,756 nets that they changed routed
again with no violation left. Three antenna rounds cleared the last antenna. The
``make timing-report`` sessions (run record timing-06) read setup +0.235 ns at slow and
hold +0.048 ns at fast, with no endpoint missing in any mode or corner.

``scripts/clock_report.tcl`` on the final database:

.. code-block:: text

   func slow: insertion delay 2.465 to 3.362 ns, mean 2.778 ns; macro pins 2.736 to 3.061 ns
   func slow: skew 0.896 ns (earliest u_host_tx.u_framer.afc_ready\[0\]_reg/CLK, latest u_emu_tx.u_word_fifo.storage\[2\]\[15\]_reg/CLK)
   func slow: worst slew 301 ps at clock_slew_2178/A, 62 pins over 150 ps
   func typ: insertion delay 1.585 to 2.197 ns, skew 0.612 ns, 23 pins over 150 ps
   func fast: insertion delay 1.092 to 1.529 ns, skew 0.437 ns, 14 pins over 150 ps

The latest sink is 0.35 ns earlier than in route-05d, but the earliest moved as much, so the
skew is unchanged. We wrote the arrival at every tree pin of the final database at slow and
compared it with the same pins at global route. The median sink arrives 0.03 ns later once
routed, but a tenth of them 0.25 to 0.5 ns later. The latest one is the emulator word FIFO
again, behind the root gate copy of ``u_emu_tx``'s fetch at its tap 600 um away:

.. code-block:: text

                                        final          global route   slew final, global route
   clock_root_emu_fetch_east_channel_1  1.695 (+0.142)  1.583 (+0.144)  0.041  0.041
   clock_slew_2246                      1.941 (+0.246)  1.720 (+0.136)  0.240  0.058
   clock_leaf_1081                      2.184 (+0.243)  1.867 (+0.147)  0.081  0.059
   clock_slew_2272                      2.369 (+0.186)  2.025 (+0.158)  0.091  0.074
   clock_leaf_1078                      2.628 (+0.258)  2.250 (+0.225)  0.187  0.143
   storage[2][15]_reg/CLK               3.362           2.948

The one wire from the root buffer to ``clock_slew_2246``, 300 um up from the gate, sees
0.240 ns of slew once routed against 0.058 ns at global route, and that costs 0.2 ns over
the next two stages. The long leaf nets between a root gate copy and flops far from its tap
are where the routed tree departs from the estimate, so the next tree should not have them.
Run cts-06c, with a copy for every region that holds four of a root gate's loads, was
routed to the end as run route-06c (from cts-06c's tree stage, built at four threads). Its
routing stage left one antenna on ``net22743`` after the three rounds, so the final stage
stopped, and we extracted its routed database in a session of its own to read the tree:

.. code-block:: text

   route_06c: WNS 0.234 ns, TNS 0.000 ns
   func slow: insertion delay 2.563 to 3.631 ns, mean 2.807 ns
   func slow: skew 1.068 ns (earliest u_fb_h2e_tc1.boundary\[743\]_reg/CLK, latest u_host_tx.rb_wdata_q\[0\]\[75\]_reg/CLK)
   func slow: worst slew 348 ps at u_clkrst.u_gate_host_fetch.u_gate_west_channel_1/CLK, 75 pins over 150 ps

The gain at global route did not hold. The new copies hang on their region's feed net,
which the slew splits leave alone, and the longer feed wires gave the copies' clock pins up
to 348 ps. The flow keeps 16 loads a region. A copy needs a feed of its own, a buffer at
its region's tap, before more copies can help, and the antenna rounds need a last step for
a net that three rounds leave.

Sign-off (full-06)
==================

In rel-06, ``make signoff`` ran sign-off on the commit's own pending list, which still held
the row for hold, and sign-off failed on that row alone:

.. code-block:: text

   FAIL  slack        60 of 61 items passed
         fail pending/*: nothing fails under the pending row soissons_dla:slack: remove the row
   SIGNOFF FAIL soissons_dla (not signed off): 26 passed; failed: slack; open: mutants;
         not applicable: lock, frozen, rebuilt, levels, faults, record

With the row removed, ``signoff run signoff/soissons_dla.toml -j 8 --record`` from the
project root on the same layout (run full-06) gives:

.. code-block:: text

   PASS  slack        60 of 60 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 3 set aside)
   PASS  drc          3 of 3 items passed, 3908 s
   SIGNOFF OPEN soissons_dla (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

The lock check reads N/A from a clone outside the project folder and passes from the
project root. ``runs/signoff.csv`` is renewed by full-06.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - full-04
     - route-05d
     - rel-06
   * - setup WNS
     - -0.166 ns (22 endpoints)
     - met
     - +0.235 ns
   * - hold WNS (fast)
     - +0.016 ns
     - -0.006 ns (1 endpoint)
     - +0.048 ns
   * - electrical pins over
     - 22 slew, 37 capacitance
     - none
     - none
   * - clock insertion, skew
     - 3.496 ns, 0.717 ns
     - 3.712 ns, 0.883 ns
     - 3.362 ns, 0.896 ns
   * - clock pins over 150 ps
     - 87
     - 81
     - 62
   * - idle, partial-load cell power
     - 25.6%, 69.1%
     - 8.4%, 57.4%
     - 8.3%, 57.3%
   * - mutants
     - 23 of 30
     - 25 of 30
     - 25 of 30
