==========================
Soissons-DLA design review
==========================

The implementation plan of Soissons-DLA was checked against its requirements by
working concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own hazards.
Each fault below was shown with a failing case and is fixed in the plan. The last
column names the bench run or check that covers it.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a finished BIST run both ends of the start toggle are 1. A core reset alone clears the core end, and after release the core takes the TAP's 1 for a new start and overwrites the frame and replay buffers in live traffic. A ring reset alone after a finished access makes the core carry out the held command again.
     - serious
     - Either domain's reset clears both ends of each handshake, synchronized into the other domain. MBIST runs only while the synchronized run level is high and starts only after the core has seen it low.
     - ``resets``, ``mbist``
   * - R2
     - In BIST the functional units are idle, so their root gates keep the macro clocks off and the macros, which take ``*_BIST_CLK`` while ``BIST_EN`` is high, get no clock. All 12 fail. A separate ungated BIST clock would time ``DOUT`` from a branch that does not launch it.
     - serious
     - ``*_BIST_CLK`` shares the gated net of ``*_CLK``, and ``bist_active`` is ORed into that gate's enable.
     - ``mbist`` on RTL and on the final netlist, ``bist`` mode timing of the read compare
   * - R3
     - Storing a frame as 37 words in the single-port replay buffer needs 148 writes in 147 cycles per four frames, and an AFC inserted with COF costs 4 symbols. Either way a frame takes (4 x 147 + 4) / 16 = 37.00 cycles, with nothing left for a bubble at a class switch.
     - serious
     - The replay buffer keeps the 36 payload words and a descriptor per frame. While streaming, an AFC waits for a frame boundary and preempts only when urgent. Class and replay switches cost no cycle.
     - ``sustained``, 36.94 cycles or less with both directions at full rate, both classes and AFCs flowing
   * - R4
     - A frame buffer is exactly 128 credits, so a header word per frame overflows it (14 maximum frames and one 64-byte frame are 128 credits but 527 words), and 128 one-credit frames need 128 boundaries. Stored with their control flags, words are 68 bits wide against the macro's 64, so a replayed EOF would go out as data.
     - serious
     - A 128-entry boundary store in flops per frame buffer, one entry per slot, and a descriptor table per replay buffer. Control symbols are rebuilt and never stored.
     - ``credits`` (128 one-credit frames held with the transmitter stalled, then drained in order), ``errors`` (replays of frames ending in every lane, with EOF_EVEN and EOF_ODD)
   * - R5
     - With the receiver's gate open only while a frame arrives, an isolated frame leaves its CRC and verdict stages unclocked. No AFC is sent and the last word stays in the cross-die registers.
     - moderate
     - Each pipeline stage's gate is enabled by the valid bit of the stage before it, so the pipeline always drains. The transmitter's enable was widened later (S1).
     - ``ack_latency``, one isolated frame per side and class, AFC within 8 cycles and the frame delivered at the far side
   * - R6
     - Only the core reset synchronizer was bypassed in test mode. A 0 shifting through the ring reset synchronizer on chain 15 resets all ring-clock flops during shift.
     - moderate
     - Every reset synchronizer follows its pin in test mode.
     - ``make scan-sim`` (``scripts/scan_shift_sim.sh``) in ``make signoff``, 0011 and then random patterns through all 16 chains of the placed netlist in test mode, failing case ``make scan-sim-bad``; bench ``resets`` (each reset alone in test mode)
   * - R7
     - Chain 15 holds about 100 ring-clock flops against several hundred per core chain, so it cannot be balanced within 5%.
     - moderate
     - Chains 0 to 14 are balanced within 5%, and chain 15 may be shorter.
     - ``make check-floorplan`` (``scripts/check_floorplan.tcl``, item ``chains``) in ``make ci``, failing case ``make check-chains-bad``
   * - R8
     - ``sg13g2_slgcp_1`` is the only gate size. A root gate into eight register gates into eight flops takes 0.86 ns at the slow corner against the 0.8 ns first budgeted, and eight flops on a register gate give 161 ps of clock-pin slew at typical against 150 ps.
     - moderate
     - Slow-corner budget of 0.75 ns trunk, 0.75 ns upper tree and 1.3 ns gates and leaves, a buffer after each root gate and at most six flops per register gate.
     - ``make clock-check`` (``scripts/clock_report.tcl``) in ``make signoff``, insertion delay, skew and slew over all sinks at the slow, typical and fast corners of the routed database, failing case ``make clock-check-bad``; the tree after CTS alone is not checked
   * - R9
     - The grid was sized for 70 mW, but the typical Liberty energies put the macros at about 54 mW and the block at 80 to 90 mW at full load.
     - moderate
     - The grid is sized for 100 mW (83 mA per rail, 14 mA per tap).
     - sign-off ``ir`` check with the ``full_load`` activity and the six taps per rail as sources (``[power]`` in the sign-off configuration), and the IR map from ``make ir-map``
   * - R10
     - Soft blockages over the whole channel pushed the capture registers out of it. Up to 680 um of wire from the farthest ``DOUT`` bit exceeds the pin's 0.064 pF limit, and the buffer that repair adds leaves 0.55 to 0.8 ns for skew against 0.6 ns.
     - moderate
     - Capture, write stage and BIST registers are placed along each pin row by script before global placement, and only the rest of the channel is blocked.
     - the floorplan stage (``flow/soissons_dla/floorplan.tcl``) places these registers in each macro's pin-row band and stops if one does not fit; placed timing at the slow corner in ``make signoff-early``. ``make check-floorplan`` (item ``capture-registers``) in ``make ci`` requires every register that takes a ``DOUT`` bit, directly or through buffers, to lie within 300 um of its pin, measured along x and y on the placed database, failing case ``make check-floorplan-bad``. The pin's 0.064 pF less the register's 2.6 fF leave 317 um of wire at the kit's 0.173 fF/um raised 12% for the slow corner, and 300 um keeps about 5% of that for detours. ``make macro-paths`` (``scripts/macro_paths.tcl``) in ``make signoff`` puts each macro's read paths in a group of their own and fails on a group without paths or with negative setup slack at the slow corner or hold slack at the fast corner of the routed design, failing case ``make macro-paths-bad``

Second review
=============

The plan was reviewed again after the clock gating, reset crossing, power-mode relay
and clock tree rules were worked out in detail.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test
   * - S1
     - A transmitter gate that closes after the last replay buffer write of a lone frame stops the transmitter while it still owes work. A NAC or AFC arriving from the peer, an AFC requested by the local receiver and a replay on timeout are then lost.
     - serious
     - ``clk_en`` also stays high while a class has unacknowledged frames, while an AFC or NAC is pending or requested, while a replay is requested or running, and in the cycle a control frame arrives from the local receiver.
     - ``errors``
   * - S2
     - With the toggle pair cleared asynchronously by the other domain's reset, a ring reset alone clears the core end while the ring end's toggle and data are changing. The core can then see a toggle edge with unsettled data and write garbage into live core registers.
     - serious
     - The other domain's reset clears the core end synchronously through two flops, and the toggle is delayed one more flop than the clear so that it cannot be seen first.
     - ``resets``
   * - S3
     - A hibernate indicated on one side was relayed to the other side at once. Frames already accepted, or sent but not yet acknowledged, are then stranded in the frame or replay buffer while the far link hibernates.
     - serious
     - The relay waits until the far transmitter has sent all frames committed before the indication and had each acknowledged. It starts no new data frame or replay while the request is raised. Towards a far side that is already hibernated, whose transmitter is stopped, a hibernate enter or exit is raised at once and the marked frames go after that side's exit.
     - ``power_mode``
   * - S4
     - A core reset during a ring read clears the core end of the handshake, and the ring side waits for a response that never comes. The ring master hangs.
     - moderate
     - The ring side answers a request pending when the core enters reset, and any request during the reset, with ERROR_RESP.
     - ``ring``
   * - S5
     - The 150 ps clock-pin slew was met at typical only. The slow corner gives more slew for the same fanout.
     - moderate
     - The register-level gate fanout is taken from the slew at the slow corner, and ``make signoff`` reads the slew at each clock-tree pin in each corner and mode and fails where one is over.
     - ``scripts/clock_report.tcl`` in ``make signoff``; open: 48 pins over 150 ps at the slow corner on the first tree (run cts-01)

Third review: root gates and clock tree
=======================================

The plan was reviewed once more after the root clock gates were added for the idle and
partial-load power targets, and after the clock tree was restated with copied register-level
gates. The reviewer had only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An isolated frame whose CRC arrives alone in the word after EOF leaves a bundle that carries only a commit. Read as "a word", the pipe gate's enable would close on it with the commit still in the centre register, while the write side's gate, which sees the commit, stays open and takes the same commit on every edge.
     - serious as read
     - No fault in the RTL: the receiver's ``fb_valid`` is set for a write and for a commit alone, and the pipe enable uses it at the receiver and at the centre register. The plan now defines the bundle's valid as that OR.
     - ``ack_latency`` (lone frames of 1 to 8, 31 and 32 bytes ending in every lane, and two lone frames 0 to 27 cycles apart); ``sustained``, ``errors``
   * - G2
     - A write side's 768 boundary-store flops need over 100 gate copies, two buffer levels below the root gate's buffer at fanout 8. With the plan's own 0.33 ns an item the path below the tap is 1.95 ns and the total 3.45 ns.
     - serious
     - The leaf trees are built from the sinks up, eight to a level, and every gate drives its flops through one buffer. The plan gives the budget by level against the measured figures of run route-05.
     - ``make clock-check`` on the routed database (every sink, macro clock pins included)
   * - G3
     - A root gate is clocked at its tap about 1.1 ns ahead of the leaf flops that launch its enable, and full-04 missed such a check by 0.06 ns. Enables that still came from logic in other bands would lose more once the tree grows.
     - moderate
     - Every root-gate enable is a flop or a small OR of flops of its own unit and its triggers. The gating checks are setup checks of the sign-off timing in every mode.
     - sign-off ``slack`` (clock gating checks at slow in ``func`` and ``bist``)
   * - G4
     - A macro port gate (``sg13g2_slgcp_1``) drives the macro's CLK and BIST_CLK pins directly, so those pins would see more than the 150 ps clock-pin slew.
     - minor
     - The tree stage puts a buffer beside every clock gate that does not already drive one, macro port gates included.
     - ``make clock-check`` slew at every clock-tree pin
   * - G5
     - A transmitter's fetch logic lies in all three channel groups of its column, but its root gate sits at one tap, so its branch crosses about 650 um beyond its own region.
     - minor
     - The tree stage copies a root gate for every further region that holds at least 16 of its sinks, on the same enable, each copy at its own region's tap.
     - ``make clock-check``; the tree stage's log lists the copies
   * - G6
     - The band table puts ``u_clkrst`` in the centre strip, and a region taken from it would pull every root gate to the centre, 1.2 mm from the east strip.
     - minor
     - The root gates are placed by the tree stage at their taps, and no region holds them.
     - ``make clock-check``

Protocol models
===============

Two Murphi models (``make model``) checked the link messages between a peer and one side,
and the transmitter and ACT pipeline cycle by cycle, before the link RTL was written. Each
counterexample below changed the specification. The full cases and the runs are in
``model/murphi/findings.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 28 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A duplicate or a corrupted long frame is written from the committed pointer into
       slots that the transmitter has not read yet, before its EOF shows that it is bad.
     - high
     - Words are written only while the frame still fits in the free slots.
     - receiver unit check; bench ``credits`` (a duplicate and a corrupted copy of a 9-credit frame into a buffer with fewer than 9 free slots, on each side, checked by the scoreboard; overflow on both sides and one-credit frames)
   * - M2
     - A lost start-up AFC, or a lost AFC that only returned credits, is never sent again:
       the peer has nothing outstanding, so no replay brings it back.
     - high
     - A received NAC, a bad CRC or a framing error makes an AFC pending on both classes.
     - receiver unit check; bench ``errors`` (bad CRC, framing errors)
   * - M3
     - The AFC is lost and then the peer's NAC is lost too; the link stops.
     - high
     - As M2, the block's own receive error makes the AFC pending again.
     - receiver unit check; bench ``errors`` (a credit-only AFC lost and the NAC for it received with a bad CRC, with no frame left to replay: the credit must come back)
   * - M4
     - After a NAC, a second corrupted AFC meets a suppressed peer and the link stops. Ending
       the suppression on any good CRC instead sends one NAC per frame in flight.
     - high
     - Suppression applies to sequence errors only and ends when a frame is accepted; a bad
       CRC or framing error always sends a NAC.
     - bench ``errors`` (NAC count against faulty frames)
   * - M5
     - A frame started on a credit value that does not yet count the frame started in the
       cycle before.
     - high
     - The transmitter subtracts the previous cycle's frame credits of the same class before
       it compares.
     - transmitter unit check; bench ``credits`` (credit exhaustion)
   * - M6
     - A frame accepted in the cycle the transmitter takes the AFC values is not acknowledged
       until the peer's replay timer expires.
     - medium
     - The ACT keeps pending the events that the sampled values did not include.
     - ACT unit check; bench ``ack_latency``
   * - M7
     - An ack that lands during a replayed frame makes the replay skip the next frame.
     - medium
     - The replay walk counts started frames from the oldest entry and moves back by the
       entries that an ack frees.
     - transmitter unit check; bench ``errors`` (NAC during replay)

The unit checks named above ran on the unit alone while the fix was made and are not part
of the repository. Where only a unit check is named, the bench has no directed case for the
counterexample yet, and that is open.
