set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# ROUTER MARKERS
# The nets named in the router's markers lose their wires and are routed again,
# with the global route kept for every other net. A few rounds are allowed.
proc marker_nets {report} {
  set nets [dict create]
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set nets $name 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

for {set round 1} {$round <= 3} {incr round} {
  set names [marker_nets $report]
  if {[llength $names] == 0} {
    break
  }
  puts "Route repair: round $round, [llength $names] nets in markers: [lrange $names 0 9]"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
puts "Route repair: [llength [marker_nets $report]] nets left in markers"
