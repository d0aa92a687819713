===================================================
timing-05: extracted timing of the full-04 layout
===================================================

We timed the routed database that sign-off run full-04 judged, in each of the three modes at
each of the three corners, to give chip integration the worst paths and the margin that each
mode has. Every figure below comes from a copy of that layout's ``6_final.odb`` with the
flow's extraction (``6_final.spef`` at typical, and the copies scaled to 1.12 and 0.88 of the
capacitance for slow and fast), read with the committed constraints of commit 3580e04.

How it was run
==============

One OpenROAD session per mode and corner, nine in all, two at a time with two threads each,
from the project root:

.. code-block:: tcl

   source flow/soissons_dla/setup.tcl
   source flow/lib/session.tcl
   read_views $corner                      ;# LEFs and the corner's Liberty, cells and macros
   read_db 6_final.odb
   read_spef 6_final_$corner.spef          ;# 6_final.spef at typical
   set ::clock_tree_built 1
   read_checked_sdc constraints/$mode.sdc
   set_propagated_clock [all_clocks]
   report_checks -path_delay max -format full -digits 3
   report_checks -path_delay min -format full -digits 3

The parasitics are read before the SDC on purpose. The port budgets count from the mean clock
arrival at the registers, and the SDC picks the register that stands for that mean when it is
read, so the latencies must be extracted by then. In that order the sessions give sign-off's
figures to the last digit (setup -0.16568 ns, hold +0.015722 ns in ``runs/signoff.csv``).
A first set of sessions read the SDC first, as the final stage and the macro path check do,
and moved the port paths:

.. list-table::
   :header-rows: 1

   * - figure
     - SDC before parasitics
     - parasitics before SDC
   * - hold at fast, func
     - -0.028 ns at ``emu_tx_symbol[3]``, TNS -0.396 ns
     - +0.016 ns
   * - setup at typical, func
     - +2.073 ns
     - +2.150 ns
   * - setup at fast, func
     - +2.908 ns
     - +3.032 ns
   * - setup at slow, func
     - -0.166 ns
     - -0.166 ns

Register-to-register paths are the same either way. Only the paths to and from ports move.

Results
=======

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - worst setup endpoint
   * - func
     - slow
     - -0.166
     - -1.573
     - +0.080
     - ``u_host_tx.u_word_fifo.storage[7][71]_reg/D``
   * - func
     - typical
     - +2.150
     - 0
     - +0.033
     - ``u_host_tx.stage_replay[1]_reg/SCD`` from ``scan_in[7]``
   * - func
     - fast
     - +3.032
     - 0
     - +0.016
     - ``u_pms.ind_mode_q[9]_reg/D`` from ``emu_pm_ind_mode[1]``
   * - shift
     - slow
     - +1.986
     - 0
     - +0.080
     - ``u_ring.u_protocol.fifo_entry[0][10]_reg/D`` from ``core_rst_n`` (8 ns bound)
   * - shift
     - typical
     - +4.117
     - 0
     - +0.033
     - ``tap_tdo_en``
   * - shift
     - fast
     - +4.368
     - 0
     - +0.016
     - ``tap_tdo_en``

The bist mode sets the same clocks and case analysis as func, and every bist figure equals
the func one. Hold is worst on scan paths in every mode: ``u_host_act0.credit_avail[7]_reg`` to
``u_host_rx.expected_fsn[1]_reg/SCD`` at slow and typical, and
``u_emu_rx.skid_data[17]_reg`` to ``u_host_rx.fb_wr_data[3]_reg/SCD`` at fast. At fast, 67
endpoints hold with less than +0.05 ns. At slow, 48 endpoints set up with less than +0.1 ns
and 22 miss: 19 in the transmitters' word FIFOs (12 in ``u_host_tx``, 7 in ``u_emu_tx``,
-0.166 to -0.009 ns) and three clock gate enables (``u_clkrst.u_gate_emu_rx.u_gate/GATE``
-0.061 ns, ``_52555_/GATE`` -0.046 ns, ``_52559_/GATE`` -0.002 ns).

Worst paths
===========

Setup, func at slow (bist the same), the one mode and corner that misses:

.. code-block:: text

   Startpoint: u_host_tx.stage_tc[0]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_host_tx.u_word_fifo.storage[7][71]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
      0.000    0.000   clock core_clk (rise edge)
      2.981    2.981   clock network delay (propagated)
      0.369    3.351 v u_host_tx.stage_tc[0]_reg/Q (sg13g2_sdfrbpq_1)
      0.466    3.972 v place15294/X (sg13g2_buf_1)
      ...
      0.960    6.514 v _43128_/Y (sg13g2_nand2_2)
      1.358    7.872 ^ _43132_/Y (sg13g2_a22oi_1)
      ...
      0.694   10.601 ^ _43368_/Y (sg13g2_xnor2_1)
      0.415   11.016 ^ place12370/X (sg13g2_buf_1)
              11.019   data arrival time
      8.695    8.695   clock core_clk (rise edge)
      2.678   11.373   clock network delay (propagated)
     -0.260   11.113   clock uncertainty
      0.128   11.241   clock reconvergence pessimism
     -0.388   10.853   library setup time
              -0.166   slack (VIOLATED)

The capture clock arrives 0.303 ns before the launch clock, and the path needs 8.04 ns of
logic and wire.

Hold, func at fast (shift and bist the same):

.. code-block:: text

   Startpoint: u_emu_rx.skid_data[17]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_host_rx.fb_wr_data[3]_reg (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
      1.165    1.165   clock network delay (propagated)
      0.135    1.300 v u_emu_rx.skid_data[17]_reg/Q (sg13g2_sdfrbpq_1)
      0.001    1.301 v u_host_rx.fb_wr_data[3]_reg/SCD (sg13g2_sdfrbpq_1)
      1.362    1.362   clock network delay (propagated)
      0.050    1.412   clock uncertainty
     -0.030    1.382   clock reconvergence pessimism
     -0.097    1.285   library hold time
               0.016   slack (MET)

Setup, shift at slow. In test mode the resets come straight from their pins, and
``core_rst_n`` reaches the ring's buffer through the ring protocol's input logic:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_ring.u_protocol.fifo_entry[0][10]_reg (rising edge-triggered flip-flop clocked by ring_clk)
   Path Group: path delay
      0.097    0.097 ^ core_rst_n (in)
      0.199    0.296 ^ wire12200/X (sg13g2_buf_8)
      ...
      0.269    5.660 v _27298_/X (sg13g2_mux2_1)
               5.661   data arrival time
      8.000    8.000   max_delay
     -0.353    7.647   library setup time
               1.986   slack (MET)

The worst clocked path in shift is ``scan_in[7]`` to ``u_host_tx.stage_replay[1]_reg/SCD``
at +18.902 ns at slow, of which the port's ``sg13g2_buf_1`` and the hold buffer behind it
take 3.98 ns.

Port paths
==========

Worst slack on the paths from and to each group of ports, beyond the external delays of the
constraints:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - setup at slow (ns)
     - hold at fast (ns)
   * - ``host_*`` inputs
     - func
     - +1.558 (``host_pm_ind_mode[4]``)
     - +0.096 (``host_tx_ready``)
   * - ``host_*`` outputs
     - func
     - +3.183 (``host_pm_req_valid``)
     - +0.129 (``host_tx_symbol[20]``)
   * - ``emu_*`` inputs
     - func
     - +1.334 (``emu_pm_ind_mode[1]``)
     - +0.109 (``emu_tx_ready``)
   * - ``emu_*`` outputs
     - func
     - +2.110 (``emu_pm_req_mode[3]``)
     - +0.084 (``emu_tx_symbol[3]``)
   * - ``ring_in_*``
     - func
     - +20.490
     - +0.217
   * - ``ring_out_*``
     - func
     - +20.991
     - +0.157
   * - ``tap_tms``, ``tap_tdi``
     - func
     - +52.710
     - +0.207
   * - ``tap_tdo``, ``tap_tdo_en``
     - func
     - +3.695
     - +50.241
   * - reset pins (8 ns bound)
     - func, shift
     - +7.441, +1.986
     - not checked
   * - ``ring_node_id`` (8 ns bound)
     - func
     - +6.687
     - not checked
   * - ``scan_in[14:0]``
     - shift
     - +18.902
     - +0.195
   * - ``scan_out[14:0]``
     - shift
     - +21.253
     - +0.297
   * - ``scan_in[15]``
     - shift
     - +20.342
     - +0.351
   * - ``scan_out[15]``
     - shift
     - +20.793
     - +0.262

Not checked
===========

* The slow and fast parasitics are the typical extraction scaled, not extractions of their
  own. Sign-off extracts again, and its worst setup and hold agree with these.
* The fast corner pairs the cells' 1.32 V, -40 C Liberty with the macros' 1.32 V, -55 C one,
  the only fast view of the SRAMs in the kit.
* Slew, capacitance and fanout were not reported here. They are open in sign-off (full-04).
* No mode covers scan capture (``test_mode`` high, ``scan_en`` low), and ``scan_en`` and
  ``test_mode`` are held by case analysis in every mode, so their own transitions are not timed.
