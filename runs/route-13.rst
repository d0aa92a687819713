=========================================================
route-13: the repeatable tree routed, and the skew margin
=========================================================

Commit 275385e made the tree stage repeat byte for byte, but rel-12 had been built before it,
and its skew missed 0.6 ns at 0.642 ns. Two clean runs started side by side from an empty
build folder and an empty HOME at 8 threads: rel-13a at commit 0c11a4b (the repeatable tree
as it stands) and rel-13b at commit 4310e7d (the same with a padding window of 0.25 ns in
place of 0.35 ns, for more skew margin). Both placements equal rel-12's byte for byte, and
rel-13a's tree stage wrote the database of cts-12d (md5 ``4ea142db``).

The padding window (rel-13b, cts-13a)
=====================================

The window sets how far below the latest unpadded sink the pads lift the early branches. A
narrower window lifted the early side as meant, but it also padded the frame buffers'
boundary registers past the latest unpadded sink, so rel-13b's tree came out 0.08 ns later
at global route. Its first extraction read the same skew as rel-13a's and 3.025 ns of
insertion, so rel-13b was stopped in detailed routing, and commit c6d71b9 put the window back
to 0.35 ns.

A third try, cts-13a, kept the window of 0.25 ns and counted each pad at 0.17 ns when
deciding how far a branch's latest sink may be lifted. A pad takes 0.13 ns on average, but
the last ``sg13g2_buf_2`` of a chain, driving the ``sg13g2_buf_16`` after it, read up to
0.19 ns in rel-13b. It ran the tree stage from rel-13b's placement at 4 threads. Its earliest
sink came out 0.03 ns later than rel-13a's and its latest 0.04 ns later, so the spread grew
and it was not routed.

.. list-table::
   :header-rows: 1

   * - figure at slow
     - rel-13a (window 0.35 ns)
     - rel-13b (window 0.25 ns)
     - cts-13a (0.25 ns, pads at 0.17 ns)
   * - pads
     - 2,153
     - 3,107
     - 3,275
   * - core_clk in the tree stage, at global route
     - 2.488 to 2.921 ns
     - 2.601 to 3.000 ns
     - 2.518 to 2.963 ns
   * - the stage's database, at global route with the clock rule
     - 2.275 to 2.804 ns
     - 2.441 to 2.907 ns
     - 2.298 to 2.800 ns
   * - setup at the global-route stage
     - -0.061 ns
     - -0.116 ns
     - not run
   * - first extraction, before repair
     - 2.419 to 2.974 ns, skew 0.555 ns, 49 pins over 150 ps (worst 277 ps)
     - 2.475 to 3.025 ns, skew 0.550 ns, 51 pins over 150 ps (worst 250 ps)
     - not routed

The second row is the tree stage's own measure, taken before the clock rule goes on the long
nets. The third reads the saved database again at global route with the rule, through
``global_route`` and ``estimate_parasitics -global_routing`` in a session of its own.

Why the window buys no margin
=============================

Each sink's arrival at global route was set against its arrival on the final extraction of
rel-12 (both read at slow, the first on the tree stage's database with the clock rule). The
mean moves by -0.011 ns, but single sinks move by -0.147 to +0.351 ns, with a standard
deviation of 0.093 ns: 1,344 sinks came out more than 0.1 ns later and 1,206 more than 0.1
ns earlier. Whole branches move together. The sinks below ``clock_slew_1223``,
``clock_gate_buffer_589`` to ``592`` and ``clock_slew_1384`` came out 0.34 to 0.35 ns later,
those below ``clock_slew_78`` and ``clock_slew_234`` 0.15 ns earlier. rel-12's latest sink,
``u_rb_emu_tc0.u_bist.read_data[40]_reg``, read 2.741 ns at global route and 2.971 ns
extracted, below a chain of three pads and two nets of 390 and 560 um.

The pads balance the tree to within 0.45 to 0.5 ns on the estimate, but the estimate's error
on a branch is as large as the margin that the window was meant to buy. A window of 0.25 ns
left rel-13b's spread at the first extraction where rel-13a's was, and added 0.05 ns to the
latest sink. Balancing that holds once routed needs the extracted arrivals, which the tree
stage does not have.

The stop and the continued run
==============================

At 1 h 38 min, while stopping rel-13b, rel-13a was stopped too: both had been started from
one shell and shared its process group. rel-13a was inside the routing stage, after its first
extraction. It was started again in its own folder at the same commit with the same command.
The stages before routing were kept, since their keys had not changed, and the routing stage
ran again from the global-route database. Its router iterations repeated those of the
stopped run, violation count for violation count. A third clean run of the same commit,
rel-13c, was started at the same time in an empty folder.

The clean run rel-13a
=====================

.. list-table::
   :header-rows: 1

   * - figure
     - rel-12 (commit 21eb798)
     - rel-13a (commit 0c11a4b)
   * - core_clk in the tree stage, at global route
     - 2.455 to 2.957 ns after 2,150 pads
     - 2.488 to 2.921 ns after 2,153 pads
   * - setup at global route, slow
     - -0.044 ns
     - -0.061 ns
   * - setup after detailed routing, slow
     - +0.460 ns
     - +0.506 ns
   * - hold buffers in the routing stage's repair
     - 1,094
     - 1,083
   * - antenna rounds in the routing stage
     - 70, then 6, then 1
     - 67, then 5
   * - ECO
     - clean at round 0
     - clean after 1 round (3 markers between two nets at round 0; setup +0.319 ns, hold
       +0.040 ns)
   * - setup, slow; hold at slow, typical, fast (``make timing-report``)
     - +0.455; +0.090, +0.063, +0.027 ns
     - +0.319; +0.238, +0.137, +0.041 ns
   * - core_clk at slow, first extraction
     - 2.332 to 2.982 ns, skew 0.650 ns, 44 pins over 150 ps
     - 2.419 to 2.974 ns, skew 0.555 ns, 49 pins over 150 ps
   * - core_clk at slow, final (``make clock-check``)
     - 2.329 to 2.971 ns, skew 0.642 ns
     - 2.415 to 2.999 ns, skew 0.584 ns
   * - clock pins over 150 ps, slow, typical, fast
     - 41, 5, 1 (worst 239 ps)
     - 56, 25, 14 (worst 299 ps)

Skew and insertion now meet their targets at every corner and mode, with 0.016 ns and 1 ps
to spare at slow. The earliest sink is ``u_host_rx.ev_crc_error_reg`` and the latest
``u_emu_tx.u_word_fifo.storage[1][20]_reg``. The hold buffers of the routing stage and the
ECO moved the latest sink 0.025 ns later than the first extraction.

Clock-pin slew is worse than on rel-12. Of the 53 load pins over 150 ps at slow, 30 are far
loads of group, root and trunk nets (HPWL 500 to 900 um, worst 293 ps at the end of
``clock_group_east_0_0_net``), 8 are at the ends of pad chains to one far cell, 3 on split
nets, 9 on leaf nets and 3 at root gates' outputs. That is the mix of rel-10 and rel-11, so
the cause is unchanged, and which pins cross 150 ps depends on each build's routes.

rel-13c, the uninterrupted clean run of the same commit, wrote byte for byte the same
databases as rel-13a (``1_synth.v``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
``5_eco.odb`` and ``6_final.odb``). The two GDS files differ only in the dates of 368
library and structure headers. The stop changed nothing in rel-13a's layout.

Sign-off of rel-13a passed every check group that ended. The drc group had not ended:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 498 s
   PASS  slack        60 of 60 items passed, 515 s
   PASS  lvs          11 of 11 items passed, 2713 s
   PASS  ir           2 of 2 items passed, 3295 s
   PASS  gatesim      24 of 24 items passed, 3690 s
   PASS  mutants      2 of 2 items passed, 3854 s
   /bin/bash: line 12:  1766 Killed                  signoff run signoff/soissons_dla.toml -j 12 --record

The kernel's out-of-memory killer stopped it (``Out of memory: Killed process 1766
(python3)``, 8 GB resident) about 90 minutes in, while drc ran beside rel-13c's sign-off and
six timing-annotated BIST simulations. The run gave no verdict and wrote no record, so
``runs/signoff.csv`` stays rel-12's. A sign-off run with ``--record`` on the same layout, in an
output folder of its own, had not ended when these records were written.

Project checks were run from rel-13a's folder while its sign-off ran, and ``make signoff``
ran them again after it. ``timing-report``, ``design-report`` (53.78%, 98.19% of flops
gated), ``macro-paths`` (+0.916 ns setup, +2.189 ns hold), ``check-floorplan``, ``scan-sim``,
``reset-x``, ``power`` (idle 9.2%, partial load 58.2% of 93.22 mW), ``views`` and
``views-check`` pass, and every failing case failed on its bad input as it must.
``make ir-map`` read 0.479% VDD and 0.384% VSS on sign-off's whole full-load run, about 0.95%
and 0.76% scaled to 1.25 times the steady full load (an estimate). ``clock-check`` fails on
clock-pin slew alone. The three BIST simulations and the stuck-bit case were stopped at their
5,400 s limit (``vvp ended with 137 after 5462 s``). On rel-12 they took about 75 minutes, and
here they shared the machine with two sign-off runs, so they have no result on this layout.
``make signoff`` ended with ``failed: signoff clock-check bist-sim bist-sim-bad``.

What is open
============

rel-13a has no sign-off verdict and no record yet, its DRC is not judged, and its BIST
simulations have no result. The sign-off run started on its layout is the next thing to read,
and the BIST simulations need a run with nothing heavy beside them.

Clock-pin slew stays open, now with 56, 25 and 14 pins at slow, typical and fast against
rel-12's 41, 5 and 1. Skew and insertion pass with almost nothing to spare, and the per-branch
error of the global-route estimate (up to 0.35 ns) is larger than any margin that the pads
could add in the tree stage. A balance that holds needs the extracted arrivals: a clock step
on the routed database that resizes pads on the earliest and latest branches and routes only
those nets again would use them, but it has not been written. The same step could place a
repeater on the long group and root nets, whose far loads carry most of the slow pins, if
the latest branches leave it room.
