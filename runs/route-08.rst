=======================================================
route-08: one post-route ECO stage, and clock-pin slew
=======================================================

Run rel-07 left three sign-off misses that its routing stage could not see: hold at 4 scan
endpoints (-0.084 ns at fast), whose launch flops arrived 0.30 ns earlier after the
antenna rounds routed one clock pad's net again, and 6 TopMetal1 spacing errors beside
net22402, which the router's own report read as none. Its clock tree missed the skew
target at slow by 12 ps and left 43 clock-tree pins over 150 ps. This record covers the
ECO stage of commit 27a337c that answers the first two, its trial on rel-07's routed
database, the cause of the clock-pin slew found on its extraction, two tries at that cause,
and the clean run rel-08.

The ECO stage
=============

``make eco`` (``flow/soissons_dla/eco.tcl``) reads the routed database ``5_route.odb`` and
writes ``5_eco.odb``, which the final stage reads. Each round:

1. runs the router's rule check over the whole die (``drt::check_drc``, 48 s on this block)
   and takes every marker that names two nets as spacing between nets; the nets of each
   that are no clock net lose their wires;
2. checks antennas;
3. writes the database, then reads hold and setup at slow and fast on the extraction;
4. ends the stage when hold is 0.02 ns or more, no marker names two nets and no antenna is
   left; otherwise repairs hold to a margin of 0.10 ns with buffers at the load pins and
   antennas with diodes, places only the new and resized cells, and routes again only the
   nets that changed, incrementally.

No clock cell is added, sized or moved. Three findings shaped it:

- A router started on a saved database stops with ``DRT-1010 Unsupported non-orthogonal
  wire`` (route-03, rel-07's trial). Every one of the 54 nets that it named reaches a macro
  pin or a port, and each stored wire holds an extended point (``POINT_EXT``) at that pin.
  The first round therefore takes the wires off every net with such a point (2,869 of
  62,884 on rel-07) and routes them again from their guides. With that the router ran
  without the error.
- Extraction drops the router's patches from the database in memory, and a router started
  after it wrote every net back without them: a first trial read 16,778 markers between
  nets and 13,946 on one net after its extraction, where the saved database has 6 and 46.
  The first round's extraction therefore runs in a session of its own
  (``eco_extract.tcl``), and each round checks the wiring and writes the database before
  it extracts. Once the ECO session has routed, its router keeps the patches, as in the
  routing stage's repair.
- The 46 markers on one net (notches at pins of clock nets) were not among the 6 that
  sign-off's ``routing`` check listed for rel-07, and the stage only counts them. The check
  after the first reroute read none.

Trial eco-08a, on rel-07's routed database at 8 threads, 28 minutes:

.. code-block:: text

   eco round 0: setup 0.369 ns, hold -0.084 ns, 6 markers between two nets (2 nets to route again), 46 on one net, antennas none
   [INFO RSZ-0032] Inserted 29 hold buffers.
   eco round 0: 450 changed nets, 2869 nets whose stored wires the router misreads, 2 nets at spacing markers to route again
   detailed route: 0 violations
   eco round 1: setup 0.324 ns, hold 0.078 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas left
   [INFO GRT-0015] Inserted 3 diodes.
   detailed route: 0 violations
   eco round 2: setup 0.324 ns, hold 0.078 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas none
   eco: clean after 2 rounds
   6_final: WNS 0.324 ns, TNS 0.000 ns, utilization 53.8% (cells and macros over the core)

``scripts/clock_report.tcl`` on that final database read 2.345 to 2.938 ns at slow, skew
0.593 ns, 47 pins over 150 ps (typical 0.413 ns and 21 pins, fast 0.312 ns and 10 pins).
The rerouted macro and port nets include clock nets to the macros' clock pins, so the
tree moves a little: the latest sink came 20 ps earlier and skew now passes by 7 ps, but
by chance and not by design.

Clock-pin slew: the cause
=========================

We wrote every net of the ``core_clk`` tree with its load slews from eco-08a's final
extraction at slow and grouped the 41 pins over 150 ps of that tree by the net that drives
them:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - pins
     - worst (ps)
     - what the load sees
   * - net into a root gate's clock pin, 735 to 908 um (a pad chain's last buffer or a
       group buffer)
     - 7
     - 8
     - 283
     - long horizontal runs on Metal5; the global router also counts a net that reaches a
       clock gate's clock pin as a leaf net, which may then take the signal layers:
       ``clock_pad_2101_net`` (870 um) was routed with 635 um on Metal4 at its minimum
       width
   * - a root gate's output into its ``sg13g2_buf_16``
     - 6
     - 6
     - 166
     - the gate's own slew into the buffer's input, ``sg13g2_slgcp_1`` being the kit's
       only gate with a test enable; a ``sg13g2_buf_8`` there was judged at global
       route only (cts-07k) and never routed
   * - a root gate's buffer over 4 or 5 split buffers, 514 to 666 um
     - 6
     - 21
     - 240
     - the wire's own slew: each net carries 1.0 to 1.4 mm of Metal5 and TopMetal1
   * - other upper leaf and pad nets, 293 to 412 um
     - 4
     - 6
     - 310
     - detours: ``clock_leaf_1046_net`` spans 374 um and carries 1,385 um of wire

The estimate at global route cannot see the wire's share of a load's slew. On rel-07's
tree after the route-based padding the estimate read 5 pins over 150 ps, all root gate
outputs, and gave every long net the driver's slew at its loads (``clock_pad_2101_net``:
0.075 ns at its load, 6 ps of wire delay; routed, 0.304 ns and 153 ps). The estimated
parasitics are reduced to a pi model with an Elmore delay per load, so a slew split in
the tree stage is judged on driver slew alone, and only the extraction shows the rest.
Across rel-07's tree, the wire's share of the load slew at slow (the root of the
difference of squares) was:

.. code-block:: text

   span (um)   nets   median   90th percentile   worst (ns)
   100-200      223   0.007    0.015             0.038
   200-300      169   0.014    0.023             0.096
   300-400       52   0.020    0.045             0.295
   400-600       56   0.036    0.102             0.200
   600-1000      29   0.088    0.183             0.297

Span alone does not predict it: the worst cases are a net on Metal4 and the detours, both
settled only by the router.

Tries at the cause
==================

The first two start from rel-07's placement, the third from rel-08's routed database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk at global route (ns)
     - result
   * - rel-07
     - commit 7f50dd9
     - 2.404 to 2.937 after 2,215 pads; 2.966 before padding
     - routed 2.345 to 2.958, 43 pins
   * - cts-08a
     - a ``sg13g2_buf_16`` beside each tap that feeds the region's root gates, so that no
       long net ends on a gate; and cts-08b's pads
     - 2.594 to 3.028 after 2,238 pads; 3.085 before padding
     - the buffer adds a level in front of every root gate, and the latest branches are
       root-gated: 0.12 ns later before padding, over the 3.0 ns target; not taken
   * - cts-08b
     - a pad chain in front of one cell farther than 150 um from its driver ends beside
       that cell, and the pad before it is a ``sg13g2_buf_16``: the long net then ends on
       a buffer and gets the clock layers and rule, and no pad drives a long wire
     - 2.435 to 2.944 after 2,110 pads
     - routed with 27a337c's later stages; on the extraction before the ECO 2.431 to
       2.932 ns, skew 0.501 ns, 45 pins over 150 ps (worst 382 ps at a split buffer's
       input); on the final database after the ECO 2.445 to 2.979 ns, skew 0.534 ns,
       57 pins over 150 ps (typical 0.418 ns, 21 pins). Insertion and skew met in this
       one sample, where rel-07 and rel-08 from one set of sources read 3.048 and
       3.245 ns before the ECO; taken in commit 9a22322, not yet built in a clean run
   * - eco-08b
     - in the ECO, the 34 clock nets into clock gates that span over 150 um routed again
       with every layer below Metal5 closed to them
     - 
     - final database 2.416 to 3.184 ns, skew 0.768 ns, 46 pins over 150 ps, against
       rel-08's 3.185 ns, 0.769 ns and 46: no change, since in rel-08 these nets already
       ran on Metal5 and TopMetal1 (``clock_group_west_1_0_net``: 1,073 um of Metal5, 261 um
       of TopMetal1, 126 um of Metal4); not taken

In cts-08b the ECO did not settle. Its first antenna reroute moved the clock once more
(setup +0.108 to -0.004 ns, hold +0.076 to +0.016 ns), the second hold repair added 123
buffers, and the third round read setup -0.011 ns and 4 new TopMetal1 spacing markers
between signal nets that its own reroutes had made while the router reported none. The
stage stops after three rounds by design and left these to the final stage and sign-off.
An incremental route can thus still break TopMetal1 spacing, and each reroute of a clock
net moves hold and setup by tens of picoseconds.

So the leaf-net routing that put ``clock_pad_2101_net`` on Metal4 in rel-07 is one case, not
the rule. What the long nets into root gates share in both runs is 1 to 1.5 mm of horizontal
Metal5, the only horizontal clock layer here (TopMetal2 carries power). At double width
such a net still reads several hundred ohms, and its loads see 0.2 to 0.3 ns of slew. The
next step is therefore a repeater on every long horizontal clock run, placed by the tree
stage from the run's length rather than from the estimate's slew, and balanced by the
pads, together with a tree-stage estimate of the wire's share of the slew, calibrated on
the extraction.

Mutants
=======

One survivor of the full draw is a compare bit of the BIST (bit 27 of the mismatch term in
``u_fb_h2e_tc1.u_bist_lo``), which only a fault in a macro's read data can reach. A bench
run was written that forces one bit of every macro's read data at a time, stuck at 0 or 1
in turn over all 64 positions, and requires the BIST to flag exactly the macros that have
that bit. It passed on the RTL (64 BIST runs, 6.4 ms simulated, 13 s) and failed with that
compare bit masked, naming each macro. It was not taken: sign-off's design check allows
twelve bench runs and no reference inside ``dut``, and the forced nets do not exist in the
flattened netlist that the mutants and gate-level checks simulate. The fault has to come
from a model of the two SRAM macros that reads it from a package of the bench, given to
sign-off as the macros' model; that model is not written yet, so the mutants stay at 25 of
30.

The clean run rel-08
====================

Run rel-08 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 27a337c
with an empty build folder and an empty HOME at 8 threads. Its sources equal rel-07's up to
the routing stage, yet the tree stage did not repeat: the legalization after the first
padding round moved cells differently (4,314 um of displacement against 4,330 um), and the
tree read 2.448 to 2.923 ns at global route against rel-07's 2.404 to 2.937 ns. Routed, the
two trees are 0.2 ns apart.

.. code-block:: text

   core_clk at global route: 2.448 to 2.923 ns after 2215 pads
   global route: setup -0.022 ns at u_host_rx.lane_payload_open[0]_reg/D, hold 0.025 ns, floor -0.250 ns
   5_route_unrepaired: WNS 0.215 ns, TNS 0.000 ns
   nets repaired on the extraction: 160
   [INFO RSZ-0032] Inserted 1025 hold buffers.
   nets to route again: 2330
   eco round 0: setup 0.178 ns, hold -0.151 ns, 0 markers between two nets (0 nets to route again), 43 on one net, antennas none
   [INFO RSZ-0032] Inserted 28 hold buffers.
   eco round 0: 614 changed nets, 2870 nets whose stored wires the router misreads, 0 nets at spacing markers to route again
   eco round 1: setup 0.176 ns, hold 0.059 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas left
   [INFO GRT-0015] Inserted 10 diodes.
   eco round 2: setup 0.172 ns, hold 0.041 ns, 0 markers between two nets (0 nets to route again), 0 on one net, antennas none
   6_final: WNS 0.172 ns, TNS 0.000 ns, utilization 53.9% (cells and macros over the core)

As in rel-07, the routing stage's antenna rounds moved the clock after its hold repair, here
to -0.151 ns, and the ECO took hold back to +0.041 ns. Sign-off's ``slack`` and ``routing``
checks found nothing to fail, so their pending rows were stale and failed the run for that
reason alone (``nothing fails under the pending row soissons_dla:slack: remove the row``).

``scripts/clock_report.tcl`` on the final database, and on the routed database before the
ECO with its extraction:

.. code-block:: text

   func slow: insertion delay 2.416 to 3.185 ns, mean 2.671 ns; macro pins 2.535 to 2.996 ns
   func slow: skew 0.769 ns (earliest u_fb_e2h_tc1.boundary\[512\]_reg/CLK, latest u_host_tx.rb_wdata_q\[0\]\[92\]_reg/CLK)
   func slow: worst slew 485 ps at u_clkrst.u_gate_fb_h2e_tc1_rd.u_gate_east_channel_1/CLK, 46 pins over 150 ps
   func typ: insertion delay 1.544 to 2.105 ns, skew 0.561 ns, 26 pins over 150 ps
   func fast: insertion delay 1.056 to 1.476 ns, skew 0.421 ns, 15 pins over 150 ps
   before the ECO, slow: 2.425 to 3.245 ns, skew 0.819 ns, 45 pins over 150 ps (worst 498 ps)

The latest sink's path runs through ``u_gate_host_fetch`` in ``west_channel_1``, whose clock
pin sees 0.295 ns of slew from ``clock_group_west_1_0_net`` (553 um of span, 1.07 mm of
Metal5 and 0.26 mm of TopMetal1), so the gate alone takes 0.33 ns; further down, ``clock_pad_1115_net``
(363 um) gives its split buffer 0.344 ns. 248 sinks read over 3.0 ns.

.. list-table::
   :header-rows: 1

   * - figure at slow
     - rel-07
     - rel-08
     - target
   * - setup after the final stage
     - +0.369 ns
     - +0.172 ns
     - met
   * - hold at fast (sign-off)
     - -0.084 ns, 4 endpoints
     - met
     - met
   * - spacing between nets (sign-off ``routing``), DRC
     - 6, 3 TM1.b
     - none, none
     - none
   * - insertion delay
     - 2.345 to 2.958 ns
     - 2.416 to 3.185 ns
     - 3.0 ns
   * - skew (slow, typical, fast)
     - 0.612, 0.425, 0.315 ns
     - 0.769, 0.561, 0.421 ns
     - 0.6 ns
   * - clock-tree pins over 150 ps (slow, typical, fast)
     - 43, 22, 9
     - 46, 26, 15
     - none

The project's checks in rel-08: ``scan-sim``, ``reset-x``, ``check-floorplan``, ``power``
(idle 7.7% and partial load 57.3% of 106.19 mW cell power), ``design-report`` (53.86%,
98.19% gated), ``ir-map`` (0.478% VDD and 0.376% VSS at 66.92 mW), ``macro-paths``
(+0.865 ns setup, +2.163 ns hold) and ``bist-sim`` at three corners pass, and each failing
case fails as it must. ``clock-check`` fails on insertion and skew at slow and on slew at
every corner. The steady full-load window read 13.0 mW more cell power than rel-07's
(93.19 mW), nearly all internal, while the whole run moved by 0.35 mW. The cause, found
later, is the dump: OpenSTA's ``read_vcd`` skips a real value (``r19996.452 #4,``, a timing
variable of the SRAM model) and takes its id ``#4,`` for a time stamp, so every value after it
in the window's first block was dated 4 ps and the tie-high net read a duty of 6. Read again
with the real values taken out of the dumps, rel-08 gives 93.68 mW of cell power at full
load, 54.29 mW at partial load (58.0%) and 8.17 mW at idle (8.7%); rel-07's figures do not
move. ``scripts/netlist_sim.sh`` now strips real values from every dump. ``views`` and ``views-check`` pass (13 views, 12 port arcs within 5%
of the routed timing), and ``timing-report`` equals sign-off. ``make signoff`` ended with
"failed: signoff clock-check" after 4 h 34 min, longer than rel-07's 3 h 7 min because the
tries above ran beside it on the same cores.
