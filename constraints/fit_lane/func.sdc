# Lane functional mode

set lane_mode func
source constraints/fit_lane/clock.sdc

# Hold test mode off, since the functional modes never raise it.
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, since the functional modes never raise it.
set_case_analysis 0 [get_ports scan_en]

source constraints/fit_lane/ports.sdc
