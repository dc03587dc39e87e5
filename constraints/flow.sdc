set constraint_dir [file dirname [info script]]

source [file join $constraint_dir periods.sdc]
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir scan_clock.sdc]
source [file join $constraint_dir derates.sdc]

# MODES
# scan_mode and scan_en stay free, so that layout repairs the shift paths as well. The clock muxes let only
# one clock onto each tree at a time, so scan_clk never meets a functional clock on silicon.
set_clock_groups -physically_exclusive -group scan_clk -group {core_clk lane_clk prot_clk hclk}

source [file join $constraint_dir ports.sdc]

# SCAN PORTS
# As in shift mode, the tester drives inputs half a scan period after the edge and strobes outputs half a
# period before the next one. The scan ports keep their functional budgets on core_clk beside these, since
# the sign-off times them in both modes and a chain end can lie far from its scan_out pin.
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside 5000 -add_delay [get_ports scan_in*]
set_input_delay {*}$outside 5000 [get_ports scan_en]
set_output_delay {*}$outside -max 5000 -add_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 -add_delay [get_ports scan_out*]

source [file join $constraint_dir exceptions.sdc]
