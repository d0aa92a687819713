=====================================================================
verify-16: the bench bounds, the mutant cases and the pipeline model
=====================================================================

The bench's port monitor checked looser figures than the interface specification gives, and
the mended RTL had moved the mutant draw to 24 of 30. Run fn16 is ``signoff run --only
lock,design,bench,coverage,mutants`` on commit b875081, which has the cases below and still
the pending row of ci-21, at 4 jobs beside the layout run rel-16a.

Bench bounds
============

.. list-table::
   :header-rows: 1

   * - check
     - before
     - now
     - largest seen in fn16's runs
   * - urgent AFC at ``*_tx_symbol``
     - 16 cycles with ``*_tx_ready`` high
     - 9 such cycles, counted from the latest urgent cycle in port terms (``AFC_TIMEOUT`` + 7 after the frame's last word at ``*_rx_symbol``)
     - 5
   * - NAC at ``*_tx_symbol``
     - not checked
     - 11 such cycles from the last word of a frame with a bad CRC or a framing error
     - 6
   * - TC0 frame ahead of an accepted TC1 frame
     - among the first 8 frames to start
     - also at most 50 payload symbols of other frames from cycle 7 after the TC1 frame's last word
     - 23
   * - words after a hibernate enter
     - not checked
     - at most 2 until the exit, and the stopped frame accepted after it
     - 2

The errors run gained the host side at 75% ready, and the credits run NACs at 75% and 10%
ready, so that both bounds are reached at both transmitters. Each bound failed once on a bad
input in scratch runs that are not committed: the urgent bound lowered to 4 and the NAC bound
to 3 on this RTL, and a copy of the framer that delays NAC requests by 7 cycles (``NAC asked
for by the frame ending at cycle 47227 not at tx_symbol after 12 cycles``). On the RTL of
commit aed2b93 the new checks fail where the mends are missing:

.. code-block:: text

   HOST transmitter: TC0 AFC pending since cycle 36357 and urgent from 36364 not at tx_symbol after 10 cycles with tx_ready high
   EMU transmitter: new TC0 frame FSN 9 started at cycle 42108 ahead of TC1 frame FSN 23, accepted at cycle 41631, after 88 payload symbols

The monitor starts the urgent count two to three cycles after the RTL's own urgent cycle,
because the specification's bound starts at an internal event, so a delay of up to three
cycles in the urgent flag would pass. Urgent AFCs made pending only by freed credits and NACs
for sequence errors are not timed, since the ports do not show when they are owed. Any NAC
that leaves after a request counts as its answer. The hibernate case needs one stop inside an
AFC or NAC frame on each side (3 of 12 trials reach it on this RTL, none on aed2b93).

Mutants
=======

Three cases were added for the survivors of run ci-21:

- an over-long frame of 145 payload symbols with a good CRC and an AFC with its COF inside,
  at two insertion points so that the control symbols fall in every lane, into both
  receivers (one framing error, no CRC error, a NAC, no delivery);
- one NAC into three unacknowledged frames, which must count exactly one replay;
- twelve one-word frames committed one a cycle behind a stalled emulator output, after the
  window is full, each leaving once, in order, with its own FSN and content.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1753 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 3 set aside)

The first case catches ``dl_rx.sv:180`` and the second the control draw's
``dl_tx.sv:659``, so the draw over all modules reads 25 of 30 and the control draw 16 of 20.
The third passes with its mutant too. The five survivors over all modules were read in the
RTL, and none changes a port on legal input:

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
   * - ``dl_tx_scan.sv:55``, queue room without the slot read in flight
     - a fifth frame size enters the four-entry queue, and the queue's separate head register holds it without loss
   * - ``dl_rx.sv:582``, the old frame's flush left out of ``write_new``
     - only the stop of an overflowed frame's writes, whose partial last word then lands in free space that no reader takes
   * - ``frame_buffer.sv:92``, boundary store write enable stuck on
     - the last slot is written again with its own entry; after a core reset one slot gets an entry from before the reset, which the scan reads only after the writer has written it again
   * - the ring request synchronizer's first flop without reset
     - it samples the cleared request toggle long before the minimum core reset of 160 ns ends
   * - ``dl_tx.sv:769``, the ``credit_return`` term of the fetch gate enable
     - clock power only, which the bench cannot see at the ports

The miss stays in ``signoff/pending``.

Bench time
==========

The twelve runs of fn16 took 16.2 s of wall time together (limit 40 s) on the loaded
machine, 11.9 s of it in the ``mbist`` run, which did not change. ``frame_cycles`` is 36.97
and ``ack_latency_cycles`` 6, as before.

Pipeline model
==============

The Murphi model of the transmitter pipeline now has a fetch stage that takes frames two
ahead of the output and gives them their FSN and table entry, the per-class sent count and
the restart rule. It checks that a replay resends exactly the started and unacknowledged
frames in class and age order, that no never-started or new frame goes ahead of a replayed
one, and that a replayed frame still starts when the timer expires in every cycle. Each rule
is switched by a constant, and each property failed with its rule switched off. With four
threads the runs took 148 s (one class, 249,192 states), 177 s (two classes, 582,616 states)
and 296 s for the unchanged link model, close to the five-minute limit of ``make model`` on a
loaded machine. The model showed that a TC1 frame accepted after a replay began is taken
ahead of a TC0 frame that the replay cut from the prefetch, which the specification did not
allow. Order within each TC holds, and the specification now states the transmitter's order
(``model/murphi/findings.rst``).
