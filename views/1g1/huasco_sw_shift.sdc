# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode: the clock muxes put every register of the block on scan_clk, and the tester holds the
# functional clocks low.
set_case_analysis 1 [get_ports {scan_mode scan_en}]
set_case_analysis 0 [get_ports {core_clk hclk}]

# LOADS
set_load 4 [all_outputs]

# PORTS
# The tester drives every input half a scan period after the edge and strobes every output half a period
# before the next one. An output may change at any time in between, which a minimum output delay of half a
# period states. The budgets count from the mean arrival of scan_clk at the block's registers.
set_input_delay -clock scan_clk 5000 \
    [get_ports -filter "direction == input" {scan_in* lane* pcie_* usb3_* dp_* ahb_* sync_strobe}]
set_output_delay -clock scan_clk -max 5000 [all_outputs]
set_output_delay -clock scan_clk -min 5000 [all_outputs]

# RESETS
# Each raw reset reaches only a two-flop synchronizer, so it is tied to scan_clk by a zero input delay and
# bounded as an asynchronous input without a hold check.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n hresetn}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
