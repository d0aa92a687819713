==================================================
timing-09: extracted timing of the rel-09 layout
==================================================

We timed the routed database of run rel-09 (commit 9243282) in each mode at each corner
with ``make timing-report``, as for timing-08: one OpenSTA session per mode and corner, the
flow's extraction read before the mode's SDC. The func figures equal sign-off's slack
check of the same layout (run rel-09), which passed all 60 of its items.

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
     - +0.312
     - +0.189
     - ``u_host_tx.u_scan_tc1.u_queue.head[9]_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[12]``
   * - func
     - typical
     - +2.478
     - +0.120
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[12]``
   * - func
     - fast
     - +3.083
     - +0.061
     - ``u_emu_tx.u_framer.busy_reg/D``
     - ``u_host_tx.u_framer.spare_symbol[7]_reg/SCD``
   * - shift
     - slow
     - +2.098
     - +0.189
     - ``u_ring.u_protocol.fifo_entry[0][11]_reg/D``
     - ``u_rb_emu_tc0.u_ram/A_DIN[12]``
   * - shift
     - typical
     - +4.139
     - +0.120
     - ``tap_tdo``
     - ``u_rb_emu_tc0.u_ram/A_DIN[12]``
   * - shift
     - fast
     - +4.373
     - +0.061
     - ``tap_tdo``
     - ``u_host_tx.u_framer.spare_symbol[7]_reg/SCD``

The bist mode gives the func figures. Setup and hold TNS are 0 everywhere, and no endpoint
misses.

Worst paths
===========

Setup, func at slow (the middle of the path left out):

.. code-block:: text

   Startpoint: u_host_tx.marked[0]_reg
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_host_tx.u_scan_tc1.u_queue.head[9]_reg
                               0.000    0.000   clock core_clk (rise edge)
                               2.724    2.724   clock network delay (propagated)
                      0.050    0.000    2.724 ^ u_host_tx.marked[0]_reg/CLK (sg13g2_sdfrbpq_1)
        5    0.023    0.141    0.425    3.149 v u_host_tx.marked[0]_reg/Q (sg13g2_sdfrbpq_1)
        ...
        1    0.057    0.758    0.642   10.166 ^ _44674_/Y (sg13g2_a21oi_1)
                      0.758    0.010   10.176 ^ u_host_tx.u_scan_tc1.u_queue.head[9]_reg/D (sg13g2_sdfrbpq_1)
                                       10.176   data arrival time

                               8.695    8.695   clock core_clk (rise edge)
                               2.530   11.225   clock network delay (propagated)
                              -0.260   10.965   clock uncertainty
                               0.047   11.012   clock reconvergence pessimism
                              -0.524   10.488   library setup time
                                        0.312   slack (MET)

The launch flop's clock arrives 0.19 ns after the capture flop's. The path runs from the
host transmitter's marked flags through the scan queue's head update.

Hold, func at fast:

.. code-block:: text

   Startpoint: u_pms.done_q[0]_reg
   Endpoint: u_host_tx.u_framer.spare_symbol[7]_reg
                               1.014    1.014   clock network delay (propagated)
                      0.011    0.000    1.014 ^ u_pms.done_q[0]_reg/CLK (sg13g2_sdfrbpq_1)
        2    0.031    0.074    0.167    1.181 v u_pms.done_q[0]_reg/Q (sg13g2_sdfrbpq_1)
                      0.074    0.002    1.183 v u_host_tx.u_framer.spare_symbol[7]_reg/SCD (sg13g2_sdfrbpq_1)
                                        1.183   data arrival time

                               1.215    1.215   clock network delay (propagated)
                               0.050    1.265   clock uncertainty
                              -0.039    1.226   clock reconvergence pessimism
                              -0.103    1.123   library hold time
                                        0.061   slack (MET)
