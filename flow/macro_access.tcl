set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSpacing]

# MACRO PIN ACCESS
# The macro pins are narrow M4 shapes on one edge. Where an M5 track crosses such a pin
# column, the router reaches the pins through V4 vias whose M4 enclosure runs into the
# macro's own supply shapes (run R1: 316 spacing markers along one register file). Each
# macro therefore moves by up to three sites until an M3 track and no M5 track cross
# its pin column.
proc crosses_track {grid low high} {
  lassign [$grid getGridPatternX 0] origin count step
  set first [expr {$origin + int(ceil(double($low - $origin) / $step)) * $step}]
  return [expr {$first <= $high}]
}

set m3 [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$low eq "" || [$box xMin] < $low} {
      set low [$box xMin]
    }
    if {$high eq "" || [$box xMax] > $high} {
      set high [$box xMax]
    }
  }
  set moved ""
  foreach sites {0 -1 1 -2 2 -3 3} {
    set shift [expr {$sites * $site_width}]
    if {[crosses_track $m3 [expr {$low + $shift}] [expr {$high + $shift}]] \
        && ![crosses_track $m5 [expr {$low + $shift}] [expr {$high + $shift}]]} {
      set moved $sites
      break
    }
  }
  if {$moved eq ""} {
    error "Macro access: no place within three sites gives [$inst getName] clean pin access"
  }
  if {$moved != 0} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $moved * $site_width}] $y
    $inst setPlacementStatus FIRM
  }
  puts "Macro access: [$inst getName] moved by $moved sites"
}
