# Lane stage settings of the 150 MHz grade

# Placement
# Setup repair after placement leaves out repair_timing's buffer move, as
# the lane's repairs after the tree do. At 6.66 ns it strung 47 sg13g2_buf_1
# in series on one bin power path inside a datapath (run grade_lane_f),
# which took the placed slack to -1.533 ns.
set place_repair_moves unbuffer,sizeup,swap,clone,split
