# Lane constraints for the flow

# Leave test_mode and scan_en free, so that the flow repairs hold on the
# shift paths as well as setup on the functional ones.
set lane_mode flow
source constraints/fit_lane/clock.sdc
source constraints/fit_lane/ports.sdc
