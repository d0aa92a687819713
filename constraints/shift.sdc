# Soissons-DLA scan shift mode, core clock at 25 MHz

set core_period 40.0
source constraints/clocks.sdc

# Shift: every flop takes its scan input and every reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/interfaces.sdc

