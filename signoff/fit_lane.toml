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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement"

[power]
workload = "test=workload"
