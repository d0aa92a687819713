==================================================
route-03: two repair rounds on the extracted wiring
==================================================

Starting point was route-02, the detailed route on the 3,000 x 2,000 um core (commit
051245e), whose extraction read WNS -1.606 ns and TNS -70.8 ns at the slow corner. Two repair
rounds (``make eco``, ``make eco2``) took it to -0.166 ns, with hold met at every corner, and
the full sign-off run on the result is full-02 below.

Rerouting
=========

The first repair stage stopped in the detailed router with DRT-1010 (non-orthogonal wire)
on about 50 nets that it had not touched. A scan of every stored wire found no skewed
segment. The router builds its segments from the stored path, and where a turn is followed
by a point with a wire extension it pairs the start of one segment with the end of the next.
845 nets carry such a turn, all ports, macro pins and clock leaves. Taking only their wires
off did not help. The router then read 671,642 violations (shorts and minimum area) on nets
it had kept, so it does not take a stored routing back as it wrote it. Each round therefore
takes every signal wire off and routes again on the kept guides. That took 25 minutes at 8
threads, against 51 for the first detailed route, and ended with 0 violations.

Clock tree
==========

The pads that the tree stage added against the global-route estimate were no longer where
the extraction needed them. The latest sink (``u_host_rx.skid_data[17]``, 3.488 ns at slow)
had ten pads on its path. With every pad taken out the latest sink would still be 3.367 ns,
in the host transmitter's word FIFO, 24 cells deep below the root. The first round takes out
each pad whose sinks all stay above a floor, and chooses the floor that gives the earliest
latest arrival with at most 0.59 ns of spread. It took out 131 of 591 pads, for an expected
2.788 to 3.371 ns. Slew was then repaired by upsizing 9 buffers and splitting 52 nets whose
loads saw over 180 ps at slow. The second round split 12 more.

One buffer of the placement repair (``place16445``) lost its load in the repairs and drives
nothing. Its output net has no wire, so the power check now passes over drivers without
loads when it looks for missing parasitics.

The splits cost the spread what the pads had gained. Each is one level more on its branch,
and ``u_emu_tx.rb_wdata_q[0][100]`` got two of them (``clock_slew_486``, ``clock_slew_504``)
and is now the latest sink.

.. list-table::
   :header-rows: 1

   * - corner (func)
     - route-02
     - after round 1
     - after round 2
   * - slow insertion, skew
     - 2.851 to 3.488 ns, 0.637 ns
     - 2.776 to 3.575 ns, 0.800 ns
     - 2.778 to 3.496 ns, 0.717 ns
   * - slow pins over 150 ps
     - 149
     - 96
     - 87
   * - typical insertion, skew, pins over
     - 1.848 to 2.283 ns, 0.435 ns, 31
     - 1.787 to 2.349 ns, 0.562 ns, 9
     - passes
   * - fast
     - not run
     - 0.403 ns, 6 pins over
     - passes

Figures from ``scripts/clock_report.tcl`` on the routed database with the scaled extraction.
Typical and fast pass in every mode after round 2, while slow misses insertion, skew and slew.
The tree below the root gates is too deep for 3.0 ns at slow. That needs shallower branches
(a register-level gate for each group of at most eight flops, not a gate with a tree below
it), which is a change to the tree stage, not to the repair.

Timing and electrical rules
===========================

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold at slow (ns)
     - added
   * - route-02, extracted
     - -1.606
     - -70.81
     -
     -
   * - round 1 (``5_2_eco``)
     - -0.757
     - -8.88
     - -0.162
     - 226 hold buffers, 34 buffers, 20 resized
   * - round 2 (``5_3_eco``)
     - -0.166
     - -1.57
     - met
     - 243 port buffers, 58 hold buffers, 28 buffers, 10 resized

In round 1 the enable of the host transmitter's root gate read +0.012 ns in the repair and
-0.757 ns once routed, since the cells that the repair resizes or adds are timed by wire load
until they are routed. Round 2 starts from their extraction and aims 0.1 ns high. Its last
misses are 22 endpoints in the transmitters' word FIFOs (``u_host_tx.stage_tc[0]`` to
``u_word_fifo.storage[7][71]``, -0.166 ns), behind the deepest clock branch.

Sign-off's electrical check also wants a buffer at every switching port, which the flow did
not have (135 ports). Round 2 adds them with ``buffer_ports``, as ``sg13g2_buf_1``, and that
is where the new capacitance misses are: the input buffers stand at the block's edge and
drive the whole wire to the logic (``input22356``, 478 fF at slow). They were timed by wire
load in the repair that followed. The slew misses are the replay buffers' ``A_DIN`` pins
(1.285 ns against 0.595 at slow).

Sign-off
========

``signoff run signoff/soissons_dla.toml -j 10 --record`` on commit 6514828 (run full-02):

.. code-block:: text

   PASS  lock design size structure antenna equiv crossings bench placement grid coverage
         parasitics corners exceptions constrained sdc macros gatesim power routing ir lvs rtl
         drc goals
   OPEN  slack       setup/func/slow -0.16568 ns, u_host_tx.stage_tc[0]_reg/Q to
                     u_host_tx.u_word_fifo.storage[7][71]_reg/D; 22 of 25503 endpoints (bist the same)
   OPEN  electrical  slew/func/slow 22 pins over, worst u_rb_emu_tc1.u_ram/A_DIN[27] 1.285 ns (at most 0.5952)
                     capacitance/func/slow 37 pins over, worst input22356/X 478.3 fF (at most 300)
                     port_buffers passes
   OPEN  mutants     23 of 30 caught
   FAIL  clocks      nothing fails under the pending row soissons_dla:clocks: remove the row
   FAIL  record      nothing fails under the pending row soissons_dla:record: remove the row
   SIGNOFF FAIL soissons_dla (not signed off): 25 passed; failed: clocks, record;
         open: mutants, slack, electrical

The two failures were pending rows left from route-01 that this run no longer needed: the
clock-pin slew at typical passes (worst 135 ps), and ``--record`` wrote ``runs/signoff.csv``.
Both rows are gone, and ``signoff run ... --only clocks,record`` on the same layout (check-03) then passed clocks, 33 of 33 items. A second full run on commit 647f18c (full-03, 58 minutes) then ended ``SIGNOFF OPEN soissons_dla (not signed off): 27 passed; open: mutants, slack, electrical``, with the record passing 17 of 17 items. Hold passes at every corner (worst +0.016 ns at fast),
IR drop is 0.489% on VDD and 0.389% on VSS, sign-off's power is 71.00 mW, and the final
netlist has 38,876 cells, buffers and ties aside. DRC took 49 of the run's 58 minutes.

The project's own checks on the same layout: ``make clock-check`` fails at slow as above and
passes at typical and fast, ``make macro-paths`` passes (worst +1.079 ns setup at slow,
+2.112 ns hold at fast), ``make design-report`` passes (52.59% of the core, 93.71% of the
flops behind a clock gate), ``make bist-sim`` passes at all three corners, and the scan shift,
reset X and floorplan checks pass. ``make power`` fails on the workload shares, at the
typical corner over 20 to 24 us of each run:

.. code-block:: text

   run                window_us  total_mW  cells_mW macros_mW
   full_load       20.00-24.00    103.559    91.183    12.377
   partial_load    20.00-24.00     70.381    62.990     7.391
   idle            20.00-24.00     23.321    23.317     0.004
   full_load_run    0.00-58.42     70.814    65.549     5.266
   FAIL idle cells            25.6% of full load (at most 15%)
   FAIL partial-load cells    69.1% of full load (at most 60%)
   PASS idle macros            0.0% of full load (at most 5%)

What is left
============

A third round would start from extracted port buffers and fix most of the capacitance misses,
but the buffers should come in at placement, larger and beside their logic. The clock targets
at slow need the tree stage changed. Neither was run here.
