# Clock tree of soissons_dla: trunk, upper tree, root gates at their taps, leaf trees, repair

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl

read_corner_views {slow fast}
read_db $flow_dir/3_place.odb
read_checked_sdc constraints/func.sdc
# Data slew is repaired to 0.8 ns, where the Liberty allows 2.5 ns: at the slow corner a
# cell behind a 2 ns edge takes up to 2 ns itself, and the repair at route left such nets on
# the worst paths (runs/route-05.rst). This is a flow setting; the SDC keeps the Liberty's limit.
set_max_transition 0.8 [current_design]
set_wire_parasitics
set_corner_wire_parasitics {slow 1.12 fast 0.88}
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells $scan_resize_cells]
repair_clock_inverters

# Clock nets above the leaves are routed on Metal5 and TopMetal1. The platform's clock wire is
# an average of the lower layers, about four times Metal5's resistance, and its Metal5 and
# TopMetal1 values give 1.1 to 1.8 times less capacitance than the extracted clock nets carry
# among dense signal wiring. Either way the long branches looked early and got padded past the
# others, so the clock wire here is Metal5's resistance at 1.3 times its capacitance, scaled per
# corner as the extraction is read (slow 1.12, fast 0.88). Without the corner scale the routed
# tree of route-05d read 0.45 ns later at slow than its estimate. The extracted figure itself,
# about 0.2 fF/um, read every branch 0.3 to 0.7 ns later than route-05d's estimate and split
# twice as many nets (run cts-06a), more than the routed tree had moved.
set clock_wire_scales {slow 1.12 fast 0.88}
proc set_clock_layer_rc {} {
  global clock_wire_scales
  dict for {corner scale} $clock_wire_scales {
    set_wire_rc -clock -corner $corner -resistance 6.84e-4 -capacitance [expr {1.11e-4 * $scale}]
    set_layer_rc -corner $corner -layer Metal5 -resistance 6.84e-4 -capacitance [expr {1.11e-4 * $scale}]
    set_layer_rc -corner $corner -layer TopMetal1 -resistance 1.28e-5 -capacitance [expr {1.43e-4 * $scale}]
  }
}
set_clock_layer_rc

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { to_um $value }]
lassign $core_box core_left core_bottom core_right core_top
set middle_x [expr {($core_left + $core_right) / 2}]
set middle_y [expr {($core_bottom + $core_top) / 2}]

# Regions: the three strips in halves, and each macro column by its channels. A channel is a
# gap between two macros of a column that is wider than the gaps between groups.
set columns {}
foreach side {west east} {
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {($x < $middle_x) == ($side eq "west")} {
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_um $value }]
    }
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
  set channels {}
  set boxes [lsort -real -index 1 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap_bottom [lindex $boxes [expr {$i - 1}] 3]
    set gap_top [lindex $boxes $i 1]
    if {$gap_top - $gap_bottom > 2 * $channel_height / 3} {
      lappend channels [expr {($gap_bottom + $gap_top) / 2}]
    }
  }
  dict set columns $side [list $left $right $channels]
}
lassign [dict get $columns west] west_left west_right west_channels
lassign [dict get $columns east] east_left east_right east_channels

proc compare_y {taps a b} {
  return [expr {[lindex [dict get $taps $a] 1] < [lindex [dict get $taps $b] 1] ? -1 : 1}]
}

proc region_of {x y} {
  global west_left west_right west_channels east_left east_right east_channels middle_y
  set half [expr {$y >= $middle_y ? "north" : "south"}]
  if {$x < $west_left} { return west_strip_$half }
  if {$x > $east_right} { return east_strip_$half }
  if {$x > $west_right && $x < $east_left} { return centre_strip_$half }
  set channels [expr {$x <= $west_right ? $west_channels : $east_channels}]
  set side [expr {$x <= $west_right ? "west" : "east"}]
  set best 0
  for {set i 1} {$i < [llength $channels]} {incr i} {
    if {abs($y - [lindex $channels $i]) < abs($y - [lindex $channels $best])} { set best $i }
  }
  return ${side}_channel_$best
}

set gate_reach 100
puts "register-level gates moved to their sinks: [gates_to_sinks u_clkrst.* $gate_reach]"

# A register-level gate with more loads than a leaf may drive, or loads spread wider than
# 100 um, is copied, each copy beside its share of the flops, so that no tree is built below a
# gate and each gate drives its flops through one buffer. The enables and the test enable fan
# out to the copies, so their nets are repaired.
puts "register-level gate copies: [clone_clock_gates u_clkrst.* 8 $gate_reach]"
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# A unit that spans regions (a transmitter's fetch reaches into all three channel groups of
# its column) gets a root gate copy in each, so that every branch below a root gate stays in
# one region.
puts "root gate copies for their regions: [split_root_gates u_clkrst.* 16]"

# Sinks of the core clock port: flops, register-level gates and the root gates. A root gate
# goes with the region of its own sinks' centre.
set port_net [[$block findBTerm core_clk] getNet]
set regions [dict create]
set root_gates {}
set root_regions [dict create]
foreach iterm [net_loads $port_net] {
  set inst [$iterm getInst]
  if {[string match u_clkrst.* [$inst getName]] && [master_kind [$inst getMaster]] eq "gate"} {
    set xs 0.0
    set ys 0.0
    set loads [net_loads [[clock_output $inst] getNet]]
    foreach load $loads {
      lassign [iterm_xy $load] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [to_um [expr {$xs / [llength $loads]}]]
    set y [to_um [expr {$ys / [llength $loads]}]]
    lappend root_gates $inst
    dict set root_regions $inst [region_of $x $y]
  } else {
    lassign [iterm_xy $iterm] x y
    set x [to_um $x]
    set y [to_um $y]
  }
  dict lappend regions [region_of $x $y] [list $iterm $x $y]
}

# Each tap at the centre of its region's sinks.
set taps [dict create]
dict for {region sinks} $regions {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / [llength $sinks]}]
  dict set taps $region [list $x $y]
  puts [format "tap %-22s at %7.1f %7.1f, %4d sinks" $region $x $y [llength $sinks]]
}

# Trunk from the pin beside the south-west corner up the west strip and along the middle to
# the drive point at the centre, a buffer every 1,200 um, on Metal5 and TopMetal1 (see the
# routing stage for the layers).
set trunk_step 1200.0
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start [list $pin_x [expr {$core_bottom + 5}]]
set drive [list $middle_x $middle_y]
set points [list $start]
set leg_one [expr {$middle_y - [lindex $start 1]}]
set leg_two [expr {$middle_x - $pin_x}]
set segments [expr {int(ceil(($leg_one + $leg_two) / $trunk_step))}]
for {set i 1} {$i <= $segments} {incr i} {
  set along [expr {($leg_one + $leg_two) * $i / $segments}]
  if {$along <= $leg_one} {
    lappend points [list $pin_x [expr {[lindex $start 1] + $along}]]
  } else {
    lappend points [list [expr {$pin_x + $along - $leg_one}] $middle_y]
  }
}
set loads [net_loads $port_net]
foreach iterm $loads {
  $iterm disconnect
}
set drive_net [buffer_chain $port_net $points clock_trunk sg13g2_buf_16]

# Upper tree: a group buffer for each region on the middle line, at the mean position of its
# side's taps (west, centre, east), each feeding its region's tap buffer and root gates. With
# three regions to a group, a group net carried more than eight loads, and the fanout split
# put one more level in front of every root gate (run cts-07j). Each side takes the trunk net
# whose buffer lies nearest: the west groups sit beside the trunk's last bend, and fed from
# the centre their branches ran 760 um back west and held the latest sinks (route-07b).
set sides [dict create]
dict for {region point} $taps {
  set side [lindex [split $region _] 0]
  dict lappend sides $side $region
}
set tap_nets [dict create]
set feed_nets [dict create]
dict for {side members} $sides {
  set anchor [expr {[tcl::mathop::+ {*}[lmap region $members { lindex [dict get $taps $region] 0 }]] / [llength $members]}]
  set members [lsort -command [list compare_y $taps] $members]
  set source $drive_net
  set nearest 1e9
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    set distance [expr {abs($x - $anchor) + abs($y - $middle_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set source [$block findNet clock_trunk_${index}_net]
    }
  }
  set index 0
  foreach region $members {
    set group [buffer_chain $source [list [list $anchor $middle_y]] clock_group_${side}_$index sg13g2_buf_16]
    dict set feed_nets $region $group
    dict set tap_nets $region [buffer_chain $group [list [dict get $taps $region]] clock_tap_$region sg13g2_buf_16]
    incr index
  }
}
set upper_nets [list $port_net]
foreach net [$block getNets] {
  if {[string match clock_trunk_* [$net getName]] || [string match clock_group_* [$net getName]]} {
    lappend upper_nets $net
  }
}

# Sinks onto their taps. Root gates sit beside their tap buffer on the net that feeds it,
# with a sg13g2_buf_16 after each, since their own trees are the deepest.
dict for {region sinks} $regions {
  set net [dict get $tap_nets $region]
  set branch [dict get $feed_nets $region]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm connect [expr {[$iterm getInst] in $root_gates ? $branch : $net}]
  }
}
set root_nets {}
foreach gate $root_gates {
  set region [dict get $root_regions $gate]
  set tap [$block findInst clock_tap_${region}_0]
  lassign [$tap getLocation] x y
  set x [expr {[to_um $x] + [to_um [[$tap getMaster] getWidth]] + 2}]
  $gate setLocation [um [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]] $y
  $gate setOrient [$tap getOrient]
  set out [[clock_output $gate] getNet]
  set name clock_root_[string map {u_clkrst.u_gate_ "" .u_gate ""} [$gate getName]]
  lappend root_nets [buffer_loads $out [net_loads $out] $name sg13g2_buf_16 \
    [expr {$x + [to_um [[$gate getMaster] getWidth]] + 8}] [to_um $y]]
}

# A region whose sinks all hang below root gates leaves its tap buffer without a load (three
# in route-05d); the gates keep their place beside it, and the buffer and its net go.
foreach region [dict keys $tap_nets] {
  set net [dict get $tap_nets $region]
  if {[llength [net_loads $net]]} continue
  odb::dbInst_destroy [$block findInst clock_tap_${region}_0]
  odb::dbNet_destroy $net
  dict unset tap_nets $region
  puts "tap buffer of $region taken out: no load"
}

# A register-level gate drives five flops at most: sg13g2_slgcp_1 on six gives 130 to 190 ps
# of clock-pin slew at typical, against 150. A gate with six to eight flops close together
# gets one buffer, placed among them.
set gate_flops 5
puts "register-level gates given a buffer: [buffer_gate_outputs $gate_flops 8 $gate_reach sg13g2_buf_8]"

# Leaf trees. Below each tap and root gate buffer, and below every clock net with more sinks
# than a buffer may drive (8, the Liberty fanout limit) or spread wider than 100 um, a tree of
# buffers built from the sinks up, eight to a level, the first level within 100 um. The stock
# builder's binary levels put up to eight cells between a root gate and its register-level
# gates (runs/route-05.rst).
set leaf_diameter 100
set leaf_roots [concat [dict values $tap_nets] $root_nets]
foreach clock {ring_clk tap_tck} {
  lappend leaf_roots [[$block findBTerm $clock] getNet]
}
# By name: a net's handle text holds a heap address, so an order by handle changes between runs.
set leaf_names [dict create]
foreach net [gated_nets $leaf_roots $gate_flops $gate_reach] {
  dict set leaf_names [$net getName] $net
}
set leaf_nets [lmap name [lsort [dict keys $leaf_names]] { dict get $leaf_names $name }]
puts "clock tree: [llength $points] trunk buffers, [dict size $taps] taps, [llength $root_gates] root gates, [llength $leaf_nets] nets to build"
set levels [dict create]
set leaf_count 0
foreach net $leaf_nets {
  dict incr levels [build_fanout_tree $net 8 $leaf_diameter sg13g2_buf_8 sg13g2_buf_16]
}
puts "leaf trees by levels: $levels, $leaf_count buffers"

# The tree builder leaves some leaf nets spread over several macro bands (one enable gates the
# BIST registers of all twelve wrappers), with 400 to 600 ps of slew at typical. Their sinks are
# regrouped behind buffers of their own, then no driver keeps more than eight loads.
puts "clock nets split for spread: [split_clock_spread {core_clk ring_clk tap_tck} $upper_nets 200 sg13g2_buf_16]"
puts "clock nets split for fanout: [split_clock_fanout {core_clk ring_clk tap_tck} 8 sg13g2_buf_16]"

# The global router types every clock net CLOCK and keeps those above the leaves on Metal5 and
# TopMetal1, so they are typed so here too, and the estimate gives them Metal5's wire.
foreach net [clock_tree_nets {core_clk ring_clk tap_tck}] {
  $net setSigType CLOCK
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew: every clock gate drives a buffer beside it, and nets whose loads see over 150 ps at
# the slow corner are split. Each split is a level more on its paths, so the limit is not
# tightened below the target.
puts "clock gates given a buffer beside them: [buffer_beside_gates 40 sg13g2_buf_8]"
estimate_parasitics -placement
puts "clock nets split for slew: [split_slow_nets {core_clk ring_clk tap_tck} $upper_nets 0.15 60 600 sg13g2_buf_8]"
detailed_placement
estimate_parasitics -placement

# Pad the early branches to the latest sinks, twice, since each round moves the arrivals a
# little. A pad counts 0.13 ns: the sg13g2_buf_2 pads take 0.12 to 0.16 ns at slow, and with a
# step of 0.1 each round lifted the latest sink by about 0.1 ns (route-05d). Both rounds aim
# below the latest arrival before any pad, so the second does not chase what the first lifted
# (route-05e: 2.619 to 3.052 ns at global route, against 2.839 to 3.266 ns).
set pad_count 0
set pad_window 0.35
# A chain in front of one cell farther than this (um) from the driver ends beside the cell.
set pad_far 150
set pad_step 0.13
array unset clock_arrivals
lassign [arrival_spread [clock_sinks $port_net]] earliest unpadded_latest count
foreach round {1 2} {
  array unset clock_arrivals
  set sinks [clock_sinks $port_net]
  lassign [arrival_spread $sinks] earliest latest count
  puts [format "core_clk before padding round %d: %d sinks, %.3f to %.3f ns" $round $count $earliest $latest]
  pad_clock_net $port_net [expr {$unpadded_latest - $pad_window}] $unpadded_latest $pad_step sg13g2_buf_16 sg13g2_buf_2 0.0
  detailed_placement
  estimate_parasitics -placement
}
array unset clock_arrivals
lassign [arrival_spread [clock_sinks $port_net]] earliest latest count
puts [format "core_clk after %d pads: %.3f to %.3f ns" $pad_count $earliest $latest]

# Port budgets count from the built tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
estimate_parasitics -placement
repair_timing -setup

# The SRAMs want up to 1.03 ns of hold on their inputs at the slow corner, which chains of the
# smallest buffer do not reach before hold repair gives up. The delay cells are freed for it.
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}]
repair_timing -hold -hold_margin 0.03
detailed_placement

# Clock slew and balance once more at global-route parasitics, which read up to 100 ps more
# slew and 0.3 ns more spread than the placement estimate, with Metal5 and TopMetal1 at the
# capacitance above. The pads from the estimate are taken out first: splits on late branches
# had left some of them on what became the latest paths. Repair after these edits in the
# same session stopped with EST-0104, so the routing stage repairs in a session of its own.
# The clock layers keep the extracted capacitance above, per corner; set without a corner,
# as before, they were left unscaled at slow and the routed tree read 0.45 ns later than here.
set_route_layers
set_clock_layer_rc
puts "clock pads taken out for the route-based round: [remove_clock_pads]"
detailed_placement
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing
puts "clock nets split for slew at global route: [split_slow_nets {core_clk ring_clk tap_tck} $upper_nets 0.15 60 600 sg13g2_buf_8]"
detailed_placement
global_route -congestion_iterations 5 -allow_congestion
estimate_parasitics -global_routing

# Two rounds of pads at global route: after the first, legalization and the routes of the
# new pads left about 300 sinks up to 0.35 ns early (run route-05a), which the second takes in.
array unset clock_arrivals
lassign [arrival_spread [clock_sinks $port_net]] earliest unpadded_latest count
foreach round {1 2} {
  array unset clock_arrivals
  lassign [arrival_spread [clock_sinks $port_net]] earliest latest count
  puts [format "core_clk at global route, pad round %d: %.3f to %.3f ns" $round $earliest $latest]
  pad_clock_net $port_net [expr {$unpadded_latest - $pad_window}] $unpadded_latest $pad_step sg13g2_buf_16 sg13g2_buf_2 0.0
  detailed_placement
  global_route -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
}
array unset clock_arrivals
lassign [arrival_spread [clock_sinks $port_net]] earliest latest count
puts [format "core_clk at global route: %.3f to %.3f ns after %d pads" $earliest $latest $pad_count]

# Double width and spacing on Metal5. The global router counts a TopMetal1 wire under any rule
# as hundreds of tracks (75,000 overflows against 6,700 without it) and then drops the rule,
# so TopMetal1 keeps its own width there, 1.64 um, eight times Metal5's.
create_ndr -name clock_trunk -width {Metal5 0.4} -spacing {Metal5 0.42}

# The rule goes on the trunk and upper tree, and on the pads in front of them, whose last one
# drives the long wire.
set ruled $upper_nets
for {set i 0} {$i < [llength $ruled]} {incr i} {
  set net [lindex $ruled $i]
  assign_ndr -ndr clock_trunk -net [$net getName]
  foreach iterm [net_loads $net] {
    if {[string match clock_pad_* [[$iterm getInst] getName]]} {
      lappend ruled [[clock_output [$iterm getInst]] getNet]
    }
  }
}

# Every other clock net that spans more than 150 um gets the rule too. At Metal5's minimum
# width such nets read 0.5 to 1.1 kohm once routed, and up to 0.3 ns of slew at their loads
# against 0.06 ns here, on the latest branches of rel-06. With the rule the routed tree lands
# within 0.07 ns of this stage's estimate (route-07b).
set wide 0
foreach net [clock_tree_nets {core_clk ring_clk tap_tck}] {
  if {$net in $ruled || [net_span $net] <= 150} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr wide
}
puts "clock nets over 150 um given the wide rule: $wide"
global_connect

check_placement -verbose
check_supplies
report_stage 4_cts
write_db $flow_dir/4_cts.odb
