# Repair round on the routed soissons_dla at extracted parasitics

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

read_corner_views {slow fast}
# ECO_ROUND 1 repairs the detailed route, round 2 repairs round 1 once more, where the nets
# that round 1 changed have their own extraction.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set source [dict get {1 5_route 2 5_2_eco} $eco_round]
set stage [dict get {1 5_2_eco 2 5_3_eco} $eco_round]
read_db $flow_dir/$source.odb
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_wire_parasitics
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}]
set_route_layers

# The global-route estimate reads some long nets and the clock-gate enables up to 1.4 ns
# better than extraction, so the last misses are repaired here, on the extracted wiring.
# The nets that the resizer adds or changes get no estimate (EST-0027, wire load): with a
# placement estimate under the extraction the resizer stops with EST-0104.
read_extracted $flow_dir/${stage}_before
report_stage ${stage}_before

remove_fillers
set before [net_signatures]
set placed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}
global_route -start_incremental

# Clock tree on the extracted wiring: pads that no longer balance anything, then slew. Every
# split is one level more on its branch, so only the worst nets are split (0.18 ns at slow is
# about 0.14 ns at typical) and the rest are left to larger drivers.
set port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
if {$eco_round == 1} {
  trim_clock_pads $port_net 0.59
}
set upsized [upsize_slow_clock_drivers {core_clk ring_clk tap_tck} 0.14 sg13g2_buf_16]
puts "clock buffers upsized for slew: [llength $upsized]"
set upper_nets [lsearch -all -inline -glob [lmap net [clock_tree_nets core_clk] { $net getName }] clock_trunk_*]
set skip [concat $upsized [lmap name $upper_nets { [ord::get_db_block] findNet $name }] $port_net]
# new split buffers are numbered on from the tree stage's
set split_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_slew_([0-9]+)$} [$inst getName] -> index]} {
    set split_count [expr {max($split_count, $index + 1)}]
  }
}
puts "clock nets split for slew: [split_slow_nets {core_clk ring_clk tap_tck} $skip 0.18 60 1e9 sg13g2_buf_16]"

# The second round aims 0.1 ns high, since the nets it changes are timed by wire load until
# they are routed, which read 0.5 to 0.8 ns better than extraction on the root gate enables.
if {$eco_round == 2} {
  # a buffer at every switching port, which sign-off wants between the block's edge and logic
  buffer_ports -inputs -outputs
  repair_design -slew_margin 15 -cap_margin 15
} else {
  repair_design
}
repair_timing -setup -repair_tns 100 -setup_margin [expr {$eco_round == 1 ? 0.0 : 0.1}]
repair_timing -hold -hold_margin 0.03

# Only new and resized cells move.
set held {}
dict for {name master} $placed {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "nets to route again: [unroute_changed_nets $before]"
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
puts "signal nets routed again: [unroute_signal_nets]"
write_db $flow_dir/${stage}_placed.odb
detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1

# Antennas on the rerouted nets, as after the first detailed route
set round 0
while {[check_antennas -report_file $report_dir/${stage}_antennas_$round.txt] && $round < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
  incr round
}
global_connect
check_placement -verbose
check_supplies
report_route_drc $report_dir/${stage}_drc.rpt
write_db $flow_dir/$stage.odb
