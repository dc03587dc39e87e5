set block [ord::get_db_block]

# EXTRACTION
# Both corners read the wires' own parasitics, one SPEF for each corner, so the fast
# corner's hold is not judged on the slow corner's load.
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc worst_slacks {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

lassign [worst_slacks] setup hold
puts [format "Timing ECO: worst setup %.1f ps, worst hold %.1f ps on the routed wires" $setup $hold]
if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN)} {
  puts "Timing ECO: nothing to repair"
  return
}

# REPAIR
# Cells that exist now stay where they are, so only new and resized cells move in
# legalisation.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
    $inst setPlacementStatus LOCKED
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Nets of new or resized cells lose their wires and are routed again, on the global
# route of the rest.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
puts "Timing ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added,\
  [dict size $nets] nets to route again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
lassign [worst_slacks] setup hold
puts [format "Timing ECO: worst setup %.1f ps, worst hold %.1f ps after repair" $setup $hold]
