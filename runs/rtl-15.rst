=====================================================
rtl-15: the mended link, ring and power-mode RTL
=====================================================

Eight defects of the RTL broke rules of the interface specification on legal input: ring
responses that carried fields of the next request, one control frame per insertion point,
a TC0 frame fetched ahead of waiting TC1 frames, never-sent frames inside a replay, no
data frame at a replay timeout of 6 or less, a long frame with a bad CRC counted as a CRC
error, a power-mode done taken before the request rose, and a relay raised towards a
hibernated side. Each mend has a bench case, and run on the RTL of commit aed2b93 every
case fails but the class order of the credits run. That check allows a TC0 frame that
starts among the first eight after the waiting TC1 frame was accepted, since the
transmitter may have taken it into its prefetch before, and the frame that went ahead on
aed2b93 lies within that allowance. The bench passes 17 of 17 items on the merged RTL
(commit 900ea54), and the two bench figures did not move.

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

``make ci`` on a clean clone of commit 900ea54 (run ci-21) ended with rc 2 after
15 min 26 s. The bench and coverage passed and the control draw of mutants caught 15 of
20, but the draw over all modules caught 24 of 30 against a bar of 26:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 924 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)

The mends brought new expressions into the draw, and two of the six survivors lie in the
new receiver and scan logic. The miss stands in ``signoff/pending`` with the case that
each survivor wants, and run ci-22 repeats the landing checks with that row.

