set stage $::env(CHECK_STAGE)
set failures {}

proc fail {message} {
  puts "CHECK FAIL: $message"
  lappend ::failures $message
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(RESULTS_DIR)/[dict get {floorplan 2_floorplan.odb place 3_place.odb} $stage]
}
set block [ord::get_db_block]

# CONSTRAINTS
# The SDC is read again with its queries counted pattern by pattern, since a
# pattern that matches nothing is only a warning to the timer.
set sdc_misses {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -hsc -of_objects}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {[llength [sdc_COMMAND -quiet {*}$options [list $pattern]]] == 0} {
          lappend ::sdc_misses "COMMAND $pattern"
        }
      }
      if {[llength $patterns] == 0 && [llength [sdc_COMMAND -quiet {*}$options]] == 0} {
        lappend ::sdc_misses "COMMAND $options"
      }
    }
    return [sdc_COMMAND {*}$args]
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_$command $command
}
foreach miss $sdc_misses {
  fail "constraint matches nothing: $miss"
}

# A register whose clock pin no clock reaches has no constrained endpoint, and an output
# that an arrival reaches without a required time has no delay. Scan inputs (SI) stay
# open until the chains are stitched, so the timer's own count of open endpoints is
# logged but not judged. An input with no clock domain has no delay either, but a static
# test input may be left so, and it is only reported.
check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin clocks] eq ""} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] unclocked register pins, such as [lrange $unclocked 0 2]"
}
set unconstrained {}
foreach port [all_outputs] {
  if {[get_property $port slack_max] eq "INF" && [get_property $port arrival_max] ne "-INF"} {
    lappend unconstrained [get_full_name $port]
  }
}
if {[llength $unconstrained] > 0} {
  fail "[llength $unconstrained] unconstrained outputs, such as [lrange $unconstrained 0 2]"
}
set undelayed {}
foreach port [all_inputs] {
  if {![get_property $port is_clock] && [get_property $port clock_domains] eq ""
      && [get_nets -quiet -of_objects $port] ne ""} {
    lappend undelayed [get_full_name $port]
  }
}
if {[llength $undelayed] > 0} {
  puts "CHECK NOTE: [llength $undelayed] inputs without an input delay, such as\
    [lrange $undelayed 0 2], so paths from them are not timed"
}

# MACROS
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getHalo] eq "NULL"} {
    fail "macro $name has no halo"
  }
  foreach other $boxes {
    lassign $other other_name lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      fail "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Checked [llength $boxes] macros"

# SUPPLY
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
      if {$open_supply <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supply > 5} {
  fail "$open_supply supply pins in all are not connected"
}
# Before placement the cells are not on the rails yet, so the grid is checked as a floorplan.
set grid_options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "power grid of $net: $message"
  }
}

# PLACEMENT
if {$stage eq "place"} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
}

if {[llength $failures] > 0} {
  puts "Checks after $stage: [llength $failures] failed"
  exit 1
}
puts "Checks after $stage: all passed"
