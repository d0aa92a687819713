# Placement of soissons_dla: timing-driven global placement, repair, legalisation

source flow/soissons_dla/setup.tcl
source flow/lib/session.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/place.tcl

read_views slow
read_db $flow_dir/2_floorplan.odb
read_checked_sdc constraints/func.sdc
# Data slew is repaired to 0.8 ns, where the Liberty allows 2.5 ns: at the slow corner a
# cell behind a 2 ns edge takes up to 2 ns itself, and the repair at route left such nets on
# the worst paths (runs/route-05.rst). This is a flow setting; the SDC keeps the Liberty's limit.
set_max_transition 0.8 [current_design]
set_wire_parasitics
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use [get_lib_cells $dont_use_cells]
check_constrained $report_dir/3_place_check_setup.txt

# global placement at 115 MHz
global_placement -timing_driven -density $place_density
report_stage 3_1_global_place
source flow/soissons_dla/scan.tcl

# The pin-row registers were held in their bands through global placement; from here on they
# may be resized and nudged like any other cell.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Tie cells near their loads, eight loads each (the Liberty fanout limit). Every flop without
# a reset ties RESET_B high, so one tie cell a load (repair_tie_fanout) would add thousands.
share_tie_cells sg13g2_tiehi L_HI 8
share_tie_cells sg13g2_tielo L_LO 8

# A buffer at every switching port, which sign-off wants between the block's edge and its
# logic. The repair below sizes them with the rest. Its margins stand for the slow corner's
# extraction, which reads long wires about 1.23 times this estimate (runs/route-05.rst).
buffer_ports -inputs -outputs

# repair and legalise
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
check_placement -verbose
global_connect

check_macros [macro_instances]
check_supplies
check_inputs
estimate_parasitics -placement
report_stage 3_place
write_db $flow_dir/3_place.odb
