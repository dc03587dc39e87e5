if {![info exists ::env(VIEW_LIB)]} {
  puts "ERROR VIEW_LIB is not set"
  exit 1
}
source [file join [file dirname [info script]] timing_load.tcl]

# MODEL
set raw_file $::env(VIEW_LIB).raw
write_timing_model -library_name huasco_sw -cell_name huasco_sw $raw_file

set stream [open $raw_file]
set raw [split [read $stream] \n]
close $stream

# Ports whose pin group holds no timing group.
set bare {}
set current ""
foreach line $raw {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> current]} {
    dict set bare $current 1
  } elseif {$current ne "" && [string match "*timing()*" $line]} {
    dict unset bare $current
  }
}
regexp {index_1\("([^"]+)"\)} [join $raw \n] -> load_index
set loads [lmap value [split $load_index ,] { string trim $value }]

# MEAN ARRIVAL
# The port budgets count from the mean clock arrival at the registers of each clock, which a top balanced
# as the block assumes puts on its own registers. It is measured with the constraints' derates, as at sign-off.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  lappend arrivals $name [format %.1f [mean_clock_arrival $name]]
}

# DIVIDED CLOCK PORTS
# write_timing_model makes arcs only for clocks defined on a port, so the ports on the divided clocks come
# out bare. Their arcs are measured here against the edge of the master clock at its port, without derates
# and uncertainty as in the model. Every edge of a divided clock is an edge of its master, which is the
# clock of the divider register ahead of its source pin.
set masters {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach start [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
    foreach found [get_property $start clocks] {
      lappend masters [get_property $found name]
    }
  }
}
set masters [lsort -unique $masters]
if {[llength $masters] > 1} {
  puts "ERROR divided clocks of several masters: $masters"
  exit 1
}

set added {}
if {[llength $masters]} {
  set master [lindex $masters 0]
  set period [get_property [get_clocks $master] period]
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  # Only the bare ports whose delays refer to a divided clock or its master are measured. The rest reach
  # no register or only registers of another clock, such as the unread ahb_htrans[0].
  set divided [list $master]
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      lappend divided [get_property $clock name]
    }
  }
  set delays_file $::env(VIEW_LIB).sdc
  write_sdc -no_timestamp $delays_file
  set stream [open $delays_file]
  set clocked {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
        -> kind clock names] && $clock in $divided} {
      foreach name $names {
        dict set clocked [string map {\\ ""} $name] 1
      }
    }
  }
  close $stream
  file delete $delays_file

  set inputs {}
  set outputs {}
  foreach name [dict keys $bare] {
    if {![dict exists $clocked $name]} continue
    set port [get_ports $name]
    if {[sta::is_clock [sta::get_port_pin $port]]} continue
    switch [get_property $port direction] {
      input { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $master $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $master $outputs
  }

  foreach port $inputs {
    set name [get_full_name $port]
    set text ""
    foreach {type side} {hold_rising min setup_rising max} {
      set values {}
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        lappend values $edge [expr {$side eq "max" ? $period - $slack : -$slack}]
      }
      if {[llength $values] != 4} continue
      append text "      timing() \{\n        related_pin : \"$master\";\n        timing_type : $type;\n"
      foreach {edge value} $values {
        append text "        ${edge}_constraint(scalar) \{\n          values(\"[format %.5f $value]\");\n        \}\n"
      }
      append text "      \}\n"
    }
    if {$text ne ""} {
      dict set added $name $text
    }
  }

  # The clock-to-output time is the master period less the worst slack against a zero output delay, over
  # the paths of every launching clock. The SPEF is read again after each load, which is otherwise timed
  # wrongly.
  foreach load $loads {
    set_load $load $outputs
    read_spef $::env(VIEW_SPEF)
    foreach edge {rise fall} {
      set found {}
      foreach path_end [find_timing_paths -${edge}_to $outputs -path_delay max -group_path_count 1000000 \
          -endpoint_path_count 1] {
        set name [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
          dict set found $name $slack
        }
      }
      foreach port $outputs {
        set name [get_full_name $port]
        set pin [sta::get_port_pin $port]
        lappend table($name,cell_$edge) [expr {[dict exists $found $name] ? $period - [dict get $found $name] : "none"}]
        lappend table($name,${edge}_transition) [get_property $pin slew_max_$edge]
      }
    }
  }
  foreach port $outputs {
    set name [get_full_name $port]
    if {"none" in [concat $table($name,cell_rise) $table($name,cell_fall)]} continue
    set text "      timing() \{\n        related_pin : \"$master\";\n        timing_type : rising_edge;\n"
    foreach key {cell_rise rise_transition cell_fall fall_transition} {
      set values [join [lmap value $table($name,$key) { format %.5f $value }] ,]
      append text "        $key\(template_1) \{\n          index_1(\"$load_index\");\n          values(\"$values\");\n        \}\n"
    }
    append text "      \}\n"
    dict set added $name $text
  }
}

# LIBERTY
set stream [open $::env(VIEW_LIB) w]
puts $stream "/* Written by flow/timing_model.tcl from [file tail $::env(VIEW_DEF)] and [file tail $::env(VIEW_SPEF)], corner $corner, mode $mode */"
puts $stream "/* mean_clock_arrival_ps $arrivals */"
set current ""
foreach line $raw {
  puts $stream $line
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> current]} continue
  if {$current ne "" && [string match "      capacitance : *" $line] && [dict exists $added $current]} {
    puts -nonewline $stream [dict get $added $current]
    set current ""
  }
}
close $stream
file delete $raw_file
puts "Timing model $::env(VIEW_LIB): [expr {[dict size $bare] - [dict size $added]}] ports without arcs, [dict size $added] measured on the divided clocks"
