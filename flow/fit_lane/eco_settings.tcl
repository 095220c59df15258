# Lane ECO settings

# Timing rounds
# The routed lane missed setup by 0.174 ns in the flow's timing at the
# tracker's first_spacing registers, behind a chosen-context register whose
# weak drive carries a long net (run release_1_2b). The timing ECO of the
# top repairs such paths on the routed database, and the lane takes its
# margins, with its own reset port. Only the ECO stage reads this file.
set eco_setup_margin 0.1
# The lane's own timing keeps 0.05 ns of setup, so a round that starts
# below that repairs again. One round took the routed lane to +0.027 ns.
set eco_setup_goal 0.05
set eco_hold_margin 0.12
set clock_late_limit 0.35
set eco_rounds 2
set reset_ports {rst_n}
set diode_reach 20.0
