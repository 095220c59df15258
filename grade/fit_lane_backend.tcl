# Lane back-end settings of the 150 MHz grade

# Clock tree
# The release tree repeats its trunk every 100 um, and with the delay
# buffers that balance the near sinks against the far corner the lane's
# registers arrive at 2.09 ns on average at the slow corner (run
# grade_lane_b). A sg13g2_buf_16 drives 500 um of trunk within the slew
# target, so the tree has fewer repeaters and its registers arrive at
# 1.75 ns (run grade_clock).
set cts_buffer_distance 500
