====
Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V,
125 C) with 5% OCV and 0.26 ns setup uncertainty. Before the clock tree the clocks are
ideal. Area is the standard-cell area from the placer, macros excluded (the 12 macros
add 1.805 mm2).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - cell area (mm2)
     - utilization
   * - synth-01
     - 1460cc8
     - synthesis, REPLAY_FRAMES 12
     - 
     - 
     - 
     - 
     - 
     - 38,006
     - 
     - 
   * - place-01
     - 1460cc8
     - placement, no scan
     - +0.13
     - 0
     - -0.80
     - 
     - 
     - 38,006
     - 0.926
     - 50.4%
   * - synth-02
     - 8f5d82c
     - synthesis at REPLAY_FRAMES 8, 10, 12, 13
     - 
     - 
     - 
     - 
     - 
     - 37,912 / 37,970 / 38,750 / 38,275
     - 
     - 
   * - place-02
     - 8f5d82c
     - placement with scan, REPLAY_FRAMES 12
     - +0.31
     - 0
     - -0.70
     - 
     - 
     - 38,750
     - 1.136
     - 54.3%

   * - place-02b
     - b8bb8d1
     - placement with scan, REPLAY_FRAMES 8
     - -0.385
     - -14.84
     - 
     - 
     - 
     - 37,912
     - 1.116
     - 53.9%
   * - place-03
     - e1a96f1
     - placement with scan, framer restructured
     - +0.647
     - 0
     - -0.70
     - 
     - 
     - 39,001
     - 1.127
     - 54.1%
   * - ci-01
     - ddf74c4
     - clean clone through placement, as CI runs it
     - +0.647
     - 0
     - 
     - 
     - 
     - 39,001
     - 1.127
     - 54.1%

   * - ci-02
     - 0c293a7
     - clean clone, empty HOME, ``.ci/run`` in 12 min 39 s
     - +0.647
     - 0
     - 
     - 
     - 
     - 39,001
     - 1.127
     - 54.1%

   * - route-01
     - bcd64b5
     - GDS, full sign-off (timing stopped on shift.sdc), then timing alone with the fix
     - -2.166
     - -42.51
     - -0.114
     - 0
     - 0
     - 
     - 1.357
     - 58.4%
   * - place-04
     - 051245e
     - placement on the 3,000 x 2,000 um core
     - -0.27
     - -0.35
     - -0.71
     - 
     - 
     - 
     - 
     - 48.8%
   * - route-02
     - 051245e
     - global and detailed route on the new core (repair stage not finished)
     - -0.031
     - -0.055
     - +0.03
     - 0
     - 0
     - 
     - 
     - 52.5%
   * - ci-03
     - 051245e
     - clean clone, empty HOME, ``.ci/run`` in 12 min 19 s, on the 3,000 x 2,000 um core
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 48.8%
   * - route-03
     - 6514828
     - two repair rounds on the extracted wiring, every signal net routed again, GDS
     - -0.166
     - -1.57
     - met
     - 0
     - 0
     - 56,034
     - 1.355
     - 52.6%
   * - full-02
     - 6514828
     - full sign-off run with ``--record`` on route-03
     - -0.166
     - -1.57
     - met
     - 
     - 0
     - 
     - 1.355
     - 52.6%
   * - ci-04
     - 4096fc4
     - clean clone, empty HOME, ``.ci/run`` in 12 min 17 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 48.8%
   * - full-03
     - 647f18c
     - full sign-off run on route-03 with the pending list renewed: SIGNOFF OPEN
     - -0.166
     - -1.57
     - met
     - 
     - 0
     - 
     - 1.355
     - 52.6%
   * - route-04a
     - d0ae0b6 (try 3a)
     - third repair round on round 2, electrical misses repaired on the extraction, routed again
     - -0.220
     - -1.52
     - -0.03
     - 
     - 0
     - 
     - 
     - 52.6%
   * - route-04b
     - d0ae0b6
     - third repair round with the slow capacitance read 15% high; stopped in the second antenna round
     - 
     - 
     - 
     - 
     - 1
     - 
     - 
     - 52.8%
   * - clean-04
     - 0069875
     - clean clone, empty build folder, ``make route``, ``make eco2``, ``make gds``: every database byte-identical to route-03
     - -0.166
     - -1.58
     - +0.02
     - 0
     - 0
     - 
     - 1.355
     - 52.6%
   * - full-04
     - d0ae0b6
     - full sign-off with ``--record`` and every own check on the layout of clean-04: SIGNOFF OPEN, 26 passed
     - -0.166
     - -1.58
     - +0.016
     - 
     - 0
     - 
     - 1.355
     - 52.6%
   * - ci-05
     - db3d1bd
     - clean clone, empty HOME, ``.ci/run`` in 12 min 6 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-05
     - 3580e04 (route-02's global route)
     - repair in the detailed router's session on route-02: 1,364 nets routed again, 0 violations; buffers timed by wire load read +0.033 and -0.611 ns once routed
     - -0.611
     - -9.06
     - 
     - 
     - 0
     - 
     - 
     - 
   * - route-05a
     - e9b632a (RTL of full-04)
     - global route; register-level gates copied to 8 flops, estimate scaled to the extraction, port buffers at placement; core_clk 2.726 to 3.185 ns
     - -0.630
     - -29.23
     - +0.03
     - 0
     - 
     - 
     - 
     - 
   * - route-05b
     - e9b632a (RTL of full-04)
     - global route; copies within 60 um (3,174), scan flops sizable; core_clk 2.481 to 3.122 ns
     - -1.018
     - -27.91
     - +0.03
     - 0
     - 
     - 
     - 
     - 
   * - route-05c
     - e9b632a (RTL of full-04)
     - detailed route; leaf trees eight to a level, root gates copied by region; core_clk 2.271 to 2.934 ns at global route (-0.144 ns); extraction before repair
     - +0.139
     - 0
     - -0.05
     - 0
     - 0
     - 
     - 
     - 
   * - route-05e
     - e9b632a with pads of 0.13 ns
     - global route of the root-gate RTL; pads counted at 0.13 ns and aimed below the unpadded latest arrival; core_clk 2.619 to 3.052 ns
     - -0.102
     - -0.63
     - +0.03
     - 0
     - 
     - 
     - 
     - 
   * - ci-06
     - 3763200
     - clean clone, empty HOME, ``.ci/run`` in 15 min 23 s, no make error, beside a flow run
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-05d
     - 7a847d7 (flow of e9b632a)
     - chain to GDS of the root-gate RTL: global route -0.058 ns, extraction before the repair +0.010 ns, one repair with 1,219 nets routed again, two antenna rounds
     - +0.018
     - 0
     - -0.01
     - 0
     - 0
     - 
     - 1.408
     - 53.5%
   * - full-05
     - 7a847d7
     - ``signoff run -j 8 --record`` and the own checks side by side on route-05d, in this checkout's build folder: no verdict, the machine stopped before drc had ended
     - met
     - 0
     - -0.006
     - 
     - 0
     - 
     - 1.408
     - 53.5%
   * - check-05
     - 7a847d7 and the pending list without the electrical row
     - ``signoff run --only electrical`` on route-05d: 28 of 28 items pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-06a
     - 075e771 with the clock wire at 0.2 fF/um
     - clock tree and its global route; every clock wire at the extracted 0.2 fF/um, scaled per corner: core_clk 3.297 to 3.912 ns, 129 slew splits at global route (twice as many), not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-06b
     - 3dcf465 with root gates at their sinks' centre
     - clock tree and its global route; each root gate placed at the centre of its loads in place of beside its tap: core_clk 2.636 to 3.097 ns, against 2.562 to 3.074 ns, not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-06c
     - 3dcf465 with a root gate copy for 4 loads a region
     - clock tree and its global route; root gate copies for every region with 4 of a gate's loads, in place of 16: core_clk 2.556 to 2.994 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-06
     - 3dcf465
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: global route -0.095 ns, extraction before the repair +0.249 ns, 1,232 hold buffers and 2,756 nets routed again, three antenna rounds; core_clk 2.465 to 3.362 ns at slow, skew 0.896 ns
     - +0.235
     - 0
     - +0.048
     - 0
     - 0
     - 
     - 
     - 53.7%
   * - route-06c
     - cts-06c
     - routed to the end from cts-06c: one antenna left after three rounds stopped the final stage; extracted apart, core_clk 2.563 to 3.631 ns, skew 1.068 ns, 75 clock pins over 150 ps; not taken
     - +0.234
     - 0
     - 
     - 
     - 0
     - 
     - 
     - 53.8%
   * - full-06
     - the release commit's sources on rel-06's layout
     - ``signoff run -j 8 --record`` from the project root: SIGNOFF OPEN, 28 checks pass, mutants open (25 of 30); ``runs/signoff.csv`` renewed
     - +0.235
     - 0
     - +0.048
     - 
     - 0
     - 39,241
     - 1.423
     - 53.7%
   * - release-06
     - the release commit's sources on rel-06's layout
     - ``signoff run -j 6 --release`` beside full-06, so against the record of full-04: SIGNOFF FAIL on mutants and record
     - +0.235
     - 0
     - +0.048
     - 
     - 0
     - 
     - 
     - 
   * - release-06b
     - the release commit's sources on rel-06's layout
     - ``signoff run -j 10 --release`` after full-06 renewed the record: SIGNOFF FAIL, 29 checks pass, failed: mutants (25 of 30)
     - +0.235
     - 0
     - +0.048
     - 
     - 0
     - 
     - 
     - 
   * - ci-07
     - ceeca8f
     - clean clone, empty HOME, ``.ci/run`` in 28 min 18 s beside two sign-off runs and the BIST simulation, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-08
     - ce30aac
     - clean clone, empty HOME, ``.ci/run`` in 15 min 51 s with only the BIST simulation beside it, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-07a
     - 3dcf465 with the wide rule on clock nets over 150 um and no single-load leaf buffer
     - clock tree from rel-06's placement, routed: core_clk 2.713 to 3.122 ns at global route, 2.648 to 3.148 ns and skew 0.500 ns on the extraction before the repair, 25 clock pins over 150 ps; 1,237 hold buffers; not taken
     - +0.230
     - 0
     - 
     - 0
     - 0
     - 
     - 
     - 
   * - route-07b
     - 3dcf465 with the wide rule on clock nets over 150 um
     - clock tree from rel-06's placement, routed to the extraction before the repair: core_clk 2.538 to 3.042 ns at global route, 2.478 to 3.116 ns and skew 0.638 ns routed, 31 clock pins over 150 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - route-07c
     - route-07b with Metal5 at half its resistance in the tree stage's estimate
     - routed to the extraction before the repair: 2.384 to 2.866 ns at global route, 2.445 to 3.136 ns routed, 49 clock pins over 150 ps; the estimate was only optimistic, not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07d
     - route-07a with sg13g2_buf_16 slew splits
     - clock tree and its global route from rel-06's placement: core_clk 2.527 to 3.155 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07e
     - route-07a with clock nets allowed on Metal4
     - clock tree and its global route from rel-06's placement: core_clk 2.771 to 3.382 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07f
     - route-07b with root gate copies for regions of 4 loads on the tap net
     - clock tree and its global route from rel-06's placement: core_clk 2.737 to 3.347 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07g
     - cts-07f with the west groups fed from the trunk's bend
     - clock tree and its global route from rel-06's placement: core_clk 2.378 to 2.971 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07h
     - route-07b with the west groups fed from the trunk's bend
     - clock tree and its global route from rel-06's placement: core_clk 2.523 to 2.998 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07i
     - cts-07h with root gate copies for far regions of 4 loads
     - clock tree and its global route from rel-06's placement: core_clk 2.545 to 2.994 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07j
     - cts-07h with one group buffer per region
     - clock tree and its global route from rel-06's placement: core_clk 2.346 to 2.925 ns, taken in 7f50dd9
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-07k
     - route-07a with a sg13g2_buf_8 after each root gate
     - clock tree and its global route from rel-06's placement: core_clk 2.611 to 3.127 ns
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-07
     - 7f50dd9
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: global route -0.133 ns, extraction before the repair +0.213 ns, 1,141 hold buffers and 2,578 nets routed again; core_clk 2.345 to 2.958 ns at slow, skew 0.612 ns, 43 clock pins over 150 ps; sign-off SIGNOFF FAIL, 24 checks pass, failed: routing, drc (3 TM1.b at one place), slack (hold, 4 endpoints), mutants open; every project check passes except ``clock-check``, the views and their check among them; 3 h 7 min in all
     - +0.369
     - 0
     - -0.084 (fast)
     - 0
     - 6 (sign-off)
     - 62,274
     - 1.426
     - 53.8%
   * - route-07l
     - 7f50dd9 with a clock slew repair on the extraction
     - routed from rel-07's global route with 80 clock nets resized or buffered before the hold repair: core_clk 2.497 to 3.904 ns, skew 1.407 ns, 37 clock pins over 150 ps; not taken
     - -0.544
     - -15.83
     - 
     - 
     - 0
     - 
     - 
     - 53.8%
   * - ci-09
     - 129af1e
     - clean clone, empty HOME, ``.ci/run`` in 13 min 22 s with rel-07's own checks and a router session beside it, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-08a
     - 27a337c's ECO stage on rel-07's routed database
     - ``make eco`` then the final stage: round 0 read hold -0.084 ns and 6 markers between two nets, added 29 hold buffers and routed 450 changed nets, 2,869 nets with extended points and the 2 nets at the markers again; round 1 added 3 diodes; round 2 clean; core_clk 2.345 to 2.938 ns at slow, skew 0.593 ns, 47 clock pins over 150 ps; 28 minutes
     - +0.324
     - 0
     - +0.078
     - 
     - 0
     - 
     - 
     - 53.8%
   * - cts-08a
     - cts-08b with a buffer in front of each region's root gates
     - clock tree and its global route from rel-07's placement: core_clk 2.594 to 3.028 ns, 3.085 ns before padding; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-08b
     - 27a337c with a far pad chain ending beside its load
     - routed from rel-07's placement with 27a337c's route and ECO stages: core_clk 2.435 to 2.944 ns at global route; routed, on the extraction before the ECO, 2.431 to 2.932 ns at slow, skew 0.501 ns, 45 clock pins over 150 ps, and on the final database 2.445 to 2.979 ns, skew 0.534 ns, 57 pins; the ECO ended after three rounds with setup -0.011 ns and 4 new TopMetal1 spacing markers from its own reroutes; the tree change taken in 9a22322
     - -0.011
     - 0
     - +0.099
     - 
     - 
     - 
     - 
     - 
   * - rel-08
     - 27a337c
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: global route -0.022 ns, extraction before the repair +0.215 ns, 1,025 hold buffers; the ECO took hold from -0.151 ns to +0.041 ns in two rounds (28 hold buffers, 10 diodes); core_clk 2.416 to 3.185 ns at slow, skew 0.769 ns, 46 clock pins over 150 ps; sign-off SIGNOFF FAIL, 24 checks pass, routing, drc and slack failed only on their stale pending rows, mutants open; every project check passes except ``clock-check``, the views and their check among them; 4 h 34 min beside other runs
     - +0.172
     - 0
     - +0.041 (fast)
     - 0
     - 0
     - 62,597
     - 1.432
     - 53.9%
   * - eco-08b
     - 27a337c with the nets into clock gates routed again on Metal5 and TopMetal1 in the ECO
     - rel-08's routed database: 34 nets routed again, the ECO clean after two rounds; core_clk 2.416 to 3.184 ns, skew 0.768 ns, 46 pins over 150 ps, the same as rel-08, since those nets already ran on Metal5 and TopMetal1; not taken
     - +0.167
     - 0
     - +0.046
     - 
     - 0
     - 
     - 
     - 53.9%
   * - full-08
     - 052c58d on rel-08's layout
     - ``signoff run -j 8 --record`` with the stale rows off the pending list: SIGNOFF OPEN: 28 checks pass and only the mutants are open; ``runs/signoff.csv`` renewed
     - +0.172
     - 0
     - +0.041 (fast)
     - 
     - 0
     - 62,597
     - 1.432
     - 53.9%
   * - ci-10
     - ed7014b
     - clean clone, empty HOME, ``.ci/run`` in 23 min 23 s beside full-08 and rel-08's own checks, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-09a
     - 9243282 with the tree-stage changes of the run record
     - from rel-08's placement: the global-route slew split counts the wire's share (four times the load's wire delay), takes the group nets too and runs twice, and a pad chain to one far cell is spread along the way; core_clk 2.675 to 3.286 ns at global route after 2,217 pads, 49 pins over 150 ps predicted; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-09b
     - 9243282 with the tree-stage changes of the run record
     - the same split once before and once after the pads, pads as in 9a22322: 2.560 to 3.020 ns after the pads, 2.569 to 3.185 ns after the last split, 37 predicted; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-09c
     - 9243282, clock layers Metal3 to TopMetal1
     - 3.383 to 4.186 ns at global route after 2,300 pads, against an estimate that gives Metal3 and Metal4 the platform's higher resistance; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-09d
     - 9243282 with the LEF's via resistance in the tree stage's estimate and the split at twice the wire delay
     - 2.491 to 3.057 ns after 2,146 pads, 55 predicted; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-09e
     - 9243282 with the LEF's via resistance in the tree stage's estimate
     - 2.590 to 3.056 ns after 2,156 pads; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - pw-09
     - 16ae573 on rel-08's layout
     - ``make power`` with the real values taken out of the dumps: full-load cell power 93.68 mW (106.19 mW before), partial load 58.0%, idle 8.7%, whole run unchanged at 61.47 mW
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-09
     - 9243282
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: core_clk 2.523 to 2.925 ns at global route, setup -0.071 ns there; extraction before the repair +0.162 ns, 1,086 hold buffers; the ECO took hold from +0.019 ns to +0.061 ns in two rounds (77 hold buffers, 18 diodes); core_clk 2.509 to 3.087 ns at slow, skew 0.578 ns, 48 clock pins over 150 ps (worst 285 ps); sign-off SIGNOFF FAIL, 26 checks pass, failed: electrical (6 tied macro inputs at fast and typical), mutants open on the old bench; every project check passes except ``clock-check``
     - +0.312
     - 0
     - +0.061 (fast)
     - 
     - 0
     - 62,386
     - 1.429
     - 53.8%
   * - eco-09
     - 279a394 and 5210447 on rel-09's routed database
     - the ECO with a slew and capacitance repair at the driver: at the routing stage's 0.8 ns limit the second round's incremental route stopped with GRT-0232; at the Liberty's limits the second round buffered the tie net of the six failing pins, which then read 0.72 ns at slow against 0.60 ns; stopped, both commits reverted in 7fbbc53
     - +0.311
     - 
     - +0.061
     - 
     - 
     - 
     - 
     - 
   * - ci-11
     - 1c77913
     - clean clone, empty HOME, ``.ci/run`` in 16 min 48 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - full-09
     - e4cbad5 on rel-09's layout
     - ``signoff run -j 12 --record`` with the new bench and models and rel-09's pending list: SIGNOFF OPEN, 27 checks pass, mutants 26 of 30 and control 16 of 20 among them, open: electrical; 49 min; ``runs/signoff.csv`` renewed
     - +0.312
     - 0
     - +0.061 (fast)
     - 
     - 0
     - 62,386
     - 1.429
     - 53.8%
   * - ci-12
     - 518509a
     - clean clone, empty HOME, ``.ci/run`` in 17 min 52 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - place-10
     - 5e840c2 on rel-09's floorplan
     - placement with tie cells grouped by their loads' pins: farthest tied load 62 um from its tie cell (1,242 um before), 1,190 tiehi and 90 tielo cells; identical to rel-10's placement
     - +0.292
     - 0
     - 
     - 
     - 
     - 
     - 
     - 49.5%
   * - rel-10a
     - 5e840c2
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: core_clk 2.483 to 2.967 ns at global route; ECO round 0 setup +0.023 ns, hold +0.025 ns, no round run; the final stage stopped on the routing stage's one short (``_02094_`` against VSS on Metal5)
     - +0.023
     - 0
     - +0.025 (fast)
     - 
     - 1
     - 
     - 
     - 
   * - cts-10a
     - 5e840c2 with a padding window of 0.45 ns, from rel-10's placement
     - routed through the ECO at 6 threads: 1,020 pads at global route (2,132 in rel-10); final core_clk 2.309 to 3.031 ns at slow, skew 0.722 ns, 65, 24 and 15 clock pins over 150 ps; not taken
     - +0.252
     - 0
     - +0.044 (fast)
     - 
     - 0
     - 
     - 
     - 
   * - ci-13
     - 6836a98
     - clean clone, empty HOME, ``.ci/run`` at the lowest priority beside rel-10's sign-off, 34 min, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-10
     - 5e840c2, from the ECO on 6836a98
     - rel-10a's folder continued at 6836a98: the ECO routed the short's net and 2,830 misread nets again in round 0 and was clean after two rounds; core_clk 2.398 to 2.950 ns at slow, skew 0.552 ns, 50 clock pins over 150 ps (worst 264 ps); sign-off SIGNOFF PASS, 28 checks pass; every project check passes except ``clock-check`` (clock-pin slew)
     - +0.064
     - 0
     - +0.046 (fast)
     - 
     - 0
     - 62,407
     - 1.426
     - 53.8%
   * - release-10
     - 6836a98 on rel-10's layout
     - ``signoff run --release -j 8`` in rel-10's folder, with rel-10's ``runs/signoff.csv``: SIGNOFF PASS, 29 checks pass (record 17 of 17); ``make views`` and ``views-check`` in rel-10 pass (13 views, 12 port arcs within 5%)
     - +0.064
     - 0
     - +0.046 (fast)
     - 
     - 0
     - 62,407
     - 1.426
     - 53.8%
   * - ci-14
     - 0e9f3b7
     - clean clone, empty HOME, ``.ci/run`` in 14 min 30 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-11a
     - 6836a98 on rel-10's ECO database
     - the 128 core clock nets over 300 um given a rule of 0.8 um on Metal4 and Metal5 and routed again: the router moved their horizontal runs to Metal3; core_clk 2.412 to 3.089 ns at slow, skew 0.676 ns, 66 clock pins over 150 ps (worst 364 ps); not taken
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - eco-11b
     - 860377f's ECO step on rel-10's routing
     - 32 clock repeaters at straight halfway points: moved up to 162 um in legalisation, 253 router violations after five passes (shorts on Metal4 beside the replay buffers); not extracted; not taken
     - 
     - 
     - 
     - 
     - 253
     - 
     - 
     - 
   * - eco-11c
     - as eco-11b, points on rows, off the straps and 30 um from macros
     - 185 router violations after five passes, still beside the replay buffers; not taken
     - 
     - 
     - 
     - 
     - 185
     - 
     - 
     - 
   * - eco-11d
     - as eco-11c, points on the net's wire
     - 24 router violations after five passes; core_clk 2.373 to 3.459 ns at slow, skew 1.086 ns, 11 pins over 150 ps; not taken
     - -0.323
     - 
     - -0.115
     - 
     - 24
     - 
     - 
     - 
   * - eco-11e
     - as eco-11d, with a detour cost and no repeater above a sink later than 2.85 ns
     - 20 repeaters, 77 router violations after five passes; core_clk 2.391 to 3.234 ns at slow, skew 0.843 ns, 41 pins over 150 ps (worst 341 ps); not taken
     - +0.044
     - 
     - -0.161
     - 
     - 77
     - 
     - 
     - 
   * - rel-11
     - 860377f, from the ECO on b7fccba
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, stopped once routing had ended and continued in the same folder at b7fccba (rel-10's ECO); logs as rel-10's up to global route, other paths from track assignment on; ECO clean after 1 round (21 hold buffers); core_clk 2.407 to 2.989 ns at slow, skew 0.582 ns, 51, 19 and 11 clock pins over 150 ps (worst 365 ps); sign-off SIGNOFF PASS, 28 checks pass
     - +0.209
     - 0
     - +0.076 (fast)
     - 
     - 0
     - 62,556
     - 1.429
     - 53.8%
   * - ci-15
     - b7fccba
     - clean clone, empty HOME, ``.ci/run`` at the lowest priority beside rel-11, 19 min, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-12a
     - 21eb798 with a change to the tree stage
     - tree stage and global route: the slew split takes the group nets and every net with a load over 400 um away; 214 splits; core_clk latest 3.200 ns before the pads, 2.676 to 3.200 ns after 2,086 pads; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-12b
     - 21eb798 with a change to the tree stage
     - tree stage: cts-12a with a trunk of ``sg13g2_inv_16`` and inverting group buffers where needed; latest 2.482 ns at placement (2.616 before), 3.073 ns at global route before the pads; not taken
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-12c
     - 21eb798 with a change to the tree stage
     - routed at 6 threads: the inverter trunk, an ``sg13g2_inv_4`` and ``sg13g2_inv_16`` after each root gate, the 400 um split on group and root-gate nets alone; 2.494 to 2.950 ns at global route after 2,140 pads; first extraction 2.439 to 3.071 ns, skew 0.633 ns, 52 pins over 150 ps (worst 241 ps), against rel-12's 44 at that stage; not taken
     - -0.078 (global route)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - rel-12
     - 21eb798
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, at 8 threads, in one run; placement as rel-11's, another tree (leaf nets in handle order); ECO clean at round 0; core_clk 2.329 to 2.971 ns at slow, skew 0.642 ns, 41, 5 and 1 clock pins over 150 ps (worst 239 ps); sign-off SIGNOFF PASS, 28 checks pass; ``make signoff: failed: clock-check`` after 4 h 53 min, every other project check passing
     - +0.455
     - 0
     - +0.027 (fast)
     - 
     - 0
     - 62,508
     - 1.427
     - 53.8%
   * - cts-12d
     - 275385e
     - tree stage run twice from rel-12's placement at 2 threads, leaf nets in name order: identical logs and 4_cts.odb (md5 4ea142db); 2.488 to 2.921 ns at global route after 2,153 pads; the global-route stage at 4 threads then read setup -0.061 ns, hold +0.030 ns; not routed in detail
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-16
     - 275385e
     - clean clone, empty HOME, ``.ci/run`` at the lowest priority beside rel-12's sign-off, 29 min, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-17
     - 2502084
     - clean clone, empty HOME, ``.ci/run`` on an idle machine, 23 min, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-13b
     - 4310e7d
     - clean run beside rel-13a at 8 threads, padding window 0.25 ns: 2.601 to 3.000 ns at global route after 3,107 pads; first extraction 2.475 to 3.025 ns, skew 0.550 ns, 51 pins over 150 ps; stopped in detailed routing, insertion missed; not taken (window back to 0.35 ns in c6d71b9)
     - -0.116 (global route)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts-13a
     - 4310e7d with a change to the tree stage
     - tree stage from rel-13b's placement at 4 threads, window 0.25 ns with each pad counted at 0.17 ns against the latest sink: 2.518 to 2.963 ns at global route after 3,275 pads; not routed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-13a
     - 0c11a4b
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, at 8 threads; stopped by mistake at 1 h 38 min inside the routing stage and started again in its folder at the same commit, earlier stages kept; ECO clean after 1 round; core_clk 2.415 to 2.999 ns at slow, skew 0.584 ns, 56, 25 and 14 clock pins over 150 ps (worst 299 ps); sign-off passed every group that ended and was stopped by the out-of-memory killer during drc, with no verdict or record; ``make signoff: failed: signoff clock-check bist-sim bist-sim-bad``, the BIST simulations at their 5,400 s limit on the crowded machine; every other project check passes and every failing case fails as it must
     - +0.319
     - 0
     - +0.041 (fast)
     - 
     - 0
     - 62,438
     - 1.427
     - 53.8%
   * - rel-13c
     - 0c11a4b
     - the same command on another clean clone, uninterrupted, at a lower priority: ``1_synth.v`` to ``6_final.odb`` identical to rel-13a's byte for byte, and the GDS apart from the dates in 368 headers; its sign-off was stopped unfinished, once rel-13a's had been stopped by the out-of-memory killer beside it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-18
     - 444bd53
     - clean clone, empty HOME, ``.ci/run`` at the lowest priority beside rel-13a's sign-off and rel-13c, 30 min, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-13a (sign-off)
     - 0c11a4b
     - ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` again in rel-13a's folder on its finished layout, nothing rebuilt, no other sign-off beside it: SIGNOFF PASS with 28 checks (drc 3,947 s) and ``runs/signoff.csv`` recorded; ``make signoff: failed: clock-check`` (56, 25, 14 pins over 150 ps); the BIST simulations pass at all three corners in 4,428 to 4,564 s and the stuck-bit case fails on macro 11 alone
     - +0.319
     - 0
     - +0.041 (fast)
     - 
     - 0
     - 62,438
     - 1.427
     - 53.8%
   * - route-14a
     - 0c11a4b
     - from rel-13a's ``5_1_grt.odb`` at 4 threads: the 8,225 clock nets routed alone first (6 min 24 s, 0 violations; Metal4-Metal5 cuts on the 128 nets over 300 um down from 822 to 606, worst path 1,369 to 980 ohm); the same router session refused the other nets (DRT-0218); a second session routed them to 0 violations, setup +0.534 ns at its extraction, but left 119 clock nets open; not taken
     - +0.534
     - 0
     - 
     - 
     - 0
     - 
     - 
     - 
   * - route-14b
     - 0c11a4b
     - route-14a's first pass with the clock rule taken off the 531 clock nets that carry it: 0 violations, 588 Metal4-Metal5 cuts against 606 (worst path 823 ohm); the rule causes few of the steps
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
   * - release-13a
     - 0c11a4b
     - ``signoff run --release`` on rel-13a's layout in its folder, against the figures that rel-13a recorded: SIGNOFF PASS with 29 checks (the record among them), 2,132 s
     - +0.319
     - 0
     - +0.041 (fast)
     - 
     - 0
     - 
     - 1.427
     - 53.8%
   * - ci-19
     - 88c9301
     - clean clone, empty HOME, ``.ci/run`` at the lowest priority beside a sign-off run and route-14a, with the function checks beside the flow to placement: 16 min 39 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-20
     - 1993496
     - clean clone, empty HOME, ``.ci/run`` alone on the machine: 9 min 16 s, rc 0
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - probe-15a
     - 626eb37
     - global route on a clean clone at 4 threads, with the ring, receiver and power-mode mends; before repair -1.020 ns; not routed (``runs/rtl-15.rst``)
     - -0.024
     - -0.028
     - 
     - 0
     - 
     - 
     - 
     - 53.3%
   * - probe-15b
     - c553f6c
     - global route on a clean clone at 8 threads with all eight link, ring and power-mode mends, 24 min 50 s; placement +0.26 ns, before repair -1.461 ns; not routed (``runs/rtl-15.rst``)
     - +0.016
     - 0
     - +0.03
     - 0
     - 
     - 
     - 
     - 53.7%
   * - ci-21
     - 900ea54
     - clean clone, empty HOME, ``.ci/run`` beside one bench run: 15 min 26 s, rc 2; bench 17 of 17 and coverage pass, mutants 24 of 30 (bar 26), control 15 of 20 (``runs/rtl-15.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-22
     - 436b447
     - clean clone, empty HOME, ``.ci/run`` with the mutants miss listed in ``signoff/pending``: 12 min 3 s, rc 0; bench and coverage pass, mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-16a
     - ea76455, sign-off at cbc776a
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, at 8 threads: the mended RTL to GDS in 2 h 27 min, stopped at the start of sign-off and continued in its folder at cbc776a (bench, models, documents and pending only; no stage redone); SIGNOFF OPEN with 27 checks passed, open: mutants 25 of 30; ``runs/signoff.csv`` recorded; core_clk 2.469 to 2.925 ns at slow, skew 0.456 ns, 49, 17 and 15 clock pins over 150 ps (worst 340 ps); BIST, scan and reset checks pass (``runs/route-16.rst``)
     - +0.186
     - 0
     - +0.080 (fast)
     - 0
     - 0
     - 63,799
     - 1.439
     - 54.0%
   * - fn16
     - b875081
     - ``signoff run --only lock,design,bench,coverage,mutants`` at 4 jobs beside rel-16a: bench 17 of 17 with the tightened monitor and the new cases, coverage passes, mutants 25 of 30 (bar 26) and control 16 of 20 (``runs/verify-16.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-23
     - cbc776a
     - clean clone, empty HOME, ``.ci/run`` at a lower priority beside rel-16a's sign-off: 18 min 54 s, rc 0; bench and coverage pass, mutants open at 25 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-17a
     - a6aeb77
     - ``signoff run --only bench`` with the hibernate round-trip case of a5949fb on the RTL before the relay change: 16 of 17, power_mode fails on the relay towards the hibernated side and the lost exit (``runs/rtl-17.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-17b
     - a5949fb
     - ``signoff run --only bench``: 17 of 17, frame_cycles 36.97, ack_latency_cycles 6
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-24
     - 1b56605
     - clean clone, empty HOME, ``.ci/run`` beside rel-17's synthesis: 11 min 16 s, rc 0; bench and coverage pass, mutants open at 24 of 30 (control 16 of 20) in the draw of the changed relay
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-17
     - 1b56605, sign-off at 93a68f2
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, at 8 threads: the changed relay to GDS in 1 h 51 min; the clone moved to 93a68f2 during routing (pending and records only; no stage redone); SIGNOFF OPEN with 27 checks passed, open: mutants 24 of 30; ``runs/signoff.csv`` recorded; core_clk 2.361 to 2.834 ns at slow, skew 0.473 ns, 31, 6 and 1 clock pins over 150 ps (worst 248 ps); scan, reset, power, views and timing reports pass; BIST run again at 0fd30d0 (``runs/route-17.rst``)
     - +0.119
     - 0
     - +0.085 (fast)
     - 0
     - 0
     - 63,713
     - 1.437
     - 54.0%
   * - ci-25
     - c1eaee2
     - clean clone, empty HOME, ``.ci/run`` beside rel-17's BIST runs: 12 min 52 s, rc 0; bench and coverage pass, mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-18a
     - c633245 (RTL), 91a7e49 (bench)
     - ``signoff run --only bench`` with the three relay cases on the RTL before the change: 16 of 17, power_mode fails with ten errors on exits and enters not raised towards the hibernated side and an enter asked 67 cycles after an exit (``runs/rtl-18.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - bench-18b
     - d69ea02
     - ``signoff run --only bench`` with all four relay cases: 17 of 17, frame_cycles 36.97, ack_latency_cycles 6
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-18
     - 30c70fe, sign-off at 91a7e49
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder and an empty HOME, at 8 threads: the relay towards a hibernated side to GDS in 1 h 37 min; the clone moved to 91a7e49 during routing (bench cases and README only; no stage redone); SIGNOFF OPEN with 27 checks passed, open: mutants 24 of 30; ``runs/signoff.csv`` recorded; core_clk 2.409 to 2.826 ns at slow, skew 0.417 ns, 38, 3 and 0 clock pins over 150 ps (worst 191 ps); scan, reset, power, views, timing reports and BIST at three corners pass (``runs/route-18.rst``)
     - +0.274
     - 0
     - +0.081 (fast)
     - 0
     - 0
     - 63,599
     - 1.437
     - 54.0%
   * - ci-26
     - 04ae8ea
     - clean clone, empty HOME, ``.ci/run`` beside rel-18's sign-off: 14 min 28 s, rc 0; bench (with all four relay cases) and coverage pass, mutants open at 24 of 30 with the same six survivors
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-27
     - 03af5b0
     - clean clone, empty HOME, ``.ci/run``: 10 min 32 s, rc 0; bench and coverage pass, mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - rel-19
     - a8fe44a, sign-off at b4e2605
     - ``make gds`` from an empty build folder at 8 threads, then ``make signoff SIGNOFF_FLAGS=--record``: TopMetal2 pairs 5.0 um apart, to GDS in 3 h beside cts-19a; SIGNOFF OPEN with 28 checks passed, open: mutants 24 of 30; ``runs/signoff.csv`` recorded; ``make drc-recommended`` reads no violation; core_clk 2.401 to 2.848 ns at slow, skew 0.447 ns, 42, 8 and 0 clock pins over 150 ps (worst 200 ps) (``runs/route-19.rst``)
     - +0.264
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 63,613
     - 1.437
     - 54.0%
   * - cts-19a
     - rel-19 with pads spread along far chains and strong split buffers (not committed)
     - from rel-19's placement to the routing stage's first extraction, at 6 threads: 41 load pins over 150 ps at slow (worst 293 ps) against rel-19's 34 (worst 192 ps) at the same point; stopped, not taken (``runs/route-19.rst``)
     - -0.187 (global route)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-28
     - b4e2605
     - clean clone, empty HOME, ``.ci/run`` beside rel-19's sign-off: 10 min 47 s, rc 0; bench and coverage pass, mutants open at 24 of 30; ``drc-recommended-bad`` fails on TM2.bR as it must
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-29
     - 2df0954
     - clean clone, empty HOME, ``.ci/run``: 12 min 53 s, rc 0; bench and coverage pass, mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci-30
     - 34f6f8d
     - clean clone, empty HOME, ``.ci/run``: 15 min 29 s, rc 0; bench and coverage pass, mutants open at 24 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Hold is repaired after the clock tree, so the hold figures before it are the raw
macro-input paths. Overflow and DRC are filled in from global and detailed routing.

Records
=======

- ``place-01.rst``: first synthesis and placement of the full design.
- ``size-01.rst``: the cell count against ``REPLAY_FRAMES``.
- ``place-03.rst``: the framer path that failed at REPLAY_FRAMES 8, and its fix.
- ``mutants-01.rst``: the mutant survivors and the checks added for them.
- ``cts-01.rst``: the clock tree, from the stock tree's 4.6 to 6.2 ns to the planned structure.
- ``mutants-02.rst``: three more survivors answered, and why the other seven change no port.
- ``route-01.rst``: the first routed design, its sign-off run and the repair stage that followed.
- ``mutants-03.rst``: the seven survivors checked against the bench rules; none can be caught at the ports.
- ``bist-01.rst``: the memory BIST through the TAP in a timing-annotated simulation of the routed netlist, three corners and a stuck bit.
- ``route-03.rst``: two repair rounds on the extracted wiring, the rerouting that they need, and the full sign-off run full-02.
- ``route-04.rst``: a third repair round tried twice and left out of the chain, the layout rebuilt byte for byte from an empty build folder, and the full sign-off run full-04.
- ``timing-05.rst``: the extracted timing of the full-04 layout in every mode and corner, for the integration notes.
- ``route-05.rst``: the fixes moved before the first detailed route, the one repair after it in the router's session, the clock tree built again, and sign-off run full-05 on the block with root gates.
- ``route-06.rst``: where the clock tree's delay goes, the tries at it, and the clean run rel-06 of commit 3dcf465.
- ``timing-06.rst``: the extracted timing of the rel-06 layout in every mode and corner.
- ``route-07.rst``: the wide rule on long clock nets, the shorter upper tree, the tries at both, and the clean run rel-07 of commit 7f50dd9.
- ``timing-07.rst``: the extracted timing of the rel-07 layout in every mode and corner.
- ``timing-08.rst``: the extracted timing of the rel-08 layout in every mode and corner.
- ``route-08.rst``: the post-route ECO stage, the cause of the clock-pin slew, two tries at it, and the clean run rel-08 of commit 27a337c.
- ``timing-09.rst``: the extracted timing of the rel-09 layout in every mode and corner.
- ``route-09.rst``: what the extraction reads on a clock net, five tries in the tree stage, the clean run rel-09 of commit 9243282, a slew repair in the ECO that was not kept, the power dump fix and the mutants.
- ``route-10.rst``: tie cells placed at their loads' pins, the short that the ECO passed over, a wider padding window, and the clean run rel-10, whose sign-off passes.
- ``route-11.rst``: the 50 slow clock pins of rel-10 sorted by cause, a wider rule and four kinds of repeater tried on the routed database, and the clean run rel-11.
- ``route-12.rst``: the clean run rel-12 of one commit, three tree-stage tries with inverters and repeaters, and why the tree stage did not repeat between runs.
- ``route-13.rst``: the repeatable tree routed in the clean run rel-13a, whose skew and insertion pass, and a narrower padding window that bought no margin.
- ``route-14.rst``: the sign-off run that passes on rel-13a's layout, the resistance of the long clock nets (vias about half of it), and the clock nets routed first.
- ``rtl-15.rst``: the mended link, ring and power-mode RTL, its bench figures and its timing at global route.
- ``verify-16.rst``: the bench's bounds tightened to the specification, cases for the mutant survivors, and the pipeline model with the fetch stage.
- ``route-16.rst``: the mended RTL laid out in the clean run rel-16a and its sign-off.
- ``rtl-17.rst``: a hibernate enter or exit relayed towards a hibernated side, its bench case and the mutant draw it moved.
- ``route-17.rst``: the relay change laid out in the clean run rel-17, its sign-off, and the tie-cell delays that the BIST simulation now leaves out.
- ``rtl-18.rst``: a hibernate enter or exit raised towards a hibernated side without its marked frames, no frame start under a raised request, and the four bench cases.
- ``route-18.rst``: the relay towards a hibernated side laid out in the clean run rel-18 and its sign-off.
- ``route-19.rst``: the TopMetal2 pairs set 5.0 um apart and the recommended-rule check, the clean run rel-19, its clock pins over 150 ps by net, and the trial cts-19a.
