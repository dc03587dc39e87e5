include = "signoff/huasco_sw_1g1.limits.toml"
design = "design_1g1.json"
patience = 3

[files]
synth = "build/1g1/synth/huasco_sw.v"
def = "build/1g1/final/huasco_sw.def"
gds = "build/1g1/final/huasco_sw.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func_1g1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g1.sdc"]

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
# Half a core period of the grade.
[[timing.port]]
name = "sync_strobe"
modes = ["func"]
input_ns = [0.05, 0.4545]

[[timing.port]]
name = "*_phase"
modes = ["func"]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.4545, 0.4545]
output_ns = [0.0, 0.4545]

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
# The abstract and pin order are release 1.1's committed copies, so the grade fits the same slot. The
# grade's Liberty of each corner and mode is committed in views/1g1/, written by make views from its layout.
[[rebuilt]]
committed = "views/huasco_sw.lef"
built = "build/1g1/views/huasco_sw.lef"

[[rebuilt]]
committed = "views/huasco_sw_pins.csv"
built = "build/1g1/views/huasco_sw_pins.csv"

[[rebuilt]]
committed = "views/1g1/huasco_sw_ss.lib"
built = "build/1g1/views/huasco_sw_ss.lib"

[[rebuilt]]
committed = "views/1g1/huasco_sw_ff.lib"
built = "build/1g1/views/huasco_sw_ff.lib"

[[rebuilt]]
committed = "views/1g1/huasco_sw_ss_shift.lib"
built = "build/1g1/views/huasco_sw_ss_shift.lib"

[[rebuilt]]
committed = "views/1g1/huasco_sw_ff_shift.lib"
built = "build/1g1/views/huasco_sw_ff_shift.lib"
