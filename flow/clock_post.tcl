set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_source.tcl]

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
# Each macro gets a copy of the nearest leaf buffer of the core tree, placed beside it and
# fed from the same net, so its clock pins see the latency of the registers around it.
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}
dict for {inst_name pin_names} $macros {
  set macro [$block findInst $inst_name]
  set first [$macro findITerm [lindex $pin_names 0]]
  lassign [lrange [$first getAvgXY] 1 2] pin_x pin_y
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
  foreach iterm [[$block findNet $best] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set name "clkbuf_macro_[string map {. _} $inst_name]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $net
  }
  puts [format "Clock tree: %s clocked by %s, a copy of %s" $inst_name $name [$leaf getName]]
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
estimate_parasitics -placement

foreach clock {core_clk lane_clk prot_clk hclk} {
  report_clock_skew -clock $clock
}
report_clock_latency -clock {core_clk lane_clk prot_clk}

repair_timing_helper
detailed_placement
check_placement -verbose
