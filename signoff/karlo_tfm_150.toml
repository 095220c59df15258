include = "signoff/karlo_tfm_150.limits.toml"
design = "designs/karlo_tfm_150.json"
patience = 4

[files]
synth = "build/karlo_tfm_150/1_synth.v"
odb = "build/karlo_tfm_150/6_final.odb"
gds = "build/karlo_tfm_150/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/karlo_tfm/func.sdc"]
vars = { KARLO_CLK_PERIOD_NS = "6.66" }

[[mode]]
name = "mbist"
sdc = ["constraints/karlo_tfm/mbist.sdc"]
vars = { KARLO_CLK_PERIOD_NS = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/karlo_tfm/shift.sdc"]
vars = { KARLO_CLK_PERIOD_NS = "6.66" }

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "fit_lane"
lef = "build/fit_lane_150/views/fit_lane.lef"
gds = "build/fit_lane_150/6_final.gds"
lib = { slow = "build/fit_lane_150/views/fit_lane_slow.lib", typical = "build/fit_lane_150/views/fit_lane_typ.lib", fast = "build/fit_lane_150/views/fit_lane_fast.lib" }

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

# Power over the sustained part of the workload run, from the first input beat
# to the last result, each widened by half a clock period. The times are
# absolute, so measure them again whenever the workload vectors or the
# period change. make grade-power-window measures them at the grade's period.
[power]
workload = "test=workload"
from_ns = 94318.92
to_ns = 330569.1

[[fault]]
patch = "tests/faults/stuck_sram_bit_150.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tracker_age_down_150.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tracker_shift_stale_150.patch"
fails = "bench"

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and table words are 32 bits wide and word aligned, so the two low address bits select nothing"

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_down"]
reason = "the APB request, its acknowledge and the core-in-reset flag each pass a two-stage bit_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1", "u_clock_reset.u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_clock_reset.u_apb_reset_sync.stage1", "u_clock_reset.u_apb_reset_sync.stage2"]
reason = "the APB reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["request_write", "request_wdata", "request_address"]
reason = "the APB side holds the access from the rising request until the acknowledge returns and has no reset on it, so an APB reset leaves the access as it was while the core may still take it, and the core samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_rdata"]
reason = "the core holds its answer from the acknowledge until the request falls and has no reset on it, so an acknowledge still in the synchronizer at a core reset takes the answer that the core gave, and the APB side takes it only after the synchronized acknowledge"

# Committed hand-off views against the ones just built
[[rebuilt]]
committed = "views/karlo_tfm_150/*.lef"
built = "build/karlo_tfm_150/views/*.lef"

[[rebuilt]]
committed = "views/karlo_tfm_150/*.lib"
built = "build/karlo_tfm_150/views/*.lib"

[[rebuilt]]
committed = "views/karlo_tfm_150/*.csv"
built = "build/karlo_tfm_150/views/*.csv"

[[rebuilt]]
committed = "views/karlo_tfm_150/*.sdc"
built = "build/karlo_tfm_150/views/*.sdc"
