# Lane scan shift mode

set lane_mode shift
source constraints/fit_lane/clock.sdc

# Hold test mode on, so that every clock gate is open and resets come from rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold scan shift on, so that every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/fit_lane/ports.sdc
