proc fail {message} {
  puts "FAIL abstract route: $message"
  exit 1
}

foreach name {VIEWS_TECH_LEF VIEWS_SITE_LEF VIEWS_LEF VIEWS_PINS VIEWS_TRACKS VIEWS_ROUTE_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
file mkdir $::env(VIEWS_ROUTE_DIR)

# PINS TO REACH
# The first and the last pin of each edge and layer, from the pin order.
set csv [open $::env(VIEWS_PINS)]
set rows [lrange [split [string trim [read $csv]] "\n"] 2 end]
close $csv
set chosen [dict create]
foreach row $rows {
  lassign [split $row ","] port direction edge order layer x y
  dict lappend chosen "$edge $layer" [list $port $direction $edge $layer $x $y]
}
set pins {}
dict for {group found} $chosen {
  lappend pins [lindex $found 0] [lindex $found end]
}
if {[llength $pins] < 2} {
  fail "no pins read from $::env(VIEWS_PINS)"
}

# TEST TOP
# The block sits 25.92 um inside a larger die, a multiple of every track pitch, so that its
# pins stay on the top's tracks.
set offset 25.92
set netlist [file join $::env(VIEWS_ROUTE_DIR) abstract_top.v]
set verilog [open $netlist w]
set names {}
set declarations {}
foreach pin $pins {
  set net "p[llength $names]"
  lappend names $net
  lappend declarations "  [expr {[lindex $pin 1] eq "output" ? "output" : "input"}] $net;"
}
puts $verilog "module abstract_top ([join $names {, }]);"
puts $verilog [join $declarations "\n"]
puts $verilog "  huasco_sw u_block ();"
puts $verilog "endmodule"
close $verilog

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_SITE_LEF)
read_lef $::env(VIEWS_LEF)
read_verilog $netlist
link_design abstract_top

set master [[ord::get_db] findMaster huasco_sw]
set width [expr {[$master getWidth] / 1000.0 + 2 * $offset}]
set height [expr {[$master getHeight] / 1000.0 + 2 * $offset}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 2.16 2.16 [expr {$width - 2.16}] [expr {$height - 2.16}]] \
  -site asap7sc7p5t
source $::env(VIEWS_TRACKS)
place_inst -name u_block -location [list $offset $offset] -orientation R0 -status FIRM

# CONNECTIONS
set block [ord::get_db_block]
set instance [$block findInst u_block]
foreach pin $pins net $names {
  lassign $pin port direction edge layer x y
  [$instance findITerm $port] connect [$block findNet $net]
  switch $edge {
    west {set location [list 0 [expr {$y + $offset}]]}
    east {set location [list $width [expr {$y + $offset}]]}
    north {set location [list [expr {$x + $offset}] $height]}
    south {set location [list [expr {$x + $offset}] 0]}
  }
  place_pin -pin_name $net -layer $layer -location $location -force_to_die_boundary
}

# ROUTING
set report [file join $::env(VIEWS_ROUTE_DIR) abstract_top_drc.rpt]
file delete $report
set_routing_layers -signal M2-M7
if {[catch {global_route; detailed_route -output_drc $report -droute_end_iter 10} message]} {
  fail "the router stopped: $message"
}
set markers 0
if {[file exists $report]} {
  set drc [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
set open {}
foreach net $names {
  if {[[$block findNet $net] getWire] eq "NULL"} {
    lappend open $net
  }
}
set reached [join [lmap pin $pins {lindex $pin 0}] ", "]
if {$markers > 0 || [llength $open] > 0} {
  fail "$markers markers, [llength $open] of [llength $pins] nets without wires ($reached)"
}
puts "PASS abstract route: [llength $pins] nets routed from a test top to $reached, no markers"
