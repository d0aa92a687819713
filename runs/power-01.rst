===========================================================
power-01: power, gating and utilization of the routed block
===========================================================

This run is the first measurement of the power targets on a routed netlist. It was made on
the routed database of commit bcd64b5 (a snapshot of ``6_final.odb`` and its ``6_final.spef``)
with ``make power``, ``make design-report`` and ``make ir-map``, pointed at that snapshot and
at sign-off run full-01 on the same database. All figures below are what was run.

How it was measured
===================

The final netlist is written from the database without fill and antenna cells and simulated
with Verilator, using cell models made from the typical Liberty, the kit's clock gate model
in ``tb/sg13g2_slgcp_1.sv`` and the kit's SRAM models. ``scan_en``, ``scan_in`` and
``test_mode`` are held at 0 by the testbench. Each bench run is first simulated whole and must
reach ``BENCH PASS``. It is then run again with a VCD of the netlist's nets over its window.
OpenSTA reads the database, ``constraints/func.sdc`` (with ``clock_tree_built`` set), the
extracted parasitics and the VCD, with propagated clocks, at ``typ_1p20V_25C``, the corner
that sign-off's power check uses. Macro power is the sum over the 12 SRAM instances. Every
other cell counts as a standard cell.

The window is 20 to 24 us in each run. Reset ends at 0.4 us, the links are up at about
0.5 us, the counters are cleared over the ring until 10.4 us and traffic is steady from
about 12 us to 44 us (full load) and 42 us (partial load). The full-load window contains one
of the bench's injected NACs or bad CRCs, which come every 480 cycles.

Results
=======

.. code-block:: text

   run                window_us  total_mW  cells_mW macros_mW  annotated toggling  time_s
   full_load       20.00-24.00    104.595    92.219    12.377      99.5%     5518      49
   partial_load    20.00-24.00     71.352    63.961     7.391      99.5%     2754      39
   idle            20.00-24.00     24.099    24.095     0.004      99.5%        0      38
   full_load_run    0.00-58.42     71.797    66.531     5.266      99.5%     7128      57
   full_load_run 71.80 mW against sign-off's 71.98 mW (report.json): -0.3%
   FAIL idle cells            26.1% of full load (at most 15%)
   FAIL partial-load cells    69.4% of full load (at most 60%)
   PASS idle macros            0.0% of full load (at most 5%)

   core 2850.2 x 1901.3 um, 5419275 um2
   standard cells 55687, 1357467 um2; macros 12, 1805611 um2
   utilization 58.37% (target 53.0%, within 1.0 points)
     core_clk    11277 flops,  10643 behind a clock gate,    634 not
     ring_clk      168 flops,    120 behind a clock gate,     48 not
     tap_tck        82 flops,     39 behind a clock gate,     43 not
   gated flops 10802 of 11527, 93.71% (at least 90.0%)

   VDD: worst drop 10.60 mV (0.884% of 1.20 V) at (872.9, 683.7) um
   VSS: worst drop 7.45 mV (0.620% of 1.20 V) at (2096.4, 1035.3) um

========================================  ==============  ==========  ========
target                                    specification   measured    verdict
========================================  ==============  ==========  ========
idle standard-cell power                  15% of full     26.1%       miss
partial-load standard-cell power          60% of full     69.4%       miss
idle macro power                          5% of full      0.03%       met
flops behind clock gates                  90%             93.7%       met
utilization, cells and macros over core   53%, 1 point    58.4%       miss
static IR drop (sign-off, full-01)        1.6% per rail   0.88% VDD   met
========================================  ==============  ==========  ========

A flop counts as gated when its clock pin is reached from a port through buffers and
inverters with an ``sg13g2_slgcp_1`` on the way. The ``ring_clk`` and ``tap_tck`` flops are in
the count, and they are gated only where such a gate drives them. Macros are not counted.

The IR maps are ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``, drawn from full-01's
``ir/*.voltage.csv``. The worst VDD drop is on the clock buffer row along the middle macro
pair.

Comparison with sign-off
========================

Sign-off's power check gives 71.98 mW for ``test=full_load`` on the same database. Its
activity covers the whole run (0 to 58.42 us), with reset, link start-up, the counter
clearing, the drain and the counter read-back, so only about 55% of it carries traffic. Our
full-load window is steady traffic only, and reads 104.6 mW (+45%). Measured over the whole
run, as sign-off does, our flow gives 71.80 mW (-0.3%), with macro power 5.27 against 5.29 mW
and switching 20.00 against 20.02 mW. The remaining 0.2 mW was not traced. Sign-off extracts the parasitics again and
sets its own port loads, where we read the flow's SPEF and the SDC.

What was left open
==================

In the idle window no flop changes state: the acknowledgment and replay timers only count
while something is pending, so idle power is the clock tree down to the gates, the 725
ungated flops and leakage. Of the idle 24.1 mW, 18.5 mW is internal power. The idle and
partial-load misses are both this fixed clock tree power (about 24 mW) set against a
92 mW full load.

The build of the netlist simulation takes about 4.5 minutes once. Each run then takes 5 to
35 s, and each power session about 40 to 60 s, all four in parallel.
