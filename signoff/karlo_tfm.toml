include = "signoff/karlo_tfm.limits.toml"
design = "designs/karlo_tfm.json"
patience = 4

[files]
synth = "build/karlo_tfm/1_synth.v"
odb = "build/karlo_tfm/6_final.odb"
gds = "build/karlo_tfm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/karlo_tfm/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/karlo_tfm/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/karlo_tfm/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fit_lane"
lef = "build/fit_lane/views/fit_lane.lef"
gds = "build/fit_lane/6_final.gds"
lib = { slow = "build/fit_lane/views/fit_lane_slow.lib", typical = "build/fit_lane/views/fit_lane_typ.lib", fast = "build/fit_lane/views/fit_lane_fast.lib" }

# Scan ports outside shift
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clock, reset and test ports outside shift, which carry no timed data there
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"

[[fault]]
patch = "tests/faults/stuck_sram_bit.patch"
fails = "bench"
