# Router markers first, then the timing ECO, then the markers that its rerouting left.
set hook_dir [file dirname [info script]]
source [file join $hook_dir route_repair.tcl]
source [file join $hook_dir route_eco.tcl]
source [file join $hook_dir route_repair.tcl]
