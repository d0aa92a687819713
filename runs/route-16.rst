=================================================
route-16: the mended RTL laid out and signed off
=================================================

Run rel-16a took the RTL with the eight mends against the interface specification through
the flow once. It is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
ea76455, with an empty build folder and an empty HOME, at 8 threads. The flow's constraint
and stage files are those of rel-13a (commit 0c11a4b). The flow reached GDS in 2 h 27 min.
The run was then stopped at the start of sign-off, since the bench and the mutant cases
had changed, and ``make signoff SIGNOFF_FLAGS=--record`` was started again in the same
folder at commit cbc776a. That commit changes only the bench, the models, the documents and
``signoff/pending``, the stage keys did not change, and no stage of the flow was redone.

Flow
====

The placement, the tree and global route read the same figures as probe-15b at commit
c553f6c (``runs/rtl-15.rst``). The ECO was clean after its rounds.

.. code-block:: text

   3_place: WNS 0.256 ns, TNS 0.000 ns, utilization 49.8% (cells and macros over the core)
   5_1_grt_before_repair: WNS -1.461 ns, TNS -52.049 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt: WNS 0.016 ns, TNS 0.000 ns, utilization 53.7% (cells and macros over the core)
   5_route_unrepaired: WNS -0.020 ns, TNS -0.022 ns, utilization 53.7% (cells and macros over the core)
   5_route_repaired: WNS 0.157 ns, TNS 0.000 ns, utilization 54.0% (cells and macros over the core)
   6_final: WNS 0.186 ns, TNS 0.000 ns, utilization 54.0% (cells and macros over the core)

Sign-off
========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2739 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)
   PASS  drc          3 of 3 items passed, 4894 s
   SIGNOFF OPEN soissons_dla (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, timing, electrical rules, LVS, antennas, equivalence, IR, power,
the bench and the gate-level simulation among them. ``lock`` reads not applicable because a
clone has no lock folder beside it, as in earlier clean runs.

.. list-table::
   :header-rows: 1

   * - figure
     - rel-13a (RTL before the mends)
     - rel-16a
   * - setup at slow, func
     - +0.319 ns
     - +0.186 ns (``u_emu_tx.stage_valid[0]_reg`` to ``u_emu_tx.marked[15]_reg``)
   * - hold at fast
     - +0.041 ns
     - +0.080 ns (``host_tx_symbol[7]`` output)
   * - cells after synthesis (sign-off's count)
     - 39,241
     - 40,684
   * - placed cells
     - 62,438
     - 63,799
   * - standard-cell area, utilization
     - 1.427 mm2, 53.78%
     - 1.439 mm2, 53.99%
   * - power of the whole ``full_load`` run, typical
     - 66.85 mW
     - 66.73 mW
   * - static IR drop, VDD and VSS
     - 0.479%, 0.384%
     - 0.467%, 0.367%
   * - clock insertion at slow, skew
     - 2.415 to 2.999 ns, 0.584 ns
     - 2.469 to 2.925 ns, 0.456 ns
   * - clock-tree pins over 150 ps, slow, typical, fast
     - 56, 25, 14 (worst 299 ps)
     - 49, 17, 15 (worst 340 ps at ``clock_pad_1415/A``)

Project checks
==============

In the same ``make signoff``, the scan shift simulation passes through all 16 chains (757
and 758 flops on the ``core_clk`` chains, 168 on chain 15), the reset X check passes, and
each failing case fails as it must. The BIST simulations of the final netlist pass at
typical, slow and fast in 4,841 to 4,965 s each, against their limit of 5,400 s, and the
stuck bit fails macro 11 alone. ``make clock-check`` fails on clock-pin slew at every corner
and mode, with insertion and skew met. ``make power`` reads 105.58 mW at steady full load
(93.20 mW of standard cells), idle at 8.5% and partial load at 58.1% of the full-load
standard-cell power, and 66.55 mW for the whole ``full_load`` run against sign-off's
66.73 mW. ``make design-report`` counts 98.18% gated flops (11,408 of 11,619), and ``make
macro-paths`` reads +0.890 ns setup and +2.169 ns hold at worst. The view and timing
reports were still running when the records were written, so their figures are not given
here.
