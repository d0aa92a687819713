# Third repair round on the routed soissons_dla: the buffers that round 2 added (port buffers,
# long-wire and slew buffers) on their own extraction. Round 2 timed them by wire load, and
# once routed some drive more capacitance than their Liberty limit or give a macro data pin
# twice its slew limit. This round repairs by resizing first, so that what it changes keeps the
# wiring it was timed with.

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/eco_route.tcl

set stage 5_4_eco
read_corner_views {slow fast}
read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_wire_parasitics
set_dont_use [get_lib_cells $dont_use_cells]
unset_dont_use [get_lib_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}]
set_route_layers

# the slow corner read 15% heavier than extracted (read_extracted_margin)
read_extracted_margin $flow_dir/${stage}_before 1.15
report_stage ${stage}_before

remove_fillers
set before [net_signatures]
set placed [placed_masters]
global_route -start_incremental

# Clock slew by larger drivers only: a split would add a level to a branch that is already
# the latest.
set upsized [upsize_slow_clock_drivers {core_clk ring_clk tap_tck} 0.14 sg13g2_buf_16]
puts "clock buffers upsized for slew: [llength $upsized]"

# Electrical rules on the extraction first, then repair_design for what the changed nets show.
puts "nets repaired on the extraction: [llength [repair_extracted_electrical 3]]"
repair_design -slew_margin 15 -cap_margin 15
# Setup by sizes and pin swaps alone, aiming 0.15 ns high; then whatever is left, buffers
# allowed; then hold, 0.08 ns high, since a round of 0.03 ns left -0.03 ns once routed again.
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -setup_margin 0.15 -repair_tns 100
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.08
report_stage ${stage}_repaired

finish_eco_round $stage $placed $before
