# Lane constraints for the flow

# Leave test_mode and scan_en free, so that the flow repairs hold on the
# shift paths as well as setup on the functional ones.
set lane_mode flow
source constraints/fit_lane/clock.sdc
source constraints/fit_lane/ports.sdc

# Repair to a tighter transition
# An o21ai_1 on a 92 fF wire kept within the cells' 2.5 ns limit, reached a
# datapath register with 1.39 ns of slew and took 0.62 ns of its setup
# time at the slow corner, so repair works to 0.8 ns as at the top.
set_max_transition 0.8 [current_design]
