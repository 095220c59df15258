include = "signoff/fit_lane.limits.toml"
design = "designs/fit_lane.json"
patience = 2

[files]
synth = "build/fit_lane/1_synth.v"
odb = "build/fit_lane/6_final.odb"
gds = "build/fit_lane/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_lane/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fit_lane/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_lane/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The top's SRAMs, which the top-level testbench simulates around the lane
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's clock gates take their test enable from scan_en and its reset comes bypassed from the top, so test_mode has no load inside the lane; the pin keeps the lane's port list equal to the plan's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

# Power over the sustained part of the workload run as u_lane0 sees it, from
# its first gate write to the fall of lane_busy after its eighth result, each
# widened by half a clock period. The rest of the run configures the engine
# or waits for the other lanes. The times are absolute, so measure them again
# whenever the workload vectors change.
[power]
workload = "test=workload"
from_ns = 94366.65
to_ns = 343494.9

# Lane port budgets, derived from the top's floorplan
# The top drives the clock pin from its trunk
[[timing.port]]
name = "clk"
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "lane_busy"
modes = ["func", "mbist"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/fit_lane/*.lef"
built = "build/fit_lane/views/*.lef"

[[rebuilt]]
committed = "views/fit_lane/*.lib"
built = "build/fit_lane/views/*.lib"

[[rebuilt]]
committed = "views/fit_lane/*.csv"
built = "build/fit_lane/views/*.csv"

[[rebuilt]]
committed = "views/fit_lane/*.sdc"
built = "build/fit_lane/views/*.sdc"
