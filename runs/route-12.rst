=====================================================
route-12: one clean run of one commit, and tree tries
=====================================================

Runs rel-10 and rel-11 each passed sign-off, but neither was one run of one commit: both were
stopped after routing and continued in the same folder at a later commit, rel-10 with a
changed ECO and rel-11 with rel-10's. Run rel-12 is ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 21eb798, with an empty build folder and an empty HOME, at 8
threads, without a stop. Beside it, three changes to the tree stage were tried on the same
placement to make room for a repeater level on the long upper-tree nets.

The clean run rel-12
====================

Its placement is rel-11's byte for byte. The tree stage built another tree from it (see
`Run-to-run differences`_), which read 2.455 to 2.957 ns at global route after 2,150 pads
(rel-11: 2.483 to 2.967 ns after 2,132).

.. list-table::
   :header-rows: 1

   * - figure
     - rel-10
     - rel-11
     - rel-12
   * - setup at global route, slow
     - -0.072 ns
     - -0.072 ns
     - -0.044 ns
   * - setup after detailed routing, slow
     - +0.168 ns
     - +0.236 ns
     - +0.460 ns
   * - hold buffers in the routing stage's repair
     - 1,090
     - 1,103
     - 1,094
   * - antenna rounds in the routing stage
     - 74, then 5 nets
     - 68, then 3, then 1
     - 70, then 6, then 1
   * - ECO
     - clean after 2 rounds
     - clean after 1 round (21 hold buffers)
     - clean at round 0 (setup +0.455 ns, hold +0.026 ns, no marker between nets)
   * - setup, slow; hold at slow, typical, fast (``make timing-report``)
     - +0.064; +0.218, +0.130, +0.046 ns
     - +0.209; +0.232, +0.138, +0.076 ns
     - +0.455; +0.090, +0.063, +0.027 ns
   * - core_clk at slow (``make clock-check``)
     - 2.398 to 2.950 ns, skew 0.552 ns
     - 2.407 to 2.989 ns, skew 0.582 ns
     - 2.329 to 2.971 ns, skew 0.642 ns
   * - clock pins over 150 ps, slow, typical, fast
     - 50, 20, 8 (worst 264 ps)
     - 51, 19, 11 (worst 365 ps)
     - 41, 5, 1 (worst 239 ps)

Sign-off records the skew without the derate as 0.611 ns (its figure ``clock_skew_ns``), so
the miss does not come from the derate. It comes from the early side. The earliest sink,
``u_emu_tx.u_word_fifo.write_pointer[2]_reg`` at 2.329 ns, hangs below the root gate
``u_clkrst.u_gate_emu_fetch.u_gate_east_channel_2`` through two pads and two leaf levels,
without a register-level gate. It arrived 0.13 ns before the earliest sink at global route
(2.455 ns). The latest, ``u_rb_emu_tc0.u_bist.read_data[40]_reg`` at 2.971 ns, is a register
behind a register-level gate below the replay buffer's root gate, whose branch runs about 390
um from the root buffer at (2039, 730) um to a split buffer at (2206, 949) um.

Sign-off of rel-12 ends as rel-10's and rel-11's did, with the drc check the longest:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 291 s
   PASS  slack        60 of 60 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 2279 s
   PASS  drc          3 of 3 items passed, 4247 s
   SIGNOFF PASS soissons_dla: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks on rel-12's final database were run from the same folder while sign-off ran,
each into a log of its own, and ``make signoff`` ran them again after sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``timing-report``
     - passes; setup +0.455 ns at slow (func and bist), hold +0.090, +0.063 and +0.027 ns at
       slow, typical and fast, in every mode
   * - ``design-report``
     - passes; 53.79% utilization, 98.19% of flops gated (11,340 of 11,549)
   * - ``macro-paths``
     - passes; worst setup +0.909 ns (``u_fb_e2h_tc0.u_hi``), worst hold +2.156 ns
   * - ``check-floorplan``, ``scan-sim``, ``reset-x``
     - pass; 16 chains and 2,390 shift cycles, 7,907 samples with no unknown
   * - ``power``
     - passes; idle 9.1%, partial load 58.0% of 93.04 mW; the whole full-load run 66.55 mW
       against sign-off's 66.73 mW
   * - ``ir-map``
     - 0.470% VDD and 0.391% VSS at sign-off's 66.73 mW (maps not committed, and those in
       ``runs/`` stay release 1.1's)
   * - ``views``, ``views-check``
     - pass; 13 views, 12 port arcs within 5% of the routed timing
   * - ``bist-sim``, ``bist-sim-bad``
     - all 12 macros pass at typical, slow and fast; the stuck-bit case fails on macro 11
       alone, as it must
   * - ``clock-check``
     - fails at every mode and corner: skew 0.642 ns at slow, and 41, 5 and 1 pins over 150
       ps at slow, typical and fast

``make signoff``'s own pass after sign-off read the same figures, ``make ir-map`` among them,
and every failing case (``scan-sim-bad``, ``reset-x-bad``, ``clock-check-bad``,
``power-bad``, ``design-report-bad``, ``macro-paths-bad``, ``views-check-bad``,
``timing-report-bad`` and ``bist-sim-bad``) failed on its bad input, as it must. The run
ended after 4 h 53 min with ``make signoff: failed: clock-check``, the only failure.

Tree stage tries
================

rel-11 left two causes for the slow clock pins: the latest sinks lie within 0.05 ns of the
3.0 ns insertion limit, so no repeater level fits on the long branches, and a long clock net
routed again on a finished layout takes a longer path. Both point at the tree stage. Each try
below started from rel-12's placement, which is identical byte for byte to rel-11's, and ran
the tree stage at 4 threads; the third was routed at 6 threads and read with
``scripts/clock_report.tcl`` at slow on its first extraction, before any repair.

.. list-table::
   :header-rows: 1

   * - try
     - change
     - core_clk at global route, before and after the pads
     - result
   * - rel-12
     - none (commit 21eb798)
     - latest 2.986 ns before the pads; 2.455 to 2.957 ns after 2,150 pads
     - 104 nets split for slew at global route
   * - cts-12a
     - the slew split at global route takes the group nets too, and splits every net with a
       load farther than 400 um from its driver (600 um before)
     - latest 3.200 ns before the pads; 2.676 to 3.200 ns after 2,086 pads
     - 214 splits; the added level on the latest branches costs 0.21 ns; not routed
   * - cts-12b
     - cts-12a with the four trunk buffers as ``sg13g2_inv_16``, and each group buffer an
       inverter where its trunk net is inverted, so every sink sees an even count
     - 2.482 ns latest at placement (2.616 before); latest 3.073 ns before the pads
     - the inverters take 0.13 ns off every branch, less than the splits add; not routed
   * - cts-12c
     - the inverter trunk of cts-12b; each root gate drives an ``sg13g2_inv_4`` 3 um away
       and an ``sg13g2_inv_16`` after it, in place of the ``sg13g2_buf_16`` and the
       ``sg13g2_buf_8`` that the split put between them; the split at 400 um only on group
       and root-gate nets
     - latest 3.006 ns before the pads; 2.494 to 2.950 ns after 2,140 pads; setup -0.078 ns
       at global route
     - routed: 2.439 to 3.071 ns, skew 0.633 ns, 52 pins over 150 ps (worst 241 ps), against
       rel-12's 2.332 to 2.982 ns, skew 0.650 ns and 44 pins at the same stage; not taken

All 11,339 sinks of cts-12c see an even number of inverters (checked by walking the tree in
its database). The inverter trunk and the root-gate pairs bought back about as much as a
repeater level costs, and the root gates' outputs no longer read over 150 ps. But the
repeaters themselves did not fix the slew. The split places an ``sg13g2_buf_8`` halfway
toward each group of far loads, so each one still drives 390 to 450 um, and its far loads
read 150 to 241 ps, as the unsplit group nets had. On this extraction a clock wire needs a
driver every 300 um or so, with an ``sg13g2_buf_16``, to stay under 150 ps at slow. That is
one or two more levels on the long branches than the inverters pay for.

Run-to-run differences
======================

rel-12's placement equals rel-11's byte for byte, but its tree stage does not: the leaf trees
were built in another order and the slew split at global route took 104 nets against 111.
The tree stage sorts the leaf nets with ``lsort -unique`` on their database handles, and a
handle's text holds a heap address: the same net created in two OpenROAD sessions printed as
``_c0321ba566550000_p_odb__dbNet`` and ``_c0f2fffaf2550000_p_odb__dbNet``. The order of the
leaf trees, and the names and places of every cell after them, can then change from run to
run. Commit 275385e builds the leaf trees in name order. Two runs of the tree stage at that
commit from rel-12's placement, at 2 threads each (cts-12d), wrote identical logs and
identical databases (md5 ``4ea142db11d8b430239332872090b91c``), with 2.488 to 2.921 ns at
global route after 2,153 pads, and the global-route stage then read setup -0.061 ns (rel-12:
-0.044 ns). That tree has not been routed in detail, and the rel-12 figures above are from
commit 21eb798.

What is open
============

Clock skew misses on rel-12 at 0.642 ns, where the two earlier builds of the same files met
it, so the 0.6 ns target has no margin against the spread between trees. Clock-pin slew
stays open on all three builds. cts-12c shows that an inverter trunk and inverter pairs
after the root gates pay for about one level (0.13 to 0.17 ns at placement and global
route). The slew needs a driver every 300 um or so on the long upper-tree nets, which is one
or two levels more on the latest branches. Some register-level gates drive their flops
through two ``sg13g2_buf_8`` in a row, which is the next place where an inverter pair could
take out a level. None of this has been routed with a repeatable tree yet.
