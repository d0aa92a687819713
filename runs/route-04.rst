==================================================
route-04: a third repair round, on the extraction
==================================================

Starting point was route-03 (commit 6514828): after two repair rounds the extraction read
setup -0.166 ns at the slow corner, and sign-off's electrical check found 22 pins over their
slew limit and 37 over their capacitance limit. The third round (``make eco3``,
``flow/soissons_dla/eco_resize.tcl``, stage ``5_4_eco``) starts from the extraction of
round 2, in which the port buffers and the other cells of round 2 have their own wires.

Why repair_design left the misses
=================================

``repair_design`` times every net it works on by wire load (EST-0027: no estimated
parasitics). On the extraction of round 2 it reported 35 slew and 140 capacitance
violations, repaired 165 nets and reported none left, while the timer, reading the extraction,
still showed the same macro data pins over their limit. Two cases make up most of the misses:

- A macro data pin whose wire goes round the macro's end. ``u_rb_host_tc0.u_ram/A_DIN[30]``
  is driven by an ``sg13g2_buf_2`` 265 um above the pin, and its wire reads 0.27 pF: 1.24 ns of
  slew against the macro's 0.595 ns. The placement estimate reads a fraction of that wire.
- A flop or an ``sg13g2_buf_1`` driving a long wire: the BIST read-data registers (up to
  0.37 pF against 0.30) and the port input buffers of round 2 (``input22356``, 0.48 pF).

The round therefore repairs the electrical rules on the extraction first
(``repair_extracted_electrical`` in ``flow/lib/eco_route.tcl``): for each net that the timer's
violator report names, a buffer driver takes the next size (``buf_8``, then ``buf_16``), and
any other driver gets an ``sg13g2_buf_8`` beside it that drives the old net, so that the
timer reads the new driver against the extracted wire. The report is parsed line by line and
the stage fails on a line it does not know. ``repair_design`` follows for what is left.

Setup is repaired by sizes and pin swaps first, so that a repaired path keeps the wires it was
timed with, and then by the stock moves for what is left.

Two tries
=========

.. list-table::
   :header-rows: 1

   * - try
     - margin in the repair
     - repaired view
     - after routing again
   * - 3a
     - none on the extraction; setup 0.15 ns (sizes) and 0.1 ns, hold 0.03 ns
     - WNS +0.102 ns, 47 nets repaired on the extraction, 0 electrical misses
     - WNS -0.220 ns, hold -0.03 ns, 9 slew and 10 capacitance pins over
   * - 3b
     - slow corner's capacitance read 15% high; hold 0.08 ns
     - WNS -0.892 ns before (the 15% moves the clock arrivals too), +0.014 ns after; 138 nets repaired on the extraction, 60 cells upsized, 445 hold buffers
     - not reached: stopped in the second antenna round

In try 3a every miss that the extraction showed was repaired, and new ones came with the next
route: every signal net is routed again from its guides in each round (route-03 gives the
reason), so a net's capacitance moves by 10% and more from one round to the next (the word
FIFO's ``_42970_`` from 0.203 to 0.226 pF) and a path's slack by up to 0.3 ns. Try 3b repairs
against a slow corner whose capacitance reads 15% above the extraction
(``read_extracted_margin``), and with 0.08 ns of hold margin. The 15% also moves the clock
arrivals, so the repair view read -0.892 ns before repair against -0.166 ns extracted.

Try 3b routed cleanly once (0 violations after 31 iterations), but the 68 diodes of the first
antenna round then took the router 67 minutes and left one short on Metal5 between a tie net
(``tiehi_300_net20499``) and ``net21817``, and the second antenna round found 5 nets more. It
was stopped there, so its routed timing was not measured. The 445 hold buffers come from the
larger hold margin, almost all on paths that had 0.03 to 0.08 ns.

Neither try is in the chain to GDS: 3a traded the capacitance misses for worse setup and a hold
miss, and 3b did not finish. ``make eco3`` builds try 3b's stage from the round-2 database,
and ``make gds`` still takes round 2. What the tries show is that a repair round whose every
net is routed again cannot aim at a figure closer than the rerouting moves it; the misses
that remain need the port buffers at placement and the shallower tree, before the first
detailed route.

The same layout from an empty build folder
==========================================

A clean clone of commit 0069875 with an empty build folder (run clean-04: ``env -i`` with
PATH, PDK_ROOT, FLOW_HOME, PYTHON_EXE and an empty HOME; ``make route``, then ``make eco2``
and ``make gds``, all at 8 threads) rebuilt every stage that this layout comes from. Each
database is byte-identical to the one kept in the project's build folder: ``1_synth.v``,
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
``5_2_eco.odb``, ``5_3_eco.odb``, ``6_final.odb`` and ``6_final.def``. ``6_final.spef``
differs only in its ``*DATE`` line, and ``6_final.gds`` only in the dates of its library and
structure headers (every other record equal, compared record by record). Synthesis to global
route took 21 minutes, the first detailed route 56, the two repair rounds 121 and the final
stage 5, with a second run of 8 threads beside it most of the time.

Sign-off
========

``signoff run signoff/soissons_dla.toml -j 8 --record`` on commit d0ae0b6 (run full-04, 47
minutes, DRC the last to end), with the targets that ``make signoff`` runs after it started beside
it on the same layout:

.. code-block:: text

   PASS  lock design size structure antenna crossings grid equiv bench placement parasitics
         corners coverage power exceptions constrained clocks sdc routing macros gatesim ir
         lvs rtl drc goals
   OPEN  electrical  slew/func/slow 22 pins over, worst u_rb_emu_tc1.u_ram/A_DIN[27] 1.285 ns
                     (at most 0.5952); capacitance/func/slow 37 pins over, worst input22356/X
                     478.3 fF; typical 6 and 12 pins, fast 3 and 3
   OPEN  slack       setup/func/slow -0.16568 ns, 22 of 25503 endpoints (bist the same)
   OPEN  mutants     23 of 30 caught
   SIGNOFF OPEN soissons_dla (not signed off): 26 passed; open: mutants, slack, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv`` with the figures of full-02, unchanged. The project's
checks: scan shift, reset X, floorplan, design report (52.59%, 93.71% gated), macro paths
(+1.079 ns setup, +2.112 ns hold), BIST on the final netlist at typical, slow and fast, and the
IR maps (0.489% VDD, 0.389% VSS) pass, and each ``-bad`` case fails for its own reason. The
clock check fails at slow in every mode (2.778 to 3.496 ns, skew 0.717 ns, 87 pins over
150 ps) and passes at typical and fast; the power check fails on the shares (idle 23.32 mW,
25.6%, and partial load 62.99 mW, 69.1%, of 91.18 mW; idle macros 0.0%). Every figure is
that of full-03, as the layout is the same.

