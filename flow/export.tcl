source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set report $::env(PLACE_REPORT)

proc heading {title} {
  set file [open $::env(PLACE_REPORT) a]
  puts $file "\n$title"
  close $file
}

# TIMING
# Setup at the slow corner and hold at the fast one, by clock, with the worst
# core_clk paths in full.
estimate_parasitics -placement
close [open $report w]
heading "WORST SLACK AND TNS, ALL CORNERS"
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach clock [get_clocks *] {
  heading "SETUP [get_name $clock], SLOW CORNER"
  report_checks -path_delay max -scenes slow -path_group [get_name $clock] \
    -group_path_count 10 -format summary >> $report
  heading "HOLD [get_name $clock], FAST CORNER"
  report_checks -path_delay min -scenes fast -path_group [get_name $clock] \
    -group_path_count 3 -format summary >> $report
}
heading "WORST CORE_CLK PATHS, SLOW CORNER"
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 \
  -fields {fanout capacitance} -digits 1 >> $report

# IR DROP
# Macros draw the power that the specification sets for IR analysis, the cells what the
# timer estimates from its default activity, with the scan controls held at 0 as in
# mission mode. M8 and M9 get the extraction rules' resistance, which the kit leaves out.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.89e-3
set_power_activity -input_ports [get_ports {scan_en scan_mode}] -activity 0 -duty 0

# The timer's activity estimate loses a clock behind the clock muxes, so each net that
# clocks registers toggles twice a period of its fastest functional clock.
set clock_nets [dict create]
set clock_roots {}
foreach pin [all_registers -clock_pins] {
  dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
}
foreach net [dict keys $clock_nets] {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  set fastest ""
  foreach clock [get_property [lindex $driver 0] clocks] {
    if {[get_name $clock] ne "scan_clk"
        && ($fastest eq "" || [get_property $clock period] < [get_property $fastest period])} {
      set fastest $clock
    }
  }
  if {$driver ne "" && $fastest ne ""} {
    set_power_activity -pins $driver -activity 2 -duty 0.5 -clock [get_name $fastest]
    lappend clock_roots [get_full_name [get_cells -of_objects $driver]]
  }
}
set macro_power [dict create {*}$::env(MACRO_POWER_MW)]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] * 1e-3}] \
      -corner slow
  }
}
heading "POWER, SLOW CORNER"
report_power -corner slow >> $report

# Before the clock tree each clock net hangs on one cell, which would draw the whole
# net's switching power through a few rails. The grid is judged without those cells,
# so the figure leaves out the clock wires' own power (the Clock group above).
foreach root $clock_roots {
  set_pdnsim_inst_power -inst $root -power 0 -corner slow
}
heading "IR DROP, SLOW CORNER"

set supply [dict get $::env(PWR_NETS_VOLTAGES) VDD]
foreach net {VDD VSS} level [list $supply 0.0] {
  set voltages $::env(REPORTS_DIR)/ir_$net.csv
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $voltages
  set worst 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  set file [open $report a]
  puts $file "IR drop $net: [format %.2f [expr {1000 * $worst}]] mV, [format %.2f $percent]% of $supply V\
    against [format %.1f $::env(IR_DROP_LIMIT_PCT)]% ([expr {$percent <= $::env(IR_DROP_LIMIT_PCT) ? "met" : "missed"}])"
  close $file
}

# HAND-OFF
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
