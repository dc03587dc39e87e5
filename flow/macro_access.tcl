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

# VIAS AT THE PIN EDGE
# Between the pin edge and a macro's M4 obstruction lies a strip in which only the
# macro's M4 supply rails are drawn (the register files have one, 0.1 um wide). An M5 track in that strip lets the router reach
# a pin through a V4 via whose M4 wire runs onto the supply rail in line with the pin
# (grade run R21a: a short with VSS at a register file's wdata_in[51]). V4 is blocked
# over that strip, so the pins are reached from the side or from M3.
set v4 [[ord::get_db_tech] findLayer V4]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set obstruction_low ""
  set obstruction_high ""
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne "M4"} {
      continue
    }
    if {$obstruction_low eq "" || [$box xMin] < $obstruction_low} {
      set obstruction_low [$box xMin]
    }
    if {$obstruction_high eq "" || [$box xMax] > $obstruction_high} {
      set obstruction_high [$box xMax]
    }
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      break
    }
  }
  set pin_center [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  set pins_west [expr {$pin_center < ([$outline xMin] + [$outline xMax]) / 2}]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  if {$pins_west != $mirrored} {
    set strip $obstruction_low
  } else {
    set strip [expr {[$master getWidth] - $obstruction_high}]
  }
  if {$strip <= 0} {
    continue
  }
  if {$pins_west} {
    set x1 [$outline xMin]
    set x2 [expr {[$outline xMin] + $strip}]
  } else {
    set x1 [expr {[$outline xMax] - $strip}]
    set x2 [$outline xMax]
  }
  odb::dbObstruction_create $block $v4 $x1 [$outline yMin] $x2 [$outline yMax]
  puts "Macro access: V4 blocked over [expr {$strip / 1000.0}] um at the pin edge of [$inst getName]"
}
