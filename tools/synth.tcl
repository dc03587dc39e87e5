# OPTIONS
set options [dict create parameters {} threads 4]
set options [dict merge $options [dict create {*}$argv]]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
read_liberty {*}[dict get $options libs]
set_dont_use [dict get $options dont_use]
set_thread_count [dict get $options threads]

# REGISTERS
# Registers keep their names and are never merged, so that the checks against the RTL and the scan
# chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach parameter [dict get $options parameters] {
    lappend parameters -parameter $parameter
}
read_rtl -top [dict get $options top] {*}$parameters {*}[dict get $options files]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/[dict get $options top].v
write_reference -findings $out/reference.findings $out/reference.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -fields {slew capacitance fanout} > $out/paths.rpt
report_checks -path_count 200 -format end > $out/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/design_rules.rpt
foreach clock {core_clk lane_clk prot_clk hclk} {
    report_checks -to [get_clocks $clock] -path_count 50 -format end > $out/$clock.rpt
}

# COUNTS
set total 0
set buffers 0
set ties 0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr total
    if {[get_property $cell is_buffer]} { incr buffers }
    if {[string match TIE* $master]} { incr ties }
    if {[string match DFF* $master]} { incr flops }
    if {[string match *_SL $master]} { incr slvt }
}
set counts [open $out/counts.txt w]
puts $counts "macros $macros"
puts $counts "cells $total"
puts $counts "logic_cells [expr {$total - $buffers - $ties}]"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "flops $flops"
puts $counts "slvt_cells $slvt"
puts $counts "slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]]"
foreach clock {core_clk lane_clk prot_clk hclk} {
    set report [open $out/$clock.rpt]
    set found [regexp {slack (-?[0-9.]+)} [read $report] -> slack]
    close $report
    if {!$found} {
        error "$clock.rpt holds no slack"
    }
    puts $counts "${clock}_worst_slack_ps [format %.1f $slack]"
}
close $counts
