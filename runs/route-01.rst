==========================================
route-01: first routed design and sign-off
==========================================

The flow of commit bcd64b5 took the scanned placement through the clock tree, global and
detailed routing to GDS on the 2,850 x 1,900 um core. Detailed routing finished with no
violations and no antenna violations, and the full sign-off run (``signoff run``, 43 minutes
at 8 cores) passed DRC, LVS, routing, antenna, grid, placement, power, IR, gate-level
simulation of all twelve bench runs on the final netlist (the mbist run included), equivalence
and coverage. Mutants stayed open at 22 of 30.

Every timing check stopped on one constraint: ``shift.sdc`` gave ``scan_in[15]`` a second
input delay against ``ring_clk``, which OpenSTA cannot replace. The chain 15 ports are now
timed against ``ring_clk`` once, in the shared interface constraints (commit 149ed2d). On the
same database the timing checks then read:

.. code-block:: text

   PASS  sdc, constrained, exceptions, corners, parasitics
   FAIL  slack   setup/func/slow -2.1662 ns, u_host_rx.frame_ok[0]_reg/Q to _52554_/GATE; 115 endpoints
                 hold/func/fast -0.11437 ns, u_host_act1.free_slots[6]_reg/Q to u_host_rx.skid_data[33]_reg/SCD; 81 endpoints
   FAIL  electrical  slew/func/slow: 77 pins over; capacitance/func/slow: 70 pins over 300 fF
   FAIL  clocks  slew/func/typ: 188.4 ps (at most 150), 20 of 11527 pins over
   FAIL  crossings  76 crossings with no [[crossing]] entry

The crossings now have entries with reasons and pass 13 of 13 items. The flow's own final
report had read WNS -1.48 ns because it timed the slow corner on nominal capacitance; sign-off
scales the extraction by 1.12 at slow and 0.88 at fast, and the final stage now does the same.

The misses come from long nets that global routing read too fast. A sample of 7,110 nets
compared at global route and after extraction agrees within 25% on the median, but long nets
through the macro channels carry two to three times the estimated capacitance once routed
(``host_pm_ind_mode[5]`` 337 fF against 109 fF). The gating checks of register-level clock gates
behind the receivers' ``frame_ok`` are the worst, because their clock pins are about 1 ns
earlier than the flops behind them. A repair stage on the extracted wiring (``make eco``) now
follows detailed routing: on this database its repair took setup from -2.17 ns to -0.025 ns and
added 144 hold buffers before the changed nets were rerouted. On the new core (route-02) it
took setup from -1.61 ns to -0.089 ns and added 245 hold buffers. In both runs the incremental
detailed route then stopped before routing anything:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2434.56, 435.02) end=(2435.04, 414.96), layer Metal2 on net net21439
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2456.76, 936.69) end=(2456.695, 937.44), layer Metal2 on net tiehi_276_net20475

About 50 nets are named, most at macro pin rows, some at ports and on clock leaves. A scan of
every stored wire for a segment that is neither horizontal nor vertical found none, so the
router builds these segments itself from the unchanged wiring; the nets that the repair
changed had their wiring removed. The repair stage is therefore kept out of the chain to GDS
(``make eco`` runs it alone) until the reroute works, for example by routing every signal net
again on the kept guides. No sign-off figure after the repair exists yet.

The clock check (``scripts/clock_report.tcl``) on this database:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - pins over 150 ps
   * - slow
     - 2.582 to 3.245
     - 0.663
     - 77
   * - typical
     - 1.694 to 2.204
     - 0.510
     - 30
   * - fast
     - 1.191 to 1.602
     - 0.411
     - 25

Against the clock stage's own global-route reading (2.33 to 2.87 ns, 0.54 ns) the routed tree
is up to 0.46 ns slower on some branches. Metal5 clock wires extract at about 0.2 fF/um, 2.2
times the platform's value, and leaf nets that cross a macro row are routed around its end at
2.3 to 2.8 times their half perimeter. A calibrated clock stage was tried on this placement and
did not improve insertion or skew, so the tree is unchanged; shallower root-gated branches are
the next step.

The routed cells and macros took 3.163 mm2, 58.4% of the core. The core is now 3,000 x 2,000
um (commit 051245e). On it the scanned placement reads 48.8% and WNS -0.27 ns with ideal
clocks, and global routing 52.5%, WNS -0.031 ns, TNS -0.055 ns, hold +0.03 ns and no overflow;
detailed routing finished with 0 violations (run route-02, not yet through the repair stage).
