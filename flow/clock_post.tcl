set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_source.tcl]

# DIVIDED TREES
# The prot registers sit in the lower half of the die, about 140 um below the divider, so the
# prot tree needs a longer trunk than the lane tree. Both divided trees are built after the
# others, with stronger buffers, so that their port registers land near the core crossing
# registers, and the core tree keeps the settings it was timed with.
clock_tree_synthesis {*}$::env(LANE_CTS_ARGS)
clock_tree_synthesis {*}$::env(PROT_CTS_ARGS)

# CORE LEAF NETS
# Nets that drive core register clock pins, with the place of their driver.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {$name eq "core_clock" || [dict exists $leaves $name]} {
    continue
  }
  if {[clock_source $net] ne "u_clock_unit.u_core_mux.u_mux"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $name [lrange [$iterm getAvgXY] 1 2]
    }
  }
}
puts "Clock tree: [dict size $leaves] leaf nets on the core tree"

# MACRO CLOCK PINS
# A macro clock pin takes 25 fF, so a copy of the nearest leaf buffer, left where that leaf
# stood, clocked a register file with two such pins 20 ps after the latest register. Each
# macro gets a stronger buffer just outside its clock pins instead, on the net that feeds
# that leaf.
proc nearest_leaf {leaves pin_x pin_y} {
  set best ""
  set best_distance 0
  dict for {name place} $leaves {
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  foreach iterm [[[ord::get_db_block] findNet $best] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# The place just outside the macro edge nearest to a pin, for a cell of the given master.
proc macro_edge {macro pin_x pin_y master gap} {
  set box [$macro getBBox]
  set edges [list \
      [expr {$pin_x - [$box xMin]}] [list [expr {[$box xMin] - $gap - [$master getWidth]}] $pin_y] \
      [expr {[$box xMax] - $pin_x}] [list [expr {[$box xMax] + $gap}] $pin_y] \
      [expr {$pin_y - [$box yMin]}] [list $pin_x [expr {[$box yMin] - $gap - [$master getHeight]}]] \
      [expr {[$box yMax] - $pin_y}] [list $pin_x [expr {[$box yMax] + $gap}]]]
  return [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
}

set macro_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]
set macros [dict create]
set feeds [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
dict for {inst_name pin_names} $macros {
  set macro [$block findInst $inst_name]
  set first [$macro findITerm [lindex $pin_names 0]]
  lassign [lrange [$first getAvgXY] 1 2] pin_x pin_y
  set leaf [nearest_leaf $leaves $pin_x $pin_y]

  set name "clkbuf_macro_[string map {. _} $inst_name]"
  set buffer [odb::dbInst_create $block $macro_master $name]
  $buffer setLocation {*}[macro_edge $macro $pin_x $pin_y $macro_master $gap]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  $buffer setDoNotTouch 1
  puts [format "Clock tree: %s clocked by %s, beside its pins on the input net of %s" $inst_name $name [$leaf getName]]
  dict set feeds [[$leaf findITerm A] getNet] 1
}

# GATED MACRO CLOCKS
# A clock gate is its macro's clock driver. It moves to where the macro buffer would stand, with
# its latch beside it, and its clock pins join the input net of the nearest leaf.
foreach entry $::macro_clock_gates {
  lassign $entry inst_name pin_name gate_name latch_name
  foreach {variable name} [list macro $inst_name gate $gate_name latch $latch_name] {
    set $variable [$block findInst $name]
    if {[set $variable] eq "NULL"} {
      error "Clock tree: no instance $name"
    }
  }
  lassign [lrange [[$macro findITerm $pin_name] getAvgXY] 1 2] pin_x pin_y
  set leaf [nearest_leaf $leaves $pin_x $pin_y]
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} {
    error "Clock tree: no leaf buffer found for $inst_name $pin_name at $pin_x $pin_y"
  }
  set feed [[$leaf findITerm A] getNet]

  lassign [macro_edge $macro $pin_x $pin_y [$gate getMaster] $gap] gate_x gate_y
  foreach {cell clock_pin} [list $gate A $latch CLK] {
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell setLocation $gate_x $gate_y
    $cell setPlacementStatus PLACED
    [$cell findITerm $clock_pin] connect $feed
    $cell setDoNotTouch $held
  }
  [[$gate findITerm Y] getNet] setSigType CLOCK
  puts [format "Clock tree: %s %s gated by %s, beside its pins on the input net of %s" \
      $inst_name $pin_name $gate_name [$leaf getName]]
  dict set feeds $feed 1
}

# FEEDING BUFFERS
# The macro buffers and their wires slowed the leaves beside them on the same net, which are
# the latest of the core tree, so the drivers of those nets are sized up from the tree's own
# buffers.
set feed_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach net [dict keys $feeds] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set master_name [[$driver getMaster] getName]
  if {$master_name ni {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}} {
    error "Clock tree: [$driver getName] is a $master_name, not one of the core tree's buffers"
  }
  $driver swapMaster $feed_master
  puts "Clock tree: [$driver getName] sized from $master_name to BUFx16f_ASAP7_75t_SL"
}

# CORE TREE DELAY
# The divided clocks pass the divider and a second mux before their own trees, so the
# core tree's root buffer can sit behind a chain of buffers that lines its leaves up with
# the divided leaves at the crossing registers. The chain length comes from a clock tree run.
set delay_cells $::env(CORE_TREE_DELAY_CELLS)
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
lassign [[$block findInst u_clock_unit.u_core_mux.u_mux] getLocation] root_x root_y
set root [$block findNet core_clock]
set tree_loads [list [[$block findInst clock_core_root] findITerm A]]
set net $root
for {set index 0} {$index < $delay_cells} {incr index} {
  set buffer [odb::dbInst_create $block $delay_master "clock_core_delay_$index"]
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_core_delay_${index}_out"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
}
set root_buffer [$block findInst clock_core_root]
$root_buffer setDoNotTouch 0
foreach iterm $tree_loads {
  $iterm disconnect
  $iterm connect $net
}
$root_buffer setDoNotTouch 1
puts "Clock tree: $delay_cells delay buffers ahead of [llength $tree_loads] core tree loads"

# TIMING AFTER THE TREE
# The port budgets count from the mean clock arrival, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source [file join [file dirname [info script]] port_buffers.tcl]

# CLOCK ROOT THRESHOLD
# A grade may set CLOCK_ROOT_VT to give the core clock's port buffer, just added, and clock mux
# the same cells at another threshold voltage, with the same footprint and pins. Every core, lane
# and prot register and macro sits behind these two cells, so their latencies shorten alike and
# the skew within and across the domains stays as the tree made it. The SDC is read again, since
# the port budgets count from the mean clock arrival, and the repair below then sees the change.
if {[info exists ::env(CLOCK_ROOT_VT)] && $::env(CLOCK_ROOT_VT) ne ""} {
  foreach name {port_buffer_core_clk u_clock_unit.u_core_mux.u_mux} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Clock tree: no cell $name to take CLOCK_ROOT_VT $::env(CLOCK_ROOT_VT)"
    }
    set old_master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[A-Z]+$} $old_master "_ASAP7_75t_$::env(CLOCK_ROOT_VT)" new_master]} {
      error "Clock tree: $name is a $old_master, whose threshold voltage is not in its name"
    }
    set master [[ord::get_db] findMaster $new_master]
    if {$master eq "NULL"} {
      error "Clock tree: no cell $new_master for $name"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {![$inst swapMaster $master]} {
      error "Clock tree: $name could not become a $new_master"
    }
    $inst setDoNotTouch $held
    puts "Clock tree: $name changed from $old_master to $new_master"
  }
  read_sdc $::env(FLOW_SDC)
}
estimate_parasitics -placement

foreach clock {core_clk lane_clk prot_clk hclk} {
  report_clock_skew -clock $clock
}
report_clock_latency -clock {core_clk lane_clk prot_clk}

repair_timing_helper
detailed_placement
check_placement -verbose
