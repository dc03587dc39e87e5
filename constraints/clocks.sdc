# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]

# DIVIDED CLOCKS
# Generated on the output pins of the buffers after the divider, because the tree builder fails
# on a generated clock at the divider flop itself. Both rise together every fourth core edge.
create_generated_clock -name lane_clk -source [get_ports core_clk] -divide_by 2 \
    [get_pins u_clock_unit.u_lane_buffer.u_buffer/Y]
create_generated_clock -name prot_clk -source [get_ports core_clk] -divide_by 4 \
    [get_pins u_clock_unit.u_prot_buffer.u_buffer/Y]

# AHB CLOCK
create_clock -name hclk -period 5000 [get_ports hclk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks lane_clk]
set_clock_uncertainty -setup 120 [get_clocks prot_clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk prot_clk hclk}]
