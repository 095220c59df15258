# Lane back-end settings of the 150 MHz grade

# Clock tree
# The release tree repeats its trunk every 100 um, and with the delay
# buffers that balance the near sinks against the far corner the lane's
# registers arrive at 2.09 ns on average at the slow corner (run
# grade_lane_b). A sg13g2_buf_16 drives 500 um of trunk within the slew
# target, so the tree has fewer repeaters and its registers arrive at
# 1.75 ns (run grade_clock).
set cts_buffer_distance 500

# ECO
# The routed lane missed setup at six endpoints by up to 0.287 ns, on weak
# drive in the tracker and bin power (run grade_lane_g), which the release
# top's timing ECO repairs on the routed database. Its margins are the
# top's, with the lane's own reset port.
set eco_setup_margin 0.1
set eco_hold_margin 0.12
set clock_late_limit 0.35
set eco_rounds 2
set reset_ports {rst_n}
set diode_reach 20.0
