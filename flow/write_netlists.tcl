source [file join [file dirname [info script]] read_final.tcl]

# PHYSICAL CELLS
# Fillers, decaps, taps, end caps and antenna diodes, by the class of their LEF.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
puts "Netlists: [llength $physical] physical masters left out of the logical netlist"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL_NETLIST)
