include = "signoff/huasco_sw.limits.toml"
design = "lp/design.json"
patience = 3

[files]
synth = "build/lp/synth/huasco_sw.v"
def = "build/lp/final/huasco_sw.def"
gds = "build/lp/final/huasco_sw.gds"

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
what = "latch"
names = ["*_gate.enable_latch"]
reason = "each macro clock gate holds its enable in a latch that is open while the clock is low, so the gated clock cannot be cut short"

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
# The abstract and the pin order of the low-power layout must equal those of release 1.1. Its Liberty of
# each corner and mode is committed in lp/views/, written by make update-lp-views.
[[rebuilt]]
committed = "views/huasco_sw.lef"
built = "build/lp/views/huasco_sw.lef"

[[rebuilt]]
committed = "views/huasco_sw_pins.csv"
built = "build/lp/views/huasco_sw_pins.csv"

[[rebuilt]]
committed = "lp/views/huasco_sw_ss.lib"
built = "build/lp/views/huasco_sw_ss.lib"

[[rebuilt]]
committed = "lp/views/huasco_sw_ff.lib"
built = "build/lp/views/huasco_sw_ff.lib"

[[rebuilt]]
committed = "lp/views/huasco_sw_ss_shift.lib"
built = "build/lp/views/huasco_sw_ss_shift.lib"

[[rebuilt]]
committed = "lp/views/huasco_sw_ff_shift.lib"
built = "build/lp/views/huasco_sw_ff_shift.lib"

# Power on the sign-off's workload, against release 1.2's 99.08 mW in run R15 with the same settings.
[[goal]]
figure = "power_mw"
max = 89.0
