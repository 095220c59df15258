# Karlo-TFM constraints of the top's timing ECO

# Read the flow's constraints
source [file join [file dirname [info script]] flow.sdc]

# Time the reset bypass as shift does
# The flow leaves test_mode free, so rst_n reaches the lanes' reset pins
# through the reset bypass, and the flow bounds that path by one core period
# from the port, as it bounds rst_n into the reset synchronizer. Only shift
# opens the bypass, and there the clock period is 40 ns, rst_n comes at most
# 10 ns after the clock and setup uncertainty is 1.2 ns, so sign-off gives
# the path 28.8 ns. The ECO bounds it so, and its rounds neither repair the
# path to the core period nor are judged by it.
set_max_delay 28.8 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_lane*/rst_n]
