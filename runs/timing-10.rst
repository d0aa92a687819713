================================================
timing-10: extracted timing of the rel-10 layout
================================================

We timed the routed database of run rel-10 (commit 6836a98) in each mode at each corner
with ``make timing-report``, as for timing-09: one OpenSTA session per mode and corner, the
flow's extraction read before the mode's SDC. The func figures equal sign-off's slack check
of the same layout (run rel-10), which passed all 60 of its items.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst setup endpoint
     - worst hold endpoint
   * - func
     - slow
     - +0.064
     - +0.218
     - ``u_emu_tx.marked[7]_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[48]``
   * - func
     - typical
     - +2.450
     - +0.130
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``
   * - func
     - fast
     - +3.065
     - +0.046
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``
   * - shift
     - slow
     - +2.148
     - +0.218
     - ``u_ring.u_protocol.fifo_entry[0][11]_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[48]``
   * - shift
     - typical
     - +4.336
     - +0.130
     - ``tap_tdo_en``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``
   * - shift
     - fast
     - +4.504
     - +0.046
     - ``tap_tdo_en``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``
   * - bist
     - slow
     - +0.064
     - +0.218
     - ``u_emu_tx.marked[7]_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[48]``
   * - bist
     - typical
     - +2.450
     - +0.130
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``
   * - bist
     - fast
     - +3.065
     - +0.046
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_fb_e2h_tc0.boundary[286]_reg/SCD``

TNS is zero everywhere. Against rel-09 the setup margin at slow fell from +0.312 ns to
+0.064 ns, and hold at fast from +0.061 ns to +0.046 ns.

Worst paths
===========

Setup, func at slow (the middle of the path left out):

.. code-block:: text

   Startpoint: u_emu_tx.stage_tc[0]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_emu_tx.marked[7]_reg
                               0.000    0.000   clock core_clk (rise edge)
                               2.766    2.766   clock network delay (propagated)
                      0.029    0.000    2.766 ^ u_emu_tx.stage_tc[0]_reg/CLK (sg13g2_sdfrbpq_1)
        6    0.088    0.564    0.706    3.471 ^ u_emu_tx.stage_tc[0]_reg/Q (sg13g2_sdfrbpq_1)
        1    0.033    0.524    0.675    4.146 v _32872_/Y (sg13g2_nand3b_1)
        ...
        1    0.003    0.087    0.080   10.390 v _33342_/Y (sg13g2_o21ai_1)
                      0.087    0.000   10.390 v u_emu_tx.marked[7]_reg/D (sg13g2_sdfrbpq_1)
                                       10.390   data arrival time

                               8.695    8.695   clock core_clk (rise edge)
                               2.304   10.999   clock network delay (propagated)
                              -0.260   10.739   clock uncertainty
                               0.068   10.807   clock reconvergence pessimism
                              -0.353   10.454   library setup time
                                        0.064   slack (MET)

The launch flop's clock arrives 0.46 ns after the capture flop's, and the launch flop, the
smallest scan flop, drives 88 fF with 0.56 ns of slew. The path runs from the emulator
transmitter's stage flag through the frame scheduler to the marked flags.

Hold, func at fast:

.. code-block:: text

   Startpoint: u_host_tx.u_scan_tc0.unscanned[5]_reg
   Endpoint: u_fb_e2h_tc0.boundary[286]_reg
                               1.006    1.006   clock network delay (propagated)
                      0.016    0.000    1.006 ^ u_host_tx.u_scan_tc0.unscanned[5]_reg/CLK (sg13g2_sdfrbpq_1)
        6    0.028    0.067    0.164    1.170 v u_host_tx.u_scan_tc0.unscanned[5]_reg/Q (sg13g2_sdfrbpq_1)
                      0.067    0.002    1.172 v u_fb_e2h_tc0.boundary[286]_reg/SCD (sg13g2_sdfrbpq_1)
                                        1.172   data arrival time

                               1.200    1.200   clock network delay (propagated)
                               0.050    1.250   clock uncertainty
                              -0.020    1.229   clock reconvergence pessimism
                              -0.103    1.126   library hold time
                                        0.046   slack (MET)

This is the scan connection between two chain flops that sit side by side, checked at the
capture flop's scan data input in every mode.
