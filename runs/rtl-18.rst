===========================================================
rtl-18: relays towards a hibernated side behind its frames
===========================================================

After rtl-17 a hibernate enter or exit towards a hibernated side was raised once that
side's marked frames had been sent and acknowledged. A hibernated side's transmitter
starts nothing (``start_ok`` in ``dl_tx.sv`` has ``!link_hibernated``), so a marked frame
towards it could go only after its exit, and an adapter that changes its mode only when
asked leaves hibernate only on this relay. Three orders reach that wait: a frame committed
just after the enter's relay marked its frames, so that the other side enters hibernate
with it unsent; an exit held behind a slow enter, which marks its frames only when its own
relay starts; and frames committed towards a side after its enter, which the enter relayed
back to it has to mark. In the first two the exit never reached the other side. In the
third the enter was asked of the side 67 cycles after it woke.

Fix
===

Commit 30c70fe raises a hibernate enter or exit towards a hibernated side as soon as the
relay reaches RELAY_DRAIN, without ``drained_q``. The marked frames stay in the frame
buffers and go after the side's exit. A gear change still waits for the side's exit and
then for its frames.

Raising the request before the drain opens one more order. The side can exit on its own
while the request is still raised, and ``drain_ok`` lets marked frames start while
``pm_drain`` is high. So ``start_ok`` now also needs ``!pm_request``, the side's own
``pm_req_valid``, and no data frame or replay starts under a raised request. Before this
change the request rose only after the drain, when nothing was left to start, so the
term changes nothing in the earlier orders.

The interface specification (Power modes and the Simultaneous requests row) and review
case S3 state the rule, and the holding-register paragraph says when a held indication
marks its frames.

Bench cases
===========

The power-mode run gained four cases, each begun on either side: a frame just before the
enter, an exit held behind a slow enter, frames towards a hibernated side, and a side's
own exit under the enter still raised towards it. The first three need the exit or enter
raised towards the hibernated side within 20 cycles, no enter asked of a side after its
exit, no replay, and every frame delivered after the exit. The fourth records each SOF at
the side's ``tx_symbol`` with the side's request level and fails on one sent under the
request. Each case fails with a "case not reached" line where its set-up did not happen.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - run
     - result
   * - c633245, before the change
     - 91a7e49
     - bench-18a, ``signoff run --only bench``
     - 16 of 17 items, power_mode fails with ten errors, among them ``frame just before the enter, begun on the HOST side, exit towards the hibernated EMU side: mode bc not asked of the EMU side within 20 cycles``, ``exit held behind a slow enter, begun on the HOST side, held exit towards the hibernated EMU side: mode a4 not asked of the EMU side within 20 cycles`` and ``frames towards a hibernated side, begun on the HOST side: hibernate enter 60 asked of the HOST side 67 cycles after its exit``, and the same from the emulator side
   * - 30c70fe's ``dl_pms.sv`` alone, ``dl_tx.sv`` and ``soissons_dla.sv`` of c633245
     - d69ea02
     - the project's bench built with Verilator at ``-O0`` outside sign-off, power_mode only
     - power_mode fails with eight errors, all in the last case: ``host peer: TC1 new frame FSN 2 started while the power mode request is up`` and ``own exit under a raised request, begun on the HOST side: data frame started at the HOST transmitter 8 cycles after its exit, with HOST pm_req_valid high``, twice a side. The other new cases pass there.
   * - 30c70fe
     - d69ea02
     - bench-18b, ``signoff run --only bench``
     - 17 of 17 items; the last case notes the first data frame 145 cycles after the exit, after done, on each side. ``frame_cycles`` stays 36.97 and ``ack_latency_cycles`` 6.

Not covered
===========

No case has a replay due on a side while a request raised early towards it is up, so the
replay half of the ``start_ok`` term is held only by reading, not by a bench case. The
peer's own monitor of new frames under a request allows the first 4 cycles of a request;
the last case checks every cycle by itself.
