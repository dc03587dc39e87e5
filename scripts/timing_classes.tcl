# INPUTS
# One corner per session: with both corners loaded, the fast view takes slow delays.
proc stop {message} {
  puts "FAIL timing classes: $message"
  exit 1
}

foreach name {CLASSES_CORNER CLASSES_MODE CLASSES_SPEF CLASSES_DIR FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CLASSES_CORNER)
set mode $::env(CLASSES_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  stop "corner $corner and mode $mode, expected SS or FF and func or shift"
}
if {[info exists ::env(CLASSES_ODB)] == [info exists ::env(CLASSES_DEF)]} {
  stop "set exactly one of CLASSES_ODB and CLASSES_DEF"
}
set layout_file [expr {[info exists ::env(CLASSES_ODB)] ? $::env(CLASSES_ODB) : $::env(CLASSES_DEF)}]
set spef_file $::env(CLASSES_SPEF)
set sdc_file [expr {[info exists ::env(CLASSES_SDC)] ? $::env(CLASSES_SDC) : "constraints/${mode}_1g1.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
foreach file [list $layout_file $spef_file $sdc_file] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}

set out_dir $::env(CLASSES_DIR)
file mkdir $out_dir
set session ${corner}_$mode
set log_file $out_dir/$session.log
log_begin $log_file
set started [clock milliseconds]

# The fast corner is read for hold alone.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
array set check_name {max setup min hold}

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

# LAYOUT
if {[info exists ::env(CLASSES_ODB)]} {
  read_db $layout_file
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout_file
}

# PARASITICS AND CONSTRAINTS
proc annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "no parasitic annotation summary"
  }
  return [list $open $partial]
}

# The SPEF is read before the constraints, so that the port delays are measured from the routed
# tree, and again after them, since a load set later is timed wrongly until the SPEF is read again.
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
source $sdc_file
set_propagated_clock [all_clocks]
set unannotated [read_parasitics $spef_file $drivers]

set expected_clocks [expr {$mode eq "func" ? {core_clk lane_clk prot_clk hclk} : {scan_clk}}]
foreach clock $expected_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "no clock $clock in $sdc_file"
  }
}
set loaded [clock milliseconds]

# CLASSES
set macros_placed [get_cells -filter "ref_name =~ fakeram7_* || ref_name =~ fakeregfile_*" *]
set macro_cells {}
foreach instance $macros_placed {
  dict set macro_cells [get_full_name $instance] 1
}
if {![dict size $macro_cells]} {
  stop "no macros in $layout_file"
}

set classes {
  "core to core" "macro to core" "core to macro" "macro to macro" "lane crossing" "prot crossing"
  "lane_clk domain" "prot_clk domain" "hclk domain" "hclk crossing" "ports" "scan shift" "other"
}

proc on_macro {pin} {
  set name [get_full_name $pin]
  dict exists $::macro_cells [string range $name 0 [string last / $name]-1]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  expr {[on_macro $pin] ? "macro" : "register"}
}

proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

proc classify {launch capture start finish} {
  if {$start eq "port" || $finish eq "port"} {
    return ports
  }
  if {$start eq "macro"} {
    return [expr {$finish eq "macro" ? "macro to macro" : "macro to core"}]
  }
  if {$finish eq "macro"} {
    return "core to macro"
  }
  switch -- [lsort -unique [list $launch $capture]] {
    core_clk { return "core to core" }
    scan_clk { return "scan shift" }
    {core_clk lane_clk} { return "lane crossing" }
    {core_clk prot_clk} { return "prot crossing" }
    lane_clk { return "lane_clk domain" }
    prot_clk { return "prot_clk domain" }
    hclk { return "hclk domain" }
  }
  if {"hclk" in [list $launch $capture]} {
    return "hclk crossing"
  }
  return other
}

# all_registers returns the macros too, which have classes of their own.
proc register_pins {args} {
  lmap pin [all_registers {*}$args] { if {[on_macro $pin]} continue; set pin }
}

# Each class is searched on its own, so that an endpoint counts in every class with a path to it,
# however much worse its path of another class is. A missing -from or -to puts no bound on that side.
set queries {}
set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach launch $clock_names {
  foreach capture $clock_names {
    set from [register_pins -clock $launch -clock_pins]
    set to [register_pins -clock $capture -data_pins]
    if {[llength $from] && [llength $to]} {
      lappend queries [list [classify $launch $capture register register] -from $from -to $to]
    }
  }
}
set from_registers [register_pins -clock_pins]
set to_registers [register_pins -data_pins]
lappend queries [list "macro to core" -from $macros_placed -to $to_registers] \
    [list "core to macro" -from $from_registers -to $macros_placed] \
    [list "macro to macro" -from $macros_placed -to $macros_placed] \
    [list ports -from [all_inputs]] [list ports -to [all_outputs]]

# ENDPOINTS
# Each endpoint keeps its worst path alone, over path groups and searches. Path end objects die
# with the next search, so only names and values are kept.
proc worst_paths {found side args} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    set finish [get_property $path_end endpoint]
    set name [get_full_name $finish]
    set slack [get_property $path_end slack]
    if {[dict exists $found $name] && [dict get $found $name slack] <= $slack} {
      continue
    }
    set start [get_property $path_end startpoint]
    set launch [clock_name [get_property $path_end startpoint_clock]]
    set capture [clock_name [get_property $path_end endpoint_clock]]
    dict set found $name [dict create slack $slack start [get_full_name $start] launch $launch \
        capture $capture role [$path_end check_role] \
        class [classify $launch $capture [pin_kind $start] [pin_kind $finish]]]
  }
  return $found
}

proc format_ps {value} {
  format %.1f $value
}

proc report_text {command} {
  with_output_to_variable text { uplevel #0 $command }
  string trimright $text
}

proc pin_object {name} {
  set pin [get_pins -quiet $name]
  expr {$pin ne "" ? $pin : [get_ports $name]}
}

# Module of an endpoint: the first u_ level of its instance name, so that every port's copy of
# u_scheduler counts together.
proc module_of {name} {
  set instance [string range $name 0 [string last / $name]-1]
  foreach level [split $instance .] {
    if {[string match u_* $level]} {
      return [regsub {\[.*$} $level ""]
    }
  }
  regsub {\[.*$} [lindex [split $instance .] 0] ""
}

proc family_of {name} {
  set instance [string range $name 0 [string last / $name]-1]
  regsub {\$_.*$} [regsub -all {\[[0-9]+\]} $instance ""] ""
}

proc histogram {title counts limit} {
  set lines [list $title]
  set total [tcl::mathop::+ 0 {*}[dict values $counts]]
  foreach {key count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 [expr {2 * $limit - 1}]] {
    lappend lines [format "  %6d  %5.1f%%  %s" $count [expr {100.0 * $count / $total}] $key]
  }
  return $lines
}

# {failing, below -50 ps, TNS, worst} of a list of {slack name}, worst first.
proc tally {ranked} {
  set failing 0
  set deep 0
  set tns 0.0
  foreach member $ranked {
    set slack [lindex $member 0]
    if {$slack >= 0} {
      break
    }
    incr failing
    set tns [expr {$tns + $slack}]
    if {$slack < -50} {
      incr deep
    }
  }
  set worst [expr {[llength $ranked] ? [format_ps [lindex $ranked 0 0]] : "-"}]
  list $failing $deep $tns $worst
}

# REPORT
set lines [list "Timing classes of huasco_sw, $corner corner, $mode mode" ""]
lappend lines "layout       $layout_file" "parasitics   $spef_file ($unannotated drivers without parasitics)" \
    "constraints  $sdc_file" "clocks       $clock_names" ""
set rows {}

foreach side $sides {
  set check $check_name($side)
  set title [string toupper $check]

  # Every endpoint by its worst path, which the timer's own totals must match.
  set overall [worst_paths {} $side]
  if {![dict size $overall]} {
    stop "no $check endpoints"
  }
  foreach class [concat $classes unclassified] {
    set members($class) {}
    set found($class) {}
    set owned($class) 0
  }
  foreach query $queries {
    set class [lindex $query 0]
    set found($class) [worst_paths $found($class) $side {*}[lrange $query 1 end]]
  }
  set classified {}
  foreach class $classes {
    dict for {name end} $found($class) {
      lappend members($class) [list [dict get $end slack] $name]
      if {[dict get $end slack] < 0} {
        dict set classified $name 1
      }
    }
  }
  dict for {name end} $overall {
    if {[dict get $end slack] < 0} {
      incr owned([dict get $end class])
      if {![dict exists $classified $name]} {
        lappend members(unclassified) [list [dict get $end slack] $name]
        dict set found(unclassified) $name $end
      }
    }
  }
  set main_class [expr {$mode eq "func" ? "core to core" : "scan shift"}]
  # The crossings to and from hclk have no hold check.
  set expected [expr {$mode eq "shift" ? {"scan shift" "macro to core" "core to macro" ports}
      : $side eq "max" ? {"core to core" "macro to core" "core to macro" "lane crossing" "prot crossing"
          "lane_clk domain" "prot_clk domain" "hclk domain" "hclk crossing" ports}
      : {"core to core" "macro to core" "core to macro" "lane crossing" "prot crossing"
          "lane_clk domain" "prot_clk domain" "hclk domain" ports}}]
  foreach class $expected {
    if {![llength $members($class)]} {
      stop "no $class endpoints for $check"
    }
  }

  lappend lines $title [report_text "report_worst_slack -$side -digits 1"] [report_text "report_tns -$side -digits 1"]
  if {![regexp {tns \S+ (-?[0-9.]+)} [lindex $lines end] -> timer_tns]} {
    stop "unparsed report_tns line: [lindex $lines end]"
  }
  set ranked [lsort -real -index 0 [lmap {name end} $overall { list [dict get $end slack] $name }]]
  lassign [tally $ranked] failing deep tns worst
  lappend lines "$failing failing endpoints of [dict size $overall], $deep below -50 ps, TNS [format_ps $tns] ps, worst $worst ps"
  # The endpoints' own worst paths are summed as the timer sums its TNS.
  if {abs($tns - $timer_tns) > 1} {
    stop "$check TNS of the endpoints [format_ps $tns] ps against the timer's $timer_tns ps"
  }
  lappend lines "" "An endpoint counts in every class with a path to it. The last column counts the failing" \
      "endpoints whose worst path of all lies in the class, so that it sums to the failing endpoints above." ""

  lappend lines [format "%-16s %9s %8s %9s %10s %9s %8s" class endpoints failing "< -50 ps" "TNS ps" "worst ps" "by worst"]
  foreach class [concat $classes unclassified] {
    set members($class) [lsort -real -index 0 $members($class)]
    lassign [tally $members($class)] failing deep tns worst
    lappend lines [format "%-16s %9d %8d %9d %10s %9s %8s" $class [llength $members($class)] $failing $deep \
        [format_ps $tns] $worst [expr {$class eq "unclassified" ? $failing : $owned($class)}]]
    lappend rows [list $corner $mode $check $class $failing $deep [format_ps $tns] $worst]
  }
  lappend lines ""

  # WORST PATHS BY CLASS
  foreach class [concat $classes unclassified] {
    if {![llength $members($class)]} {
      continue
    }
    lappend lines "$title: [string toupper $class]" \
        [format "  %8s  %-14s %-9s %-9s %s" "slack ps" check launch capture "startpoint -> endpoint"]
    foreach member [lrange $members($class) 0 4] {
      set end [dict get $found($class) [lindex $member 1]]
      lappend lines [format "  %8s  %-14s %-9s %-9s %s -> %s" [format_ps [dict get $end slack]] [dict get $end role] \
          [dict get $end launch] [dict get $end capture] [dict get $end start] [lindex $member 1]]
    }
    lappend lines ""
    foreach member [lrange $members($class) 0 1] {
      set end [dict get $found($class) [lindex $member 1]]
      set from [pin_object [dict get $end start]]
      set to [pin_object [lindex $member 1]]
      lappend lines [report_text [list report_checks -path_delay $side -from $from -to $to -fields {slew cap fanout} -digits 1]] ""
    }
  }

  # CONES
  set modules {}
  set starts {}
  set ends {}
  foreach member $members($main_class) {
    if {[lindex $member 0] >= 0} {
      break
    }
    dict incr modules [module_of [lindex $member 1]]
    dict incr starts [family_of [dict get $found($main_class) [lindex $member 1] start]]
    dict incr ends [family_of [lindex $member 1]]
  }
  set label "FAILING [string toupper $main_class] ENDPOINTS"
  if {[dict size $modules]} {
    lappend lines {*}[histogram "$title: $label BY MODULE" $modules 1000] ""
    lappend lines {*}[histogram "$title: $label, TOP 10 STARTPOINT FAMILIES" $starts 10] ""
    lappend lines {*}[histogram "$title: $label, TOP 10 ENDPOINT FAMILIES" $ends 10] ""
  } else {
    lappend lines "$title: no [string tolower $label]" ""
  }
}
set timed [clock milliseconds]

# CLOCK WARNINGS
# The timer's warnings go to the log and not to the report text, so the log is read back for them.
log_end
set handle [open $log_file]
set log [read $handle]
close $handle
set warnings [lsearch -all -inline -regexp [split $log \n] {(?i)warning}]
set common [lsearch -all -inline -regexp $warnings {(?i)common period}]
lappend lines "TIMER WARNINGS" "  no common period: [llength $common] lines" "  all warnings: [llength $warnings] lines"
foreach warning [lsort -unique $warnings] {
  lappend lines "  $warning"
}
lappend lines "" [format "loaded in %.1f s, timed in %.1f s" [expr {($loaded - $started) / 1000.0}] \
    [expr {($timed - $loaded) / 1000.0}]]

set handle [open $out_dir/$session.txt.part w]
puts $handle [join $lines \n]
close $handle
file rename -force $out_dir/$session.txt.part $out_dir/$session.txt

# SUMMARY
# Each session leaves its rows beside its report, and the table is rebuilt from every session's rows.
set handle [open $out_dir/$session.rows w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle

set table {}
foreach file [glob -nocomplain $out_dir/*.rows] {
  set handle [open $file]
  foreach row [split [string trim [read $handle]] \n] {
    set row [split $row \t]
    lassign $row row_corner row_mode row_check row_class
    set key [format %d%d%d%02d [lsearch {SS FF} $row_corner] [lsearch {func shift} $row_mode] \
        [lsearch {setup hold} $row_check] [lsearch [concat $classes unclassified] $row_class]]
    lappend table [list $key $row]
  }
  close $handle
}
set row_format "%-6s %-6s %-6s %-16s %8s %9s %10s %9s"
set summary [list [format $row_format corner mode check class failing "< -50 ps" "TNS ps" "worst ps"]]
foreach entry [lsort -index 0 $table] {
  lappend summary [format $row_format {*}[lindex $entry 1]]
}
set handle [open $out_dir/summary.txt.part.$session w]
puts $handle [join $summary \n]
close $handle
file rename -force $out_dir/summary.txt.part.$session $out_dir/summary.txt
puts "timing classes: $out_dir/$session.txt"
