# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# DIVIDED CLOCKS
# Generated on the output pins of the buffers after the divider, because the tree builder fails
# on a generated clock at the divider flop itself. Both rise together every fourth core edge.
create_generated_clock -name lane_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_unit.u_lane_buffer.u_buffer/Y]
create_generated_clock -name prot_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_clock_unit.u_prot_buffer.u_buffer/Y]

# AHB CLOCK
create_clock -name hclk -period $hclk_period [get_ports hclk]

# UNCERTAINTY
set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $lane_uncertainty [get_clocks lane_clk]
set_clock_uncertainty -setup $prot_uncertainty [get_clocks prot_clk]
set_clock_uncertainty -setup $hclk_uncertainty [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk prot_clk hclk}]
