source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_frozen.odb 6_0_frozen.sdc

set db [ord::get_db]
set block [ord::get_db_block]

proc report {message} {
  puts "ECO: $message"
}

# FROZEN CELLS
set frozen_masters [dict create]
set frozen_places [dict create]
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
  if {![[$inst getMaster] isFiller]} {
    dict set frozen_places [$inst getName] [$inst getLocation]
  }
}

# A frozen cell that a step has moved stops the stage.
proc check_frozen {step} {
  set moved {}
  dict for {name place} $::frozen_places {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} {
      lappend moved $name
    }
  }
  if {[llength $moved] > 0} {
    error "ECO: $step moved [llength $moved] frozen cells, first [lindex $moved 0]"
  }
}

global_route -start_incremental

# EDITS
# The cones of the changed and new registers come from the patched netlist. Cells and nets are
# created by name, and each changed register's D input moves to its new cone.
set new_insts {}
set new_registers {}
set old_d_nets {}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name ($master)"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend ::new_insts $inst
}

# Register names keep the database's form, with the brackets of an index escaped as in the
# frozen names, so that the DEF and SPEF written from the database name them alike.
proc eco_register {name master d_net qn_net} {
  set name [string map {\[ \\[ \] \\]} $name]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create register $name"
  }
  [$inst findITerm D] connect [find_net $d_net]
  [$inst findITerm QN] connect [find_net $qn_net]
  lappend ::new_insts $inst
  lappend ::new_registers $inst
}

proc eco_reconnect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no register $name"
  }
  set iterm [$inst findITerm $pin]
  lappend ::old_d_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Slack of the frozen drivers that the new cones will load, before the edits, at the same
# parasitic estimate as after them.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

estimate_parasitics -placement
set slack_before [dict create]
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[lindex $line 0] ne "eco_cell"} {
    continue
  }
  foreach {pin name} [lindex $line 3] {
    if {[string match eco_net_* $name] || [dict exists $slack_before $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set pin [driver_pin $net]
    if {$pin ne ""} {
      dict set slack_before $name [get_property $pin slack_max]
    }
  }
}
close $edits

source $::env(ECO_EDITS)
report "[llength $new_insts] cells created, [llength $new_registers] of them registers"

# DEAD GATES
# Cells of the old cones that now drive nothing are removed, back from each old D net.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set work $old_d_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal] && [has_loads $other]} {
      set dead 0
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {!$dead} {
    continue
  }
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
report "[llength $removed] dead cells removed"

# FIRST PLACES
# Each new cell starts at the mean place of the frozen cells on its nets, and cells that reach
# only new cells follow their neighbours. Clock, reset and other wide nets are left out.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set is_new [dict create]
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set place [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set name [$neighbour getName]
        if {[dict exists $is_new $name]} {
          if {![dict exists $place $name]} {
            continue
          }
          lassign [dict get $place $name] px py
        } else {
          lassign [centre $neighbour] px py
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $place [$inst getName]]} {
    error "ECO: no connection to place [$inst getName] by"
  }
  lassign [dict get $place [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# LOADS ON BUFFERED NETS
# The cones were joined to the root of each buffered net. A new input moves to the copy of the
# net whose driver is nearest, so the root driver keeps the load that its tree was built for.
proc buffer_copies {net} {
  set copies [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [dict exists $::frozen_masters [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend copies $output
          lappend queue $output
        }
      }
    }
  }
  return $copies
}

proc driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return {}
}

set moved_loads 0
foreach inst $new_insts {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match eco_net_* [$net getName]]} {
      continue
    }
    set best $net
    set best_distance -1
    foreach copy [buffer_copies $net] {
      set place [driver_centre $copy]
      if {$place eq ""} {
        continue
      }
      lassign $place cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
report "$moved_loads new inputs moved to a nearer copy of their net"

# ROOM AND LEGALISATION
# Decap fill within a small window of each new cell is removed, so that legalisation finds sites
# near it. Frozen cells are locked, so only the new cells move.
set window_x [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
set window_y [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set fill_removed 0

proc legalise {insts} {
  set boxes {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend boxes [list [expr {$x - $::window_x}] [expr {$y - $::window_y}] \
      [expr {$x + $::window_x}] [expr {$y + $::window_y}]]
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        odb::dbInst_destroy $inst
        incr ::fill_removed
        break
      }
    }
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::frozen_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  check_placement -verbose
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_frozen "legalisation"
}

legalise $new_insts

# CLOCKS
# Each new register joins the nearest leaf buffer of the core tree.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_tree_clock [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[centre [$iterm getInst]]]
      }
    }
  }
}
proc nearest {candidates x y} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate item cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}
foreach register $new_registers {
  lassign [centre $register] x y
  set leaf [nearest $leaves $x $y]
  [$register findITerm CLK] connect $leaf
  report "[$register getName] on [$leaf getName]"
}

# SCAN
# Each new register goes into the chain in front of the nearest scan flop on the core tree,
# which then shifts from the new register's output.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set si [$inst findITerm SI]
  set clock [$inst findITerm CLK]
  if {$si eq "NULL" || $clock eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  if {![string match clknet_leaf_*_core_tree_clock [[$clock getNet] getName]]} {
    continue
  }
  lappend chain_flops [list $inst {*}[centre $inst]]
}
foreach register $new_registers {
  lassign [centre $register] x y
  set next [nearest $chain_flops $x $y]
  set next_si [$next findITerm SI]
  set shift_net [$next_si getNet]
  [$register findITerm SI] connect $shift_net
  [$register findITerm SE] connect [[$next findITerm SE] getNet]
  $next_si disconnect
  $next_si connect [[$register findITerm QN] getNet]
  report "[$register getName] shifts into [$next getName]"
}

# ISOLATION
# A frozen driver that the new loads cost margin, and whose paths then come near the limit, gets
# a buffer in front of its new loads, so its frozen paths keep the load they were closed with.
estimate_parasitics -placement
set isolation_margin 50.0
set isolated 0
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set loads [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isSpecial] && ![string match eco_* [$net getName]]} {
      dict lappend loads [$net getName] $iterm
    }
  }
}
dict for {name net_loads} $loads {
  set net [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [string match {*clock*} $name]} {
    continue
  }
  set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack >= $isolation_margin || ![dict exists $slack_before $name]} {
    continue
  }
  set before [dict get $slack_before $name]
  if {$before ne "INF" && $before - $slack < 5.0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_isolate_$isolated]
  set output [odb::dbNet_create $block eco_isolate_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set x 0
  set y 0
  foreach iterm $net_loads {
    $iterm disconnect
    $iterm connect $output
    lassign [centre [$iterm getInst]] lx ly
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  $buffer setLocation [expr {int($x / [llength $net_loads])}] [expr {int($y / [llength $net_loads])}]
  $buffer setPlacementStatus PLACED
  lappend new_insts $buffer
  dict set is_new [$buffer getName] 1
  incr isolated
}
report "$isolated frozen drivers isolated from their new loads"
legalise $new_insts
set names {}
foreach inst $new_insts {
  lappend names [$inst getName]
}

# REPAIR
# Only the new logic is repaired: frozen cells and the nets that no new cell touches are marked
# don't-touch meanwhile, and frozen cells are held in place. Buffers and resized cells are
# legalised like the other new cells.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_masters [$inst getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set touched 0
  foreach iterm [$net getITerms] {
    if {[dict exists $is_new [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {!$touched} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 0.030
repair_timing -hold -hold_margin 0.010
set repaired {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_masters [$inst getName]]} {
    $inst setDoNotTouch 0
  } elseif {![dict exists $is_new [$inst getName]]} {
    lappend repaired $inst
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
report "[llength $repaired] cells added by repair"
check_frozen "repair"
set new_insts {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend new_insts $inst
  } else {
    dict unset is_new $name
  }
}
set new_insts [concat $new_insts $repaired]
foreach inst $repaired {
  dict set is_new [$inst getName] 1
}
legalise $new_insts

# ROUTING
# Nets of new cells and of cells next to removed ones lose their wires and are routed again on
# the global route of the rest.
set nets [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $old_d_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report "[dict size $nets] nets to route again"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

check_frozen "routing"

# FILL
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# TIMING ON THE ROUTED WIRES
set spef $::env(RESULTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
report "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# SUMMARY
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $frozen_masters $name]} {
    incr added
  } elseif {[dict get $frozen_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
report "summary: $added cells added, [llength $removed] removed, $resized resized, $fill_removed fill cells removed"
set removed_file [open $::env(RESULTS_DIR)/6_eco_removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
