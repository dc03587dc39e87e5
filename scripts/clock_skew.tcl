# INPUTS
# One corner per session: with both corners loaded, the latencies of the generated clocks mix corners.
proc stop {message} {
  puts "FAIL clock check: $message"
  exit 1
}

foreach name {MEASURE_DEF MEASURE_CORNER MEASURE_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(MEASURE_CORNER)
if {$corner ni {SS FF}} {
  stop "corner $corner, expected SS or FF"
}
set def_file $::env(MEASURE_DEF)
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : "constraints/func.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
foreach file [list $def_file $sdc_file $platform/rcx_patterns.rules] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $::env(MEASURE_DIR)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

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

# LAYOUT AND CONSTRAINTS
read_def $def_file
source $sdc_file
set_propagated_clock [all_clocks]

# CLOCK GATES
# The enable input of a clock gate carries its latch's output, a data arrival launched at the falling
# edge, so only the clock input's arc counts towards the gated clock's latency.
set gates [get_cells -quiet *_gate.u_gate]
foreach gate $gates {
  set_disable_timing -from B -to Y $gate
}

# PARASITICS
# The extractor keeps its result in the database, so it goes to the timer through a SPEF file.
set spef_file $::env(MEASURE_DIR)/clock_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open_clock_nets {}
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {$pin eq "" && [get_ports -quiet $driver] ne ""} {
    set pin [sta::get_port_pin [get_ports $driver]]
  }
  if {$pin eq ""} {
    stop "unparsed line of the parasitic annotation: $line"
  }
  if {[sta::is_clock $pin]} {
    lappend open_clock_nets $driver
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation summary"
}

# REGISTERS BY CLOCK
# A register's latency is the late arrival of the rising clock edge at its clock pin, from the
# root port, with the source latency of a generated clock and the constraints' derates.
proc latencies {pins clock} {
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set found {}
  foreach pin $pins {
    dict set found [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $edge}]
  }
  return $found
}

proc summary {found} {
  set values [dict values $found]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $mean $high [expr {$high - $low}]]
}

set clocks {core_clk lane_clk prot_clk hclk}
foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "no clock $clock in $sdc_file"
  }
  if {[llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]} {
    stop "$clock has registers on its falling edge, which this check does not measure"
  }
  set domain($clock) [latencies [all_registers -rise_clock $clock -edge_triggered -clock_pins] $clock]
  if {![dict size $domain($clock)]} {
    stop "$clock reaches no register"
  }
}

set all_pins [all_registers -edge_triggered -clock_pins]
set homeless 0
set shared 0
foreach pin $all_pins {
  set count [llength [lmap clock $clocks { if {![dict exists $domain($clock) [get_full_name $pin]]} continue; set clock }]]
  if {$count == 0} {
    incr homeless
  } elseif {$count > 1} {
    incr shared
  }
}
set latches [llength [all_registers -level_sensitive -clock_pins]]
set gate_latches [llength [get_cells -quiet *_gate.enable_latch]]
set latches [expr {$latches - $gate_latches}]

# DIVIDER
# The divider registers are reported alone and left out of core_clk's figures, since the counter
# sits on an early branch of the tree.
set divider {}
dict for {pin latency} $domain(core_clk) {
  if {[string match {u_clock_unit.divider*} $pin]} {
    dict set divider $pin $latency
    dict unset domain(core_clk) $pin
  }
}
if {[dict size $divider] != 4} {
  stop "[dict size $divider] divider registers under u_clock_unit, expected 4"
}

# MACROS
# A register file's write clock has checks but no clock-to-output arc, so it is added here.
set macro_pins {}
foreach instance [get_cells -filter "ref_name =~ fakeram7_* || ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set pin_clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {$pin_clocks ne "core_clk"} {
      stop "[get_full_name $pin] is clocked by {$pin_clocks}, expected core_clk alone"
    }
    lappend macro_pins $pin
  }
}
if {![llength $macro_pins]} {
  stop "no macro clock pins"
}
set macro [latencies $macro_pins core_clk]
set registers_only [summary [dict remove $domain(core_clk) {*}[dict keys $macro]]]
set domain(core_clk) [dict merge $domain(core_clk) $macro]
set macro_count [llength [get_cells -filter "ref_name =~ fakeram7_* || ref_name =~ fakeregfile_*" *]]

# TIMER'S PAIR SKEW
# The timer's worst setup pair within each clock takes every sink, the divider and the lockup
# latches included, and is reported without its uncertainty.
with_output_to_variable skew_report { report_clock_skew -setup -digits 2 }
set clock ""
foreach line [split $skew_report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^\s*(-?[\d.]+) (source|target) latency (\S+)} $line -> value side pin]} {
    set pair($clock,$side) [list $value $pin]
  } elseif {[regexp {^\s*(-?[\d.]+) CRPR} $line -> value]} {
    set pair($clock,crpr) $value
  }
}

# CROSSINGS
# For each timed endpoint between core_clk and a divided clock, the launching registers are the
# registers of the other clock in its fan-in. Scan inputs are left out: the chains cross the
# trees only through lockup latches, and shift is held off in this mode.
proc crossing {from to launch capture} {
  set worst 0.0
  set worst_pair ""
  set pairs 0
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 100000000 -endpoint_path_count 1]
  set endpoints {}
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    if {![$endpoint is_top_level_port] && [get_property $endpoint lib_pin_name] ni {SI SE}} {
      lappend endpoints $endpoint
    }
  }
  foreach endpoint $endpoints {
    set capture_name ""
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"] {
      if {[dict exists $capture [get_full_name $clock_pin]]} {
        set capture_name [get_full_name $clock_pin]
      }
    }
    if {$capture_name eq ""} {
      continue
    }
    set capture_latency [dict get $capture $capture_name]
    foreach start [get_fanin -to $endpoint -flat -startpoints_only -trace_arcs enabled] {
      set launch_name [get_full_name $start]
      if {![dict exists $launch $launch_name]} {
        continue
      }
      incr pairs
      set difference [expr {$capture_latency - [dict get $launch $launch_name]}]
      if {abs($difference) >= abs($worst)} {
        set worst $difference
        set worst_pair "$launch_name to $capture_name"
      }
    }
  }
  return [list $pairs [llength $endpoints] $worst $worst_pair]
}

# REPORT
set failed 0
set checks 0
proc judge {name passed detail} {
  upvar failed failed checks checks
  incr checks
  if {!$passed} {
    incr failed
  }
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $detail"
}

puts "Clock latency at $corner of $def_file: late arrival of the rising edge from the root port (ps)"
judge "$corner parasitics" [expr {![llength $open_clock_nets] && $partial == 0}] \
  "$unannotated drivers without parasitics, [llength $open_clock_nets] of them on clock nets[expr {[llength \
  $open_clock_nets] ? " such as [lindex $open_clock_nets 0]" : ""}], $partial partly annotated"
judge "$corner registers" [expr {$homeless == 0 && $shared == 0}] \
  "[llength $all_pins] edge-triggered, $homeless on none of the four clocks, $shared on more than one;\
  $latches lockup latches and $gate_latches clock gate latches not counted"

set insertion_limit {core_clk 350 lane_clk 420 prot_clk 420 hclk {}}
foreach clock $clocks {
  lassign [summary $domain($clock)] low mean high spread
  set source ""
  if {[get_property [get_clocks $clock] is_generated]} {
    set root [lindex [get_property [get_clocks $clock] sources] 0]
    set source_latency [expr {[get_property $root arrival_max_rise] \
        - [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]}]
    set source ", [format %.1f $source_latency] of it up to [get_full_name $root]"
    judge "$corner $clock source" [expr {$source_latency > 0.0}] \
      "[format %.1f $source_latency] ps through the divider, which must not be 0"
  }
  set last [lindex [lsort -real -stride 2 -index 1 $domain($clock)] end-1]
  puts [format "%-8s %5d registers  min %6.1f  mean %6.1f  max %6.1f at %s%s" \
    $clock [dict size $domain($clock)] $low $mean $high $last $source]
  set limit [dict get $insertion_limit $clock]
  if {$limit ne ""} {
    judge "$corner $clock insertion" [expr {$high <= $limit}] "[format %.1f $high] ps, limit $limit"
  } else {
    puts "$clock insertion [format %.1f $high] ps, no limit"
  }
  judge "$corner $clock skew" [expr {$spread <= 80.0}] "[format %.1f $spread] ps over its registers, limit 80"
  if {[info exists pair($clock,source)]} {
    set pair_skew [expr {[lindex $pair($clock,source) 0] + [lindex $pair($clock,target) 0] + $pair($clock,crpr)}]
    puts "$clock timer's worst setup pair over all its sinks [format %.1f $pair_skew] ps,\
      [lindex $pair($clock,source) 1] to [lindex $pair($clock,target) 1]"
  }
}

lassign [summary $macro] low mean high spread
puts [format "macros   %5d clock pins of %d macros, min %6.1f  mean %6.1f  max %6.1f, counted in core_clk,\
  whose registers alone span %.1f to %.1f" [dict size $macro] $macro_count $low $mean $high \
  [lindex $registers_only 0] [lindex $registers_only 2]]
puts "divider  [join [lmap {pin latency} $divider { format {%s %.1f} [lindex [split $pin /] 0] $latency }] {, }]"

foreach clock {lane_clk prot_clk} {
  set worst 0.0
  set detail {}
  foreach {from to launch capture} [list core_clk $clock $domain(core_clk) $domain($clock) \
      $clock core_clk $domain($clock) $domain(core_clk)] {
    lassign [crossing $from $to $launch $capture] pairs endpoints difference between
    if {!$pairs} {
      stop "no register pairs from $from to $to"
    }
    lappend detail "$from to $to [format %+.1f $difference] over $pairs pairs at $endpoints endpoints ($between)"
    set worst [expr {max($worst, abs($difference))}]
  }
  judge "$corner core_clk and $clock crossing" [expr {$worst <= 80.0}] \
    "[format %.1f $worst] ps worst capture minus launch latency, limit 80; [join $detail {; }]"
}

puts "Clock check at $corner: $failed of $checks failed"
exit [expr {$failed ? 1 : 0}]
