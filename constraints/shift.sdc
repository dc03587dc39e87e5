set constraint_dir [file dirname [info script]]

source [file join $constraint_dir periods.sdc]
source [file join $constraint_dir scan_clock.sdc]
source [file join $constraint_dir derates.sdc]

# MODE
# Shift mode: the clock muxes put every register on scan_clk, the reset synchronizers are held released,
# and the chains shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the functional clocks low while the chains shift.
set_case_analysis 0 [get_ports {core_clk hclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# The tester drives every input half a scan period after the edge and strobes every output half a period
# before the next one. An output may change at any time between the edge that launches it and half a
# period before the next edge, which a minimum output delay of half a period states.
set outside [at_mean_arrival scan_clk]
set inputs [get_ports -filter "direction == input" {scan_in* lane* pcie_* usb3_* dp_* ahb_* sync_strobe}]

set_input_delay {*}$outside 5000 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 5000 [all_outputs]

# RESETS
# A zero input delay only ties each raw reset to the scan clock.
set_input_delay {*}$outside 0 [get_ports {core_rst_n hresetn}]

# The raw resets reach only two-flop synchronizers, so each is bounded as an asynchronous input without a hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
