# Soissons-DLA ports and clock crossings, shared by every mode

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ring_out_* tap_tdo tap_tdo_en}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set tap_outside [at_mean_arrival tap_tck]

# host PHY adapter
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 3.5 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 3.5 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs

# emulator bridge
set emu_inputs [get_ports -filter "direction == input" emu_*]
set emu_outputs [get_ports -filter "direction == output" emu_*]
set_input_delay {*}$core_outside -max 4.3 $emu_inputs
set_input_delay {*}$core_outside -min 0.0 $emu_inputs
set_output_delay {*}$core_outside -max 4.3 $emu_outputs
set_output_delay {*}$core_outside -min 0.0 $emu_outputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 18.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 18.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# TAP, with tap_tdo and tap_tdo_en launched on the falling edge and taken by the tester on the rising one
set_input_delay {*}$tap_outside -max 45.0 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap_outside -max 45.0 [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tap_tdo tap_tdo_en}]

# scan data of chains 0 to 14, timed against the core clock of the mode
set core_chains {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chains $chain
}
set core_scan_inputs [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_outside -max $scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# Chain 15 shifts on the ring clock, so its ports are timed against that clock, like the ring pins
# beside them on the south edge.
set_input_delay {*}$ring_outside -max 18.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 18.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[15]}]

# Reset pins are asserted asynchronously and released through a synchronizer in their own domain
# (or taken straight from the pin in test mode), so each needs only a bounded delay and no hold check.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]

# The node id is a board strap that is stable whenever the ring runs, so it needs only a bounded
# delay. Its ring_clk arrival is there only so that the registers it alone feeds count as timed.
set_input_delay {*}$ring_outside 0.0 [get_ports ring_node_id*]
set_max_delay -ignore_clock_latency 8.0 -from [get_ports ring_node_id*]
set_false_path -hold -from [get_ports ring_node_id*]

# Ring handshake: request and response toggles cross through two-flop synchronizers, and the held
# words they qualify are read only after the toggle is seen, two cycles later at least.
# One core period bounds the toggles and the held words both ways.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# MBIST run level (a level, synchronized into core_clk) and status (held, and read in tap_tck only
# after the synchronized done or running flag) are bounded by one core period both ways.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks core_clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tap_tck]
