================================
Soissons-DLA implementation plan
================================

Soissons-DLA is the data link core of a UFS emulator interface chip, built in IHP
SG13G2 at 115 MHz as one flat level, ``soissons_dla``. It terminates the UniPro data
link layer towards a phone's UFS host on the west edge and towards an FPGA-based
device emulator on the east edge. Each side gets its own receiver, transmitter and
acknowledge and credit timer units, and the payload crosses the die in frame buffers.
The block holds 12 SRAM macros and about 31,000 standard cells. What is seen at the
ports and registers is defined in the Soissons-DLA interface specification, and this
document describes how we build it.

Units and data flow
===================

A frame from the host enters ``u_host_rx``, is checked and written into the
host-to-emulator (H2E) frame buffer of its traffic class, and is sent on by
``u_emu_tx`` with the emulator side's sequence numbers and CRC. While ``u_emu_tx``
waits for the emulator's acknowledgment it keeps the payload in its replay buffer. The
emulator-to-host (E2H) path is the mirror image. Each frame buffer is read by the
transmitter on the far side of the die, so it is placed next to that transmitter and
its write bundle crosses the die.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Instance
     - Module
     - Function
   * - ``u_host_rx``, ``u_emu_rx``
     - ``dl_rx``
     - lane alignment, framing, CRC check, sequence check, frame buffer write with rewind on a bad frame, decode of received AFC and NAC frames
   * - ``u_host_tx``, ``u_emu_tx``
     - ``dl_tx``
     - frame scheduling, frame buffer read, CRC generation, AFC and NAC insertion, replay with its descriptor table, prefetch FIFO
   * - ``u_host_act0``, ``u_host_act1``, ``u_emu_act0``, ``u_emu_act1``
     - ``dl_act``
     - per side and class: AFC timer and send decision, credits both ways, replay timer
   * - ``u_pms``
     - ``dl_pms``
     - power-mode shadow of both sides and relay of mode changes
   * - ``u_ring``
     - ``ring_node``
     - ring protocol in ``ring_clk``, register file and counters in ``core_clk``
   * - ``u_tap``, ``u_mbist``
     - ``jtag_tap``, ``mbist``
     - IEEE 1149.1 TAP and the March C- engine for all 12 macros
   * - ``u_fb_h2e_tc0``, ``u_fb_h2e_tc1``, ``u_fb_e2h_tc0``, ``u_fb_e2h_tc1``
     - ``frame_buffer``
     - two two-port macros (``u_lo``, ``u_hi``) and a boundary store each
   * - ``u_rb_host_tc0``, ``u_rb_host_tc1``, ``u_rb_emu_tc0``, ``u_rb_emu_tc1``
     - ``replay_buffer``
     - one single-port macro (``u_ram``) each, named after the transmitter it serves
   * - ``u_clkrst``
     - ``clkrst``
     - root clock gates and reset synchronizers
   * - ``u_pipe_h2e_wr``, ``u_pipe_e2h_wr``, ``u_pipe_h2e_credit``, ``u_pipe_e2h_credit``
     - ``bus_pipe``
     - one register stage in the centre strip for each bus that crosses the die

SRAMs, clock gates and synchronizers are used only through the wrappers
``clock_gate``, ``sync_2ff`` and ``reset_sync`` and the two memory wrappers. Every
register has an asynchronous reset, except datapath registers whose contents are
guarded by a valid bit.

Four buses cross the die, each with a register at both ends and one in the centre
strip.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bus
     - Path
   * - H2E write bundle
     - ``u_host_rx`` output register, ``u_pipe_h2e_wr``, write stage of ``u_fb_h2e_tc0`` and ``u_fb_h2e_tc1``
   * - E2H write bundle
     - ``u_emu_rx`` output register, ``u_pipe_e2h_wr``, write stage of ``u_fb_e2h_tc0`` and ``u_fb_e2h_tc1``
   * - H2E credit return
     - ``u_emu_tx`` (``credit_return``), ``u_pipe_h2e_credit``, input register of ``u_host_act0`` and ``u_host_act1``
   * - E2H credit return
     - ``u_host_tx``, ``u_pipe_e2h_credit``, input register of ``u_emu_act0`` and ``u_emu_act1``

The credit loop itself stays inside one ACT and takes one cycle. The credit counter,
the timer compare and the send decision of a class are updated together. A credit
return from the far transmitter is an input to that loop and is not part of it, so its
three register stages cost latency but no timing.

Pipeline and budgets
====================

Acknowledgment latency
----------------------

The interface specification allows 8 cycles from the last word of an isolated frame
at a receiver input to the first AFC symbol at the same side's output. The path is
seven registers long, so one cycle is spare.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register contents in that cycle
   * - 0
     - last word of the frame at ``*_rx_symbol``
   * - 1
     - receiver input register
   * - 2
     - lane alignment and control symbol decode
   * - 3
     - CRC of the last word, EOF and sequence check
   * - 4
     - frame verdict, AFC request to the ACT
   * - 5
     - ACT send decision and credit value
   * - 6
     - AFC symbols and their CRC merged into the output word
   * - 7
     - output register drives ``*_tx_symbol``

A stage added later to the receive path must be paid for elsewhere in this table. The
bench reports the worst case over both sides and classes in the ``ack_latency`` run.

Throughput
----------

A maximum frame is SOF, 144 payload symbols, EOF and CRC, which is 147 symbols or 36.75
words. Both directions must carry a 288-byte frame every 37 cycles, that is
288 x 8 bits in 37 x 8.695 ns, or 7.16 Gb/s of payload. With one 3-symbol AFC per four
frames in the same direction a frame takes

   (4 x 147 + 3) / 16 = 36.94 cycles,

which leaves 0.06 cycles per frame. Three rules follow from this small margin.

* Frames are packed at symbol granularity. Starting each frame in lane 0 would cost
  37.0 cycles before any AFC.
* While the transmitter streams, an AFC waits for the next frame boundary. Preempting
  with COF costs one more symbol, (4 x 147 + 4) / 16 = 37.0 cycles, so it is done only
  when the AFC is urgent.
* The replay buffer stores the 36 payload words of a frame, not the 37 words as sent,
  so its single port keeps up (36 writes in 36.75 cycles). A switch between classes, or
  between new frames and replay, costs no cycle because the prefetch FIFO covers the
  read latency.

The ``sustained`` run measures the mean cycles per frame of the slower direction with
both directions at full rate.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 40

   * - Use
     - Macro
     - Count
     - Organisation
   * - frame buffer, per class and direction
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 8
     - two macros side by side in a 64-bit word, 512 words, 4 KB
   * - replay buffer, per class and transmitter
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - 512 words of 64 bits, one 36-word slot per tracked frame

Frame buffer
------------

A frame buffer holds 512 x 8 = 4,096 bytes, exactly 128 credits of 32 bytes. A frame
starts on a 4-word slot and takes its size rounded up to a whole number of slots. Port
A writes and port B reads. Every payload bit is in use at 128 credits, so the frame
boundaries cannot be kept in the macros. Each buffer has a boundary store of 128
entries in flops, one per slot, holding whether a frame ends in the slot, the last word,
the number of symbols in the last word and the odd-byte flag. That is 128 x 6 = 768
flops per buffer and 3,072 for the four. With 128 one-credit frames in a buffer all
entries are in use. Control flags are never stored. SOF, EOF and CRC are rebuilt when a
frame is sent.

A buffer can hold 128 / 9 = 14 maximum frames. The receiver writes from its committed
pointer and rewinds to it when a frame fails, and it commits on a good verdict.

Replay buffer and descriptor table
----------------------------------

Each transmitter has one replay buffer per class. Frame *k* of the window is kept in
words 36\ *k* to 36\ *k*\ +35. A descriptor table of ``REPLAY_FRAMES`` entries per class
holds the FSN (5 bits), the payload symbol count (8 bits) and the odd-byte flag, 14
bits per entry. A replayed frame has the same symbols as the original, so its rebuilt
CRC is the same as well.

``REPLAY_FRAMES`` is the number of unacknowledged frames per class, 12 in the plan and
anything from 8 to 13 accepted. 13 x 36 = 468 words fit the 512-word macro. A window of
12 maximum frames keeps full rate as long as the peer acknowledges within
12 x 36.94 = 443 cycles (3.9 us). At 8 frames the peer must answer within 296 cycles
(2.6 us). The parameter is set after the first synthesis to the value that brings the
cell count nearest 31,000. Each entry costs 14 flops in each of the four tables plus
its compare and select logic. If the count is still above 31,000 at 8, the planned size
is corrected and the function stays as it is.

The first synthesis gave 37,912 cells at 8, 37,970 at 10, 38,750 at 12 and 38,275 at 13
(run size-01), so ``REPLAY_FRAMES`` is 8. The block is about 22% above the planned size
with no function cut, and the planned figure is corrected to about 39,000 cells.

Macro read path
---------------

At the slow corner (1.08 V, 125 C) the macros' clock-to-output is 6.56 to 6.69 ns. With
the 5% derate and 0.26 ns of setup uncertainty the read path leaves

   8.695 - 1.05 x 6.69 - 0.26 = 1.41 ns

for the wire, the capture register's setup and the clock skew between macro and
register. Read data therefore goes straight into a capture register placed beside the
pins, with no logic in between, and read data is valid two cycles after the read
enable. The transmitter's prefetch FIFO hides that latency and its own stalls.

Hold at the macro address and data inputs is up to 1.09 ns at the slow corner (with a
0.19 ns clock slew) and 0.43 ns at the fast corner, so hold repair puts delay cells on
all macro inputs. These figures come from the Liberty models and will be confirmed on
the routed design.

Idle macros keep ``MEN``, ``WEN`` and ``REN`` low, so a clock edge costs almost nothing,
and each macro port has its own clock gate (enable: access this cycle, or BIST active).
The ``*_DLY`` pins are tied to 1.

Floorplan
=========

Area
----

.. list-table::
   :header-rows: 1
   :widths: 62 18 20

   * - Item
     - Arithmetic
     - Area (mm\ :sup:`2`)
   * - 8 two-port macros, 685.49 x 219.77 um
     - 8 x 0.1507
     - 1.205
   * - 4 single-port macros, 784.48 x 191.34 um
     - 4 x 0.1501
     - 0.600
   * - standard cells (estimate): 11,000 scan flops at 63.5 um\ :sup:`2`, 23,000 other cells at 10 um\ :sup:`2`, 15% for clock tree and repair
     - (0.699 + 0.230) x 1.15
     - 1.068
   * - cells and macros
     -
     - 2.873
   * - core at 53% utilization
     - 2.873 / 0.53
     - 5.42

The cell estimate counts the boundary stores and therefore comes to about 34,000
instances before clock tree and repair, above the planned 31,000. The figure was an
estimate. Synthesis gives 39,001 cells (11,527 flops), and the placed design with scan
has 1.127 mm\ :sup:`2` of standard cells and 54.1% utilization in this outline (run
place-03).

A 3:2 rectangle of 5.42 mm\ :sup:`2` gives the first outline, a core of 2,850 x 1,900 um
(5.415 mm\ :sup:`2`, 53.1%) with a 15 um margin to the die edge. The outline is
recomputed from the placed cell area when the RTL is frozen.

Bands
-----

The core is cut into five vertical bands, laid out from the data flow.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Band
     - x (um)
     - Contents
   * - west strip
     - 0 to 430
     - ``u_host_rx``, the output end of ``u_host_tx``, ``u_host_act0`` and ``u_host_act1``, port registers within 100 um of their pins
   * - west macro column
     - 430 to 1,215
     - E2H frame buffers with their boundary stores, host replay buffers, the read side of ``u_host_tx`` in the channels
   * - centre strip
     - 1,215 to 1,635
     - ``u_pms``, ``u_ring``, ``u_mbist``, ``u_tap``, ``u_clkrst``, the four ``u_pipe_*`` stages
   * - east macro column
     - 1,635 to 2,420
     - H2E frame buffers with their boundary stores, emulator replay buffers, the read side of ``u_emu_tx``
   * - east strip
     - 2,420 to 2,850
     - ``u_emu_rx``, the output end of ``u_emu_tx``, ``u_emu_act0`` and ``u_emu_act1``, port registers

Macro columns
-------------

All signal pins of a macro lie on one long edge, so each column is built from pairs
of macros whose pin edges face each other across a 160 um channel. The channels run
east to west and carry both the macro traffic and the buses that cross the die. The
six macros and three channels of a column take

   4 x 219.77 + 2 x 191.34 + 3 x 160 = 1,742 um

of the 1,900 um height. The outer pairs are flush with the north and south core edges,
and the 158 um left over is split into two gaps of 79 um between the groups. Frame
buffer macros are flush with the outer edge of their column (x = 430 in the west column
and 2,420 in the east), close to the transmitter that reads them. The replay macros are
784.48 um wide and fill the 785 um column, so their 10 um halo reaches into the
neighbouring bands.

.. list-table::
   :header-rows: 1
   :widths: 26 34 14 26

   * - Group, north to south
     - West column instances
     - Orientation
     - y (um)
   * - frame buffer TC0
     - ``u_fb_e2h_tc0/u_lo``
     - R0, pins down
     - 1,680.23 to 1,900.00
   * -
     - ``u_fb_e2h_tc0/u_hi``
     - MX, pins up
     - 1,300.46 to 1,520.23
   * - replay buffers
     - ``u_rb_host_tc0/u_ram``
     - R0, pins down
     - 1,030.00 to 1,221.34
   * -
     - ``u_rb_host_tc1/u_ram``
     - MX, pins up
     - 678.66 to 870.00
   * - frame buffer TC1
     - ``u_fb_e2h_tc1/u_lo``
     - R0, pins down
     - 379.77 to 599.54
   * -
     - ``u_fb_e2h_tc1/u_hi``
     - MX, pins up
     - 0.00 to 219.77

The east column holds ``u_fb_h2e_tc0``, ``u_rb_emu_tc0``, ``u_rb_emu_tc1`` and
``u_fb_h2e_tc1`` at the same heights. Macros keep a 10 um halo. The read capture,
write stage and BIST registers of each macro are placed by script in a band along its
pin row before global placement, and the rest of each channel gets a soft blockage so
that the placer does not fill it with unrelated logic. The script finds macros and
registers by query on instance names.

Pins
----

Host pins are on the west edge and emulator pins on the east edge, both on Metal3.
Ring, TAP and scan pins are in the middle of the south edge on Metal4, and
``core_clk`` and ``core_rst_n`` are on the south edge within 60 um of the southwest
corner, where the chip's clock input is. The pin order is given in the interface
specification.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 8.695 ns (115 MHz), 40 ns in scan shift
     - everything except the two below
   * - ``ring_clk``
     - 40 ns
     - ring side of ``u_ring``
   * - ``tap_tck``
     - 100 ns
     - ``u_tap`` and its data registers

The clocks are asynchronous to each other. Setup uncertainty is 0.26 ns and hold
uncertainty 0.05 ns on all clocks. Setup and hold are checked in each mode at the
slow and fast corners with a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Mode
     - Use
     - ``core_clk``
     - Case analysis
   * - ``func``
     - functional
     - 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - scan shift
     - 40 ns
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``bist``
     - memory BIST at speed
     - 8.695 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_active`` of ``u_mbist`` 1

Clock tree
----------

``core_clk`` enters at the southwest corner, while the emulator side and most macros are
far from it (about 4.6 mm of wire to the northeast corner). The trunk therefore runs on
Metal5 and TopMetal1 with double width and double spacing up the west strip and along the
middle line to a drive point at the centre of the die. An upper tree feeds about ten
regional taps, one per strip half and channel group, each through a group buffer of its
own on the middle line. The west groups take the trunk where it passes them, at its last
bend, and the centre and east groups take the drive point. The 21 root gates of the units
sit at the taps, on their group's net. Where a
unit's sinks fall in several regions (a transmitter's frame path reaches all three channel
groups of its column), the tree stage copies its root gate, on the same enable, for every
further region that holds at least 16 of them, so that no branch below a root gate crosses
the die. Nearly every sink is below a root gate, the macro clock pins included, so the few
units on the free clock (see `Clock gating`_) make the short branches, which are padded to
match the long ones.

Below each root gate the tree is built from the sinks up. Synthesis puts a register-level
gate on every enable group of four or more flops, and the tree stage copies each gate until
every copy has at most eight flops within 100 um, placed among them. A copy drives its
flops through one buffer beside it, since ``sg13g2_slgcp_1`` is the only gate size and
cannot hold 150 ps of slew on a wire. The copies, the ungated flops and the macro clock
pins of a root gate are then grouped eight at a time by halving their box, a buffer at the
middle of each group, and the buffers so made are grouped the same way until the root
gate's own ``sg13g2_buf_16`` drives eight or fewer. A group spans at most 100 um at the
first level and three times as much at each level above, so that no upper leaf net spans its
region. Every sink of a root gate thus has the same number of levels, or one more where its
region is wide. Pads on the early branches are chains of ``sg13g2_buf_2`` ending
in one ``sg13g2_buf_16``, because most of them sit above the root gates and toggle at idle.
A pad counts 0.13 ns at the slow corner, and each round pads towards the latest arrival
before any pad, with a window of 0.35 ns. Every clock net that spans more than 150 um gets
the trunk's double width and spacing on Metal5. At minimum width such nets read up to
1.1 kohm once routed and carried the latest sinks of rel-06.

The budget at the slow corner is below, with the latest sink of run rel-06 on its extracted
layout (an emulator transmitter word FIFO register) and that of rel-07 (a boundary register
of ``u_fb_h2e_tc1``). In rel-06 the latest branch left a root gate copy at its tap for flops
600 um away, through two slew splits on wires of Metal5's minimum width, and the leaf levels
took twice their share. In rel-07 the long clock nets are wide, the leaf levels keep to their
share, and the latest branch is a padded one whose last pad drives 870 um of wire at 304 ps
of slew, so the upper tree takes more than planned.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 8 8 24

   * - Level
     - Budget (ns)
     - rel-06 (ns)
     - rel-07 (ns)
     - rel-08 (ns)
     - rel-09 (ns)
     - rel-10 (ns)
     - Cells in rel-07
   * - trunk to the drive point at the centre, or to the bend for a west group
     - 0.75
     - 0.79
     - 0.74
     - 0.52
     - 0.51
     - 0.72
     - pin and four ``buf_16``
   * - upper tree to the root gate
     - 0.75
     - 0.57
     - 0.86
     - 0.42
     - 0.55
     - 0.27
     - two pads, group buffer, one pad
   * - root gate and its buffer
     - 0.45
     - 0.58
     - 0.56
     - 0.51
     - 0.61
     - 0.63
     - ``slgcp_1``, ``buf_8`` split, ``buf_16``
   * - leaf levels
     - 0.5
     - 1.08
     - 0.34
     - 1.43
     - 1.08
     - 1.00
     - two levels
   * - register-level gate copy and its buffers
     - 0.35
     - 0.34
     - 0.46
     - 0.31
     - 0.34
     - 0.34
     - ``slgcp_1``, ``buf_8`` split, ``buf_8``
   * - total
     - 2.8
     - 3.36
     - 2.96
     - 3.19
     - 3.09
     - 2.95
     - 0.2 ns below the 3.0 ns limit was planned

Run rel-08 was built from the same sources as rel-07 up to routing, and its tree came out
0.2 ns later. Its latest branch is a west one whose leaf levels hold four pads and a split
buffer: the pads were placed for an early branch by the global-route estimate, and once
routed the split buffer's input saw 0.344 ns of slew from a 363 um pad net, and the root
gate above it 0.295 ns from 1.07 mm of Metal5. The estimate gives each load its driver's
slew, so neither showed before routing.

In run rel-09 a pad chain in front of one far cell ends beside that cell, and skew met the
limit at every corner. Its latest branch runs through the same root gate, and the leaf levels
again hold pads and splits (six cells). The tree read 2.925 ns at global route, 3.020 ns on
the first extraction and 3.087 ns on the final database, so the 0.2 ns that the budget keeps
below the limit was taken by the routing and its repairs alone.

In run rel-10 the latest branch is an east one (``u_emu_tx.u_word_fifo``), fed from the
trunk's last buffer by a group buffer with no pad, and it reads 2.95 ns. The tree read
2.967 ns at global route and did not drift later through routing and the ECO this time,
which is one run and not yet a margin.

Skew must stay within 0.6 ns over all ``core_clk`` sinks, macro clock pins included, at
all corners. Port registers must arrive within 300 ps of the mean (500 ps where the
macros are included). A leaf drives at most 8 sinks, the Liberty fanout limit, and the
150 ps clock-pin slew holds at the slow corner, where the SDC states it as
``set_max_transition -clock_path``. ``make signoff`` reads the slew at each clock-tree pin
in each corner and mode and fails where one is over the limit.

Clock gating
------------

Every unit that has nothing to do between frames runs behind a root gate of its own in
``u_clkrst``, so that the flow can place each gate at the regional tap of its unit. Gate
``u_clkrst.u_gate_<unit>`` drives net ``gclk_<unit>``, and its test enable is
``scan_en``. Only the four ACTs, ``u_pms``, the core side of ``u_ring``, the reset
synchronizers, the receivers' input registers and the flops that make the gate enables
stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Root gates
     - Clocked behind each
     - Flops each
   * - ``u_gate_host_rx``, ``u_gate_emu_rx``
     - receiver stages 2 to 4 and output registers (the input register is on the free clock)
     - 635
   * - ``u_gate_host_tx``, ``u_gate_emu_tx``
     - the transmitter's framer: AFC and NAC insertion, frame building, symbol queue and output buffer
     - 356
   * - ``u_gate_host_fetch``, ``u_gate_emu_fetch``
     - the transmitter's frame path: boundary scan, replay tables, fetch, read pipeline, prefetch FIFOs, replay buffer port and power-mode drain
     - 1,684
   * - ``u_gate_fb_h2e_tc0_wr``, ``u_gate_fb_h2e_tc1_wr``, ``u_gate_fb_e2h_tc0_wr``, ``u_gate_fb_e2h_tc1_wr``
     - a frame buffer's write side: write stage, boundary store and the port A clock gates of both macros
     - 857
   * - ``u_gate_fb_h2e_tc0_rd``, ``u_gate_fb_h2e_tc1_rd``, ``u_gate_fb_e2h_tc0_rd``, ``u_gate_fb_e2h_tc1_rd``
     - a frame buffer's read side: boundary read register, the BIST registers and read captures of both macros, and their port B clock gates
     - 204
   * - ``u_gate_rb_host_tc0``, ``u_gate_rb_host_tc1``, ``u_gate_rb_emu_tc0``, ``u_gate_rb_emu_tc1``
     - a replay buffer: BIST registers, read capture and the clock gate of its macro
     - 92
   * - ``u_gate_pipe_h2e``, ``u_gate_pipe_e2h``
     - the centre registers of one direction, ``u_pipe_*_wr`` and ``u_pipe_*_credit``
     - 95
   * - ``u_gate_mbist``
     - the March C- sequencer and the BIST bus register of ``u_mbist``
     - 68

The flop counts come from a synthesis of this RTL with the flow's synthesis script
(``REPLAY_FRAMES`` 8). Of the 11,549 flops, 10,220 sit behind a root gate and 1,079
``core_clk`` flops on the free clock, 961 of those behind register-level gates. The
other 250 are ``ring_clk`` and ``tap_tck`` flops.

The centre registers are gated per direction rather than per bus. The two buses of a
direction carry traffic at the same time and sit side by side in the centre strip, and
a gate of its own for the two credit flops would cost more than those flops do.

Enables
~~~~~~~

A root gate is clocked at its tap, 1 to 2 ns ahead of the leaf flops that drive its
enable, and the enable has to come from the far side of its unit. So every enable is a
flop or a small OR of flops. In run full-04 the enable of ``u_gate_emu_rx`` was an OR of
23 receiver flops and missed its gating check by 0.06 ns at the slow corner, and that of
``u_gate_host_tx`` passed by 0.02 ns. The receiver enables never came from the
``*_rx_valid`` ports, which load only the free-running input register. The gate
enables are built from three kinds of term.

* A unit folds its own state into one busy flop on its own gated clock. The flop is
  loaded in every open cycle with the OR of the unit's valid bits, state and output
  pulses and of its triggers. A unit whose busy term is low changes nothing on a clock
  edge, so the busy flop is low whenever the gate is closed and needs no free clock. The
  receivers and the frame paths then close one cycle after they have gone quiet. The
  framer loads its busy flop with its value for the next cycle instead, so its gate
  closes exactly when it goes quiet, as it did before. That matters in the partial-load
  run, where the host framer sends an AFC every few cycles.
* Triggers are the registers of other units that start work: a word in the input
  register, a pending AFC, a NAC requested or received, a replay request, a commit, a
  read issue. They enter the enable directly, so the gate opens in the cycle of the
  trigger and the first flop captures at the end of that cycle.
* A pipeline stage is enabled by the valid bits of the stage before it and by its own,
  so it opens in the cycle in which its first word must be captured and closes only
  after its last word has left.

Every gate that clocks a macro also takes ``en_mbist``, see `MBIST`_.

.. list-table::
   :header-rows: 1
   :widths: 18 38 22 22

   * - Gates
     - Enable
     - Opens
     - Closes
   * - ``*_rx``
     - ``in_valid`` or the receiver's busy flop
     - the cycle after a word at ``*_rx_valid``
     - a cycle after the last stage, frame state and output pulse have cleared
   * - ``*_tx``
     - framer busy flop, ``afc_pending`` of either class, the local receiver's ``nac_request``, a valid descriptor at the head of the prefetch FIFO
     - an AFC pending, a NAC requested, a frame fetched
     - when the output buffer has emptied with no frame, CRC, AFC or NAC under way
   * - ``*_fetch``
     - fetch busy flop, ``fb_commit``, the local receiver's ``nac_received``, ``replay_req`` and ``peer_ack_valid`` of the ACTs, a change of ``pm_drain``
     - a frame committed, a NAC received, a replay timer expiry, an acknowledgment, a drain request or its end
     - a cycle after no frame is waiting, unacknowledged or in flight and no replay or drain is under way
   * - ``fb_*_wr``
     - this class's ``wr_en``, ``bnd_wr_en`` or ``commit`` at the centre register or in the write stage, ``en_mbist``
     - a write or commit at the centre register
     - when the write stage is empty
   * - ``fb_*_rd``
     - the transmitter's ``fb_rd_en`` of this class and its capture cycle a cycle later, the boundary lookup of this class, ``en_mbist``
     - a read issued or a boundary entry looked up
     - after the capture of the last read
   * - ``rb_*``
     - the transmitter's ``rb_en`` of this class and, for a read, its capture cycle, ``en_mbist``
     - an access issued
     - after the last write, or the capture of the last read
   * - ``pipe_*``
     - the write bundle's valid bit (``fb_valid``, set for a word, a boundary entry or a commit alone) at the receiver's output register and at the centre register, credit return at the transmitter's output register and at the centre register
     - a word or credit return at the input
     - when the centre register is empty
   * - ``mbist``
     - ``en_mbist``: the synchronized run level, the running flag, a four-cycle tail after the BIST bus goes quiet
     - the run level seen high
     - four cycles after the run ends with the run level low

The hazards that the rules above avoid are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Hazard
     - Handling
   * - a word arriving in the first cycle after a gate closes
     - every trigger enters the enable in its own cycle, so a closed gate opens for the edge that must capture the word. A receiver's input register runs on the free clock and opens the stages behind it.
   * - a frame buffer read or a replay request while the gate is closed
     - the read issue and the boundary lookup are triggers of the read side, and a replay request (``nac_received``, ``replay_req``) is a trigger of the frame path. The macros keep their contents while unclocked.
   * - a NAC or a replay timeout during closing
     - ``nac_request``, ``nac_received`` and ``replay_req`` are flops of the receiver and the ACT, outside the transmitter's gates. In the cycle in which the busy flop goes low they are still in the enable, so the gate stays open, and the ACT's replay timer counts while the transmitter is stopped.
   * - a gate closing before its pipeline drains
     - the valid bits of a stage are in its own enable, so the gate stays open until the last word has been captured downstream
   * - a one-cycle pulse seen twice
     - a pulse to another unit (a commit, a credit return, ``frame_ok``, ``afc_sent``, a read issue) is in its own unit's busy term, so the edge that clears it always reaches its flop
   * - scan shift
     - ``scan_en`` drives TE of every root gate and of every gate below it, so every flop shifts
   * - memory BIST
     - ``en_mbist`` is ORed into the enable of every gate that clocks a macro, so each macro and its BIST registers get a clock however idle the functional unit is
   * - core reset alone
     - every ``core_clk`` flop resets asynchronously whether its gate is open or not. After the release every busy flop and trigger is 0, so every gate is closed except the framers, which open at once for the start-up AFCs.
   * - ring or TAP reset alone
     - the ring side and the core end of the handshake are on clocks that no root gate stops. A TAP reset during a run drops the run level, and ``en_mbist`` holds the macro gates open through the four-cycle tail so that the wrappers flush their BIST registers.

With the last word of a frame at ``*_rx_symbol`` in cycle 0, as in the acknowledgment
latency table, the receiver's gate is closed from cycle 7 after a data frame that is
committed and from cycle 5 after an AFC frame. A test that sweeps the gap between two
frames over 0 to 16 idle cycles therefore crosses the closing of the receiver and of
the gates behind it. The framer's gate closes in the cycle after its last word has been
taken at ``*_tx_symbol``.

Register-level gates are inserted by synthesis on each enable group of four or more
flops, below the root gates and on the free clock alike. The ACTs, ``u_pms`` and the
core side of ``u_ring`` stay on the free clock because their decisions, timers and
counters must see every cycle. The ACT counters and timers load only in the cycles in
which they can change, so that synthesis puts them behind register-level gates, and
those gates are closed at idle. Each such enable only skips loads that would write the
value already held, and a Yosys equivalence check of the ACT against its previous
version proves that every register is loaded with the same value in every cycle.

Resets and crossings
--------------------

The three resets assert asynchronously and are released through ``reset_sync`` in their
own domain, and in test mode each synchronized reset is taken from its pin so that a
value shifting through a synchronizer never resets a chain. The crossings are the ring
request and response, the MBIST run level and status between ``tap_tck`` and
``core_clk``, the reset synchronizers, and the static ``ring_node_id`` strap.

The ring request and response use a toggle handshake through ``sync_2ff``, with the
data held stable and qualified by the toggle. A toggle pair restarts wrongly if only
one end is reset, so each domain's reset is also synchronized into the other domain and
clears that end synchronously through two flops, and the toggle is delayed by one more
flop so that it cannot be seen before the clear. MBIST acts only while the synchronized
run level is high, and it starts only after the core has seen the level low since its
own reset. The behaviour of each reset alone is specified in the interface
specification.

Power
=====

Power grid
----------

The block is fed from the chip's TopMetal2 ring through six taps per rail, three on the
north edge and three on the south, at 1/6, 1/2 and 5/6 of the width. These taps are
the power sources in sign-off. TopMetal2 carries power only, with horizontal straps
along both edges and across the die in the gaps between macro groups. TopMetal1 straps
(6 um wide, 100 um pitch) run north to south, Metal5 straps (3 um at 24 um pitch) cross
the macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and Metal1 follows the
rows. The standard cells are fed from the Metal1 rails straight up to TopMetal1: Metal5
straps over the cell rows would run parallel to the rails, which the grid generator
refuses. Over the macros the grid uses only Metal5 and TopMetal1, and it is kept sparse
over the channels because their signals need those layers too.

The chip gives this block a static drop of 2% per rail at 1.25 times full-load power.
Drop is linear in current, so sign-off holds each rail to 2% / 1.25 = 1.6% at the
full-load workload's own power, which is 19 mV at 1.2 V.

The macro power at full load is estimated from the typical Liberty (42.3 pJ per
two-port write, 36.0 pJ per read, 80.0 pJ per single-port write). Each direction writes
and reads one 64-bit word per cycle in a frame buffer (two macros each) and writes 36
replay words every 36.75 cycles:

   (2 x 42.3 + 2 x 36.0 + 80.0 x 36 / 36.75) pJ x 2 directions x 115 MHz = 54 mW.

The cells are estimated at about 30 mW, so the block takes 80 to 90 mW. The grid is
sized for 100 mW, which is 83 mA per rail and 14 mA per tap. Both power figures are
estimates until the ``full_load`` activity has been run on the routed design.

Power plan
----------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Workload
     - Traffic
     - Bench run
     - Target
   * - full load
     - both directions at full rate, maximum frames in both classes, replays on both sides
     - ``full_load``
     - reference
   * - partial load
     - H2E at full rate, E2H carrying only acknowledgments
     - ``partial_load``
     - at most 60% of full-load cell power
   * - idle
     - links up, timers running, no symbols
     - ``idle``
     - at most 15% of full-load cell power

Idle macro power must stay at or below 5% of full-load macro power, and at least 90% of
the flops must sit behind clock gates.

At idle every root gate is closed. The free clock then reaches the trunk, the upper
tree and the clock pins of the root gates, and below them only these sinks:

* the four ACTs: their event and decision flops, and the register-level gates of their
  counters and timers,
* ``u_pms``,
* the core side of ``u_ring``: register file, counters and the core end of the handshake,
* the reset synchronizers and the cross-domain reset copies in ``u_clkrst``,
* each receiver's input register (``in_valid``, and the word register behind
  register-level gates enabled by ``*_rx_valid``),
* the run-level synchronizer and arming flops of ``u_mbist``.

The AFC timer of a class counts while its AFC is pending and the replay timer while its
class has unacknowledged frames. At idle neither condition holds, so both timers stand
at 0 behind closed register-level gates. The ACT's decision logic stays on the free
clock, so a received frame or an expiry never waits for a root gate to open.

In the partial-load run the H2E path is busy: ``u_host_rx``, ``u_gate_pipe_h2e``, the H2E
frame buffers and both gates of ``u_emu_tx`` with the emulator replay buffers. The E2H
path carries only acknowledgments. The emulator's AFCs for the H2E frames pass through
``u_emu_rx``, which opens for a few cycles per AFC frame, and the host transmitter sends
an AFC for the frames it receives and the credits it frees, which opens
``u_gate_host_tx``. The E2H frame buffers, ``u_gate_pipe_e2h``, the host replay buffers
and the frame path of ``u_host_tx`` (``u_gate_host_fetch``) stay closed. A NAC to the host
opens the framer alone, and a NAC from the host opens the frame path as well.

The table gives the share of ``core_clk`` cycles in which each root gate is open over 20
to 24 us of the three bench runs, the window of the power measurements, from an RTL
simulation of the bench with every enable sampled at each clock edge. The two classes
of a frame buffer or replay buffer are given as TC0 / TC1.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Root gates
     - idle (%)
     - partial load (%)
     - full load (%)
   * - ``u_gate_host_rx``
     - 0
     - 100
     - 100
   * - ``u_gate_emu_rx``
     - 0
     - 11.3
     - 100
   * - ``u_gate_host_tx``
     - 0
     - 52.2
     - 100
   * - ``u_gate_emu_tx``
     - 0
     - 100
     - 99.6
   * - ``u_gate_host_fetch``
     - 0
     - 0
     - 100
   * - ``u_gate_emu_fetch``
     - 0
     - 100
     - 100
   * - ``u_gate_pipe_h2e``
     - 0
     - 100
     - 100
   * - ``u_gate_pipe_e2h``
     - 0
     - 0
     - 100
   * - ``u_gate_fb_h2e_tc*_wr``
     - 0
     - 54.3 / 50.2
     - 55.7 / 46.3
   * - ``u_gate_fb_e2h_tc*_wr``
     - 0
     - 0
     - 62.8 / 39.8
   * - ``u_gate_fb_h2e_tc*_rd``
     - 0
     - 61.3 / 65.4
     - 53.5 / 36.3
   * - ``u_gate_fb_e2h_tc*_rd``
     - 0
     - 0
     - 46.7 / 42.6
   * - ``u_gate_rb_host_tc*``
     - 0
     - 0
     - 47.2 / 51.1
   * - ``u_gate_rb_emu_tc*``
     - 0
     - 47.4 / 50.4
     - 47.0 / 48.9
   * - ``u_gate_mbist``
     - 0
     - 0
     - 0

In the same synthesis as above, the free clock reaches 204 sinks at idle (118 flops, 65
register-level gates and the 21 root gates), where the RTL of run full-04 had 1,257
(634 flops, 618 register-level and macro gates, 5 root gates). Before this change the
whole host transmitter (2,034 flops) opened for the acknowledgments of the partial-load
run, and now only its framer does. These are counts, not power. The idle and
partial-load shares are measured on the routed design and stay open until then.

Test
====

Scan
----

Full scan uses ``sg13g2_sdfrbpq_1`` flops, inserted after synthesis. The scan ports are
in the RTL with ``scan_out`` tied low until then. There are 16 chains. Chains 0 to 14
hold the ``core_clk`` flops and are balanced within 5% (about 730 flops each, estimated
from 11,000 flops), and chain 15 holds the ``ring_clk`` flops (about 100) and is
shorter. No chain mixes clocks, so no lockup latch is needed. The TAP and its data
registers stay off the chains because they set up the test modes. Chains are stitched
by placement. Shift runs at 25 MHz on ``core_clk``.

MBIST
-----

``u_mbist`` sits in the centre strip and runs March C- at 115 MHz. It broadcasts
address, data and control to the macro wrappers through a register in
``u_mbist`` and another in each wrapper, and each wrapper compares its own read data
beside the macro and returns only a sticky fail flag. Each macro's ``*_BIST_CLK`` pins
share the gated net of its ``*_CLK`` pins, and the wrapper's registered ``bist_active``
is ORed into that gate's enable. Above it, ``en_mbist`` is ORed into the enable of the
root gate, so the macro is clocked in BIST however idle its functional unit is.
``en_mbist`` is high while the synchronized run level is high or a run is under way,
and for four cycles after ``bist_active`` and ``bist_clear`` go low, because a wrapper
needs three edges after that to flush its BIST registers to their idle values. The TAP
holds the run level, and ``u_mbist`` synchronizes it into ``core_clk`` and returns the
status, which the TAP synchronizes back into ``tap_tck``.

Verification and sign-off
=========================

The self-checking top-level testbench is written from the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``full_load``
     - the full-load workload, activity for power and IR drop
   * - ``sustained``
     - both directions at full rate with no errors, mean cycles per frame
   * - ``ack_latency``
     - isolated frames per side and class, worst acknowledgment latency
   * - ``partial_load``
     - the partial-load workload
   * - ``idle``
     - the idle workload
   * - ``errors``
     - CRC, sequence and framing errors, NAC, replay and replay timeout
   * - ``credits``
     - credit exhaustion, overflow, full buffers with the transmitter stalled
   * - ``power_mode``
     - gear changes and hibernate on both sides, relays and holding register
   * - ``ring``
     - register access, ring forwarding and error responses
   * - ``resets``
     - each reset alone and together, in traffic and at minimum length
   * - ``mbist``
     - TAP-driven BIST on all 12 macros, then 68 BIST runs with one read-data bit stuck in our macro models, which together reach every bit of every port and must each flag exactly the macros that hold the stuck bit
   * - ``random``
     - random traffic, errors and register accesses on both sides

Sign-off uses one configuration for ``soissons_dla`` with the three modes, and the
power workload is ``full_load``. The project's own scripts measure what the sign-off
command does not: utilization, clock insertion, skew and slew over all sinks, the three
power figures and the gated-flop share, idle macro power, BIST on the final netlist, a
shift simulation through every chain, a four-state reset simulation, and the floorplan
and scan checks in CI.

Risks
=====

* The macro read path leaves about 1.4 ns. A capture register that drifts away from its
  pins fails setup.
* The acknowledgment budget has one spare cycle, and the throughput budget 0.06 cycles
  per frame.
* The boundary stores push the cell count above the planned 31,000, and
  ``REPLAY_FRAMES`` may not bring it back.
* The clock insertion limit leaves little room for extra gate levels at the root.
* The channels need Metal5 and TopMetal1 tracks that the macro grid also wants.
* Partial-load power depends on the reverse datapath staying gated while only AFC
  frames pass.
* Each of the 21 root gates has a gating check at its tap. The enables are ORs of two
  to twelve flops, two or three gates deep, but those of the frame buffers' write sides
  start at the centre registers, about 1 mm from their taps in the macro columns, and
  ``en_mbist`` reaches all twelve gates above the macros from the centre strip.
