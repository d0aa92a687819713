==================================================
route-11: clock-pin slew after routing, and rel-11
==================================================

Run rel-10 passed sign-off, and ``make clock-check`` failed on clock-pin slew alone: 50 pins
over 150 ps at slow, worst 264 ps. This record sorts those pins by cause, gives the trials
that tried to mend them on the routed database, none of which was taken, and the clean run
rel-11.

The 50 pins by cause
====================

Read on rel-10's final database with its slow extraction (one net a line, the net's driver,
that driver's output slew, the worst load slew and the loads over 150 ps):

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - pins over
     - what the net is
   * - long nets of the upper tree
     - 4 group nets, 8 root-gate buffer nets and 1 leaf net, 430 to 910 um half perimeter
     - 35 loads
     - a ``sg13g2_buf_16`` whose output reads 76 to 119 ps, and whose far loads read 160 to
       264 ps
   * - pad chains
     - 5 pad nets and 2 split nets, one load each, 295 to 850 um
     - 7 loads, and the outputs of the two ``sg13g2_buf_8`` split buffers (154 and 155 ps)
     - a pad or split buffer that drives one far load
   * - root gates
     - 3 of the 9 ``sg13g2_slgcp_1`` root gates whose outputs read 140 to 157 ps
     - 3 outputs and the 3 buffer inputs that they drive
     - a root gate that drives the ``sg13g2_buf_16`` 8 to 20 um beside it

The long nets' wires were read from the database. ``clock_group_east_0_0_net`` (907 um half
perimeter, three loads) has 853 um of Metal5 at the rule's 0.4 um, 690 um of Metal4 at the
minimum width and 18 Via4 cuts: 1.31 kohm of wire and via resistance in all, and 191 fF (214
fF at slow). ``clock_pad_1923_net`` (579 um, one load) has 820 um of Metal5, 254 um of
TopMetal1, 45 um of Metal4 and 12 Via4 cuts, 763 ohm in all. Metal5, at 0.103 ohm per
square, is the only horizontal clock layer; the router takes vertical runs to Metal4 where
TopMetal1 is full, and each change of layer adds a 20 ohm via.

Trials on rel-10's routed database
==================================

Each trial edited rel-10's database in a session of its own, routed only the changed nets
and the 2,700 to 2,800 nets whose stored wires a new session misreads again (incremental
global route and detailed route at 7 or 8 threads), extracted, and ran the check of
``scripts/clock_report.tcl`` at slow. The repeater trials start from the routing stage's
database with the ECO's first extraction, as the ECO stage does; their detailed route was
stopped after five passes, so their figures come from a route that still had the router
violations named.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - router violations
     - core_clk at slow after extraction
   * - rel-10
     - none (final database)
     - 0
     - 2.398 to 2.950 ns, skew 0.552 ns, 50 pins over 150 ps, worst 264 ps
   * - eco-11a
     - the 128 core clock nets over 300 um get a rule of 0.8 um on Metal4 and Metal5 (spacing
       0.42 um), from rel-10's ECO database
     - 0 after the full route
     - 2.412 to 3.089 ns, skew 0.676 ns, 66 pins over, worst 364 ps
   * - eco-11b
     - a repeater on each of the 32 nets with a pin over 140 ps: 24 ``sg13g2_buf_16`` at the
       straight halfway point between the driver and the loads that are over, 8
       ``sg13g2_buf_4`` after root gates (commit 860377f)
     - 253 after five passes, 260 after about 25 in a full route that was stopped
     - not extracted
   * - eco-11c
     - as eco-11b, with the point on a placement row, outside the supply straps' columns, 30
       um from the other repeaters and 30 um from every macro
     - 185 after five passes
     - not extracted
   * - eco-11d
     - as eco-11c, with the points taken from the net's routed wire, equally far from both
       ends
     - 24 after five passes
     - 2.373 to 3.459 ns, skew 1.086 ns, 11 pins over, worst 346 ps; setup -0.323 ns, hold
       -0.115 ns
   * - eco-11e
     - as eco-11d, with twice the detour added to a point's cost, and no repeater above a
       sink later than 2.85 ns (12 of the 32 nets left as they were)
     - 77 after five passes
     - 2.391 to 3.234 ns, skew 0.843 ns, 41 pins over, worst 341 ps; setup +0.044 ns, hold
       -0.161 ns

What the trials showed:

- eco-11a: with the wider rule the router moved the long horizontal runs down to Metal3 at
  its minimum width. ``clock_root_rb_host_tc1_net`` went from 973 um of Metal5 and 6 um of
  Metal3 to 498 um of Metal5 and 482 um of Metal3, and its far loads from 214 to 364 ps.
- eco-11b: legalising moved repeaters up to 162 um, since the straight halfway point of a
  net that crosses a replay buffer has no row. The router's violations gathered at x 950 to
  1000 um over and beside ``u_rb_host_tc0`` and ``u_rb_host_tc1``: shorts and spacing on
  Metal4 against the macros' supply pins, on the nets of repeaters placed within 14 um of the
  macros' edges and under a TopMetal1 strap.
- eco-11c and eco-11d: the filters moved the repeaters out of those places, and points on
  the existing wire let the router finish nearly clean. But a point equally far from both
  ends may lie on the wire's branch to another load, and the repeaters' nets then ran back
  across the die. The latest sink arrived 0.5 ns later.
- eco-11e: the detour term and the insertion guard kept the new nets shorter, but each net
  routed again took a longer path than in the full route. ``clock_group_west_4_0_net`` read
  341 ps at its repeater's input against 247 ps at its far loads before, and the latest sink
  arrived 0.28 ns later. The guard left the twelve nets on the latest branches as they were,
  since rel-10's latest sinks lie within 0.05 ns of the 3.0 ns insertion limit.

None was taken. Commit 860377f put eco-11b's repeaters into the ECO stage before the trials
had routed; commit b7fccba takes them out again, so the ECO is rel-10's. Two causes stand:
the tree has no insertion margin on its latest branches to pay for a repeater, and a long
clock net that is routed again on a finished layout takes a longer path than it had. Both
point back to the tree stage: a tree whose latest branches leave room for a repeater level on
the long horizontal runs, placed before routing.

The clean run rel-11
====================

Run rel-11 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 860377f,
with an empty build folder and an empty HOME, at 8 threads. The stages up to routing have the
same content keys as rel-10's, and their databases matched rel-10's (the placement is
identical byte for byte, and the tree stage read 2.483 to 2.967 ns after 2,132 pads, as in
rel-10). Once the routing stage had written its database, the run was stopped and continued
in the same folder at commit b7fccba, whose ECO is rel-10's, before the ECO began.

Up to global routing the logs of rel-10 and rel-11 agree line for line, run times aside. The
detailed router's track assignment already differs (48,786 vertical wires against 48,658),
so the two runs route the same tree along other paths, at the same 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - rel-10
     - rel-11
   * - setup after detailed routing, slow
     - +0.168 ns
     - +0.236 ns
   * - antenna rounds in the routing stage
     - 74, then 5 nets
     - 68, then 3, then 1
   * - ECO round 0
     - setup +0.023 ns, hold +0.025 ns, one short
     - setup +0.101 ns, hold -0.008 ns, 12 spacing markers between nets
   * - ECO
     - clean after 2 rounds
     - clean after 1 round (21 hold buffers); setup +0.209 ns, hold +0.076 ns
   * - core_clk at slow (``make clock-check``)
     - 2.398 to 2.950 ns, skew 0.552 ns
     - 2.407 to 2.989 ns, skew 0.582 ns
   * - clock pins over 150 ps, slow, typical, fast
     - 50, 20, 8 (worst 264 ps)
     - 51, 19, 11 (worst 365 ps, at the same ``clock_pad_2065/A``)

The slow-pin count barely moves between the two routes, but the worst pin does by 100 ps,
and the latest sink by 0.04 ns, so rel-10's 2.950 ns is not a margin on the insertion limit.

Sign-off of rel-11 ends as rel-10's did:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 230 s
   PASS  drc          3 of 3 items passed, 3250 s
   SIGNOFF PASS soissons_dla: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Project checks run on rel-11's final database, beside sign-off, from the same folder:
``timing-report`` (setup +0.209 ns at slow, hold +0.232, +0.138 and +0.076 ns at slow,
typical and fast, in every mode), ``design-report`` (53.81%, 98.19% of flops gated),
``macro-paths`` (+0.864 ns setup, +2.172 ns hold), ``check-floorplan``, ``scan-sim``,
``reset-x``, ``power`` (idle 9.1% and partial load 58.0% of the cells' full load), ``ir-map``
(0.473% VDD, 0.386% VSS on sign-off's whole full-load run), ``views`` and ``views-check``
pass; ``clock-check`` fails on slew alone. ``bist-sim`` passes at slow, typical and fast, and
``bist-sim-bad`` fails on macro 11 alone, as it must. In ``make signoff``'s own pass after
sign-off, ``scan-sim``, ``reset-x``, ``check-floorplan`` and ``clock-check`` (slew alone)
read as above, and ``scan-sim-bad``, ``reset-x-bad`` and ``clock-check-bad`` failed on their
bad inputs, as they must; the rest of that pass (``power`` on, with ``power-bad``,
``design-report-bad``, ``macro-paths-bad``, ``views-check-bad`` and ``timing-report-bad``)
had not ended when this record was written, and is not counted here. The layout picture, the IR
maps and ``runs/signoff.csv`` in the repository stay rel-10's.
