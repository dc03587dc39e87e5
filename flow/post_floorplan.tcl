source [file join [file dirname [info script]] macro_access.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
