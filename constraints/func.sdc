set constraint_dir [file dirname [info script]]

source [file join $constraint_dir periods.sdc]
source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir derates.sdc]

# MODE
# Functional mode: the clock muxes pass the functional clocks, and no chain shifts.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk is held still in functional operation, and the muxes keep it from every register.
set_case_analysis 0 [get_ports scan_clk]

source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir exceptions.sdc]
