kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power.macro_mw]               # IR analysis powers per macro
fakeram7_256x256 = 3.0
fakeregfile_128x64 = 1.0
fakeram7_256x32 = 0.6

# CLOCKS: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "prot_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORTS: minimum input delay 50 ps
[[timing.port]]
name = "lane*_in_*"
modes = ["func"]
input_ns = [0.05, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "lane*_out_*"
modes = ["func"]
input_ns = [0.05, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "lane*_credit_*"
modes = ["func"]
input_ns = [0.05, 1.0]

[[timing.port]]
name = "pcie_*"
modes = ["func"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "usb3_*"
modes = ["func"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "dp_*"
modes = ["func"]
input_ns = [0.05, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.05, 2.3]
output_ns = [0.0, 2.3]

# THROUGHPUT: one cell written and one read every core cycle
[[goal]]
figure = "bench_write_gbps"
min = 256

[[goal]]
figure = "bench_read_gbps"
min = 256

# FIRST-BEAT LATENCY: idle lane port to idle lane egress, no contention
[[goal]]
figure = "bench_first_beat_cycles"
max = 20

# OUTLINE: fixed at RTL freeze, 257.364 x 198.720 um at 53% utilization and 1.3:1
[[goal]]
figure = "die_area_um2"
min = 51143.3
max = 51143.4
