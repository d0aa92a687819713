=====================================================
route-07: wide clock wires, a shorter upper tree
=====================================================

Run rel-06 met timing and the electrical rules, but its routed tree read 2.465 to 3.362 ns
at slow with 0.896 ns of skew and 62 clock-tree pins over 150 ps. This record covers the
cause found on rel-06's extraction, the tries judged at global route or routed to the
extraction, and the changes of commit 7f50dd9 with its clean run rel-07.

Cause
=====

We wrote the arrival, slew, load count and span of every net of the ``core_clk`` tree on
rel-06's extraction at slow, and the routed length of each clock net from its DEF. The
latest sinks hang below two root gate copies, ``u_gate_emu_fetch`` in ``east_channel_1`` and
``u_gate_host_fetch`` in ``west_channel_1``, whose branches carry 402 and 316 of the 959 sinks
over 3.0 ns. Their long nets are routed at Metal5's minimum width and read 0.5 to 1.1 kohm:

.. code-block:: text

   net                                      driver   loads  span (um)  C (pF)  R (ohm)  load slew
   clock_root_emu_fetch_east_channel_1_net  buf_16   3      497        0.206   1042     0.240
   clock_root_host_fetch_west_channel_1_net buf_16   3      435        0.230   1029     0.222
   clock_leaf_940_net                       buf_16   8      544        0.166   1135     0.170
   clock_slew_2308_net                      buf_8    1      293        0.165    744     0.226

Of the 55 load pins over 150 ps, every one sits on a net that spans 260 to 770 um. The
estimate at global route gave the first of these nets 0.06 ns of slew. Resizing the
drivers on the late paths alone, tried in a session on the extraction, moved the latest
sink by 0.05 ns (3.362 to 3.311 ns), since each larger buffer loads the stage before it.

Tries
=====

Each try starts from rel-06's placement. Runs named route were taken through detailed
routing and read on their extraction before the repair, which leaves the clock tree as it
is (rel-06 read 2.470 to 3.356 ns there and 2.465 to 3.362 ns on its final database).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk at global route (ns)
     - routed (ns), skew, pins over 150 ps
   * - rel-06
     - commit 3dcf465
     - 2.480 to 2.996
     - 2.470 to 3.356, 0.886 ns, 56
   * - route-07a
     - the trunk's rule (double width and spacing on Metal5) on every clock net that spans
       over 150 um, and no leaf buffer for a single load
     - 2.713 to 3.122
     - 2.648 to 3.148, 0.500 ns, 25
   * - route-07b
     - the rule alone
     - 2.538 to 3.042
     - 2.478 to 3.116, 0.638 ns, 31
   * - route-07c
     - route-07b with Metal5 at half its resistance in the tree stage's estimate
     - 2.384 to 2.866
     - 2.445 to 3.136, 0.692 ns, 49
   * - cts-07d
     - route-07a with ``sg13g2_buf_16`` slew splits
     - 2.527 to 3.155
     -
   * - cts-07e
     - route-07a with clock nets allowed on Metal4
     - 2.771 to 3.382
     -
   * - cts-07f
     - route-07b with root gate copies for regions of 4 loads, on the tap net
     - 2.737 to 3.347
     -
   * - cts-07g
     - cts-07f with the west groups fed from the trunk's bend
     - 2.378 to 2.971
     -
   * - cts-07h
     - route-07b with the west groups fed from the trunk's bend
     - 2.523 to 2.998
     -
   * - cts-07i
     - cts-07h with root gate copies for far regions of 4 loads
     - 2.545 to 2.994
     -
   * - cts-07j
     - cts-07h with one group buffer per region
     - 2.346 to 2.925
     -
   * - cts-07k
     - route-07a with a ``sg13g2_buf_8`` after each root gate
     - 2.611 to 3.127
     -

The wide rule is what moves the routed tree: with it the routed latest sink lands within
0.07 ns of the estimate at global route (route-07b), where rel-06's landed 0.36 ns later.
The rule costs 1% of global-route wire and no overflow, and route-07a routed to 0
violations and met setup by +0.230 ns after the repair, with 1,237 hold buffers against
rel-06's 1,232. Leaving out single-load leaf buffers raised the estimate's latest branch by
0.16 ns and was not taken. Halving Metal5's resistance in the estimate only made the
estimate optimistic (route-07c). Copies of root gates for small regions made the tree later.

Two changes of the upper tree each took about 0.15 ns off the latest branch before padding.
The west groups sat beside the trunk's last bend at x = 744 um but were fed from the drive
point at the centre, 760 um east, so every west branch ran out and back (0.97 ns at the
west group's output, against 0.49 ns at the bend). And a group buffer that fed three
regions carried their taps and all their root gates, more than eight loads, so the fanout
split put one more level in front of every root gate. Commit 7f50dd9 takes both, with the
wide rule.

The clean run rel-07
====================

Run rel-07 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 7f50dd9 with
an empty build folder and an empty HOME at 8 threads. It reached GDS in about two hours.

.. code-block:: text

   core_clk at global route: 2.404 to 2.937 ns after 2215 pads
   global route: setup -0.133 ns at u_emu_rx.lane_abort_old_reg/D, hold 0.030 ns, floor -0.250 ns
   detailed route: 0 violations
   5_route_unrepaired: WNS 0.213 ns, TNS 0.000 ns
   nets repaired on the extraction: 177
   [INFO RSZ-0032] Inserted 1141 hold buffers.
   nets to route again: 2578
   6_final: WNS 0.369 ns, TNS 0.000 ns, utilization 53.8% (cells and macros over the core)

``scripts/clock_report.tcl`` on the final database, mode ``func``:

.. code-block:: text

   func slow: insertion delay 2.345 to 2.958 ns, mean 2.652 ns; macro pins 2.574 to 2.927 ns
   func slow: skew 0.612 ns (earliest u_host_tx.stage_rb_addr\[21\]_reg/CLK, latest u_fb_h2e_tc1.boundary\[522\]_reg/CLK)
   func slow: worst slew 315 ps at clock_leaf_1035/A, 43 pins over 150 ps
   func typ: insertion delay 1.496 to 1.921 ns, skew 0.425 ns, 22 pins over 150 ps
   func fast: insertion delay 1.020 to 1.334 ns, skew 0.315 ns, 9 pins over 150 ps

.. list-table::
   :header-rows: 1

   * - figure at slow
     - rel-06
     - rel-07
     - target
   * - insertion delay
     - 2.465 to 3.362 ns
     - 2.345 to 2.958 ns
     - 3.0 ns
   * - skew (slow, typical, fast)
     - 0.896, 0.612, 0.437 ns
     - 0.612, 0.425, 0.315 ns
     - 0.6 ns
   * - clock-tree pins over 150 ps (slow, typical, fast)
     - 62, 23, 14
     - 43, 22, 9
     - none
   * - setup after the final stage
     - +0.235 ns
     - +0.369 ns
     - met

Insertion now passes at every corner, and skew at typical and fast. Skew at slow misses by
12 ps. On the extraction before the repair the same tree read 2.460 to 3.048 ns: every one of
the 93 sinks over 3.0 ns hung below one pad, ``clock_pad_2206``, whose 308 um output net read
206 ps of slew, and without the pads on their paths no sink of the tree would read over
2.889 ns. The three
incremental routes after the repair (hold buffers and two antenna rounds) routed some clock
nets again. ``clock_pad_1115``'s net went from 215 ps to 53 ps of slew at its load, and the
169 sinks below it, among them the earliest, arrived 0.30 to 0.31 ns earlier. The detailed
router's detours on long clock nets thus still move single branches by up to 0.3 ns, and
the pads, which the tree stage adds after its last slew split, drive some of the longest
wires. Most of the pins over 150 ps sit on such nets: the last ``sg13g2_buf_16`` of a pad
chain, a root gate's buffer over four to eight loads, and upper leaf nets of 370 to 670 um.

A repair of clock slew on the extraction in the router's session was tried as run
route-07l, from rel-07's global route. It resized the ``sg13g2_buf_8`` drivers of nets over
140 ps and gave every ``sg13g2_buf_16`` or gate driver over the limit new buffers for its
loads, 80 nets in all, before the hold repair. The new buffers on the trunk and group nets
added a level in front of whole sides, and some of their new nets read 320 to 410 ps once
routed. Its final database read 2.497 to 3.904 ns, skew 1.407 ns, setup -0.544 ns, so it was
not taken.

The project's checks in rel-07: ``scan-sim``, ``reset-x``, ``check-floorplan``, ``power``
(idle 8.6% and partial load 58.0% of 93.19 mW cell power), ``design-report`` (53.77%, 98.19%
gated), ``ir-map`` (0.478% VDD and 0.375% VSS at 66.56 mW), ``macro-paths`` (+0.675 ns setup,
+2.180 ns hold), ``bist-sim`` at three corners and ``timing-report`` pass, and each failing
case fails as it must. ``views`` and ``views-check`` pass. ``clock-check`` fails on the skew
and slew above, so ``make signoff`` ended with "failed: signoff clock-check" after 3 h 7 min.
It ran the two BIST simulations beside sign-off for the first time here, and both ended
before sign-off did.

A larger hold margin would not have caught these misses, since the repair saw the paths before the
clock moved. A hold repair on the saved final database, with net22402's wire taken off as
well, was tried in a session of its own (438 nets to route again). The router stopped on
reading the stored wires back, ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on nets
that it had not touched, as in route-03, so a repair after the route stage still means
routing every net again. The next fix belongs in the router's session, after the last
antenna round.
