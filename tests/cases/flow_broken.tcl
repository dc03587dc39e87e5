read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# OVERLAPPING MACRO
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {bank([01])} [$inst getName] -> index]} {
    set bank($index) $inst
  }
}
$bank(1) setPlacementStatus PLACED
$bank(1) setLocation {*}[$bank(0) getLocation]

# OPEN SUPPLY PIN
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BROKEN_DB)
