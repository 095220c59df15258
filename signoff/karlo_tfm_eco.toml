include = "signoff/karlo_tfm.limits.toml"
design = "designs/karlo_tfm_eco.json"
patience = 4

[files]
synth = "build/karlo_tfm_eco/1_synth_named.v"
odb = "build/karlo_tfm_eco/6_final.odb"
gds = "build/karlo_tfm_eco/6_final.gds"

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

# Power over the sustained part of the workload run, from the first input beat
# to the last result, each widened by half a clock period. The times are
# absolute, so measure them again whenever the workload vectors change.
[power]
workload = "test=workload"
from_ns = 94293.15
to_ns = 355005.0

[[fault]]
patch = "tests/faults/stuck_sram_bit_eco.patch"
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
reason = "the APB side holds the access from the rising request until the acknowledge returns, and the core samples it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["response_error", "response_rdata"]
reason = "the core holds its answer from the acknowledge until the request falls, and the APB side takes it only after the synchronized acknowledge"

# The ECO's start is the routed release 1.0 top. Its new cells, clock gates,
# clock buffers and registers (the new sinks of the clock tree) are all
# named eco_thin_*, and the listed release cells are those of the replaced
# cones, which eco/thin_patch.tcl removes and writes to its report
# (reports/9_thin_patch.txt, removed_cells). Removed antenna diodes are no
# change to frozen and are not listed. eco/frozen_except.py writes the list
# from that report, and make eco-frozen-except checks it.
[frozen]
start = "build/karlo_tfm/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO: the new cells of the thin-wall count and the cells of the cones they replace"
except = [
  "eco_thin_*",
  "_07527_", "_07531_", "_07532_", "_07533_", "_07535_", "_07536_", "_07540_", "_07542_",
  "_07543_", "_07548_", "_07549_", "_07550_", "_07551_", "_07553_", "_07554_", "_07555_",
  "_07557_", "_07558_", "_07559_", "_07560_", "_07561_", "_07562_", "_07563_", "_07564_",
  "_07565_", "_07566_", "_07567_", "_07568_", "_07570_", "_07571_", "_07573_", "_07574_",
  "_07575_", "_07576_", "_07577_", "_07578_", "_07579_", "_07582_", "_07583_", "_07584_",
  "_07585_", "_07587_", "_07588_", "_07589_", "_07590_", "_07592_", "_07593_", "_07594_",
  "_07595_", "_07596_", "_07597_", "_07598_", "_07599_", "_07600_", "_07601_", "_07602_",
  "_07603_", "_07604_", "_07605_", "_07606_", "_07607_", "_07609_", "_07610_", "_07611_",
  "_07613_", "_07614_", "_07615_", "_07616_", "_07618_", "_07619_", "_07620_", "_07621_",
  "_07623_", "_07624_", "_07625_", "_07626_", "_07628_", "_07629_", "_07630_", "_07631_",
  "_07632_", "_07633_", "_07634_", "_07635_", "_07636_", "_07637_", "_07639_", "_07640_",
  "_07641_", "_07642_", "_07643_", "_07644_", "_07645_", "_07646_", "_07647_", "_07648_",
  "_07649_", "_07650_", "_07651_", "_07652_", "_07653_", "_07654_", "_07655_", "_07656_",
  "_07657_", "_07659_", "_07660_", "_07661_", "_07663_", "_07664_", "_07665_", "_07666_",
  "_07667_", "_07668_", "_07669_", "_07670_", "_07671_", "_07672_", "_07673_", "_07674_",
  "_07675_", "_07676_", "_07677_", "_07678_", "_07679_", "_07680_", "_07681_", "_07684_",
  "_07685_", "_07687_", "_07688_", "_07689_", "_07690_", "_07691_", "_07692_", "_07693_",
  "_07694_", "_07695_", "_07696_", "_07697_", "_07698_", "_07700_", "_07701_", "_07702_",
  "_07703_", "_07704_", "_07705_", "_07706_", "_07707_", "_07708_", "_07709_", "_07710_",
  "_07711_", "_07712_", "_07713_", "_07714_", "_07715_", "_07716_", "_07717_", "_07718_",
  "_07719_", "_07720_", "_07721_", "_07722_", "_07723_", "_07724_", "_07725_", "_07727_",
  "_07728_", "_07729_", "_07730_", "_07731_", "_07732_", "_07733_", "_07735_", "_07736_",
  "_07737_", "_07738_", "_07739_", "_07740_", "_07741_", "_07742_", "_07915_", "_07916_",
  "_07917_", "_07918_", "_07919_", "_07920_", "_07921_", "_07922_", "_07927_", "_07928_",
  "_07929_", "_07930_", "_07931_", "_07932_", "_07933_", "_07935_", "_07936_", "_07938_",
  "_07939_", "_07940_", "_07942_", "_07943_", "_07944_", "_07945_", "_07946_", "_07947_",
  "_07948_", "_07949_", "_07950_", "_07951_", "_07952_", "_07953_", "_07954_", "_07955_",
  "_07956_", "_07957_", "_07959_", "_07960_", "_07961_", "_07962_", "_07963_", "_07964_",
  "_07965_", "_07966_", "_07967_", "_07968_", "_07969_", "_07970_", "_07971_", "_07972_",
  "_07979_", "_07980_", "_08306_", "_08310_", "_08311_", "_08312_", "_08313_", "_08367_",
  "_09172_", "_09184_", "_09185_", "_09186_", "_09187_", "eco1_wire11027", "eco1_wire11028", "eco1_wire11030",
  "place6417", "place6435", "place6436", "place6437", "place6438", "place6439", "place6440", "place6441",
  "place6442", "place6443", "place6444", "place6445", "place6446", "place6447", "place6448", "place6449",
  "place6450", "place6497", "place6498", "place6499", "place6500", "place6501", "place6503", "place6504",
  "place6552", "place6553", "place6554", "place6555", "place6556", "place6557", "place6558", "place6559",
  "place6560", "place6561", "place6562", "place6563", "place6591", "place6616", "place6617", "place6618",
  "place6619", "place6620", "place6621", "place6630", "place6671", "place7516", "place7517", "place7518",
  "place7519", "place7520", "place7521", "place7522", "place7523", "place7524", "place7525", "place7526",
  "place7527", "place7528", "place7529", "place7530", "place7531", "place7532", "place7533", "place7534",
  "place7535", "place7536", "place7537", "place7538", "place7539", "place7540", "place7541", "place7542",
  "place7543", "place7544", "place7545", "place7546", "place7547", "place7548", "place7549", "place7550",
  "place8551", "place8555", "place8559", "place8561", "place8567", "place8572", "place8574", "place8579",
  "place8585", "place8590", "place8593", "place8599", "place8603", "place8609", "place8615", "place8620",
  "place8675", "place8676", "place8677", "place8678", "place8679", "place8680", "place8681", "place8772",
  "place8773"
]

# Committed hand-off views of the ECO top against the ones just built
[[rebuilt]]
committed = "views/karlo_tfm_eco/*.lef"
built = "build/karlo_tfm_eco/views/*.lef"

[[rebuilt]]
committed = "views/karlo_tfm_eco/*.lib"
built = "build/karlo_tfm_eco/views/*.lib"

[[rebuilt]]
committed = "views/karlo_tfm_eco/*.csv"
built = "build/karlo_tfm_eco/views/*.csv"

[[rebuilt]]
committed = "views/karlo_tfm_eco/*.sdc"
built = "build/karlo_tfm_eco/views/*.sdc"
