# AHB REQUEST INTO THE CORE
# The slave holds the address, write flag and data from before req rises until it sees ack, and the core
# samples them only after req has passed its synchronizer. A bound of one core period keeps the skew between
# the bits below the synchronizer's two cycles, and there is no hold check across the asynchronous clocks.
set request [get_cells u_ahb_slave.req*]
set_max_delay $crossing_bound -ignore_clock_latency -from $request -to [get_clocks core_clk]
set_false_path -hold -from $request -to [get_clocks core_clk]

# AHB RESPONSE AND STATUS
# The core holds the read data and error flag from before ack rises until req falls, and the slave samples
# them only after ack has passed its synchronizer. core_in_reset reaches the slave through a synchronizer alone.
set response [get_cells {u_config_regs.ack* u_config_regs.rsp_* u_clock_unit.core_in_reset*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $response -to [get_clocks hclk]
set_false_path -hold -from $response -to [get_clocks hclk]
