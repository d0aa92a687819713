==============================================
bist-01: memory BIST on the routed netlist
==============================================

We ran the TAP-driven March C- BIST on all 12 macros in an Icarus simulation of the routed
netlist, timed from an SDF that OpenROAD writes for each corner (``make bist-sim``), and
the failing case with bit 0 of word 37 stuck at 0 in macro 11 (``make bist-sim-bad``). All
three corners pass, and the failing case fails on macro 11 alone. The run used a copy of
the routed database on the current 3,000 x 2,000 um core (``5_route.odb`` with its
extraction ``5_2_eco_before.spef``, and the slow and fast copies scaled to 1.12 and 0.88 of
the capacitance), not ``6_final``, which the targets read by default. The make targets were
not run, because they would first rebuild the final stage. We called the script they call
with the same settings instead:

.. code-block:: text

   BIST_DB=<copy>/5_route.odb BIST_SPEF=<copy>/5_2_eco_before.spef BIST_WORK=<work> \
     scripts/bist_netlist_sim.sh typ slow fast
   BIST_DB=... BIST_SPEF=... BIST_WORK=<work>_bad BIST_STUCK_MACRO=u_rb_emu_tc1__u_ram \
     scripts/bist_netlist_sim.sh typ

The two commands ran at the same time, so four vvp processes shared the machine.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - corner
     - result
     - annotation
     - run time
     - note
   * - typ
     - PASS
     - 2,152 s
     - 2,256 s
     - status 0003 after 70 us, TDO 0.851 ns after the TCK fall
   * - slow
     - PASS
     - 2,227 s
     - 2,346 s
     - status 0003 after 70 us, TDO 1.381 ns
   * - fast
     - PASS
     - 2,152 s
     - 2,263 s
     - status 0003 after 70 us, TDO 0.573 ns
   * - typ, stuck bit in macro 11
     - FAIL, as expected
     - 2,317 s
     - 2,433 s
     - status 8001, macro 11 alone

The three corners took 39 min 34 s of wall time together. Every corner read IDCODE
1D1A5003 and an MBIST_STATUS of 0000 before the run. The failing case ends as follows,
and both lines that ``bist-sim-bad`` looks for are there:

.. code-block:: text

   bist typ: macro 11 u_rb_emu_tc1.u_ram      FAIL
   bist typ: annotation 2317 s, run time 2433 s
   bist typ: FAIL, 1 of 12 macros (status 8001)
   bist netlist: FAIL, typ: 1 of 12 macros (status 8001)

No corner printed any SDF or VPI message.

Annotation time
===============

Almost all of the run time goes into ``$sdf_annotate``. To find an INTERCONNECT end,
Icarus searches by name through every object of the scope that holds the cell, one by one.
In this flat netlist that scope holds about 55,000 cells and as many nets. The cost of each
entry therefore depends on the size of the scope, and the total grows linearly with the
number of entries. We checked this with samples of the typical SDF's INTERCONNECT entries,
taken at random, and four vvp processes running:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - entries
     - time to annotated
     - less 17 s loading
     - per entry
   * - none (loading only)
     - 17 s
     -
     -
   * - 2,000
     - 53 s
     - 36 s
     - 18 ms
   * - 8,000
     - 119 s
     - 102 s
     - 12.7 ms
   * - 32,000
     - 421 s
     - 404 s
     - 12.6 ms

The first 2,000 entries of the file took only 1 s, because their cells come early in the
scope. The full runs agree with the samples. From the file position that vvp had reached,
the INTERCONNECT part of the typical SDF took about 1,660 s (13 ms an entry), the cells'
IOPATH part about 480 s, and the BIST itself 105 to 120 s. We kept the flat netlist and
accepted about 40 minutes per corner for a sign-off check.

Three more changes were made in the script:

* The macros' Liberty gives one read arc for each DOUT bit (``IOPATH A_CLK A_DOUT[0]``),
  which Icarus cannot parse. In the first attempt the first macro cell ended the parse
  with a syntax error, and every cell after it kept the model's default delays. The
  models declare one full path from each read clock to the whole bus, so the 1,536 bit arcs
  of each corner now become 40 bus arcs with the largest rise and fall of the bus. The bits
  of one bus differ by 11 ps at typical, 19 ps at slow and 6 ps at fast.
* INTERCONNECT entries that are 0.000 in every field are left out and counted. They change
  nothing, but each one costs a full search.
* vvp ignores SIGTERM while it annotates, so a plain ``timeout`` never ended it. The script
  now sends SIGKILL a minute after the limit (a trial with a 20 s limit ended at 80 s).
  We raised the default limit from 3,600 s to 5,400 s to leave room on a busier machine,
  since the runs above took up to 2,433 s.

SDF entries
===========

Counts from the script's preparation log. Every entry that was left out is listed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - entry
     - typ
     - slow
     - fast
   * - cells annotated
     - 53,701
     - 53,701
     - 53,701
   * - IOPATH arcs read
     - 111,849
     - 111,849
     - 111,849
   * - macro bus arcs written (from 1,536 bit arcs)
     - 40
     - 40
     - 40
   * - INTERCONNECT annotated
     - 126,682
     - 126,240
     - 127,317
   * - INTERCONNECT left out, zero delay
     - 23,803
     - 24,245
     - 23,168
   * - INTERCONNECT left out, block port end
     - 460
     - 460
     - 460
   * - INTERCONNECT left out, antenna cell end
     - 719
     - 719
     - 719
   * - COND arcs left out
     - 89,996
     - 89,996
     - 89,996
   * - TIMINGCHECK lines left out
     - 242,132
     - 242,133
     - 242,132

The netlist has 54,624 cells after the fill and antenna cells are left out, and 25,010
escaped names were made plain.

Not checked
===========

* Icarus makes no timing checks, so a setup or hold miss shows only where it changes a
  value that is sampled. The BIST passing at the slow corner is not a timing sign-off.
* COND arcs are left out. Each has an unconditional twin in this kit, which is annotated.
* Delays between the block's ports and their first or last cells are left out (460 entries).
* The BIST clock paths of the macro models take the delays of ``A_CLK`` and ``B_CLK``,
  because the Liberty has no arcs for them and both clocks share one net in this design.
* The slow and fast parasitics are scaled copies of the typical extraction, not extractions
  of their own.
* The stuck bit was run at the typical corner only.
* The stuck-bit case ran on the final database alone, not on the copy above.

Final database
==============

``make bist-sim`` and ``make bist-sim-bad`` then ran on the final database of commit 6514828
(after both repair rounds), at the same time, with four vvp processes. Every corner passes
with status 0003 after 70 us, and the stuck bit fails macro 11 alone.

.. list-table::
   :header-rows: 1

   * - corner
     - result
     - annotation
     - run time
   * - typ
     - PASS
     - 2,228 s
     - 2,330 s
   * - slow
     - PASS
     - 2,283 s
     - 2,385 s
   * - fast
     - PASS
     - 2,228 s
     - 2,319 s
   * - typ, stuck bit in macro 11
     - FAIL on macro 11 alone, as expected
     -
     -
