set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16

# CLOCK DOMAINS
# Each scan flop belongs to the tree of the clock mux that drives its clock pin. The
# flops are found by master, and the mux output is found through any buffer or inverter.
set mux_domains {
  u_clock_unit.u_core_mux.u_mux core
  u_clock_unit.u_lane_mux.u_mux lane
  u_clock_unit.u_prot_mux.u_mux prot
  u_clock_unit.u_ahb_mux.u_mux  ahb
}

source [file join [file dirname [info script]] clock_source.tcl]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "Scan stitch: no scan flops"
}

# The divider and its reload register move to an early branch of the core tree when the
# tree is built, so they form a domain of their own here.
set domain_of [dict create]
foreach inst $flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $mux_domains $source]} {
    error "Scan stitch: [$inst getName] is clocked from '$source', not from a clock mux"
  }
  set domain [dict get $mux_domains $source]
  if {[regexp {^u_clock_unit\.divider(\\?\[|_reload)} [$inst getName]]} {
    set domain divider
  }
  dict set domain_of [$inst getName] $domain
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed in its chain by its own second stage, so the
# first stage feeds nothing but the second, and no chain ends on it.
set second_of [dict create]
set seconds [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.first_stage(\$.*)?$} $name -> prefix]} {
    set second [$block findInst "$prefix.q\$_DFF_P_"]
    if {$second eq "NULL"} {
      error "Scan stitch: no second stage for $name"
    }
    dict set second_of $name $second
    dict set seconds [$second getName] 1
  }
}

# ORDER BY LOCATION
# The AHB and port domains come first, so that no chain ends on an hclk register, since
# functional mode times the scan outputs on core_clk. Each domain is walked in bands of
# 10 um, alternating direction from band to band. The core walks in rows and the port
# domains, which sit along the west and east edges, in columns. A synchronizer pair
# moves as one unit.
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set units {ahb {} prot {} lane {} divider {} core {}}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $seconds $name]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  lassign [$inst getLocation] x y
  set domain [dict get $domain_of $name]
  if {$domain eq "core"} {
    set major [expr {$y / $band}]
    set minor [expr {$major % 2 ? -$x : $x}]
  } else {
    set major [expr {$x / $band}]
    set minor [expr {$major % 2 ? -$y : $y}]
  }
  dict lappend units $domain [list $major $minor $members]
}

# Tcl sorts are stable, so sorting by minor and then by major keeps the minor order in each band.
set ordered {}
foreach domain {ahb prot lane divider core} {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $units $domain]]]
  foreach unit $sorted {
    lappend ordered [lindex $unit 2]
  }
}

# CHAINS
# The ordered units are cut into chains of nearly equal length, never inside a unit.
set total [llength $flops]
set chains {}
set chain {}
set done 0
foreach members $ordered {
  set target [expr {($total * ([llength $chains] + 1) + $chain_count - 1) / $chain_count}]
  if {[llength $chain] > 0 && $done + [llength $members] > $target \
      && [llength $chains] < $chain_count - 1} {
    lappend chains $chain
    set chain {}
  }
  lappend chain {*}$members
  incr done [llength $members]
}
lappend chains $chain
if {[llength $chains] != $chain_count} {
  error "Scan stitch: [llength $chains] chains instead of $chain_count"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# LOCKUP LATCHES
# Where a chain passes from one clock tree to another, a latch open while the launching
# clock is low holds the last bit for half a period, so the capturing tree may lag.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "Scan stitch: no lockup latch cell"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set latches 0
for {set index 0} {$index < $chain_count} {incr index} {
  set chain [lindex $chains $index]

  # Chain input
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "Scan stitch: no net on scan_in\[$index\]"
  }
  set previous_net [$scan_in getNet]
  set previous ""
  set chain_latches 0

  foreach inst $chain {
    set domain [dict get $domain_of [$inst getName]]
    if {$previous ne "" && [dict get $domain_of [$previous getName]] ne $domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${index}_$chain_latches"]
      lassign [$inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${index}_${chain_latches}_q"]
      [$latch findITerm Q] connect $previous_net
      incr chain_latches
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous $inst
    set previous_net [output_net $inst]
  }

  # Chain output
  # The RTL ties each scan output low until the chain is stitched, so the tie goes.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "Scan stitch: scan_out\[$index\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }
  $scan_out disconnect
  odb::dbNet_destroy $out_net
  $scan_out connect $previous_net

  set last_name [$previous getName]
  if {[dict exists $second_of $last_name]} {
    error "Scan stitch: chain $index ends on the first stage $last_name"
  }
  puts $report "chain $index flops [llength $chain] lockups $chain_latches first [[lindex $chain 0] getName] last $last_name"
  incr latches $chain_latches
}
close $report
global_connect

puts "Scan stitch: $total flops in $chain_count chains, $latches lockup latches, [dict size $second_of] synchronizers kept in order"
