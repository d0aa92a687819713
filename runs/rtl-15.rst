=====================================================
rtl-15: the mended link, ring and power-mode RTL
=====================================================

Eight defects of the RTL broke rules of the interface specification on legal input: ring
responses that carried fields of the next request, one control frame per insertion point,
a TC0 frame fetched ahead of waiting TC1 frames, never-sent frames inside a replay, no
data frame at a replay timeout of 6 or less, a long frame with a bad CRC counted as a CRC
error, a power-mode done taken before the request rose, and a relay raised towards a
hibernated side. Each mend has a bench case that fails on the RTL of commit aed2b93 (the
commit messages give the failing lines). The bench passes 17 of 17 items on the merged
RTL before the order check of the credits run (see below), and the two bench figures did
not move.

.. list-table::
   :header-rows: 1

   * - figure
     - aed2b93
     - mended RTL
   * - ``frame_cycles`` (sustained run)
     - 36.97
     - 36.97
   * - ``ack_latency_cycles``
     - 6
     - 6
   * - cells after synthesis (flow's ``synth_stat.txt``)
     - 
     - 40,696

The mended RTL was taken through the flow to global route twice at this session's commits,
from clean clones and empty build folders. Neither run was routed in detail, so clock
slew, skew, insertion and every sign-off figure of the mended RTL are still unmeasured.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - placement, core_clk
     - global route before repair
     - global route after repair
     - overflow
     - utilization
   * - probe-15a (4 threads)
     - ring, receiver and power-mode mends only
     - +0.54 ns
     - -1.020 ns
     - -0.024 ns, TNS -0.028 ns
     - 0
     - 53.3%
   * - probe-15b (8 threads, 24 min 50 s)
     - all eight mends
     - +0.26 ns
     - -1.461 ns
     - +0.016 ns, TNS 0, hold +0.03 ns
     - 0
     - 53.7%

.. code-block:: text

   5_1_grt_before_repair: WNS -1.461 ns, TNS -52.049 ns, utilization 53.6% (cells and macros over the core)
   5_1_grt: WNS 0.016 ns, TNS 0.000 ns, utilization 53.7% (cells and macros over the core)
   Total          3601409        696581           19.34%             0 /  0 /  0

Earlier clean runs read -0.02 to -0.13 ns at the same point and met setup once extracted,
so the mends leave the timing where it was. The worst path after repair starts at
``emu_tx_ready`` and ends in the emulator framer's output buffer, as before.
