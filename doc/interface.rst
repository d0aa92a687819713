=====================================
Soissons-DLA interface specification
=====================================

Soissons-DLA is the data link core of a UFS emulator interface chip. It sits between
the PHY adapter of a phone's UFS host (the host side, west edge) and the bridge to an
FPGA-based device emulator (the emulator side, east edge), and it terminates the
UniPro data link layer on both sides. Each side sees a link partner that acknowledges
its frames and grants credits at that side's own pace. Frames accepted on one side are
stored in a frame buffer and sent on by the other side's transmitter with that
transmitter's own sequence numbers and CRC. Configuration and counters are reached
over the chip's register ring, and memory BIST is run through an IEEE 1149.1 TAP.

This document defines what is seen at the ports and in the registers. The bench
checks the block against it, and the two link peers obey the same link rules as the
block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Frequency
     - Logic
   * - ``core_clk``
     - 115 MHz
     - both links, buffers, power-mode shadow, register file and counters, MBIST engine
   * - ``ring_clk``
     - 25 MHz
     - ring protocol
   * - ``tap_tck``
     - 10 MHz
     - TAP and its data registers

The three clocks are asynchronous to each other. Every signal named "core" below is
sampled or driven on the rising edge of ``core_clk``, and "ring" likewise on
``ring_clk``. The scan ports are timed to ``core_clk`` in shift, except bit 15 of
``scan_in`` and ``scan_out``, which belongs to the chain of ``ring_clk`` flops.

Ports
=====

Port inputs go straight into a register and port outputs come straight from a
register. Buses are little-endian (bit 0 is the least significant).

Host PHY adapter interface (west edge)
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``host_rx_valid``
     - in
     - 1
     - core
     - a received word is present (no back-pressure)
   * - ``host_rx_symbol``
     - in
     - 64
     - core
     - four symbols, symbol 0 in bits 15:0 and first in time
   * - ``host_rx_control``
     - in
     - 4
     - core
     - bit *i* set marks symbol *i* as a control symbol
   * - ``host_tx_valid``
     - out
     - 1
     - core
     - a word to send is present
   * - ``host_tx_symbol``
     - out
     - 64
     - core
     - four symbols, as for receive
   * - ``host_tx_control``
     - out
     - 4
     - core
     - control flags, as for receive
   * - ``host_tx_ready``
     - in
     - 1
     - core
     - the PHY adapter takes the word in a cycle where ``host_tx_valid`` and ``host_tx_ready`` are both high
   * - ``host_pm_ind_valid``
     - in
     - 1
     - core
     - one-cycle pulse, the host side has changed its power mode
   * - ``host_pm_ind_mode``
     - in
     - 8
     - core
     - the new mode (see `Power modes`_)
   * - ``host_pm_req_valid``
     - out
     - 1
     - core
     - the block asks for a power-mode change on the host side, held until done
   * - ``host_pm_req_mode``
     - out
     - 8
     - core
     - the mode asked for, stable while ``host_pm_req_valid`` is high
   * - ``host_pm_req_done``
     - in
     - 1
     - core
     - one-cycle pulse, the request has been carried out

While ``host_tx_valid`` is high and ``host_tx_ready`` is low, the block holds the word
and its control flags unchanged. ``host_tx_valid`` is low when the block has nothing to
send.

Emulator interface (east edge)
------------------------------

The emulator interface has the same ports with the prefix ``emu_`` in place of
``host_`` (``emu_rx_valid`` to ``emu_pm_req_done``), with the same directions, widths,
timing and meaning.

Clock, reset, ring, TAP and test (south edge)
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 12 48

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring word is present
   * - ``ring_in_data``
     - in
     - 16
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring word is present
   * - ``ring_out_data``
     - out
     - 16
     - ring
     - ring word
   * - ``ring_node_id``
     - in
     - 8
     - static
     - node id of this block on the ring, a strap
   * - ``tap_tck``
     - in
     - 1
     -
     - TAP clock
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck`` rising
     - TAP mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck`` rising
     - TAP data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck`` falling
     - TAP data out
   * - ``tap_tdo_en``
     - out
     - 1
     - ``tap_tck`` falling
     - high in Shift-DR and Shift-IR, the enable of the chip's TDO driver
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - scan
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - scan chain outputs, tied low in the RTL and connected when scan is inserted after synthesis

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset. During a core
reset, words at ``*_rx_*`` are dropped, ``*_tx_valid`` and ``*_pm_req_valid`` are low and
``*_pm_ind_valid`` pulses are ignored. Ring requests that meet a core reset are
answered with ERROR_RESP (see `Register ring`_). During a ring reset, ``ring_in`` words
are ignored and ``ring_out_valid`` is low, so the ring is broken at this node until the
reset ends.

Pin order
=========

Pins are listed in the order in which they are placed along each edge. Within a bus
the bits run in ascending order in the same direction (bit 0 first).

West edge, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 8 40 12

   * - Order
     - Port
     - Pins
   * - 1
     - ``host_rx_valid``
     - 1
   * - 2
     - ``host_rx_symbol[63:0]``
     - 64
   * - 3
     - ``host_rx_control[3:0]``
     - 4
   * - 4
     - ``host_tx_valid``
     - 1
   * - 5
     - ``host_tx_symbol[63:0]``
     - 64
   * - 6
     - ``host_tx_control[3:0]``
     - 4
   * - 7
     - ``host_tx_ready``
     - 1
   * - 8
     - ``host_pm_ind_valid``
     - 1
   * - 9
     - ``host_pm_ind_mode[7:0]``
     - 8
   * - 10
     - ``host_pm_req_valid``
     - 1
   * - 11
     - ``host_pm_req_mode[7:0]``
     - 8
   * - 12
     - ``host_pm_req_done``
     - 1

East edge, from north to south:

.. list-table::
   :header-rows: 1
   :widths: 8 40 12

   * - Order
     - Port
     - Pins
   * - 1
     - ``emu_rx_valid``
     - 1
   * - 2
     - ``emu_rx_symbol[63:0]``
     - 64
   * - 3
     - ``emu_rx_control[3:0]``
     - 4
   * - 4
     - ``emu_tx_valid``
     - 1
   * - 5
     - ``emu_tx_symbol[63:0]``
     - 64
   * - 6
     - ``emu_tx_control[3:0]``
     - 4
   * - 7
     - ``emu_tx_ready``
     - 1
   * - 8
     - ``emu_pm_ind_valid``
     - 1
   * - 9
     - ``emu_pm_ind_mode[7:0]``
     - 8
   * - 10
     - ``emu_pm_req_valid``
     - 1
   * - 11
     - ``emu_pm_req_mode[7:0]``
     - 8
   * - 12
     - ``emu_pm_req_done``
     - 1

The west and east edges have 158 pins each.

South edge, from west to east:

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 40

   * - Order
     - Port
     - Pins
     - Position
   * - 1
     - ``core_clk``
     - 1
     - west end, near the southwest corner
   * - 2
     - ``core_rst_n``
     - 1
     - west end
   * - 3
     - ``ring_clk``
     - 1
     - centre
   * - 4
     - ``ring_rst_n``
     - 1
     - centre
   * - 5
     - ``ring_in_valid``
     - 1
     - centre
   * - 6
     - ``ring_in_data[15:0]``
     - 16
     - centre
   * - 7
     - ``ring_out_valid``
     - 1
     - centre
   * - 8
     - ``ring_out_data[15:0]``
     - 16
     - centre
   * - 9
     - ``ring_node_id[7:0]``
     - 8
     - centre
   * - 10
     - ``tap_tck``
     - 1
     - centre
   * - 11
     - ``tap_trst_n``
     - 1
     - centre
   * - 12
     - ``tap_tms``
     - 1
     - centre
   * - 13
     - ``tap_tdi``
     - 1
     - centre
   * - 14
     - ``tap_tdo``
     - 1
     - centre
   * - 15
     - ``tap_tdo_en``
     - 1
     - centre
   * - 16
     - ``test_mode``
     - 1
     - centre
   * - 17
     - ``scan_en``
     - 1
     - centre
   * - 18
     - ``scan_in[15:0]``
     - 16
     - centre
   * - 19
     - ``scan_out[15:0]``
     - 16
     - centre

The south edge has 86 pins, 402 for the block. The north edge has none.

Link protocol
=============

The rules in this section hold on both PHY adapter interfaces and in both
directions. The block and its two peers follow the same rules.

Words and symbols
-----------------

A symbol is 16 bits. A word carries four symbols, symbol *i* in bits
[16\ *i*\ +15:16\ *i*], and symbol 0 is first in time. A received word is taken in each
cycle in which ``*_rx_valid`` is high. A transmitted word is taken in each cycle in
which ``*_tx_valid`` and ``*_tx_ready`` are both high. ``*_rx_valid`` can drop in any
cycle, also in the middle of a frame, and the frame simply continues with the next
valid word.

Control symbols have their control flag set and are typed by bits [15:12]. Fields not
listed are sent as 0 and ignored on receive.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - [15:12]
     - Symbol
     - Fields and use
   * - 0x0
     - FILLER
     - none. Allowed only between frames, ignored by receivers between frames.
   * - 0x1
     - SOF
     - [11] TC. Starts a data frame.
   * - 0x2
     - EOF_EVEN
     - [4:0] FSN. Ends the payload of a data frame with an even byte count.
   * - 0x3
     - EOF_ODD
     - [4:0] FSN. Ends the payload of a data frame with an odd byte count.
   * - 0x4
     - COF
     - [11] TC. Resumes a data frame after an inserted control frame.
   * - 0x5
     - AFC
     - [11] TC, [10] ReqAck (sent as 0, ignored on receive). Starts an AFC frame.
   * - 0x6
     - NAC
     - [10] RReq (sent as 0, ignored on receive). Starts a NAC frame.
   * - 0x7 to 0xF
     - reserved
     - framing error on receive

Frames
------

There are three kinds of frame.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Frame
     - Symbols in order
   * - data
     - SOF(TC), 1 to 144 payload data symbols, EOF_EVEN or EOF_ODD (FSN), CRC data symbol
   * - AFC
     - AFC(TC) control symbol, data symbol {FSN[4:0], CreditValue[10:0]} with FSN in [15:11], CRC data symbol
   * - NAC
     - NAC control symbol, CRC data symbol

Payload byte 2\ *k* is in bits [15:8] of payload symbol *k* and byte 2\ *k*\ +1 in bits
[7:0]. With EOF_ODD the last payload symbol carries one byte in [15:8] and [7:0] is 0.
A frame of *n* payload symbols therefore carries 2\ *n* bytes with EOF_EVEN and
2\ *n*\ -1 bytes with EOF_ODD, 1 to 288 bytes in all.

Frames can start in any symbol lane and can follow each other with no gap. A word
that is only partly used is completed with FILLER symbols.

CRC
---

The CRC is CRC-16 with polynomial x\ :sup:`16` + x\ :sup:`12` + x\ :sup:`5` + 1 (0x1021)
and a register preset to 0xFFFF. Each symbol is shifted in as 16 bits, most
significant bit first, and the CRC symbol sent is the bitwise complement of the
register. The CRC of a data frame covers SOF, the payload symbols and the EOF symbol,
and it does not cover COF or any inserted control frame. The CRC of an AFC frame
covers its two symbols and that of a NAC frame its one. A receiver recomputes the CRC
over the same symbols and compares its complement with the CRC symbol received.

Examples (control symbols marked c):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Frame
     - Symbols, CRC last
   * - NAC
     - 0x6000 c, 0xE9DA
   * - start-up AFC of TC0 (FSN 31, credit 128)
     - 0x5000 c, 0xF880, 0x05E4
   * - start-up AFC of TC1
     - 0x5800 c, 0xF880, 0x8027
   * - data, TC0, FSN 0, payload bytes AB CD
     - 0x1000 c, 0xABCD, 0x2000 c, 0x7D42
   * - data, TC0, FSN 1, payload bytes 41 42 43
     - 0x1000 c, 0x4142, 0x4300, 0x3001 c, 0x69DA

Preemption
----------

An AFC or NAC frame can be inserted into a data frame between two payload symbols,
after at least one payload symbol and before EOF. The data frame then resumes with
COF carrying the TC of that data frame, and its CRC continues as if nothing had been
inserted. Several control frames can follow each other at one insertion point before
the COF, and a receiver must accept that. Only AFC and NAC frames preempt. A data
frame is never inserted into another.

Sequence numbers
----------------

Each traffic class (TC0 and TC1) has its own 5-bit frame sequence number (FSN) in each
direction. It is 0 after reset, goes up by one for each new data frame and wraps from
31 to 0. A replayed frame keeps its original FSN.

Receiver verdicts
-----------------

A receiver keeps an expected FSN *e* per TC, 0 after reset. It judges each complete
frame as below (arithmetic mod 32).

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Frame received
     - Outcome
   * - data frame, good CRC, FSN = *e*, credits fit
     - accepted. Written to the frame buffer of its TC, *e* goes up by one, AFC pending.
   * - data frame, good CRC, FSN in *e*\ -16 to *e*\ -1
     - duplicate of a replayed frame. Discarded, AFC pending again.
   * - data frame, good CRC, FSN in *e*\ +1 to *e*\ +15
     - sequence error. Discarded, NAC.
   * - data frame, good CRC, FSN = *e*, needs more credits than are free in its buffer
     - overflow. Discarded and counted, *e* unchanged, no NAC and no AFC.
   * - data frame with a bad CRC
     - CRC error. Discarded, NAC.
   * - framing error (list below)
     - Discarded, NAC.
   * - AFC frame, good CRC
     - acknowledges frames and grants credit to the local transmitter (see `Credits`_)
   * - NAC frame, good CRC
     - the local transmitter replays (see `Transmitter and replay`_)

Framing errors are: a reserved control type, SOF inside a frame, EOF or COF outside a
frame, COF of the other TC, a data symbol outside a frame, more than 144 payload symbols
(the error is at the 145th, so the frame's EOF and CRC are discarded) and a payload
symbol where COF is due after an inserted control frame. Any other break of the frame
order is a framing error too, for example FILLER inside a frame, EOF right after SOF, or
an AFC or NAC before the first payload symbol. An AFC or NAC frame with a bad CRC is a
CRC error. A bad CRC in an AFC or NAC frame inserted into a data frame does not end that
data frame.

After a framing error the receiver discards symbols until the next SOF, AFC or NAC
control symbol, and symbols discarded this way raise no further error. An SOF, AFC or
NAC symbol that is itself the error (SOF inside a frame, AFC or NAC before the first
payload symbol) starts its own frame.

A bad CRC or a framing error always requests a NAC. A sequence error requests one only
if the receiver has accepted a data frame (good CRC and FSN = *e*, either TC) since its
last NAC, or has sent no NAC since reset. Frames already in flight behind a lost frame
then cost one NAC, not one each. NAC requests that arrive before the NAC they ask for has
been sent are answered by that one NAC.

A received NAC, and a bad CRC or framing error seen by the receiver, make an AFC pending
on both TCs of that side. A lost start-up AFC, or a lost AFC that only returned credits,
is sent again this way, since the peer has no frame outstanding whose replay would
bring it back.

A frame's words are written to its buffer only while the frame still fits in the free
space. A duplicate or a corrupted frame can therefore never overwrite a slot that the
transmitter has not read yet.

Transmitter and replay
----------------------

The transmitter of a side sends the frames that the opposite side accepted, per TC in
the order in which they were accepted, with the same TC and payload and with its own
FSN and CRC. It may send no data frame of a TC before it has received the first AFC of
that TC from its peer, and it keeps at most ``REPLAY_FRAMES`` unacknowledged frames per
TC (``REPLAY_FRAMES`` is a top-level parameter fixed at synthesis).

A replay is started by a NAC received with a good CRC or by the expiry of the replay
timer of either TC. The frame in progress is finished first. The replay then resends
every unacknowledged frame that had started before the NAC or the expiry, those of TC1
first and then those of TC0, each TC oldest first, with the original FSN. Frames that
the transmitter had taken from the frame buffer but not started follow the replay as new
frames, with the FSN they were given. They are taken again by the class order of new
frames, so each goes ahead of the later frames of its own TC, while a TC1 frame accepted
after the replay began can go ahead of a TC0 frame taken before it.
Replays consume no credits. A NAC received or a replay timer expiring during a replay
restarts the replay after the frame in progress. One that arrives before any frame has
started since the replay began or last restarted leaves the replay as it is.

The replay timer of a TC runs while that TC has unacknowledged frames. It restarts at
each AFC that acknowledges at least one frame, and when it expires. It expires after
``REPLAY_TIMEOUT`` cycles. A frame counts as unacknowledged, for the window and the
replay timer, from the cycle the transmitter takes it from the frame buffer, which can be
before it leaves the port.

Credits
-------

Credits count 32-byte units of frame buffer space, per TC. A frame of *b* bytes needs
ceil(*b*/32) credits, from 1 to 9 (for example, 33 bytes need 2 and 288 bytes need 9).
A receiver's frame buffer holds 128 credits per TC.

CreditValue in an AFC is the total of credits granted so far, mod 2048. It is 128 at
start-up and grows by the credits freed since. A transmitter keeps *consumed*, the
credits of the new frames it has sent, mod 2048, and starts a new frame needing *k*
credits only if (CreditValue - *consumed*) mod 2048 >= *k*. The block frees a
receiver's credits when the opposite transmitter reads the frame's 32-byte slots out of
the frame buffer.

An AFC(TC, FSN = *f*, credit = *c*) acknowledges all frames of that TC up to and
including *f* and sets the granted total to *c*. A block AFC carries the FSN of the last
frame accepted in that TC (*e*\ -1) and the current granted total. After reset each
side sends one AFC per TC with FSN 31 and CreditValue 128, TC1 first.

Acknowledgment policy
---------------------

For each side and TC the block keeps three conditions.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Condition
     - Holds when
   * - pending
     - since the last AFC of this TC, a frame was accepted, a duplicate was seen, credits were freed, or a NAC, bad CRC or framing error was seen
   * - due
     - pending, and since the last AFC either 4 or more frames were accepted or 32 or more credits were freed
   * - urgent
     - pending for ``AFC_TIMEOUT`` cycles

An urgent AFC is sent at once, preempting a data frame with COF if one is in progress.
A due AFC is sent at the next frame boundary. A pending AFC is sent when the
transmitter has no data frame to start. A NAC requested by the local receiver goes
first and preempts like an urgent AFC. At one insertion point or frame boundary the
transmitter sends the NAC, the TC1 AFC and the TC0 AFC at most once each, in that order,
and one requested again after it has gone waits for the next point.

"At once" is bounded in cycles with ``*_tx_ready`` high. While the payload of a data
frame in progress keeps up, an urgent AFC is at ``*_tx_symbol`` with ``*_tx_valid`` high
after at most 9 such cycles, counted from the first cycle in which it is urgent. A NAC is
there after at most 11 such cycles, counted from the cycle in which the last word of the
frame that asks for it is at ``*_rx_symbol``. An AFC made pending by a received frame is
urgent at the latest ``AFC_TIMEOUT`` + 7 cycles after the last word of that frame is at
the same side's ``*_rx_symbol``, or ``AFC_TIMEOUT`` cycles after the previous AFC of its
TC is at ``*_tx_symbol`` if that is later. A cycle in which a data frame in progress has
no word at ``*_tx_symbol`` is not counted.

At a frame boundary the transmitter picks the first of: NAC, urgent AFC (TC1 before
TC0), due AFC (TC1 before TC0), a data frame (a replay, then a new TC1 frame, then a new
TC0 frame), and last a pending AFC (TC1 before TC0), which goes only when no data frame is
ready. A data frame is ready once the transmitter holds its first words, so a pending AFC
can go ahead of a frame that is still being fetched. The transmitter takes new frames from
the frame buffers up to eight frames ahead of the output, choosing among them by this
order when it takes them, and a frame it has taken keeps its place until a replay
returns it to be taken again. While the output is stalled, a TC0 frame taken before a TC1
frame was accepted can therefore go first. The transmitter holds at most 50 payload
symbols ahead of the output, so such a TC0 frame starts before more than 50 payload
symbols of other data frames have left ``*_tx_symbol``, counted from cycle 7 after the
last word of the TC1 frame is at the other side's ``*_rx_symbol``, unless a replay starts
in between.

Acknowledgment latency
----------------------

The acknowledgment latency is measured on one side from an isolated data frame to the
AFC that acknowledges it. The last word of the frame is at ``*_rx_symbol`` in cycle 0,
sampled by the rising edge that ends cycle 0. With that side's transmitter idle and
``*_tx_ready`` high, the first AFC symbol must be at ``*_tx_symbol`` with ``*_tx_valid``
high in cycle 8 at the latest, driven by the edge that ends cycle 7.

Power modes
===========

A power mode is a byte, used at ``*_pm_ind_mode`` and ``*_pm_req_mode``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - [7:6]
     - Kind
     - [5:0]
   * - 00
     - gear change
     - gear or attribute value
   * - 01
     - hibernate enter
     - attribute value
   * - 10
     - hibernate exit
     - attribute value
   * - 11
     - reserved
     - the indication is ignored. It is not recorded and not relayed.

An indication on side S is relayed to the other side O with the same mode byte. On
the indication, O's transmitter, which sends the frames that came from S, marks the
frames committed to its frame buffers so far. When all marked frames have been sent
and acknowledged by O's peer, the block raises ``O_pm_req_valid`` with the mode and
holds it until ``O_pm_req_done``. A hibernate enter or exit towards a hibernated O is
raised without waiting for the marked frames, because O's transmitter sends nothing
before O's exit. The marked frames stay in the frame buffers and go after that exit.
While the request is raised, O's transmitter starts
no new data frame and no replay, AFC and NAC frames still go, and O's replay and AFC
timers are held. After done, O resumes.

A hibernate enter indicated on S stops S's transmitter and holds S's timers until a
hibernate exit is indicated on S. At most two words leave ``S_tx_symbol`` after the cycle
in which the enter is indicated, and no further word leaves until the exit is indicated. What the transmitter has built by then, the rest of a
frame or an AFC or NAC frame, is sent after the exit unchanged. Frames waiting for S's
transmitter stay in their frame buffers. The hibernate enter is relayed to O like any other indication.

Only one relay per direction is outstanding. An indication that arrives while a relay
is pending in the same direction is kept in a one-entry holding register and relayed
after the pending one is done. A later indication overwrites the held one. A held
indication marks O's frames when its relay starts, so the frames committed while it
waited are marked as well. The two directions are independent.

The last mode indicated on each side, the hibernate state of each side and the two
relay pending flags can be read over the ring.

Register ring
=============

A ring packet is three consecutive words with ``ring_in_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - [15:8] node id, [7:4] command, [3:0] tag
   * - 1
     - [15:8] 0, [7:0] register address
   * - 2
     - write data, 0 for a read and in responses that carry no data

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Command
     - Name
     - Use
   * - 0x1
     - READ
     - request
   * - 0x2
     - WRITE
     - request
   * - 0x9
     - READ_RESP
     - response, word 2 is the read data
   * - 0xA
     - WRITE_ACK
     - response
   * - 0xF
     - ERROR_RESP
     - response

A request whose node id equals ``ring_node_id`` is taken off the ring and answered
with a response packet carrying node id ``ring_node_id``, the same tag and the same
address. Any other packet, a request for another node or any response, is forwarded
unchanged two ``ring_clk`` cycles after it came in. A packet with this node id and a
command that is neither a request nor a response (0x0, 0x3 to 0x8, 0xB to 0xE) is
answered with ERROR_RESP.

A response is sent when the output is free. The output is free at a packet boundary,
also between packets that follow each other with no gap. A packet that comes in while a
response is being sent is held in a three-word buffer and forwarded after the response.
Forwarded packets keep their order. Packets may follow each other with no gap, and a
response then waits until idle ring cycles have emptied the three-word buffer.

A word with ``ring_in_valid`` low after word 0 or word 1 breaks the packet. A broken
request for this node gets no response. One that would be executed is dropped, and one
that gets ERROR_RESP leaves the node as an ERROR_RESP broken at the same word, which the
ring master drops like any broken packet. Words of a broken packet for
another node that have already been forwarded stay on the ring with the same gap, and
the node they address drops them.

The node answers with ERROR_RESP when a request arrives while the previous one is
still being executed, when a request arrives while the core is in reset, and when the
core enters reset with a request pending.

Reads of unmapped addresses return 0 in a READ_RESP. Writes to unmapped addresses and
to read-only registers are acknowledged with WRITE_ACK and have no effect.

Register map
============

Registers are 16 bits wide and live in the core clock domain.

.. list-table::
   :header-rows: 1
   :widths: 12 30 9 10 39

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x5D1A
     - block identifier
   * - 0x01
     - SCRATCH
     - RW
     - 0x0000
     - free for software
   * - 0x02
     - AFC_TIMEOUT
     - RW
     - 0x0200
     - cycles an AFC may stay pending before it is urgent
   * - 0x03
     - REPLAY_TIMEOUT
     - RW
     - 0x0400
     - replay timer, cycles
   * - 0x08
     - HOST_RX_FRAMES
     - RC
     - 0
     - data frames accepted from the host
   * - 0x09
     - HOST_RX_CRC_ERRORS
     - RC
     - 0
     - frames (data, AFC or NAC) from the host with a bad CRC
   * - 0x0A
     - HOST_RX_SEQ_ERRORS
     - RC
     - 0
     - sequence errors on frames from the host
   * - 0x0B
     - HOST_RX_FRAMING_ERRORS
     - RC
     - 0
     - framing errors on the host receive side
   * - 0x0C
     - HOST_NAC_SENT
     - RC
     - 0
     - NAC frames sent to the host
   * - 0x0D
     - HOST_NAC_RECEIVED
     - RC
     - 0
     - NAC frames with a good CRC received from the host
   * - 0x0E
     - HOST_REPLAYS
     - RC
     - 0
     - replays started or restarted by the host-side transmitter, each counted when it resends its first frame
   * - 0x0F
     - HOST_TX_FRAMES
     - RC
     - 0
     - new data frames sent to the host, replays not counted
   * - 0x10 to 0x17
     - EMU_RX_FRAMES to EMU_TX_FRAMES
     - RC
     - 0
     - the same eight counters for the emulator side, in the same order
   * - 0x18
     - HOST_PM_MODE
     - RO
     - 0x00
     - last mode indicated by the host side
   * - 0x19
     - EMU_PM_MODE
     - RO
     - 0x00
     - last mode indicated by the emulator side
   * - 0x1A
     - PM_STATUS
     - RO
     - 0x0
     - [0] host hibernated, [1] emulator hibernated, [2] relay host to emulator pending, [3] relay emulator to host pending
   * - 0x1B
     - HOST_RX_OVERFLOWS
     - RC
     - 0
     - frames from the host dropped for want of credit
   * - 0x1C
     - EMU_RX_OVERFLOWS
     - RC
     - 0
     - frames from the emulator dropped for want of credit

All other addresses are unmapped. An RC register is a 16-bit event counter that wraps
from 0xFFFF to 0. A read leaves it unchanged, and any write clears it whatever the data.
A counter goes up by at most one per cycle, so several events of one kind in one
received word count once. A frame or NAC is counted in the TX_FRAMES or NAC_SENT counter
of its side when the transmitter commits it, which can be before it leaves the port
while ``*_tx_ready`` is low. Unused bits of HOST_PM_MODE, EMU_PM_MODE and PM_STATUS read 0.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The instruction after
reset is IDCODE, and Capture-IR loads 0101.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1D1A5003
   * - 1000
     - MBIST_CTRL
     - 1 bit, the run level. Capture-DR loads the run level, and Update-DR sets it to the shifted bit. 0 after TAP reset.
   * - 1001
     - MBIST_STATUS
     - 16 bits, loaded at Capture-DR (bits below)
   * - 1111
     - BYPASS
     - 1 bit
   * - any other
     - BYPASS
     - 1 bit

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Status bit
     - Meaning
   * - 0
     - done, the last run finished
   * - 1
     - pass, the last run finished with no fail bit set
   * - 2
     - aborted, a run was stopped before it finished or cannot start (see below)
   * - 3
     - running
   * - 4 to 15
     - fail flag of macro *i* in bit 4+\ *i*, sticky for the run

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - *i*
     - Frame buffer macro
     - Instance
   * - 0, 1
     - host to emulator, TC0, low and high half
     - ``u_fb_h2e_tc0/u_lo``, ``u_fb_h2e_tc0/u_hi``
   * - 2, 3
     - host to emulator, TC1, low and high half
     - ``u_fb_h2e_tc1/u_lo``, ``u_fb_h2e_tc1/u_hi``
   * - 4, 5
     - emulator to host, TC0, low and high half
     - ``u_fb_e2h_tc0/u_lo``, ``u_fb_e2h_tc0/u_hi``
   * - 6, 7
     - emulator to host, TC1, low and high half
     - ``u_fb_e2h_tc1/u_lo``, ``u_fb_e2h_tc1/u_hi``
   * - 8 to 11
     - replay buffers of the host transmitter TC0 and TC1, then the emulator transmitter TC0 and TC1
     - ``u_rb_host_tc0``, ``u_rb_host_tc1``, ``u_rb_emu_tc0``, ``u_rb_emu_tc1``

While the run level is high, MBIST runs March C- on both ports of each two-port macro
and on the port of each single-port macro, all 12 macros together. A run starts only if
the core has seen the run level low since the core reset ended. Clearing the run level
stops a run, which then reads aborted if it was not done. While the run level is high
and the core has not seen it low since its reset, status reads aborted, so a core reset
during a run reads aborted until the run level is cleared and set again. A core reset
clears MBIST_STATUS to 0, or to aborted if the run level is high. Test-Logic-Reset,
whether reached through ``tap_trst_n`` or through ``tap_tms``, clears the run level and
stops a running MBIST, which then reads aborted. Status bits stay as they are until the
next run starts.

A run overwrites all macros, so it is started with both links idle and all frames
acknowledged, and the frame and replay buffer contents are lost.

Power
=====

The block stops the clock of every unit that has no work. This is not visible at the
ports. A word may arrive in any cycle, the first one after a long idle time included,
and every latency and rate in this document holds from any idle state.

Idle means both links up, no symbols at either receiver and the timers running. At
idle the logic below keeps running on ``core_clk``, and the clock of everything else is
stopped.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Running at idle
     - Why
   * - acknowledgment and credit timer units of both sides and classes: AFC and replay timers, credit counts, AFC decisions
     - a frame, an AFC or an expiry must be seen in its own cycle
   * - power-mode shadow
     - a ``*_pm_ind_valid`` pulse can come in any cycle
   * - register file and counters, core end of the ring handshake
     - a ring request can come at any time
   * - the receivers' input registers
     - a word can come in any cycle
   * - reset synchronizers, the MBIST run-level synchronizer
     - they must follow their inputs

The receive pipelines, the transmitters, the frame and replay buffers with their SRAMs,
the registers that carry data across the die and the MBIST engine are stopped. The ring
protocol runs on ``ring_clk`` and the TAP on ``tap_tck`` as usual.

An AFC timer counts while its AFC is pending, and a replay timer while its class has
unacknowledged frames (see `Acknowledgment policy`_ and `Transmitter and replay`_). At
idle neither condition holds, so both timers stand at 0, and their registers are not
clocked until they have to count. The logic that starts them keeps running, so a timer
starts in the first cycle in which its AFC becomes pending or its class has a frame
outstanding. AFC_TIMEOUT and REPLAY_TIMEOUT can be written at idle like at any other
time.

Resets
======

Each reset asserts asynchronously and is released through a two-flop synchronizer in
its own clock domain. The clocks of the domains named below must run while a reset is
asserted. In ``test_mode`` each synchronized reset follows its pin directly.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Reset alone
     - Effect
     - Minimum length
   * - ``core_rst_n``
     - Every ``core_clk`` register returns to its reset value, including the link state, sequence numbers, credits, buffer pointers, registers, counters, power-mode state, the MBIST engine and the core end of the ring handshake. Buffer contents are lost. After release each side sends its start-up AFCs, so both peers must restart their links as well. The ring side answers pending and new requests with ERROR_RESP until it sees the core out of reset.
     - 4 ``ring_clk`` periods (160 ns)
   * - ``ring_rst_n``
     - The ring protocol and the ring end of the handshake return to reset. The core end of the handshake is cleared synchronously through two ``core_clk`` flops, and core registers keep their values. A request handed to the core before the reset is carried out at most once and gets no response.
     - 4 ``ring_clk`` periods (160 ns)
   * - ``tap_trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. As in Test-Logic-Reset reached through ``tap_tms``, the run level is cleared and a running MBIST stops, which then reads aborted.
     - 2 ``tap_tck`` periods (200 ns)

After a reset pin is released, inputs sampled by the first two rising edges of that
domain's clock are ignored, the third edge can go either way because of the
synchronizer, and from the fourth edge on transfers are taken. A ring request
whose word 0 arrives within 4 ``ring_clk`` cycles after the release of ``core_rst_n``
can still get ERROR_RESP, and a later one is executed.

A reset acts the same whether the clock of a unit is stopped or running at that time.
After the release of ``core_rst_n`` the block is idle, apart from the start-up AFCs.

Simultaneous requests
=====================

Where two requests meet on one resource, the outcome is as follows. "Free" means that
either order is correct and the bench accepts both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - counter increment and a clearing write in the same core cycle
     - the write wins and that event is not counted
   * - counter increment and a ring read of that counter
     - free. The read returns the value before or after the increment, and the event is counted.
   * - write to AFC_TIMEOUT or REPLAY_TIMEOUT while a timer runs
     - the new value applies to the running timer within a few cycles, exact cycle free. A timer already at or past the new value expires at once. A held timer does not expire. One at or past a lowered REPLAY_TIMEOUT expires when its hold ends, and a new frame may start in that cycle ahead of the replay.
   * - ring request while the previous request is still executing
     - a request arriving before the previous response starts gets ERROR_RESP, and the earlier one completes normally. One arriving while that response is being sent may get ERROR_RESP or be executed (free). The order of the two responses is free, and the tags tell them apart.
   * - response ready while a packet is being forwarded
     - the response waits for the output to be free
   * - packet arriving while a response is being sent
     - held in the three-word buffer and forwarded after the response
   * - core reset with a ring request pending
     - ERROR_RESP
   * - power-mode indication while a relay in the same direction is pending
     - kept in the holding register and relayed after the pending one, a later indication overwriting it
   * - indications on both sides in the same cycle
     - two independent relays
   * - ``*_pm_req_done`` with no request raised, also one sampled by the edge that raises ``*_pm_req_valid``
     - ignored
   * - NAC request, urgent AFC, due AFC, replay and new frames at one frame boundary
     - NAC, urgent AFC, due AFC, replay, new TC1 frame, new TC0 frame, pending AFC, TC1 first within each AFC level
   * - urgent AFC or NAC request in the middle of a data frame
     - inserted after the current payload symbol, followed by COF
   * - NAC received during a replay
     - the replay restarts after the frame in progress. Before any frame has started since the replay began or last restarted, the replay goes on as it is.
   * - replay timer expiry during a replay
     - the replay restarts after the frame in progress, with the same exception
   * - NAC received while a data frame is being sent
     - the frame is finished, then the replay starts
   * - AFC acknowledging a frame that the running replay has not yet resent
     - free. A replay runs from its trigger, so a frame acknowledged after the trigger may still be resent, and a resent one is a duplicate at the peer.
   * - received AFC and a new frame start of the same TC in one cycle
     - both take effect. Whether the frame's credits are checked against the granted total before or after the AFC is free.
   * - data frame with a good CRC while sequence NACs are suppressed
     - accepted if its FSN = *e*, which ends the suppression; a sequence error is discarded without a NAC
   * - overflow and sequence error on one frame
     - the sequence verdict applies first, so a frame with FSN other than *e* is never an overflow
   * - hibernate enter indicated on S while a relay towards S is pending, or a relay towards S that begins while S is hibernated
     - a gear change relayed towards S waits until S has exited hibernate and the marked frames are acknowledged. A hibernate enter or exit relayed towards a hibernated S waits neither for S's exit nor for the marked frames. It is raised while S sleeps, and the marked frames go after S's exit. An enter sampled by the edge that raises ``S_pm_req_valid`` does not withdraw that request, which ends with its done.
   * - NAC or replay timer expiry while a power-mode request is raised
     - the replay waits until done, because the timers are held and no data frame starts
   * - MBIST run level set while the core is in reset
     - no run. After the reset the status reads aborted until the level is cleared and set again. A run level that rises less than 6 ``core_clk`` cycles after the release of ``core_rst_n`` may count as set during the reset.
