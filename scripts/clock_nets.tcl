# INPUTS
proc stop {message} {
  puts "FAIL clock nets: $message"
  exit 1
}

foreach name {CLOCK_NETS_ODB CLOCK_NETS_SPEF CLOCK_NETS_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set odb_file $::env(CLOCK_NETS_ODB)
set spef_file $::env(CLOCK_NETS_SPEF)
foreach file [list $odb_file $spef_file] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
set out_dir $::env(CLOCK_NETS_DIR)
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# The typical corner, as the power was computed.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[catch { read_db $odb_file } message]} {
  stop "cannot read $odb_file: $message"
}
if {[catch { read_spef $spef_file } message]} {
  stop "cannot read $spef_file: $message"
}

# CLOCK NETS
# Every net of signal type CLOCK with its driver, its sink count and its pin and wire capacitance.
set handle [open $out_dir/clock_nets.tsv.part w]
puts $handle [join {net driver sinks pin_capacitance wire_capacitance} \t]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drivers {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [string map {\\ {}} [[$iterm getInst] getName]]
    } elseif {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  if {[llength $drivers] != 1} {
    foreach bterm [$net getBTerms] {
      lappend drivers PORT/[$bterm getName]
    }
  }
  set timer_net [sta::find_net [$net getName]]
  if {$timer_net eq "NULL" || $timer_net eq ""} {
    stop "the timer has no net [$net getName]"
  }
  puts $handle [join [list [string map {\\ {}} [$net getName]] [join $drivers ,] $sinks \
      [get_property $timer_net pin_capacitance] [get_property $timer_net wire_capacitance]] \t]
  incr count
}
close $handle
if {!$count} {
  stop "no CLOCK nets in $odb_file"
}
file rename -force $out_dir/clock_nets.tsv.part $out_dir/clock_nets.tsv
puts "clock nets: $count"
