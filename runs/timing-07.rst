=================================================
timing-07: extracted timing of the rel-07 layout
=================================================

We timed the routed database of run rel-07 (commit 7f50dd9) in each mode at each corner
with ``make timing-report``, as for timing-06: one OpenSTA session per mode and corner, the
flow's extraction read before the mode's SDC. Every worst setup and hold slack below equals
sign-off's own timing of the same layout, to three decimals.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst setup endpoint
   * - func
     - slow
     - +0.369
     - -0.017
     - ``u_emu_tx.marked[7]_reg/D``
   * - func
     - typical
     - +2.439
     - -0.060
     - ``u_emu_tx.u_framer.busy_reg/D``
   * - func
     - fast
     - +3.058
     - -0.084
     - ``u_emu_tx.u_framer.busy_reg/D``
   * - shift
     - slow
     - +2.059
     - -0.017
     - ``u_ring.u_protocol.fifo_entry[0][11]_reg/D`` from ``core_rst_n`` (8 ns bound)
   * - shift
     - typical
     - +4.157
     - -0.060
     - ``tap_tdo_en``
   * - shift
     - fast
     - +4.385
     - -0.084
     - ``tap_tdo_en``

The bist mode gives the func figures. Setup TNS is 0 everywhere. Hold misses at every corner
on the scan path from ``u_host_tx.stage_rb_addr[12]_reg`` to
``u_rb_host_tc1.u_bist.read_data[29]_reg/SCD`` (sign-off counts 4 endpoints at fast, 3 at
typical and 1 at slow).

Worst paths
===========

Setup, func at slow:

.. code-block:: text

   Startpoint: u_emu_tx.stage_valid[0]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_emu_tx.marked[7]_reg (rising edge-triggered flip-flop clocked by core_clk)
                               0.000    0.000   clock core_clk (rise edge)
                               2.649    2.649   clock network delay (propagated)
        5    0.091    0.579    0.712    3.361 ^ u_emu_tx.stage_valid[0]_reg/Q (sg13g2_sdfrbpq_1)
        ...
        1    0.003    0.086    0.080   10.209 v _33342_/Y (sg13g2_o21ai_1)
                                       10.209   data arrival time
                               8.695    8.695   clock core_clk (rise edge)
                               2.426   11.121   clock network delay (propagated)
                              -0.260   10.861   clock uncertainty
                               0.071   10.932   clock reconvergence pessimism
                              -0.354   10.578   library setup time
                                        0.369   slack (MET)

Hold, func at fast:

.. code-block:: text

   Startpoint: u_host_tx.stage_rb_addr[12]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_rb_host_tc1.u_bist.read_data[29]_reg (rising edge-triggered flip-flop clocked by core_clk)
                               0.000    0.000   clock core_clk (rise edge)
                               0.922    0.922   clock network delay (propagated)
        2    0.010    0.033    0.134    1.056 v u_host_tx.stage_rb_addr[12]_reg/Q (sg13g2_sdfrbpq_1)
                      0.033    0.001    1.057 v u_rb_host_tc1.u_bist.read_data[29]_reg/SCD (sg13g2_sdfrbpq_1)
                               1.221    1.221   clock network delay (propagated)
                               0.050    1.271   clock uncertainty
                              -0.033    1.237   clock reconvergence pessimism
                              -0.096    1.141   library hold time
                                       -0.084   slack (VIOLATED)

The launch flop's clock arrives 0.30 ns before the capture flop's at fast. Its branch runs
through ``clock_pad_1115``, whose net the antenna rounds routed again after the hold repair:
on the extraction that the repair read, the same flops arrived 0.30 ns later at slow (run
record route-07). A direct Q to SCD connection has no delay to absorb that.
