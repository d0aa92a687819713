=================================================================
route-05: fixes before the first detailed route, one repair after
=================================================================

Run full-04 left setup at -0.166 ns, 22 slew and 37 capacitance pins over at the slow corner,
and a clock tree of 3.496 ns insertion and 0.717 ns skew, after two repair rounds that each
routed every signal net again. This record covers the flow changes that move those fixes
before the first detailed route, the one repair that is left after it, and the clock tree
built again. Runs route-05a to 05c were made on the RTL of full-04, to judge the flow, and
route-05d and 05e on the RTL with the new root gates.

Global route against extraction
===============================

We wrote the global-route estimate of route-02's database as SPEF
(``estimate_parasitics -global_routing -spef_file``) and compared each net's capacitance
with the extraction of the same database after detailed routing.

.. code-block:: text

   est cap 0.002-0.010 pF: 20617 nets, ratio median 0.570 p10 0.267 p90 0.917
   est cap 0.010-0.030 pF: 12640 nets, ratio median 0.761 p10 0.590 p90 1.019
   est cap 0.030-0.100 pF:  4237 nets, ratio median 0.893 p10 0.710 p90 1.609
   est cap 0.100-1.000 pF:  1259 nets, ratio median 1.100 p10 0.812 p90 1.520

The long nets, which set the slow paths, read 10% more once routed, and the slow corner reads
the extraction scaled by 1.12 while the estimate had no corner scaling at all. Together that
is about 1.23 on a long net, and it is most of the 1.6 ns between route-02's global route
(-0.03 ns) and its extraction (-1.61 ns). The clock tree and routing stages now set each
corner's layer capacitance to the platform's figure times 1.12 (slow) or 0.88 (fast) times
1.10 (``set_corner_wire_parasitics``), and the placement repair keeps 20% slew and
capacitance margin for the same reason.

Three more causes showed on the worst paths at global route:

- A read capture register beside its macro, an ``sg13g2_sdfrbpq_1``, drove 0.29 pF to the
  transmitter's word FIFO (1.31 ns). Scan flops were on the don't-use list for synthesis and
  stayed there, so the repair could not size them. From the tree stage on it may use
  ``sg13g2_sdfrbpq_2``.
- Cells of size 1 drove long wires with 1.5 to 2.4 ns of slew, inside the Liberty's 2.5 ns,
  so no repair looked at them. The flow sessions hold data slew to 0.8 ns (the SDC keeps the
  Liberty's limit).
- The transmitter's replay write registers (``rb_wdata_q``) drive the replay buffers'
  ``A_DIN`` pins directly and were placed in the transmitter, so their wires went round the
  macros' ends (1.285 ns of slew at full-04). The floorplan puts them in the macro's pin band
  with the wrapper's own pin registers.

Port buffers now come at placement (``buffer_ports``) and are sized there and again after
the tree, where round 2 of full-04 added them after routing.

The clock tree
==============

The latest sink of full-04 (``u_emu_tx.rb_wdata_q[0][100]``, 3.194 ns at slow with every pad
taken out) sat below the emulator transmitter's root gate, four levels of the stock tree
builder, a register-level gate, two slew buffers, a two-level tree of its own below the gate
and a spread buffer. The stock builder makes binary levels by distance, so a root gate with a
few hundred sinks got four to six levels, and a register-level gate with 70 flops got a tree
of its own. Pads of ``sg13g2_buf_16`` balanced the rest, 841 of them in route-05a.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - core_clk at global route (slow)
     - setup at global route
   * - route-05a
     - register-level gates copied to at most 8 flops; calibrated estimate
     - 2.726 to 3.185 ns
     - -0.630 ns
   * - route-05b
     - copies also within 60 um; scan flops sizable; pads ``buf_2`` with a ``buf_16`` last
     - 2.481 to 3.122 ns (3,174 copies)
     - -1.018 ns (a root gate enable behind ``nand4_1`` with 2.4 ns slew)
   * - route-05c
     - leaf trees built from the sinks up, eight a level, in place of the stock builder; copies within 100 um; data slew 0.8 ns in the flow
     - 2.279 to 2.932 ns (1,790 copies)
     - -0.236 ns

In route-05b the copies within 60 um came to 3,174, and the root trees grew to four to six
levels above them. Route-05c builds the leaf trees itself: the sinks of a net, eight at a
time by halving their box, each group behind a buffer, and so on up (``build_fanout_tree``).
Route-05c also copied a root gate for every further region with 16 of its sinks, and went on
to detailed routing: the extraction before any repair read +0.139 ns setup and 0 TNS. That
stage then stopped: its script was edited while it ran, so its repaired database was not
written.

The repair after detailed routing
=================================

The router reads a routed database back wrongly (DRT-1010, route-03), so the repair now runs
in the detailed router's own session (``flow/soissons_dla/route_repair.tcl``), and the next
``detailed_route`` there routes only what changed. A trial on route-02's global-route database
(eco-05) showed it: 1,364 nets routed again, 0 violations, no DRT-1010, 16 minutes at six
threads. That trial still let the resizer add buffers: it read +0.033 ns and -0.611 ns once
routed, with a new ``sg13g2_buf_1`` driving 0.29 pF that it had timed by wire load. The repair
now sizes only, after the electrical misses are fixed at their drivers with each net keeping
its extracted wire (``repair_extracted_electrical``), and hold buffers sit at their loads.

The block with root gates
=========================

Route-05d is the chain to GDS on the RTL with 21 root gates (commit a87da90 and the flow of
e9b632a): 39,253 cells after synthesis, 40 root gates after the copies by region, 1,749
register-level gate copies and 1,303 leaf buffers.

.. code-block:: text

   core_clk at global route, pad round 1: 1.327 to 3.147 ns
   core_clk at global route, pad round 2: 2.576 to 3.247 ns
   core_clk at global route: 2.839 to 3.266 ns after 2448 pads
   5_1_grt: WNS -0.058 ns, TNS -0.188 ns, utilization 53.3%
   5_route_unrepaired: WNS 0.010 ns, TNS 0.000 ns (hold -0.12 ns)
   nets repaired on the extraction: 204
   5_route_repaired: WNS 0.065 ns, TNS 0.000 ns (hold +0.05 ns)
   nets to route again: 1219

Each pad round lifted the latest sink by about 0.1 ns: the ``buf_2`` pads take 0.12 to 0.16 ns
at the slow corner against the 0.1 ns step that the count assumes, and the second round aimed
at the latest arrival that the first had lifted. Route-05e (stopped after global route for
time) counts 0.13 ns a pad and aims both rounds below the latest arrival before padding:
2.619 to 3.052 ns. Its latest branch without pads (3.112 ns, ``u_emu_rx.check_end_is_new``)
has five slew splits in its leaf levels, which is where the rest of the insertion is: the
upper leaf nets span their region and are split wherever the estimate reads over 150 ps.

After detailed routing the extraction read +0.010 ns before the repair. The repair fixed
204 nets on their drivers and sized for setup and hold, and its view read +0.065 ns and hold
+0.05 ns. The 1,219 changed nets took 55 minutes of incremental routing, most of it in one
region of Metal4 and Metal5 shorts, and two antenna rounds added 144 diodes. The final
extraction (``6_final``) read +0.018 ns setup at slow and -0.01 ns hold.

Sign-off and clock check (full-05)
==================================

``signoff run signoff/soissons_dla.toml -j 8 --record`` on this layout:

.. code-block:: text

   PASS  lock design size structure placement antenna crossings grid parasitics corners
   FAIL  electrical   28 of 29 items passed
         fail pending/*: nothing fails under the pending row soissons_dla:electrical: remove the row
   OPEN  slack        57 of 60 items passed
         fail hold/func/fast_1p32V_m40C: -0.005836 ns, u_host_tx.u_word_fifo.storage[2][60]_reg/Q
              to u_host_tx.u_word_fifo.storage[7][60]_reg/SCD; 1 of 27296 endpoints miss

The machine stopped before the run's remaining checks (drc among them) had ended, so the run
has no verdict and ``runs/signoff.csv`` was not renewed by it.

The electrical row had been kept from the flow's own count of five drivers over a fanout of
eight, which counted antenna diodes as loads. Sign-off counts them as capacitance only, and
the row is gone. Setup is met in every mode and corner. Hold misses by 6 ps on one scan shift
path, where the repair's view read +0.05 ns: the one path moved more than the margin.

``make clock-check`` on the final database:

.. code-block:: text

   func slow: insertion delay 2.829 to 3.712 ns, mean 3.100 ns; macro pins 3.060 to 3.542 ns
   func slow: skew 0.883 ns (earliest u_fb_e2h_tc0.boundary[102]_reg, latest u_emu_tx.rb_wdata_q[0][32]_reg)
   func slow: worst slew 387 ps at clock_leaf_22/A, 81 pins over 150 ps
   func typ:  insertion delay 1.801 to 2.429 ns, skew 0.628 ns, 25 pins over 150 ps
   func fast: insertion delay 1.226 to 1.696 ns, skew 0.470 ns, 10 pins over 150 ps

The first run of the check stopped on three tap buffers whose nets had no load: every sink of
their region hangs below root gates, which the tree stage connects above the tap buffer. The
check now passes over a driver whose net has no load, as the power check does, and the tree
stage should not leave such buffers.

The final tree reads 0.45 ns later than the estimate at global route (3.266 ns), where the
data paths now read within 0.1 ns. Two causes are in the reports: the tree stage sets its own
Metal5 and TopMetal1 values after the corner scaling, so the clock nets kept the unscaled
capacitance at slow; and the upper leaf nets of the tree built eight to a level span their
region with no limit on distance (``clock_leaf_22`` sees 387 ps). The next tree needs the
corner scaling on the clock layers too and a distance limit on each leaf level, with the pad
count of route-05e.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - full-04
     - route-05d
   * - setup WNS
     - -0.166 ns (22 endpoints)
     - met
   * - hold WNS
     - +0.016 ns
     - -0.006 ns (1 endpoint, fast)
   * - electrical pins over
     - 22 slew, 37 capacitance
     - none
   * - clock insertion, skew
     - 3.496 ns, 0.717 ns
     - 3.712 ns, 0.883 ns
   * - clock pins over 150 ps
     - 87
     - 81
   * - repair rounds after detailed routing
     - two, every signal net routed again (2 hours)
     - one, 1,219 nets routed again (55 minutes)
