set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc nearest_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [lsort -integer [$grid getGridY]]
  } else {
    set tracks [lsort -integer [$grid getGridX]]
  }
  set index [expr {max(0, [lsearch -integer -sorted -bisect $tracks $coordinate])}]
  set below [lindex $tracks $index]
  set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
  return [expr {$coordinate - $below <= $above - $coordinate ? $below : $above}]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# PORT GROUPS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

set west {}
set east {}
foreach adapter {lane0 lane1 lane2 pcie usb3 dp} {
  lappend west {*}[lsort -dictionary -decreasing [lsearch -all -inline -glob $ports ${adapter}_in_*]]
  lappend east {*}[lsort -dictionary -decreasing [concat \
    [lsearch -all -inline -glob $ports ${adapter}_out_*] \
    [lsearch -all -inline -glob $ports ${adapter}_credit_*]]]
}

set control {core_clk hclk scan_clk core_rst_n hresetn sync_strobe lane_phase prot_phase}
set ahb [lsort -dictionary [lsearch -all -inline -glob $ports ahb_*]]
set test [lsort -dictionary [lsearch -all -inline -not -exact [lsearch -all -inline -glob $ports scan_*] scan_clk]]
set north [concat $ahb $control $test]

set unplaced {}
foreach port $ports {
  if {$port ni $west && $port ni $east && $port ni $north} {
    lappend unplaced $port
  }
}
if {[llength $unplaced] > 0} {
  error "Pins: no edge for [llength $unplaced] ports, such as [lrange $unplaced 0 4]"
}

# WEST AND EAST EDGES
# Each side spans the core height from north to south, alternating M4 and M6.
set span_low [$core yMin]
set span_high [$core yMax]
foreach side {west east} x [list [$die xMin] [$die xMax]] {
  set list [set $side]
  set step [expr {double($span_high - $span_low) / [llength $list]}]
  set index 0
  foreach port $list {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set y [nearest_track $layer [expr {round($span_high - ($index + 0.5) * $step)}]]
    place_pin -pin_name $port -layer $layer -location [list [um $x] [um $y]] -force_to_die_boundary
    incr index
  }
  puts "Pins: [llength $list] on the $side edge, [format %.3f [um $step]] um apart"
}

# NORTH EDGE
# AHB to the west and test to the east of the clocks, resets and phases, which are
# centred on the edge above the configuration and clock logic.
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set step [expr {0.6 * ([$core xMax] - [$core xMin]) / [llength $north]}]
set first [expr {$centre - ([llength $ahb] + [llength $control] / 2.0 - 0.5) * $step}]
set index 0
foreach port $north {
  set x [nearest_track M5 [expr {round($first + $index * $step)}]]
  if {$x < [$core xMin] || $x > [$core xMax]} {
    error "Pins: $port falls beyond the core on the north edge"
  }
  place_pin -pin_name $port -layer M5 -location [list [um $x] [um [$die yMax]]] -force_to_die_boundary
  incr index
}
puts "Pins: [llength $north] on the north edge, [format %.3f [um $step]] um apart"
