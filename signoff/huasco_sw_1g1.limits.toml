kind = "block"
kit = "asap7"
# SPEED GRADE: core clock 1.1 GHz with its divided clocks; the RTL, outline, pins and every other target are those of the 1.0 GHz design
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[power.macro_mw]               # IR analysis powers per macro
fakeram7_256x256 = 3.3        # 1.0 GHz figures times 1.1
fakeregfile_128x64 = 1.1
fakeram7_256x32 = 0.66

# CROSSING BOUNDS: at most one core period
[timing]
max_delay_ns = 0.909

# CLOCKS: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "prot_clk"
modes = ["func"]
period_ns = 3.636
uncertainty_ns = [0.008, 0.110]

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

# PORTS: the 1.0 GHz budgets, minimum input delay 50 ps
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

# THROUGHPUT: one cell written and one read every core cycle (the bench reports 256 times cells per core cycle)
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
