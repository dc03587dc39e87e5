# INPUTS
# The sign-off's own power inputs are read as its power step reads them, so that the baseline of every
# register and macro can be held against the sign-off's instance table.
proc stop {message} {
  puts "FAIL clock pin power: $message"
  exit 1
}

proc progress {step} {
  puts [format "clock pin power: %s after %.0f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

foreach name {CLOCK_POWER_SIGNOFF CLOCK_POWER_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set signoff $::env(CLOCK_POWER_SIGNOFF)
set out_dir $::env(CLOCK_POWER_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set odb_file $signoff/layout/final.odb
set spef_file $signoff/parasitics/TT.spef
set ports_file $signoff/power/ports.sdc
set activity_file $signoff/activity/activity.tcl
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
# The sign-off's macro views, whose clocked arcs it rewrote as combinational.
foreach index {0 1 2} {
  lappend libs $signoff/power/macro$index.lib
}
foreach file [concat $libs [list $odb_file $spef_file $ports_file $activity_file]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
file mkdir $out_dir
set started [clock milliseconds]

# DESIGN AND ACTIVITY
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
namespace eval ::so {}
source $activity_file
set loaded [clock milliseconds]
progress "loaded"

proc watts {inst} {
  sta::instance_power $inst [sta::cmd_scene]
}

# REGISTERS AND MACROS
# The macro views of the power step have no clocked arcs, so the macros are found by their masters.
set registers {}
foreach inst [all_registers -cells] {
  if {![string match fake* [get_property $inst ref_name]]} {
    lappend registers $inst
  }
}
set macros {}
foreach inst [sta::network_leaf_instances] {
  if {[string match fake* [get_property $inst ref_name]]} {
    lappend macros $inst
  }
}
if {![llength $registers] || ![llength $macros]} {
  stop "[llength $registers] registers and [llength $macros] macros in $odb_file"
}

proc pin_port {pin} {
  lindex [split [get_full_name $pin] /] end
}

# A macro's clock pins are no register clocks in these views, so they are known by their names.
proc clock_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    set name [pin_port $pin]
    if {[get_property $pin direction] eq "input" && ([get_property $pin is_register_clock] || $name in {clk rclk wclk})} {
      lappend found $pin
    }
  }
  return $found
}

# Each clock pin is stilled with its duty kept, so that state-dependent power of the other pins is unchanged.
proc workload_activity {pin} {
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "user"} {
    stop "[get_full_name $pin] has no activity of the workload ($origin)"
  }
  return [list $density $duty]
}

set handle [open $out_dir/clock_pins.tsv.part w]
puts $handle [join {instance cell pin toggles_per_s duty internal_w internal_stilled_w total_w total_stilled_w} \t]

# BASELINE
set members [concat $macros $registers]
set base [dict create]
foreach inst $members {
  dict set base [get_full_name $inst] [watts $inst]
}

progress "baseline"

# EVERY CLOCK PIN STILLED
# Each activity change makes the timer propagate the activity again, which takes minutes here, before
# the next read of any activity. So every activity is read first and every pin is stilled after, and the
# pins are stilled in two steps: first every clock pin, then the write clocks of the register files alone.
# A register file's read clock is the difference of the two.
set activity [dict create]
foreach inst $members {
  set pins [clock_pins $inst]
  if {![llength $pins] || ([llength $pins] > 1 && [get_property $inst ref_name] ne "fakeregfile_128x64")} {
    stop "[get_full_name $inst] has [llength $pins] clock pins"
  }
  foreach pin $pins {
    dict set activity [get_full_name $pin] [list $inst $pin [pin_port $pin] {*}[workload_activity $pin]]
  }
}
dict for {name entry} $activity {
  lassign $entry inst pin port density duty
  sta::set_power_pin_activity $pin 0 $duty
}
set all_stilled [dict create]
foreach inst $members {
  dict set all_stilled [get_full_name $inst] [watts $inst]
}

progress "every clock pin stilled"

# WRITE CLOCKS ALONE STILLED
dict for {name entry} $activity {
  lassign $entry inst pin port density duty
  if {$port ne "wclk"} {
    sta::set_power_pin_activity $pin $density $duty
  }
}
set write_stilled [dict create]
foreach inst $macros {
  dict set write_stilled [get_full_name $inst] [watts $inst]
}

progress "write clocks stilled"

# TABLE
# Each row gives the power with that pin alone stilled.
dict for {name entry} $activity {
  lassign $entry inst pin port density duty
  set instance [get_full_name $inst]
  lassign [dict get $base $instance] internal - - total
  lassign [dict get $all_stilled $instance] internal_all - - total_all
  if {$port eq "rclk" || $port eq "wclk"} {
    lassign [dict get $write_stilled $instance] internal_write - - total_write
    if {$port eq "wclk"} {
      set internal_all $internal_write
      set total_all $total_write
    } else {
      set internal_all [expr {$internal - ($internal_write - $internal_all)}]
      set total_all [expr {$total - ($total_write - $total_all)}]
    }
  }
  puts $handle [join [list $instance [get_property $inst ref_name] $port $density $duty $internal $internal_all $total $total_all] \t]
}
close $handle
file rename -force $out_dir/clock_pins.tsv.part $out_dir/clock_pins.tsv
puts [format "clock pin power: %d registers, %d macros, loaded in %.1f s, measured in %.1f s" [llength $registers] \
    [llength $macros] [expr {($loaded - $started) / 1000.0}] [expr {([clock milliseconds] - $loaded) / 1000.0}]]
