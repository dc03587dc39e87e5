# INPUTS
# One corner per session: with several corners loaded, the model takes the slow clock-to-output at the fast
# corner too, and the latencies of the generated clocks mix corners.
foreach name {VIEW_DEF VIEW_SPEF VIEW_CORNER VIEW_MODE FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  puts "ERROR corner $corner and mode $mode, expected SS or FF and func or shift"
  exit 1
}
# A speed grade reads its own mode files (constraints/func_1g1.sdc for VIEW_GRADE=1g1).
set grade_suffix [expr {[info exists ::env(VIEW_GRADE)] && $::env(VIEW_GRADE) ne "" ? "_$::env(VIEW_GRADE)" : ""}]
set sdc_file constraints/$mode$grade_suffix.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64}
foreach file [list $::env(VIEW_DEF) $::env(VIEW_SPEF) $sdc_file] {
  if {![file readable $file]} {
    puts "ERROR cannot read $file"
    exit 1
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
# The macros have a typical view only, which stands in at both corners.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT, PARASITICS AND CONSTRAINTS
read_def $::env(VIEW_DEF)

# write_timing_model counts an input's driving cell into every arc, so the mode's constraints are read
# with set_driving_cell turned off. The tree is not declared built, so the port delays keep to their
# clocks without reference pins, which the model replaces anyway.
rename set_driving_cell ""
proc set_driving_cell {args} {}
source $sdc_file
set_propagated_clock [all_clocks]

# The SPEF is read after the loads, since a load set later is timed wrongly until the SPEF is read again.
read_spef $::env(VIEW_SPEF)

with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  puts "ERROR partly annotated nets in $::env(VIEW_SPEF)"
  exit 1
}

