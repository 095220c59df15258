# Lane memory BIST mode

# The lane has no pin that selects BIST, so this mode differs from func only
# in the activity that the top drives through bist_start.
set lane_mode mbist
source constraints/fit_lane/clock.sdc

# Hold test mode off, since memory BIST runs with the functional clocks.
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, since memory BIST runs with the functional clocks.
set_case_analysis 0 [get_ports scan_en]

source constraints/fit_lane/ports.sdc
