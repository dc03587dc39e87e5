# INPUTS
# One corner per session: with both corners loaded, the fast view takes slow delays.
proc stop {message} {
  puts "FAIL hold classes: $message"
  exit 1
}

foreach name {HOLD_CORNER HOLD_MODE HOLD_ODB HOLD_SPEF HOLD_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(HOLD_CORNER)
set mode $::env(HOLD_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  stop "corner $corner and mode $mode, expected SS or FF and func or shift"
}
set odb_file $::env(HOLD_ODB)
set spef_file $::env(HOLD_SPEF)
set sdc_file [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/$mode.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
foreach file [list $odb_file $spef_file $sdc_file] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}

set out_dir $::env(HOLD_DIR)
file mkdir $out_dir
set session ${corner}_$mode
set started [clock milliseconds]

# LIBRARIES
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
# The macros have a typical view only, which stands in at both corners.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT, PARASITICS AND CONSTRAINTS
if {[catch { read_db $odb_file } message]} {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}

proc annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "no parasitic annotation summary"
  }
  return [list $open $partial]
}

# The SPEF is read again after the constraints, since a load set later is timed wrongly until then.
lassign [annotation] drivers
proc read_parasitics {file drivers} {
  if {[catch { read_spef $file } message]} {
    stop "cannot read $file: $message"
  }
  lassign [annotation] open partial
  if {$partial > 0 || $open * 100 > $drivers} {
    stop "$file leaves $open of $drivers drivers unannotated and $partial partly annotated"
  }
  return $open
}
read_parasitics $spef_file $drivers

set ::clock_tree_built 1
if {[catch { source $sdc_file } message]} {
  stop "cannot apply $sdc_file: $message"
}
set_propagated_clock [all_clocks]
set unannotated [read_parasitics $spef_file $drivers]
set expected_clocks [expr {$mode eq "func" ? {core_clk lane_clk prot_clk hclk} : {scan_clk}}]
foreach clock $expected_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "no clock $clock in $sdc_file"
  }
}
set loaded [clock milliseconds]

# CELL KINDS
# Kind of each master: buffer, sequential, macro or logic, from its Liberty cell.
proc master_kind {master} {
  if {[dict exists $::kinds $master]} {
    return [dict get $::kinds $master]
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    set kind none
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_sequential]} {
    set kind sequential
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set ::kinds $master $kind
  return $kind
}
set kinds [dict create]

# HOLD BUFFERS
# The hold repair names every buffer it inserts hold<N>.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set master [[$inst getMaster] getName]
    if {[master_kind $master] ne "buffer"} {
      stop "[$inst getName] is a $master, not a buffer"
    }
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  stop "no hold buffers (hold<N>) in $odb_file"
}

# FANOUT TO ENDPOINTS
# Loads are followed through buffers and logic to the pins of registers, macros and output ports. Each
# endpoint says whether it was reached through buffers alone or through logic as well.
proc net_endpoints {net} {
  set name [$net getName]
  if {[dict exists $::net_ends $name]} {
    return [dict get $::net_ends $name]
  }
  dict set ::net_ends $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] buffers]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [[$inst getMaster] getName]]
    if {$kind in {sequential macro}} {
      lappend found [list $kind "[$inst getName]/[[$iterm getMTerm] getName]" buffers]
    } elseif {$kind ne "none"} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach end [net_endpoints [$output getNet]] {
          lappend found [expr {$kind eq "buffer" ? $end : [lreplace $end 2 2 logic]}]
        }
      }
    }
  }
  # An endpoint reached both ways counts as reached through buffers.
  set kept [dict create]
  foreach end [lsort -index 2 $found] {
    set key [lrange $end 0 1]
    if {![dict exists $kept $key]} {
      dict set kept $key $end
    }
  }
  set found [dict values $kept]
  dict set ::net_ends $name $found
  return $found
}
set net_ends [dict create]

# LAUNCHING CLOCKS
# Clocks of the registers and macros whose outputs reach a net through logic, and "port" for an input port.
proc register_clocks {inst} {
  set name [$inst getName]
  if {[dict exists $::inst_clocks $name]} {
    return [dict get $::inst_clocks $name]
  }
  set clocks {}
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin is_register_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  set clocks [lsort -unique $clocks]
  dict set ::inst_clocks $name $clocks
  return $clocks
}
set inst_clocks [dict create]

proc net_launch {net} {
  set name [$net getName]
  if {[dict exists $::net_clocks $name]} {
    return [dict get $::net_clocks $name]
  }
  dict set ::net_clocks $name {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [[$inst getMaster] getName]]
    if {$kind in {sequential macro}} {
      lappend found {*}[register_clocks $inst]
    } elseif {$kind ne "none"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[net_launch [$input getNet]]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set ::net_clocks $name $found
  return $found
}
set net_clocks [dict create]

# ENDPOINTS OF EVERY BUFFER
set buffer_ends [dict create]
set buffer_pins [dict create]
set endpoints [dict create]
foreach inst $hold_buffers {
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
      set output_term $iterm
    }
  }
  if {$output eq "NULL"} {
    stop "[$inst getName] drives no net"
  }
  set ends [net_endpoints $output]
  dict set buffer_pins [$inst getName] [sta::find_pin "[$inst getName]/[[$output_term getMTerm] getName]"]
  if {![llength $ends]} {
    stop "[$inst getName] reaches no register, macro or output port"
  }
  dict set buffer_ends [$inst getName] $ends
  foreach end $ends {
    dict set endpoints [lindex $end 1] [lindex $end 0]
  }
}
set traced [clock milliseconds]

proc clock_text {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

proc endpoint_object {kind name} {
  if {$kind eq "port"} {
    return [get_ports $name]
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "the timer has no pin $name"
  }
  return $pin
}

# Unconstrained pins report a huge slack, which is kept as "none".
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

# WORST HOLD PATH OF EACH ENDPOINT
# The layout escapes brackets in names and the timer does not, so the timer's names are kept.
set pins {}
set timer_names [dict create]
dict for {name kind} $endpoints {
  set object [endpoint_object $kind $name]
  lappend pins $object
  dict set timer_names $name [get_full_name $object]
}
set worst [dict create]
foreach path_end [find_timing_paths -path_delay min -to $pins -group_path_count 100000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
    continue
  }
  dict set worst $name [list $slack [get_full_name [get_property $path_end startpoint]] \
      [clock_text [get_property $path_end startpoint_clock]] [clock_text [get_property $path_end endpoint_clock]]]
}

# WORST HOLD PATH THROUGH EACH BUFFER
# The path that the buffer delays, to each endpoint it reaches, which may start elsewhere than the
# endpoint's own worst path.
set through [dict create]
dict for {buffer pin} $buffer_pins {
  if {$pin eq "NULL" || $pin eq ""} {
    stop "the timer has no output pin of $buffer"
  }
  foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 100000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $through $buffer $name] && [lindex [dict get $through $buffer $name] 0] <= $slack} {
      continue
    }
    dict set through $buffer $name [list $slack [get_full_name [get_property $path_end startpoint]] \
        [clock_text [get_property $path_end startpoint_clock]]]
  }
}

# TABLE
set handle [open $out_dir/$session.tsv.part w]
puts $handle [join {buffer master endpoint kind pin through slack_ps path_start launch capture launching_clocks \
    buffer_slack_ps buffer_path_start buffer_launch} \t]
dict for {buffer ends} $buffer_ends {
  set master [[[$block findInst $buffer] getMaster] getName]
  foreach end $ends {
    lassign $end kind name through_kind
    set pin [lindex [split $name /] end]
    set object [endpoint_object $kind $name]
    set timer_name [dict get $timer_names $name]
    if {[catch { get_property $object slack_min } value]} {
      stop "no hold slack at $name: $value"
    }
    set slack [slack_text $value]
    set path {- none none}
    if {[dict exists $worst $timer_name]} {
      set path [lrange [dict get $worst $timer_name] 1 end]
    }
    set launching -
    if {$kind eq "sequential" && $mode eq "func"} {
      set net [[[$block findInst [lindex [split $name /] 0]] findITerm $pin] getNet]
      set launching [join [net_launch $net] ,]
    }
    set delayed {none - none}
    if {[dict exists $through $buffer $timer_name]} {
      lassign [dict get $through $buffer $timer_name] value start launch
      set delayed [list [slack_text $value] $start $launch]
    }
    puts $handle [join [list $buffer $master $timer_name $kind $pin $through_kind $slack {*}$path $launching {*}$delayed] \t]
  }
}
close $handle
file rename -force $out_dir/$session.tsv.part $out_dir/$session.tsv

# WORST HOLD OF THE SESSION
set overall [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {$overall eq ""} {
  stop "no hold path"
}
set lines [list "Hold buffers of huasco_sw, $corner corner, $mode mode" "" \
    "layout       $odb_file" "parasitics   $spef_file ($unannotated drivers without parasitics)" \
    "constraints  $sdc_file" "" \
    "hold buffers [llength $hold_buffers], endpoints [dict size $endpoints]" \
    [format "worst hold %.2f ps at %s from %s (%s to %s)" [get_property $overall slack] \
        [get_full_name [get_property $overall endpoint]] [get_full_name [get_property $overall startpoint]] \
        [clock_text [get_property $overall startpoint_clock]] [clock_text [get_property $overall endpoint_clock]]] \
    [format "loaded in %.1f s, traced in %.1f s, timed in %.1f s" [expr {($loaded - $started) / 1000.0}] \
        [expr {($traced - $loaded) / 1000.0}] [expr {([clock milliseconds] - $traced) / 1000.0}]]]
set handle [open $out_dir/$session.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
