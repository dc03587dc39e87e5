# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name hclk -period 4545 [get_ports hclk]

# DIVIDED CLOCKS
# The block divides core_clk by two and by four for its lane and protocol ports, and every arc of its
# Liberty at those ports refers to the core_clk pin. The divided clocks are generated on core_clk here,
# so that each port is checked over its own period at the core edges where its clock rises. Both dividers
# restart on sync_strobe, and lane_phase and prot_phase are high in each core cycle that ends with such an edge.
create_generated_clock -name lane_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 -add \
    [get_ports core_clk]
create_generated_clock -name prot_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 4 -add \
    [get_ports core_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 55 [get_clocks lane_clk]
set_clock_uncertainty -setup 110 [get_clocks prot_clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk prot_clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: the clock muxes pass the functional clocks, no chain shifts and scan_clk is held low.
set_case_analysis 0 [get_ports {scan_mode scan_en scan_clk}]

# LOADS
set_load 4 [all_outputs]

# LANE ADAPTERS
# Every budget counts from the mean clock arrival at the block's registers of that clock, which the Liberty
# of each corner states. The top clocks its adapter registers at that arrival.
set_input_delay -clock lane_clk -max 900 [get_ports -filter "direction == input" {lane*_in_* lane*_out_*}]
set_input_delay -clock lane_clk -min 50 [get_ports -filter "direction == input" {lane*_in_* lane*_out_*}]
set_output_delay -clock lane_clk -max 900 [get_ports -filter "direction == output" {lane*_in_* lane*_out_*}]
set_output_delay -clock lane_clk -min 0 [get_ports -filter "direction == output" {lane*_in_* lane*_out_*}]
set_input_delay -clock lane_clk -max 1000 [get_ports lane*_credit_*]
set_input_delay -clock lane_clk -min 50 [get_ports lane*_credit_*]

# PROTOCOL ADAPTERS
set_input_delay -clock prot_clk -max 2000 [get_ports -filter "direction == input" {pcie_* usb3_* dp_*}]
set_input_delay -clock prot_clk -min 50 [get_ports -filter "direction == input" {pcie_* usb3_* dp_*}]
set_output_delay -clock prot_clk -max 2000 [get_ports -filter "direction == output" {pcie_* usb3_* dp_*}]
set_output_delay -clock prot_clk -min 0 [get_ports -filter "direction == output" {pcie_* usb3_* dp_*}]

# AHB SLAVE
set_input_delay -clock hclk -max 2300 [get_ports -filter "direction == input" ahb_*]
set_input_delay -clock hclk -min 50 [get_ports -filter "direction == input" ahb_*]
set_output_delay -clock hclk -max 2300 [get_ports -filter "direction == output" ahb_*]
set_output_delay -clock hclk -min 0 [get_ports -filter "direction == output" ahb_*]

# STROBE, PHASE AND SCAN
# The specification sets no budget for these, so each takes half a core period. The chains do not shift in
# this mode, so the scan ports are only tied to a clock.
set_input_delay -clock core_clk -max 454.5 [get_ports sync_strobe]
set_input_delay -clock core_clk -min 50 [get_ports sync_strobe]
set_output_delay -clock core_clk -max 454.5 [get_ports {lane_phase prot_phase}]
set_output_delay -clock core_clk -min 0 [get_ports {lane_phase prot_phase}]
set_input_delay -clock core_clk 454.5 [get_ports scan_in*]
set_output_delay -clock core_clk -max 454.5 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0 [get_ports scan_out*]

# CLOCKS AT EACH PORT
# core_clk carries all three core clocks here, so each port is also checked against the two clocks that
# are not its own. Where such a check is tighter than the port's own clock, a multicycle path restores the
# port's period. The block samples a lane input only at the core edges where lane_clk rises (lane_phase
# high in the cycle before) and a protocol input only where prot_clk rises (prot_phase), and it changes a
# lane or protocol output only at those edges, so every check below is the port's own check. The pairs
# that are left out are as tight as the port's own clock and need no exception.
set lane_inputs [get_ports -filter "direction == input" {lane*_in_* lane*_out_* lane*_credit_*}]
set lane_outputs [get_ports -filter "direction == output" {lane*_in_* lane*_out_*}]
set prot_inputs [get_ports -filter "direction == input" {pcie_* usb3_* dp_*}]
set prot_outputs [get_ports -filter "direction == output" {pcie_* usb3_* dp_*}]

# The checks against another clock take that clock's uncertainty. A lane input checked at a prot_clk edge,
# and a core_clk input checked at a lane_clk or prot_clk edge, would then carry more than 3% of their own
# period, so these pairs take the launching clock's figure. The outputs that the same pairs launch keep
# their own clock's check, which is then the tighter one.
set_clock_uncertainty -setup 55 -from [get_clocks lane_clk] -to [get_clocks prot_clk]
set_clock_uncertainty -setup 28 -from [get_clocks core_clk] -to [get_clocks {lane_clk prot_clk}]

set_multicycle_path -setup -end 2 -from $lane_inputs -to [get_clocks core_clk]
set_multicycle_path -hold -end 1 -from $lane_inputs -to [get_clocks core_clk]
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $lane_outputs
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $lane_outputs

set_multicycle_path -setup -end 4 -from $prot_inputs -to [get_clocks core_clk]
set_multicycle_path -hold -end 3 -from $prot_inputs -to [get_clocks core_clk]
set_multicycle_path -setup -end 2 -from $prot_inputs -to [get_clocks lane_clk]
set_multicycle_path -hold -end 1 -from $prot_inputs -to [get_clocks lane_clk]
set_multicycle_path -setup -start 4 -from [get_clocks core_clk] -to $prot_outputs
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $prot_outputs
set_multicycle_path -setup -start 2 -from [get_clocks lane_clk] -to $prot_outputs
set_multicycle_path -hold -start 1 -from [get_clocks lane_clk] -to $prot_outputs

# RESETS
# Each raw reset reaches only the two-flop synchronizer of its domain. A zero input delay ties it to that
# domain, and it is bounded as an asynchronous input without a hold check.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
