# INPUTS
# One corner per session, as in the clock check.
proc stop {message} {
  puts "FAIL pick and credit path: $message"
  exit 1
}

foreach name {PICK_DEF PICK_SPEF MEASURE_CORNER FLOW_HOME} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(MEASURE_CORNER)
if {$corner ni {SS FF}} {
  stop "corner $corner, expected SS or FF"
}
set def_file $::env(PICK_DEF)
set spef_file $::env(PICK_SPEF)
set sdc_file [expr {[info exists ::env(PICK_SDC)] ? $::env(PICK_SDC) : "constraints/func.sdc"}]
set exceptions_file constraints/exceptions.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
foreach file [list $def_file $spef_file $sdc_file $exceptions_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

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
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT, CONSTRAINTS AND PARASITICS
read_def $def_file
source $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_drivers {}
foreach line [split $annotation \n] {
  set driver [string trim $line]
  if {$driver ne "" && ![string match Found* $driver]} {
    dict set unannotated_drivers $driver 1
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation summary"
}
puts "parasitics: $unannotated drivers unannotated, $partial partly annotated, such as\
  [join [lrange [dict keys $unannotated_drivers] 0 2] {, }]"

# REGISTERS
# The pick is combinational from the queue ready flags, the scheduler's state and credit flags and
# the egress context that takes it. It ends in the credits owed and the credit flag of every path.
set launch_patterns {
  g_egress*.u_scheduler.nonzero*
  g_egress*.u_scheduler.after_last*
  g_egress*.u_scheduler.current*
  g_egress*.u_scheduler.used*
  g_egress*.u_scheduler.g_path*.owed*
  g_egress*.u_egress_unit.pick_ptr*
  g_egress*.u_egress_unit.state*
  u_buffer_manager.gen_queue*.u_queue.ready*
}
set capture_patterns {
  g_egress*.u_scheduler.g_path*.owed*
  g_egress*.u_scheduler.nonzero*
}
proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    set found [get_cells -quiet $pattern]
    if {![llength $found]} {
      stop "no register matches $pattern"
    }
    puts "[format %5d [llength $found]] registers  $pattern"
    lappend cells {*}$found
  }
  return $cells
}
set launch [registers $launch_patterns]
set capture [registers $capture_patterns]

# EXCEPTIONS
# No multicycle path may exist at all, and no exception may name a cell of these registers.
set exception_text [read [open $exceptions_file]]
if {[regexp {set_multicycle_path} $exception_text]} {
  stop "$exceptions_file holds a multicycle path"
}
set exception_patterns {}
foreach {match patterns} [regexp -all -inline {get_cells\s+\{?([^\]\}]+)\}?\]} $exception_text] {
  lappend exception_patterns {*}$patterns
}
if {![llength $exception_patterns]} {
  stop "no cell pattern read from $exceptions_file"
}
set covered 0
foreach cell [concat $launch $capture] {
  set name [get_full_name $cell]
  foreach pattern $exception_patterns {
    if {[string match $pattern $name]} {
      puts "exception pattern $pattern covers $name"
      incr covered
    }
  }
}
if {$covered} {
  stop "$covered registers covered by an exception"
}
puts "exceptions: no multicycle path, [llength $exception_patterns] cell patterns ([join $exception_patterns {, }]),\
  none covers these registers"

# WORST PATHS
set period [get_property [get_clocks core_clk] period]
set from_pins [get_pins -of_objects $launch -filter "is_clock"]
set failed 0
foreach {label ends} [list credits [registers {g_egress*.u_scheduler.g_path*.owed*}] \
    "credit flags" [registers {g_egress*.u_scheduler.nonzero*}]] {
  set to_pins [get_pins -of_objects $ends -filter "lib_pin_name == D"]
  set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    stop "no timed path to the $label"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts "\nWorst $corner path to the $label"

  # The report is caught here rather than with with_output_to_variable, which runs its body outside
  # this scope and hides the error.
  sta::redirect_string_begin
  report_checks -from $from_pins -to $to_pins -path_delay max -format full_clock_expanded -digits 1
  set text [sta::redirect_string_end]
  puts $text

  # A single-cycle path captures on the core edge one period after its launch.
  set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock core_clk \(rise edge\)} $text]
  if {[llength $edges] != 4 || ![regexp -line {^\s*(-?[\d.]+)\s+slack} $text -> reported]} {
    stop "unparsed report for the $label"
  }
  # Every driver on the path must have its parasitics from the SPEF.
  set open_drivers {}
  foreach {match pin} [regexp -all -inline -line {^\s*-?[\d.]+\s+-?[\d.]+ [v^] (\S+) \(} $text] {
    if {[dict exists $unannotated_drivers $pin]} {
      lappend open_drivers $pin
    }
  }
  if {[llength $open_drivers]} {
    stop "drivers without parasitics on the path to the $label: [join $open_drivers {, }]"
  }

  set cycles [expr {([lindex $edges 3] - [lindex $edges 1]) / $period}]
  set single [expr {abs($cycles - 1.0) < 1e-6}]
  set met [expr {$slack >= 0.0}]
  if {!$single || !$met} {
    incr failed
  }
  puts [format "%s %s %s path to the %s: %s to %s, capture %.0f cycle after launch, slack %.1f ps" \
    [expr {$single && $met ? "PASS" : "FAIL"}] $corner [expr {$single ? "single-cycle" : "multicycle"}] \
    $label $start $end $cycles $slack]
}

exit [expr {$failed ? 1 : 0}]
