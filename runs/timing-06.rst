=================================================
timing-06: extracted timing of the rel-06 layout
=================================================

We timed the routed database of run rel-06 (commit 3dcf465) in each mode at each corner
with ``make timing-report``, which runs ``scripts/timing_report.tcl`` once per mode and
corner, each in a session of its own, and writes ``reports/timing/summary.txt``. Each
session reads the corner's views, the database and the flow's extraction (``6_final.spef``
at typical, and the copies scaled to 1.12 and 0.88 of the capacitance for slow and fast),
and then the mode's SDC. The parasitics come first because the port budgets count from the
mean clock arrival at the registers (run record timing-05). Every worst setup and hold
slack and its endpoint below equals sign-off's own timing of the same layout, to three
decimals.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
     - worst setup endpoint
   * - func
     - slow
     - +0.235
     - +0.198
     - ``u_emu_tx.u_word_fifo.head[76]_reg/D``
   * - func
     - typical
     - +2.763
     - +0.105
     - ``u_emu_tx.u_framer.busy_reg/D``
   * - func
     - fast
     - +3.271
     - +0.048
     - ``u_emu_tx.u_framer.busy_reg/D``
   * - shift
     - slow
     - +2.048
     - +0.198
     - ``u_ring.u_protocol.fifo_entry[0][11]_reg/D`` from ``core_rst_n`` (8 ns bound)
   * - shift
     - typical
     - +4.354
     - +0.105
     - ``tap_tdo_en``
   * - shift
     - fast
     - +4.514
     - +0.048
     - ``tap_tdo_en``

The bist mode sets the same clocks and case analysis as func, and every bist figure equals
the func one. No endpoint misses setup or hold in any mode or corner, and TNS is 0
everywhere. Hold is worst at every corner on one scan path inside the emulator-to-host frame
buffer, ``u_fb_e2h_tc0.wr_data_q[50]_reg`` to ``u_fb_e2h_tc0.u_bist_hi.capture_q2[0]_reg/SCD``.

Worst paths
===========

Setup, func at slow (bist the same):

.. code-block:: text

   Startpoint: u_emu_tx.stage_replay[0]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_emu_tx.u_word_fifo.head[76]_reg (rising edge-triggered flip-flop clocked by core_clk)
                               0.000    0.000   clock core_clk (rise edge)
                               3.064    3.064   clock network delay (propagated)
        6    0.073    0.466    0.637    3.701 ^ u_emu_tx.stage_replay[0]_reg/Q (sg13g2_sdfrbpq_1)
        5    0.049    0.659    0.737    4.439 ^ _33016_/Y (sg13g2_nor2b_1)
        ...
        2    0.048    0.645    0.605    9.909 ^ _33909_/Y (sg13g2_xnor2_1)
        1    0.023    0.166    0.451   10.360 ^ _37169_/X (sg13g2_mux2_1)
                                       10.362   data arrival time
                               8.695    8.695   clock core_clk (rise edge)
                               2.454   11.149   clock network delay (propagated)
                              -0.260   10.889   clock uncertainty
                               0.071   10.961   clock reconvergence pessimism
                              -0.364   10.596   library setup time
                                        0.235   slack (MET)

Hold, func at fast (shift and bist the same):

.. code-block:: text

   Startpoint: u_fb_e2h_tc0.wr_data_q[50]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_fb_e2h_tc0.u_bist_hi.capture_q2[0]_reg (rising edge-triggered flip-flop clocked by core_clk)
                               0.000    0.000   clock core_clk (rise edge)
                               1.130    1.130   clock network delay (propagated)
        2    0.009    0.031    0.132    1.262 v u_fb_e2h_tc0.wr_data_q[50]_reg/Q (sg13g2_sdfrbpq_1)
                      0.031    0.001    1.263 v u_fb_e2h_tc0.u_bist_hi.capture_q2[0]_reg/SCD (sg13g2_sdfrbpq_1)
                               1.302    1.302   clock network delay (propagated)
                               0.050    1.352   clock uncertainty
                              -0.043    1.310   clock reconvergence pessimism
                              -0.095    1.214   library hold time
                                        0.048   slack (MET)

The setup path's capture clock arrives 0.61 ns before its launch clock (2.454 against
3.064 ns), the skew of the tree that ``signoff/pending`` lists. It is met with 0.235 ns to
spare.
