==============================================================
route-17: the changed power-mode relay laid out and signed off
==============================================================

Run rel-17 took the RTL with the eight mends of ``runs/rtl-15.rst`` and the relay change
of ``runs/rtl-17.rst`` through the flow once. It is ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 1b56605, with an empty build folder and an empty HOME, at 8
threads. The flow's constraint and stage files are those of rel-16a and rel-13a. The flow
reached GDS in 1 h 51 min, beside the CI run ci-24 during synthesis. While the router
ran, the clone was moved to commit 93a68f2, which changes only ``signoff/pending`` and the
run records, so that sign-off read the renewed mutants row; no stage key depends on those
files, and no stage was redone.

Flow
====

.. code-block:: text

   3_place: WNS 0.614 ns, TNS 0.000 ns, utilization 49.7% (cells and macros over the core)
   4_cts: WNS -1.180 ns, TNS -30.260 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt_before_repair: WNS -0.968 ns, TNS -23.985 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt: WNS -0.020 ns, TNS -0.035 ns, utilization 53.7% (cells and macros over the core)
   5_route_unrepaired: WNS 0.107 ns, TNS 0.000 ns, utilization 53.7% (cells and macros over the core)
   5_route_repaired: WNS 0.108 ns, TNS 0.000 ns, utilization 53.9% (cells and macros over the core)
   6_final: WNS 0.119 ns, TNS 0.000 ns, utilization 54.0% (cells and macros over the core)

Sign-off
========

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1836 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  drc          3 of 3 items passed, 3240 s
   SIGNOFF OPEN soissons_dla (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passes, timing, electrical rules, LVS, antennas, equivalence, IR, power,
the bench and the gate-level simulation among them. ``lock`` reads not applicable because a
clone has no lock folder beside it, as in earlier clean runs. The six mutant survivors are
those of ci-24 (``runs/rtl-17.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - rel-16a
     - rel-17
   * - setup at slow, func
     - +0.186 ns
     - +0.119 ns
   * - hold at slow, typical, fast
     - +0.201, +0.128, +0.080 ns
     - +0.184, +0.128, +0.085 ns (fast: ``host_tx_symbol[59]`` output)
   * - cells after synthesis (sign-off's count)
     - 40,684
     - 40,756
   * - placed cells
     - 63,799
     - 63,713
   * - standard-cell area, utilization
     - 1.439 mm2, 53.99%
     - 1.437 mm2, 53.95%
   * - power of the whole ``full_load`` run, typical
     - 66.73 mW
     - 66.49 mW
   * - static IR drop, VDD and VSS
     - 0.467%, 0.367%
     - 0.498%, 0.384%
   * - clock insertion at slow, skew
     - 2.469 to 2.925 ns, 0.456 ns
     - 2.361 to 2.834 ns, 0.473 ns
   * - clock-tree pins over 150 ps, slow, typical, fast
     - 49, 17, 15 (worst 340 ps at ``clock_pad_1415/A``)
     - 31, 6, 1 (worst 248 ps at ``clock_pad_1009/A``)

Project checks
==============

In the same ``make signoff``, the scan shift simulation passes through all 16 chains, the
reset X check passes, and each failing case fails as it must. ``make clock-check`` fails
on clock-pin slew at every corner and mode, with insertion and skew met (skew 0.473 ns at
slow, 0.330 ns at typical, 0.249 ns at fast). ``make power`` reads 105.02 mW at steady
full load (92.64 mW of standard cells), idle at 8.5% and partial load at 58.8% of the
full-load standard-cell power, and 66.31 mW for the whole ``full_load`` run against
sign-off's 66.49 mW. ``make design-report`` counts 98.18% gated flops (11,408 of 11,619),
and ``make macro-paths`` reads +0.914 ns setup and +2.179 ns hold at worst.

The BIST simulations of the final netlist ran beside sign-off at commit 93a68f2. Every
macro passed at typical, slow and fast, but each corner failed on one annotation message
of Icarus (``Could not insert intermodpath``) for the interconnect from ``tiehi_1046`` to
bit 31 of ``A_BM`` of ``u_fb_e2h_tc1.u_hi``; that tie also drives bit 31 of ``A_BIST_BM``.
A scratch case, not committed, showed the cause: where one net enters two input ports of one instance and
the SDF names the later-declared port first, Icarus cannot insert the second delay. The
failing case then failed on those messages as well. A tie cell's net is constant, so its
delay changes no waveform: commit 0fd30d0 leaves out the 7,378 interconnect entries that
start at a tie cell, and counts them in ``prepare.log`` with the other entries left out.
``make bist-sim`` and ``make bist-sim-bad`` were run again in rel-17's folder at that
commit: all 12 macros pass at typical, slow and fast (2,582 to 2,711 s each, limit
5,400 s), and the stuck bit fails macro 11 alone.
