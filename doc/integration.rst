================================
Soissons-DLA integration notes
================================

Soissons-DLA is delivered as one hard block, the flat Verilog module ``soissons_dla``, with
12 SRAM macros and 39,207 logic cells after synthesis (62,407 placed cells with the clock
tree, buffers and ties) on a core of
3,000 x 2,003.4 um. It sits between the host PHY adapter, which abuts its west edge, and the
bridge to the device emulator on the east side of the die. Ports, protocol and registers are
defined in the Soissons-DLA interface specification, and the floorplan, clock tree and power
grid are derived in the Soissons-DLA implementation plan. Every layout figure below is taken
from the routed database of run rel-10, built by ``make signoff`` from a clean clone of commit
5e840c2 and continued from the post-route ECO at commit 6836a98, where sign-off passes. Two
items are still open (see `Open items`_). This layout is release 1.1 (tag ``v1.1``). The
layout of the current RTL is not a release; the README names its run and gives its figures.
Release 1.0 is the earlier layout of run rel-06, and its notes are those of the commit
tagged ``v1.0``.

.. image:: ../runs/layout.png
   :width: 800

Instantiation
=============

The block has no parameters (the replay window was fixed at 8 frames in synthesis) and no
hierarchy in its netlist. Instance names keep the RTL path with dots, for example
``u_host_tx.u_word_fifo.storage[7][71]_reg`` or ``u_rb_emu_tc1.u_ram``. The RTL ties
``scan_out`` low, while the netlist has the scan chains connected.

.. code-block:: systemverilog

   soissons_dla u_dla (
     .core_clk, .core_rst_n,
     .host_rx_valid, .host_rx_symbol, .host_rx_control,
     .host_tx_valid, .host_tx_symbol, .host_tx_control, .host_tx_ready,
     .host_pm_ind_valid, .host_pm_ind_mode,
     .host_pm_req_valid, .host_pm_req_mode, .host_pm_req_done,
     .emu_rx_valid, .emu_rx_symbol, .emu_rx_control,
     .emu_tx_valid, .emu_tx_symbol, .emu_tx_control, .emu_tx_ready,
     .emu_pm_ind_valid, .emu_pm_ind_mode,
     .emu_pm_req_valid, .emu_pm_req_mode, .emu_pm_req_done,
     .ring_clk, .ring_rst_n, .ring_in_valid, .ring_in_data,
     .ring_out_valid, .ring_out_data, .ring_node_id,
     .tap_tck, .tap_trst_n, .tap_tms, .tap_tdi, .tap_tdo, .tap_tdo_en,
     .test_mode, .scan_en, .scan_in, .scan_out
   );

``ring_node_id`` is a strap. It must be unique on the register ring and must not change while
the ring runs, because it is read without synchronization. ``test_mode`` is tied low in
functional use and driven by the tester in scan test.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - die
     - 3,030.72 x 2,033.64 um (6.163 mm\ :sup:`2`)
   * - core
     - 3,000.00 x 2,003.40 um at (15.36, 15.12) um from the die origin (6.010 mm\ :sup:`2`)
   * - utilization
     - 52.6%: 1.355 mm\ :sup:`2` of standard cells and 1.806 mm\ :sup:`2` of macros
   * - signal layers
     - Metal1 (pin access) to TopMetal1
   * - supply layer
     - TopMetal2, power only

The block uses every routing layer up to TopMetal1 for its own signals and TopMetal2 for its
supply straps, so chip-level signals must not be routed across it.

.. list-table::
   :header-rows: 1
   :widths: 22 34 26 18

   * - Interface
     - Ports
     - Edge, layer
     - Pins
   * - host PHY adapter
     - ``host_*``
     - west, Metal3, y = 687.1 to 1,346.5 um
     - 158
   * - emulator bridge
     - ``emu_*``
     - east, Metal3, y = 687.1 to 1,346.5 um
     - 158
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - south, Metal4, x = 23.0 and 27.8 um
     - 2
   * - register ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - south, Metal4, centre
     - 44
   * - TAP
     - ``tap_*``
     - south, Metal4, centre
     - 6
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal4, centre
     - 34

The north edge has no pins. The order and position of every pin are in the Soissons-DLA pin
table, which is generated from the routed database. Host and emulator pins are on Metal3 at a
4.2 um pitch, and the south pins on Metal4 at 4.8 um, the centre group running from
x = 1,316.2 to 1,714.6 um. Note that the placed order is not the one in the interface specification,
section Pin order. On the west edge, for example, ``host_pm_req_valid`` is the northernmost
pin and bus bits descend to the south. The pin table and the LEF give what the layout has.

Port budgets
============

Timing assumes every input is driven by an ``sg13g2_buf_4`` and every output drives 10 fF,
except ``ring_out_*``, ``tap_tdo`` and ``tap_tdo_en``, which drive 20 fF. The external delays
below apply in every mode, with a minimum of 0 for each. Each counts from the mean arrival of
its clock at the block's registers, not from the clock pin. For ``core_clk`` that mean is
2.642 ns after the pin at slow, 1.702 ns at typical and 1.174 ns at fast
(``scripts/clock_report.tcl`` on the rel-10 database). The budgets therefore hold for
neighbouring registers that are clocked in step with the block's own registers, that much
later than the block's clock pin.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Ports
     - Clock
     - External delay
     - Note
   * - ``host_*``
     - ``core_clk``
     - 3.5 ns
     - host PHY adapter beside the west edge
   * - ``emu_*``
     - ``core_clk``
     - 4.3 ns
     - includes the wire across the die to the emulator bridge
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 18.0 ns
     -
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``, ``tap_tdo_en``
     - ``tap_tck``
     - 45.0 ns
     - ``tap_tdo`` and ``tap_tdo_en`` are launched on the falling edge
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 0.4 of the period
     - 16.0 ns in shift, 3.478 ns in func and bist
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 18.0 ns
     - chain 15 shifts on ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``, ``tap_trst_n``
     -
     - at most 8.0 ns
     - asynchronous, no hold check
   * - ``ring_node_id``
     -
     - at most 8.0 ns
     - static strap, no hold check
   * - ``test_mode``, ``scan_en``
     -
     - not timed
     - held by case analysis in each mode

Within those budgets the block leaves the following slack on its port paths (run record
timing-05, section Port paths):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Mode
     - Setup at slow
     - Hold at fast
   * - ``host_*`` inputs, outputs
     - func
     - +1.558 ns, +3.183 ns
     - +0.096 ns, +0.129 ns
   * - ``emu_*`` inputs, outputs
     - func
     - +1.334 ns, +2.110 ns
     - +0.109 ns, +0.084 ns
   * - ``ring_in_*``, ``ring_out_*``
     - func
     - +20.490 ns, +20.991 ns
     - +0.217 ns, +0.157 ns
   * - TAP inputs, outputs
     - func
     - +52.710 ns, +3.695 ns
     - +0.207 ns, +50.241 ns
   * - ``scan_in``, ``scan_out``
     - shift
     - +18.902 ns, +20.793 ns
     - +0.195 ns, +0.262 ns

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 32 20 34

   * - Clock
     - Source on the chip
     - Frequency
     - Domain
   * - ``core_clk``
     - chip clock input, near the southwest corner
     - 115 MHz (8.695 ns), 25 MHz in scan shift
     - links, buffers, registers, MBIST, scan chains 0 to 14
   * - ``ring_clk``
     - register ring clock
     - 25 MHz (40 ns)
     - ring protocol, scan chain 15
   * - ``tap_tck``
     - chip TAP clock
     - 10 MHz (100 ns)
     - TAP and its data registers

The three clocks are asynchronous to each other, and every crossing inside the block goes
through a synchronizer. The constraints bound each crossing to 8 ns with no hold check. They
give every clock 0.26 ns of setup and 0.05 ns of hold uncertainty, and derate cells and nets
by 5% early and late.

The ``core_clk`` tree inside the block has these insertion delays from the pin to the
registers and macro clock pins (``scripts/clock_report.tcl`` on the rel-10 database). The
figures include the constraints' 5% late derate, as the timing of the port paths does;
sign-off reads the same tree without it (mean 2.516 ns and skew 0.526 ns at slow):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean
     - Skew
   * - slow
     - 2.398 to 2.950 ns
     - 2.642 ns
     - 0.552 ns
   * - typical
     - 1.531 to 1.975 ns
     - 1.702 ns
     - 0.443 ns
   * - fast
     - 1.050 to 1.405 ns
     - 1.174 ns
     - 0.355 ns

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own
domain. The clocks of the affected domains must run while a reset is low. In test mode every
synchronized reset follows its pin, so the tester drives the reset pins directly. What a reset
of one domain alone does is defined in the interface specification, section Resets, and the
behaviour of the ports during a reset in its section Ports in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Alone
   * - ``core_rst_n``
     - 4 ``ring_clk`` periods (160 ns)
     - clears all core state and the buffer contents. Both link peers must restart their links, and ring requests get ERROR_RESP until the core is out of reset.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (160 ns)
     - breaks the ring at this node while low. Core registers keep their values.
   * - ``tap_trst_n``
     - 2 ``tap_tck`` periods (200 ns)
     - resets the TAP to IDCODE and stops a running MBIST, which then reads aborted.

Supply
======

The block has one supply, VDD at 1.2 V (timed from 1.08 to 1.32 V), with VSS as ground. The SRAM array supply is
connected to VDD inside the block. Each rail is a set of four TopMetal2 straps across the full
core width (12 um wide, VSS 4 um from VDD in each pair), and these are the block's supply pins.
The chip's TopMetal2 ring must reach each rail at the six taps below, which are the sources
that sign-off's IR check uses. Positions are from the die origin at its lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Rail
     - y of the edge strap
     - x of the taps
   * - VDD
     - 31.12 um (south), 2,006.50 um (north)
     - 505.12, 1,515.36 and 2,525.60 um on each edge (1/6, 1/2 and 5/6 of the die width)
   * - VSS
     - 15.12 um (south), 1,990.50 um (north)
     - 505.12, 1,515.36 and 2,525.60 um on each edge

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 42

   * - Layer
     - Direction
     - Width, pitch
     - Use
   * - TopMetal2
     - east-west
     - 12 um pairs, 658.46 um
     - supply pins, along both edges and in the gaps between macro groups, power only
   * - TopMetal1
     - north-south
     - 6 um, 100 um
     - straps from TopMetal2 down to the cell rails and the macro grid
   * - Metal5
     - east-west
     - 3 um, 24 um
     - over the macros only, to their Metal4 supply pins
   * - Metal1
     - east-west
     - 0.44 um, each row
     - standard-cell rails

At the steady full-load power of 105.36 mW (`Power`_) each rail carries
105.36 mW / 1.2 V = 87.8 mA. Shared evenly over six taps, that is 14.6 mA per tap, and
18.3 mA per tap at 1.25 times full load (109.8 mA per rail). The split between taps was not
measured, so the per-tap currents are estimates. The grid was sized for 100 mW (83 mA per
rail), a little under the steady full load.

The chip allows this block 2% static drop per rail at 1.25 times its full-load power
(implementation plan, section Power grid). Sign-off's IR check uses the activity of the whole
``full_load`` bench run, which averages 66.61 mW because 45% of the run is start-up, counter
clearing and drain. Static drop is linear in current, so we scaled its result to
1.25 x 105.36 mW = 131.70 mW, a factor of 1.25 x 105.36 / 66.61 = 1.977. The scaled figures
below were not run as an IR analysis of their own.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off at 66.61 mW (rel-10)
     - Scaled to 131.70 mW
     - Allowed
   * - VDD
     - 0.472% (5.7 mV)
     - 0.934% (11.2 mV)
     - 2%
   * - VSS
     - 0.386% (4.6 mV)
     - 0.763% (9.2 mV)
     - 2%

The drop maps, ``runs/ir_VDD.png`` and ``runs/ir_VSS.png``, were drawn by ``make ir-map``
from sign-off's results on this layout. The worst VDD drop is in the band between the two
inner TopMetal2 pairs, toward the west edge.

Power
=====

Power was measured with ``make power`` in run rel-10. The final netlist is simulated on the
bench's workloads, and OpenSTA reads the activity of each run's 20 to 24 us window with the
extracted parasitics at the typical corner (1.2 V, 25 C). The method is described in the run
record power-01. Real-valued changes are taken out of each dump first, since OpenSTA's VCD
reader misreads them (run record route-09).

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Standard cells
     - Macros
     - Total
   * - full load, steady
     - ``full_load``
     - 92.98 mW
     - 12.38 mW
     - 105.36 mW
   * - partial load
     - ``partial_load``
     - 53.96 mW
     - 7.39 mW
     - 61.35 mW
   * - idle
     - ``idle``
     - 8.41 mW
     - 0.00 mW
     - 8.42 mW
   * - whole ``full_load`` run, 0 to 58.42 us
     - ``full_load``
     - 61.16 mW
     - 5.27 mW
     - 66.43 mW

Sign-off's own power check gives 66.61 mW for the whole ``full_load`` run. Idle
standard-cell power is 9.0% of full load and partial-load standard-cell power 58.0%, within
the specification's 15% and 60%. At idle only the acknowledgment timers, the power-mode
shadow, the ring node's core side and the clock tree above the root gates are clocked.
Idle macro power is 0.0% of full load, within its 5%.

Register ring
=============

The block is one node on the chip's register ring, addressed by ``ring_node_id``. The packet
format and the ring's behaviour are in the interface specification, section Register ring,
and every register with its reset value and access in its section Register map. The side
effects of a read or a write (clear on write of the counters, unmapped addresses, read-only
registers) are defined there as well.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Contents
   * - 0x00 to 0x03
     - ID, SCRATCH, AFC_TIMEOUT and REPLAY_TIMEOUT
   * - 0x04 to 0x07
     - unmapped
   * - 0x08 to 0x0F
     - host-side event counters
   * - 0x10 to 0x17
     - emulator-side event counters, in the same order
   * - 0x18 to 0x1A
     - power-mode state: HOST_PM_MODE, EMU_PM_MODE, PM_STATUS
   * - 0x1B, 0x1C
     - overflow counters of the host and emulator receivers
   * - 0x1D to 0xFF
     - unmapped

Test
====

Scan
----

The block has 16 scan chains, chain *i* from ``scan_in[i]`` to ``scan_out[i]``. Shift needs
``test_mode`` and ``scan_en`` high. ``scan_en`` also opens every clock gate through its test
enable. Shift runs at 25 MHz on both clocks, so a full load of the longest chain takes 752
cycles (30.1 us).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0, 5, 10
     - ``core_clk``
     - 751
   * - 1 to 4, 6 to 9, 11 to 14
     - ``core_clk``
     - 752
   * - 15
     - ``ring_clk``
     - 168

No chain mixes clocks. The TAP's 82 flops stay off the chains, since they set up the test
modes. The scan shift simulation through all 16 chains passes (``make scan-sim``). No mode of the constraints covers capture (``test_mode`` high,
``scan_en`` low), and the ``scan_en`` transition is not timed in any mode, so the test program
should let ``scan_en`` settle for a full shift period before a capture edge. No ATPG patterns
or fault coverage have been produced.

Memory BIST
-----------

The 12 macros are tested by a March C- engine started through the TAP. It runs at the
functional rate with ``core_clk`` at 115 MHz and the core out of reset. A run overwrites every
frame and replay buffer, so both links must be idle with all frames acknowledged, and the
buffer contents are lost.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - IR
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x1D1A5003, selected after TAP reset
   * - 1000
     - MBIST_CTRL
     - 1 bit, the run level, set at Update-DR
   * - 1001
     - MBIST_STATUS
     - 16 bits: 0 done, 1 pass, 2 aborted, 3 running, 4 + *i* fail flag of macro *i*
   * - others
     - BYPASS
     - 1 bit

1. Load MBIST_CTRL and shift in a 1. The run starts if the core has seen the run level low
   since its own reset, which is the case once a TAP reset or step 4 has cleared it.
2. Load MBIST_STATUS and capture it until done or aborted is set. A run takes about 10,250
   core cycles (89 us at 115 MHz), counted from the engine's sequence of 10 operations on each
   of 512 addresses for each of two ports.
3. Pass is set when no fail flag is. A failing macro sets only its own flag, and done stays
   set, so a stuck bit in macro 11 reads 0x8001.
4. Shift a 0 into MBIST_CTRL before the next run.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - *i*
     - Instance
     - Buffer
   * - 0, 1
     - ``u_fb_h2e_tc0.u_lo``, ``u_fb_h2e_tc0.u_hi``
     - host to emulator frame buffer, TC0
   * - 2, 3
     - ``u_fb_h2e_tc1.u_lo``, ``u_fb_h2e_tc1.u_hi``
     - host to emulator frame buffer, TC1
   * - 4, 5
     - ``u_fb_e2h_tc0.u_lo``, ``u_fb_e2h_tc0.u_hi``
     - emulator to host frame buffer, TC0
   * - 6, 7
     - ``u_fb_e2h_tc1.u_lo``, ``u_fb_e2h_tc1.u_hi``
     - emulator to host frame buffer, TC1
   * - 8 to 11
     - ``u_rb_host_tc0.u_ram``, ``u_rb_host_tc1.u_ram``, ``u_rb_emu_tc0.u_ram``, ``u_rb_emu_tc1.u_ram``
     - replay buffers

Frame buffer macros are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and replay buffer macros
``RM_IHPSG13_1P_512x64_c2_bm_bist``. The BIST passes on the final netlist of run rel-10 with
SDF delays at the typical, slow and fast corners (``make bist-sim``), and a stuck bit in
macro 11 fails that macro alone (``make bist-sim-bad``, run record bist-01).

Extracted timing
================

``make timing-report`` times the final database in each mode at each corner with OpenSTA,
one session each, reading the flow's extraction (scaled to 1.12 and 0.88 of the capacitance
at slow and fast) before the mode's SDC. On the rel-10 layout sign-off gives the figures
below. The worst paths are in run record timing-10.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at slow
     - Setup at typical
     - Setup at fast
     - Hold at slow
     - Hold at typical
     - Hold at fast
   * - func
     - +0.064 ns
     - +2.450 ns
     - +3.065 ns
     - +0.218 ns
     - +0.130 ns
     - +0.046 ns
   * - shift
     - +2.148 ns
     - +4.336 ns
     - +4.504 ns
     - +0.218 ns
     - +0.130 ns
     - +0.046 ns
   * - bist
     - +0.064 ns
     - +2.450 ns
     - +3.065 ns
     - +0.218 ns
     - +0.130 ns
     - +0.046 ns

Setup and hold are met in every mode at every corner. The setup margin at slow is small
(0.064 ns, on one path of the emulator transmitter's scheduler), so a top-level flow that
adds load or moves the block's clock must time it again. The routing stage repairs hold to
0.10 ns on its extraction, and the post-route ECO acts below 0.02 ns; on rel-10 it repaired
no hold, and 0.046 ns is left at fast. In shift the smallest setup margin is 2.148 ns.

The port budgets pick the register that stands for the mean clock arrival when the SDC is
read. A timing session must therefore read the parasitics before the SDC (run record
timing-05 shows the port paths moving by up to 0.12 ns otherwise).

Hand-off views
==============

``make views`` builds the views under ``build/flow/views`` from the routed database with the
installed tools and the IHP SG13G2 PDK, and ``make views-check`` checks them against it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS
     - the final layout with the macros, as sign-off reads it
   * - LEF
     - outline, every signal pin with its layer and shape, VDD and VSS as 12 x 12 um pins on
       TopMetal2 at the six taps per rail, blockages on Metal1 to TopMetal1 over the die with
       room around each pin, and the TopMetal2 straps as blockages
   * - Liberty
     - slow, typical and fast, each written in a session of its own from the extracted
       layout, functional mode only
   * - netlist
     - the Verilog netlist after scan insertion and routing, once without the fill, decap and
       antenna cells and once with every cell and the supply pins
   * - SPEF
     - the extraction at each corner
   * - SDC
     - one file per mode (``func``, ``shift``, ``bist``), with the port delays given against the
       clock at its port

The views check compares the ports of the LEF, the three Liberty files and both netlists with
the database, the supply pins with the taps, and the slow Liberty's setup and clock-to-output
on twelve port arcs with the routed timing (at most 5% apart). The pin table is generated
from the same database.

Open items
==========

Sign-off of the rel-10 layout ends SIGNOFF PASS with 28 checks passed: timing, the
electrical rules, DRC, LVS, antennas, IR drop, power, the bench, coverage and the mutants
(26 of 30). The requirements also ask every project check to pass, but one target of the
plan is missed and the TopMetal2 pairs are closer than the PDK's recommended spacing, so the
block is not signed off. The table lists these two items, and the clock skew, which this
layout meets with little to spare:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Figure
   * - clock slew
     - 50 clock-tree pins over 150 ps at slow (worst 264 ps), 20 at typical and 8 at fast
       (``make clock-check``). Sign-off's own clock check, whose limit is 150 ps of clock-pin
       slew at typical, passes. A second clean run of the same design and flow files
       (rel-11, routed along other paths) read 51, 19 and 11 pins, worst 365 ps, with
       insertion 2.407 to 2.989 ns and skew 0.582 ns at slow. A third (rel-12, one clean
       run of commit 21eb798) read 41, 5 and 1 pins, worst 239 ps. The repeatable tree of
       commit 0c11a4b (rel-13a, SIGNOFF PASS with 28 checks) read 56, 25 and 14 pins,
       worst 299 ps. On the long clock nets the vias are about half of the extracted
       resistance to the far loads, since the routes step between Metal5 and Metal4 many
       times a net.
   * - clock skew
     - Met on this layout (0.552 ns at slow). rel-12 built another tree from the same files
       and placement, since the tree stage ordered its leaf nets by database handle, and
       read 0.642 ns at slow against 0.6 ns. The stage now builds them in name order, and its
       tree (rel-13a, commit 0c11a4b) reads 0.584 ns at slow with the latest sink at 2.999 ns,
       so both targets hold there with little to spare.
   * - TopMetal2 pair spacing
     - 4 um between the rails of each pair, under TM2.bR's 5.0 um beside a line wider than
       5 um, on all four pairs (the current layout's pairs are 5.0 um apart).

The slow clock pins cost no timing beyond what the extracted timing above includes, since
every figure there is read on the routed tree.
