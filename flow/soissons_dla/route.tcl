# Routing of soissons_dla. ROUTE_STEP=global: global route, repair at route parasitics and
# antennas, kept as 5_1_grt.odb; ROUTE_STEP=detailed: fill, detailed route and the repair on
# its extraction to 5_route.odb.

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

set step $::env(ROUTE_STEP)
read_corner_views {slow fast}
read_db $flow_dir/[dict get {global 4_cts.odb detailed 5_1_grt.odb} $step]
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
# Data slew is repaired to 0.8 ns, where the Liberty allows 2.5 ns: at the slow corner a
# cell behind a 2 ns edge takes up to 2 ns itself, and the repair at route left such nets on
# the worst paths (runs/route-05.rst). This is a flow setting; the SDC keeps the Liberty's limit.
set_max_transition 0.8 [current_design]
set_wire_parasitics
set_corner_wire_parasitics {slow 1.12 fast 0.88}
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells $scan_resize_cells]
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}]

set_route_layers

if {$step eq "global"} {
  global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage 5_1_grt_before_repair

  # repair at route parasitics, each round legalised and rerouted incrementally
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30

  # Jumpers and diodes move some hold paths by a few tens of ps, so hold is repaired once more.
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin 0.03
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_hold.rpt
  global_connect
  check_placement -verbose
  check_supplies
  estimate_parasitics -global_routing
  report_stage 5_1_grt

  # The estimate here is scaled to read like the extraction (set_corner_wire_parasitics);
  # further off than this, detailed routing is not worth starting.
  judge_global_route -0.25 {}
  write_db $flow_dir/5_1_grt.odb
  exit
}

# Plain fill cells before detailed routing; decap cells break Metal1 spacing on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
report_route_drc $report_dir/5_route_drc.rpt
write_db $flow_dir/5_route_unrepaired.odb

source flow/soissons_dla/route_repair.tcl

# Antennas left after routing and repair: diodes and a reroute of what they touched, a few
# rounds at most. The fill is taken out for the diodes to find room, and put back before each
# reroute.
set round 0
while {[check_antennas -report_file $report_dir/5_route_antennas_$round.txt] && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/5_route_repair_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $report_dir/5_route_antennas.txt
global_connect
check_placement -verbose
check_supplies
report_route_drc $report_dir/5_route_repair_drc.rpt
write_db $flow_dir/5_route.odb
