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

# The clock of each port's delays, as the timer holds them after the mode's constraints.
set delays_file $::env(VIEW_LIB).sdc
write_sdc -no_timestamp $delays_file
set stream [open $delays_file]
set port_clock {}
foreach line [split [read $stream] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line \
      -> kind clock names]} {
    foreach name $names {
      set name [string map {\\ ""} $name]
      if {![dict exists $port_clock $name]} {
        dict set port_clock $name $clock
      }
    }
  }
}
close $stream
file delete $delays_file

# Each port's arcs refer to the clock pin of its own clock, or of the master for a divided clock.
set reference {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {[get_property $clock is_generated]} {
    dict set reference $name [lindex $masters 0]
  } else {
    dict set reference $name $name
  }
}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set added {}
set replaced {}
if {[llength $masters]} {
  set master [lindex $masters 0]
  set period [get_property [get_clocks $master] period]

  # Only the bare inputs whose delays refer to a divided clock or its master are measured. The rest reach
  # no register or only registers of another clock, such as the unread ahb_htrans[0].
  set inputs {}
  foreach name [dict keys $bare] {
    if {![dict exists $port_clock $name] || [dict get $reference [dict get $port_clock $name]] ne $master} continue
    set port [get_ports $name]
    if {[sta::is_clock [sta::get_port_pin $port]] || [get_property $port direction] ne "input"} continue
    lappend inputs $port
  }
  if {[llength $inputs]} {
    set_input_delay 0 -clock $master $inputs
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
}

# OUTPUT PORTS
# write_timing_model's clock-to-output tables leave out the wire between the port buffer and the pin, which
# took 2 to 3 ps at SS, so every output is measured here against its reference clock. The clock-to-output
# time is that clock's period less the worst slack against a zero output delay, over the paths of every
# launching clock. The SPEF is read again after each load, which is otherwise timed wrongly.
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $port_clock $name]} continue
  set clock [dict get $reference [dict get $port_clock $name]]
  dict set port_period $name [get_property [get_clocks $clock] period]
  dict set port_reference $name [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set_output_delay 0 -clock $clock $port
  lappend outputs $port
}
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
      set value [expr {[dict exists $found $name] ? [dict get $port_period $name] - [dict get $found $name] : "none"}]
      lappend table($name,cell_$edge) $value
      lappend table($name,${edge}_transition) [get_property $pin slew_max_$edge]
    }
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  if {"none" in [concat $table($name,cell_rise) $table($name,cell_fall)]} continue
  set text "      timing() \{\n        related_pin : \"[dict get $port_reference $name]\";\n        timing_type : rising_edge;\n"
  foreach key {cell_rise rise_transition cell_fall fall_transition} {
    set values [join [lmap value $table($name,$key) { format %.5f $value }] ,]
    append text "        $key\(template_1) \{\n          index_1(\"$load_index\");\n          values(\"$values\");\n        \}\n"
  }
  append text "      \}\n"
  dict set added $name $text
  dict set replaced $name 1
}

# LIBERTY
# The timing groups of write_timing_model at a measured output give way to the measured ones.
set stream [open $::env(VIEW_LIB) w]
puts $stream "/* Written by flow/timing_model.tcl from [file tail $::env(VIEW_DEF)] and [file tail $::env(VIEW_SPEF)], corner $corner, mode $mode */"
puts $stream "/* mean_clock_arrival_ps $arrivals */"
set current ""
set pin_name ""
set skipping 0
foreach line $raw {
  if {$skipping} {
    if {$line eq "      \}"} {
      set skipping 0
    }
    continue
  }
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin_name]} {
    set current $pin_name
    puts $stream $line
    continue
  }
  if {$line eq "      timing() \{" && [dict exists $replaced $pin_name]} {
    set skipping 1
    continue
  }
  puts $stream $line
  if {$current ne "" && [string match "      capacitance : *" $line] && [dict exists $added $current]} {
    puts -nonewline $stream [dict get $added $current]
    set current ""
  }
}
close $stream
file delete $raw_file
set without 0
foreach name [dict keys $bare] {
  if {![dict exists $added $name]} {
    incr without
  }
}
puts "Timing model $::env(VIEW_LIB): $without ports without arcs, [expr {[dict size $added] - [dict size $replaced]}] inputs measured on the divided clocks, [dict size $replaced] outputs measured"
