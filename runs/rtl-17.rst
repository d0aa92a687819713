==========================================================
rtl-17: hibernate enter and exit towards a hibernated side
==========================================================

The power-mode relay raised no request towards a side that was hibernated, for every kind
of mode. A gear change has to wait for that side's exit, since a hibernated adapter cannot
make it. A hibernate exit cannot wait, because in a round trip the exit is always relayed
towards a side that is still hibernated, and that side leaves hibernate only on the
block's request: its link stayed in hibernate for ever, and the enter that the other side
had made was raised towards the first side right after its own exit. Commit a5949fb keeps
the wait for gear changes alone. A hibernate enter or exit is raised towards a hibernated
side once its marked frames are acknowledged. The Simultaneous requests table of the
interface specification says so (commit 1b56605).

Bench case
==========

The power-mode run gained a hibernate round trip begun on each side: the enter is relayed,
the other side enters as asked, its enter is relayed back while the first side is still
hibernated, the first side exits, its exit must reach the other side within 20 cycles,
and no further request may reach the first side; then the second exit goes back and a
frame must reach each side. Both runs below are ``signoff run --only bench``, each in a
build folder of its own, with the bench of commit a5949fb.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench
     - first failing lines of the power-mode run
   * - a6aeb77 (before the change)
     - 16 of 17 items, power_mode fails
     - ``hibernate round trip begun on the HOST side, enter towards the hibernated HOST side: no request on the HOST side``; ``PM_STATUS ... both sides hibernated (register 1a) reads 000b, expected 0003``; ``exit towards the hibernated EMU side: no request on the EMU side``; ``the HOST side was asked for mode 00000043 right after its exit``; the same four from the emulator side
   * - a5949fb
     - 17 of 17 items
     - 

``frame_cycles`` stays 36.97 and ``ack_latency_cycles`` 6.

Mutants
=======

The draw comes from the RTL's text, and it moved with this change. Run ci-24 (``.ci/run`` on
a clean clone of 1b56605, empty HOME) catches 24 of 30 in the draw over all modules, against
a bar of 26, and 16 of 20 in the control draw. Five of the six survivors are those of
``runs/verify-16.rst``. The new one inverts the commit term in the clock enable of the
emulator-to-host TC1 write side (``soissons_dla.sv``, the ``en_fb_e2h_tc1_wr`` assignment).
The receiver sends every commit together with a boundary write of the same class
(``dl_rx.sv``, where ``commit_valid`` sets both), so the enable is high in every cycle
that writes or commits either way, and only the clock power changes. The bench may not look
inside the block, so none of the six can be caught by a better test. The miss stays listed
in ``signoff/pending``.

Left open
=========

A hibernate enter or exit towards a hibernated side still waits for that side's marked
frames to be acknowledged. Frames committed towards a side after it entered hibernate
cannot be sent until it exits (the transmitter fetches no frame while its side is
hibernated), so an exit relayed towards it behind such frames would wait for ever where
that side leaves hibernate only on the block's request. In a round trip begun on one side, the other side's receiver can commit
frames towards the first side between the relayed enter and its own enter; the enter
relayed back then waits for the first side's exit, as before this change. Neither order is
in the bench, and the specification's rule is unchanged by this commit.
