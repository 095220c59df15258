# Top ECO settings

# Constraints of the ECO
# The flow's constraints, with rst_n to the lanes' reset pins bounded as in
# shift. The first round of the release 1.2 top mended hold, the reset
# synchronizer's removal in shift and the lanes' clock balance, but its
# setup repair on placement estimates took that path from +0.145 to
# -0.481 ns against the core period, and the stage kept no round. Only the
# ECO stage reads this file; the top's other ECO settings are in backend.tcl.
set flow_sdc flow/karlo_tfm/eco.sdc
