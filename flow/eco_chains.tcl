read_db $::env(CHAIN_DB)
set block [ord::get_db_block]

# CHAIN TRACE
# Each chain is followed from its scan input through the SI pins and lockup latches, across any
# buffers and inverters that repair put on the shift path, to its scan output.
proc next_stage {net} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc reaches {net port} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set report [open $::env(CHAIN_REPORT) w]
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set lockups 0
  set first ""
  set last ""
  while {1} {
    set stage [next_stage $net]
    if {[llength $stage] == 0} {
      break
    }
    lassign $stage kind inst
    if {$kind eq "flop"} {
      incr flops
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      incr lockups
      set net [[$inst findITerm Q] getNet]
    }
    if {$flops > 100000} {
      error "Chain trace: chain $index does not end"
    }
  }
  if {![reaches $net [$block findBTerm "scan_out\[$index\]"]]} {
    error "Chain trace: chain $index ends at [$net getName], not at scan_out\[$index\]"
  }
  puts $report "chain $index flops $flops lockups $lockups first $first last $last"
}
close $report
