# Soissons-DLA clocks, shared by every mode (core_period is set by the mode)

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
create_clock -name tap_tck -period 100.0 [get_ports tap_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock-pin slew of the core clock tree, at every corner
set_max_transition 0.150 -clock_path [get_clocks core_clk]
