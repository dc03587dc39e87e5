# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE ADAPTERS
set outside [at_mean_arrival lane_clk]
set lane_inputs [get_ports -filter "direction == input" {lane*_in_* lane*_out_*}]
set lane_outputs [get_ports -filter "direction == output" {lane*_in_* lane*_out_*}]
set lane_credits [get_ports lane*_credit_*]

set_input_delay {*}$outside -max 900 $lane_inputs
set_input_delay {*}$outside -min 50 $lane_inputs
set_output_delay {*}$outside -max 900 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs
set_input_delay {*}$outside -max 1000 $lane_credits
set_input_delay {*}$outside -min 50 $lane_credits

# PROTOCOL ADAPTERS
set outside [at_mean_arrival prot_clk]
set protocol_inputs [get_ports -filter "direction == input" {pcie_* usb3_* dp_*}]
set protocol_outputs [get_ports -filter "direction == output" {pcie_* usb3_* dp_*}]

set_input_delay {*}$outside -max 2000 $protocol_inputs
set_input_delay {*}$outside -min 50 $protocol_inputs
set_output_delay {*}$outside -max 2000 $protocol_outputs
set_output_delay {*}$outside -min 0 $protocol_outputs

# AHB SLAVE
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]

set_input_delay {*}$outside -max 2300 $ahb_inputs
set_input_delay {*}$outside -min 50 $ahb_inputs
set_output_delay {*}$outside -max 2300 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# STROBE AND PHASE
# The specification sets no budget for these, so each takes half a core period.
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max $half_core_period [get_ports sync_strobe]
set_input_delay {*}$outside -min 50 [get_ports sync_strobe]
set_output_delay {*}$outside -max $half_core_period [get_ports {lane_phase prot_phase}]
set_output_delay {*}$outside -min 0 [get_ports {lane_phase prot_phase}]

# SCAN PORTS
# The chains do not shift in functional mode, and scan_in is held still, so half a core period on each
# side only ties these ports to a clock.
set_input_delay {*}$outside $half_core_period [get_ports scan_in*]
set_output_delay {*}$outside -max $half_core_period [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# RESETS
# A zero input delay only ties each raw reset to its domain.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside 0 [get_ports core_rst_n]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside 0 [get_ports hresetn]

# The raw resets reach only two-flop synchronizers, so each is bounded as an asynchronous input without a hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
