set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

# ROUTER MARKERS
# The nets named in the router's markers lose their wires and are routed again,
# with the global route kept for every other net. A few rounds are allowed.
# From the second round the nets whose wires pass within a micron of a marker
# are routed again too, since a marker at a macro pin can stay while the wires
# around it leave the pin one way in. The pin access points are then computed
# again, because those of the first pass were chosen around the wires that the
# repair removes. Without that, the markers at a register file's pins in run
# R20a grew from 6 to 16 over three rounds.
proc read_markers {report} {
  set markers {}
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      set names {}
      foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] {
        if {$name ni {VDD VSS}} {
          lappend names $name
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x1 y1 x2 y2]} {
      if {[llength $names] > 0} {
        lappend markers [list $names [list $x1 $y1 $x2 $y2]]
      }
    }
  }
  close $file
  return $markers
}

proc marker_nets {markers} {
  set nets [dict create]
  foreach marker $markers {
    foreach name [lindex $marker 0] {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

proc nets_near {block markers margin} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach marker $markers {
    lassign [lindex $marker 1] x1 y1 x2 y2
    lappend boxes [list [expr {round(($x1 - $margin) * $dbu)}] [expr {round(($y1 - $margin) * $dbu)}] \
                        [expr {round(($x2 + $margin) * $dbu)}] [expr {round(($y2 + $margin) * $dbu)}]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set rect [$wire getBBox]
    foreach box $boxes {
      lassign $box xmin ymin xmax ymax
      if {[$rect xMax] >= $xmin && [$rect xMin] <= $xmax && [$rect yMax] >= $ymin && [$rect yMin] <= $ymax} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

for {set round 1} {$round <= 3} {incr round} {
  set markers [read_markers $report]
  set names [marker_nets $markers]
  if {[llength $names] == 0} {
    break
  }
  if {$round > 1} {
    set names [lsort -unique [concat $names [nets_near $block $markers 1.0]]]
  }
  puts "Route repair: round $round, [llength $names] nets in or near markers: [lrange $names 0 9]"
  if {$round > 1} {
    pin_access
  }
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
puts "Route repair: [llength [marker_nets [read_markers $report]]] nets left in markers"
