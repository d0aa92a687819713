# Post-route ECO of soissons_dla on the routed database, to 5_eco.odb
#
# Each round reads four things that the routing stage cannot settle in its own session:
# spacing between two nets that the router's own report leaves out, what that report itself
# still holds, antennas, and hold at both corners on the extraction after the last reroute.
# Where all four are clean, the round ends the stage. Otherwise hold is repaired with buffers
# at the load pins, antennas with diodes, the signal nets named by a marker of either check
# lose their wires, and only the new and changed nets are routed again. No clock cell is
# added, sized or moved. After the last round the stage does not fail on what is left, which
# the final stage and sign-off report.
#
# Why here: in rel-07 the antenna rounds after the repair rerouted the net of one clock pad,
# whose 169 sinks then arrived 0.30 ns earlier at slow, and hold on 4 scan paths missed by
# 0.084 ns at fast; and one signal net jogged off its TopMetal1 track beside a clock net,
# 6 spacing errors that the router read as none (runs/route-07.rst).

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

read_corner_views {slow fast}
read_db $flow_dir/5_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
# the routing stage's data slew limit (see flow/soissons_dla/route.tcl)
set_max_transition 0.8 [current_design]
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells $scan_resize_cells]
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}]
set_route_layers

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# A round acts on hold below 0.02 ns, the gap between this stage's timer and sign-off being
# under 1 ps on rel-07 (make timing-report); the repair aims at 0.10 ns, as the routing stage.
set hold_floor 0.02
set hold_margin 0.10
set rounds 3
file copy -force $report_dir/5_route_repair_drc.rpt $report_dir/5_eco_drc.rpt

# Extraction drops the router's patches from the database in memory, and a router that starts
# after it writes every net back without them (16,778 spacing and area markers in a trial on
# rel-07). So the first round reads an extraction made in a session of its own
# (flow/soissons_dla/eco_extract.tcl), each round checks the wiring before it extracts, and the
# database is written before the extraction too. Once this session has routed, its router keeps
# the patches, as in the routing stage's repair.
#
# The rule check misses a short to a supply net that the router reports: rel-10's routing
# stage ended on one, signal net _02094_ against VSS on Metal5, and the stage took the route as
# clean because hold needed no round. So the last router report is read too, and a round is
# clean only when it is empty.
set block [ord::get_db_block]
for {set round 0} {1} {incr round} {
  set markers [spacing_markers $report_dir/5_eco_markers_$round.rpt]
  set router_markers [report_route_drc $report_dir/5_eco_drc.rpt]
  set channel [open $report_dir/5_eco_drc.rpt]
  set router_text [read $channel]
  close $channel
  set router_nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $router_text] {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      fail "router report names no net '$name'"
    }
    if {[$net getSigType] eq "SIGNAL"} {
      lappend router_nets [$net getName]
    }
  }
  set antennas [check_antennas -report_file $report_dir/5_eco_antennas_$round.txt]
  write_db $flow_dir/5_eco.odb
  if {$round == 0} {
    read_scaled_extraction $flow_dir/5_eco_0
  } else {
    read_extracted $flow_dir/5_eco_$round
  }
  # port budgets count from the tree's mean arrival, as in the final stage
  read_checked_sdc constraints/func.sdc
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  set nets [lsort -unique [concat [dict get $markers nets] $router_nets]]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d markers between two nets, %d on one net, %d in the router's report (%d nets to route again), antennas %s" \
    $round $setup $hold [dict get $markers between] [dict get $markers single] $router_markers \
    [llength $nets] [expr {$antennas ? "left" : "none"}]]
  if {$hold >= $hold_floor && ![llength $nets] && !$antennas && !$router_markers} {
    puts "eco: clean after $round rounds"
    break
  }
  if {$round == $rounds} {
    puts "eco: misses left after $rounds rounds"
    break
  }
  report_stage 5_eco_$round

  remove_fillers
  set before [net_signatures]
  set placed [placed_masters]
  global_route -start_incremental
  if {$hold < $hold_floor} {
    repair_timing -hold -hold_margin $hold_margin
  }
  if {$antennas} {
    repair_antennas sg13g2_antennanp -iterations 1
  }
  place_changed_cells $placed
  set changed [unroute_changed_nets $before]
  set misread [expr {$round == 0 ? [unroute_nets [extended_wire_nets]] : 0}]
  set spaced [unroute_nets $nets]
  puts "eco round $round: $changed changed nets, $misread nets whose stored wires the router misreads, $spaced nets at spacing markers to route again"
  global_route -end_incremental -congestion_report_file $report_dir/5_eco_congestion_$round.rpt
  filler_placement $fillers
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/5_eco_drc.rpt -verbose 1
  report_route_drc $report_dir/5_eco_drc.rpt
}
# The database was written before the last extraction, as the final stage reads it.
