=====================================================================
route-18: the relay towards a hibernated side laid out and signed off
=====================================================================

Run rel-18 took the RTL of ``runs/rtl-18.rst`` through the flow once. It is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 30c70fe, with an empty build folder and
an empty HOME, at 8 threads. The constraint and stage files are those of rel-17. The flow
reached GDS in 1 h 37 min, and the whole ``make signoff`` took 2 h 56 min. While the router
ran, the clone was moved to commit 91a7e49, which adds three of the four relay cases to the
bench and a README sentence. No stage reads either file, and no stage was redone. The
fourth case (commit d69ea02) is not in this sign-off's bench run. It passes in bench-18b
and in the CI run ci-26.

Flow
====

.. code-block:: text

   3_place: WNS 0.535 ns, TNS 0.000 ns, utilization 49.7% (cells and macros over the core)
   4_cts: WNS -1.201 ns, TNS -52.489 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt_before_repair: WNS -1.263 ns, TNS -48.588 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt: WNS -0.104 ns, TNS -0.104 ns, utilization 53.6% (cells and macros over the core)
   5_route_unrepaired: WNS 0.300 ns, TNS 0.000 ns, utilization 53.6% (cells and macros over the core)
   5_route_repaired: WNS 0.300 ns, TNS 0.000 ns, utilization 53.9% (cells and macros over the core)
   6_final: WNS 0.274 ns, TNS 0.000 ns, utilization 54.0% (cells and macros over the core)

Global routing left -0.104 ns after repair, against -0.020 ns on rel-17, and detailed
routing ended at +0.300 ns with no violation. The router inserted 939 hold buffers.

Sign-off
========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1701 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 2862 s
   SIGNOFF OPEN soissons_dla (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, including timing, electrical rules, LVS, antennas, equivalence, IR,
the bench (17 of 17) and the gate-level simulation. ``lock`` reads not applicable because a
clone has no lock folder beside it, as in earlier clean runs. The six mutant survivors are
those of rel-17, at the lines that the change moved (``dl_tx.sv:773``,
``soissons_dla.sv:895``).

.. list-table::
   :header-rows: 1

   * - figure
     - rel-17
     - rel-18
   * - setup at slow, func
     - +0.119 ns
     - +0.274 ns
   * - hold at slow, typical, fast
     - +0.184, +0.128, +0.085 ns
     - +0.203, +0.133, +0.081 ns
   * - cells after synthesis (sign-off's count)
     - 40,756
     - 40,615
   * - placed cells
     - 63,713
     - 63,599
   * - standard-cell area, utilization
     - 1.437 mm2, 53.95%
     - 1.437 mm2, 53.95%
   * - power of the whole ``full_load`` run, typical
     - 66.49 mW
     - 66.71 mW
   * - static IR drop, VDD and VSS
     - 0.498%, 0.384%
     - 0.512%, 0.361%
   * - clock insertion at slow, skew
     - 2.361 to 2.834 ns, 0.473 ns
     - 2.409 to 2.826 ns, 0.417 ns
   * - clock-tree pins over 150 ps, slow, typical, fast
     - 31, 6, 1 (worst 248 ps at ``clock_pad_1009/A``)
     - 38, 3, 0 (worst 191 ps at ``clock_pad_1539/A``)

Project checks
==============

In the same ``make signoff``, the scan shift simulation passes through all 16 chains and
the reset X check passes. Each failing case fails as it must. ``make clock-check`` fails
on clock-pin slew at slow and typical in every mode. Insertion and skew are met (skew
0.417 ns at slow, 0.300 ns at typical, 0.236 ns at fast). ``make power`` reads 105.46 mW
at steady full load (93.08 mW of standard cells). Idle is 8.7% and partial load 58.5% of
the full-load standard-cell power. The whole ``full_load`` run reads 66.53 mW against
sign-off's 66.71 mW. ``make design-report`` counts 98.18% gated flops (11,408 of 11,619).
``make macro-paths`` reads +0.879 ns setup and +2.196 ns hold at worst. ``make
views-check`` and ``make timing-report`` pass, the latter with setup +0.274 ns and hold
+0.081 ns at worst over the three modes and corners.

The BIST simulations of the final netlist ran beside sign-off with the tie-cell
interconnects left out (7,378 per corner). All 12 macros pass at typical, slow and fast
(2,142 to 2,213 s each, limit 5,400 s), and the stuck bit fails macro 11 alone.
