include = "signoff/huasco_sw.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/huasco_sw.v"
def = "build/eco/final/huasco_sw.def"
gds = "build/eco/final/huasco_sw.gds"

# FROZEN DESIGN
# The ECO starts from the routed layout of release 1.1, which make final still builds.
[frozen]
start = "build/final/huasco_sw.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# REMOVED CELLS (written by scripts/eco_frozen_except.py from the ECO stage's list)
reason = "gates of the old cones of the changed registers, which drive nothing after the ECO and are removed"
except = [
    "_096728_",
    "_096729_",
    "_096730_",
    "_096731_",
    "_096732_",
    "_096733_",
    "_096734_",
    "_096735_",
    "_096736_",
    "_096737_",
    "_096738_",
    "_096739_",
    "_096740_",
    "_096741_",
    "_096742_",
    "_096743_",
    "_096744_",
    "_096745_",
    "_096746_",
    "_096747_",
    "_096748_",
    "_096749_",
    "_096750_",
    "_096751_",
    "_096780_",
    "_096782_",
    "_096786_",
    "_096789_",
    "_096790_",
    "_096795_",
    "_096797_",
    "_096803_",
    "_096804_",
    "_096805_",
    "_096806_",
    "_096807_",
    "_096808_",
    "_096809_",
    "_096810_",
    "_096811_",
    "_097700_",
    "_098363_",
    "_098560_",
    "_098561_",
    "_098563_",
    "_098564_",
    "_098565_",
    "_098566_",
    "_098568_",
    "_098569_",
    "_098571_",
    "_098572_",
    "_098574_",
    "_098575_",
    "_098577_",
    "_098578_",
    "_098586_",
    "_098597_",
    "_098598_",
    "_098725_",
    "_098726_",
    "_098727_",
    "_098728_",
    "_098730_",
    "_098732_",
    "_098734_",
    "_098735_",
    "_098736_",
    "_098748_",
    "_098752_",
    "_098753_",
    "_098754_",
    "_121246_",
    "_121253_",
    "_121264_",
    "_121265_",
    "_121266_",
    "_121267_",
    "_121269_",
    "_121270_",
    "_121272_",
    "_121273_",
    "_121274_",
    "_121275_",
    "_121276_",
    "_121437_",
    "_121438_",
    "_121439_",
    "_121440_",
    "_121441_",
    "_121442_",
    "_121443_",
    "_121451_",
    "_121452_",
    "_121453_",
    "_121454_",
    "_121455_",
    "_121456_",
    "_121457_",
    "_121458_",
    "_121459_",
    "_121461_",
    "_121462_",
    "_121463_",
    "_121464_",
    "_121465_",
    "_121841_",
    "_121870_",
    "_121871_",
    "_121872_",
    "_121874_",
    "_121876_",
    "_121878_",
    "_121880_",
    "_121881_",
    "_121883_",
    "_121884_",
    "_121885_",
    "_121887_",
    "_121888_",
    "_121889_",
    "_121890_",
    "_121891_",
    "_121892_",
    "_121893_",
    "_121895_",
    "_121896_",
    "_121897_",
    "_121898_",
    "_121899_",
    "_121904_",
    "_121905_",
    "_121906_",
    "_121907_",
    "_121908_",
    "_121909_",
    "_121910_",
    "_121911_",
    "_121912_",
    "_121913_",
    "_121917_",
    "_121918_",
    "_121919_",
    "_121920_",
    "_122024_",
    "_122051_",
    "_122052_",
    "_122053_",
    "_122054_",
    "_122055_",
    "_122056_",
    "_122057_",
    "_122058_",
    "_122059_",
    "_122060_",
    "_122261_",
    "_122262_",
    "_122263_",
    "_122264_",
    "_122265_",
    "_122266_",
    "_122267_",
    "_122268_",
    "_122269_",
    "_122270_",
    "_122271_",
    "_122272_",
    "_122273_",
    "_122274_",
    "_122275_",
    "_122276_",
    "_122277_",
    "_122278_",
    "_122279_",
    "_123318_",
    "_123319_",
    "_123320_",
    "_125387_",
    "_125517_",
    "_125519_",
    "_125520_",
    "_125521_",
    "_125522_",
    "_125523_",
    "_125524_",
    "_125525_",
    "_125526_",
    "_125527_",
    "_131794_",
    "_131795_",
    "_131796_",
    "_131797_",
    "_131798_",
    "_131799_",
    "_131800_",
    "_132043_",
    "_132044_",
    "_132045_",
    "_132046_",
    "_132047_",
    "_132048_",
    "_132049_",
    "_132050_",
    "_132051_",
    "_132052_",
    "_132053_",
    "_132054_",
    "_132055_",
    "_132056_",
    "_132057_",
    "_132058_",
    "_132059_",
    "_132060_",
    "_132061_",
    "_132062_",
    "_132063_",
    "_132064_",
    "_132065_",
    "_132066_",
    "_132067_",
    "_132068_",
    "_132069_",
    "_132070_",
    "_132071_",
    "_132072_",
    "_132073_",
    "_132074_",
    "_132075_",
    "_132076_",
    "_132230_",
    "_132231_",
    "_132232_",
    "_132233_",
    "_132234_",
    "_132235_",
    "_132417_",
    "_132529_",
    "_132530_",
    "_132743_",
    "_132744_",
    "_132745_",
    "_132746_",
    "_132747_",
    "_132748_",
    "_132749_",
    "_132750_",
    "_132779_",
    "_132780_",
    "_132781_",
    "_133210_",
    "_133211_",
    "_133212_",
    "_133213_",
    "_133358_",
    "_133359_",
    "_135702_",
    "_135703_",
    "_135704_",
    "_135705_",
    "_136012_",
    "_136013_",
    "_136014_",
    "_142218_",
    "_142219_",
    "_142318_",
    "_142319_",
    "_142359_",
    "_142360_",
    "_142420_",
    "_142427_",
    "_142428_",
    "_142429_",
    "_142430_",
    "_142431_",
    "_142432_",
    "_142600_",
    "_142711_",
    "_142727_",
    "_142728_",
    "_142729_",
    "_142730_",
    "_142731_",
    "_142958_",
    "_142959_",
    "_142960_",
    "_143317_",
    "_145750_",
    "_145765_",
    "_146147_",
    "_146220_",
    "_146221_",
    "_146222_",
    "_146223_",
    "_157030_",
    "_157031_",
    "_157032_",
    "_157033_",
    "_157034_",
    "_157035_",
    "rebuffer2042",
    "rebuffer2043",
    "rebuffer2045",
    "rebuffer2047",
    "rebuffer2049",
    "rebuffer3944",
    "rebuffer3945",
    "rebuffer3975",
    "rebuffer4372",
    "rebuffer4379",
    "rebuffer9522",
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement and drive the scan outputs"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a scan chain for half a shift period where the chain passes to another clock tree"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] tells a sequential transfer from a non-sequential one, and the slave treats both alike"

# CROSSINGS
# hclk is asynchronous to the core. core_clk, lane_clk and prot_clk are timed together.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each raw reset asserts asynchronously and is released through the two-flop synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req", "u_config_regs.ack", "u_clock_unit.core_in_reset"]
reason = "the four-phase request and acknowledge between the AHB slave and the core registers, and the core reset flag that the slave answers from"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_ahb_slave.req_write"]
reason = "address, data and write flag are held from before the request rises until the acknowledge returns, and the core takes them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.rsp_rdata", "u_config_regs.rsp_error"]
reason = "read data and error flag are held from before the acknowledge rises until the request falls, and the slave takes them only after the acknowledge has passed its synchronizer"

# PORTS OUTSIDE THE ADAPTER AND AHB BUDGETS
[[timing.port]]
name = "sync_strobe"
modes = ["func"]
input_ns = [0.05, 0.5]

[[timing.port]]
name = "*_phase"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.5, 0.5]
output_ns = [0.0, 0.5]

# The tester strobes outputs half a scan period before the next edge.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# HAND-OFF VIEWS
# The abstract and the pin order of the ECO layout must equal those of release 1.1. Its Liberty of each
# corner and mode is committed in eco/views/, written by make eco-views.
[[rebuilt]]
committed = "views/huasco_sw.lef"
built = "build/eco/views/huasco_sw.lef"

[[rebuilt]]
committed = "views/huasco_sw_pins.csv"
built = "build/eco/views/huasco_sw_pins.csv"

[[rebuilt]]
committed = "eco/views/huasco_sw_ss.lib"
built = "build/eco/views/huasco_sw_ss.lib"

[[rebuilt]]
committed = "eco/views/huasco_sw_ff.lib"
built = "build/eco/views/huasco_sw_ff.lib"

[[rebuilt]]
committed = "eco/views/huasco_sw_ss_shift.lib"
built = "build/eco/views/huasco_sw_ss_shift.lib"

[[rebuilt]]
committed = "eco/views/huasco_sw_ff_shift.lib"
built = "build/eco/views/huasco_sw_ff_shift.lib"

# ECO GOALS
# No cell of the frozen layout moves, and the added cells stay within 1.5 times the estimate of 620
# in the run record (runs/eco_pool_peak.rst).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 930
