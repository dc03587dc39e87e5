set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc snap {value grid origin} {
  return [expr {$origin + int(ceil(double($value - $origin) / $grid)) * $grid}]
}

# NETLIST AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The die and core are fixed figures of the settings. The core must hold whole rows
# and sites, and the netlist must still fit it at a sane starting utilization.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

lassign [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set core_cx [expr {($core_lx + $core_ux) / 2}]
set core_cy [expr {($core_ly + $core_uy) / 2}]
if {$core_width % $site_width != 0 || $core_height % $row_height != 0} {
  error "Floorplan: the core $::env(CORE_AREA) does not hold whole sites and rows"
}
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]

set core_area [expr {double($core_width) * $core_height / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts "Floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
puts "Floorplan: core [um $core_width] x [um $core_height] um ($rows rows of $sites sites),\
  [format %.1f $core_area] um2"
puts "Floorplan: utilization [format %.2f $utilization]%,\
  aspect [format %.3f [expr {double($core_width) / $core_height}]]"
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
if {$utilization > $::env(FLOORPLAN_MAX_UTILIZATION)} {
  error "Floorplan: the netlist needs [format %.2f $utilization]% of the fixed core, above\
    $::env(FLOORPLAN_MAX_UTILIZATION)%, so it no longer fits the frozen outline"
}

# MACROS BY ROLE
set banks [dict create]
set tables {}
set regfiles [dict create]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256" && [regexp {bank([0-3])} $name -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_256x32"} {
    lappend tables $inst
  } elseif {$master eq "fakeregfile_128x64" \
      && [regexp {(link_low|link_high|head_desc|tail_desc)} $name -> role]} {
    dict set regfiles $role $inst
  } else {
    error "Floorplan: macro $name ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 4 || [llength $tables] != 1 || [dict size $regfiles] != 4} {
  error "Floorplan: expected 4 pool banks, 1 HopID table and 4 register files,\
    found [dict size $banks], [llength $tables] and [dict size $regfiles]"
}

# MACRO GRID
# Macros sit on whole sites in x. In y they sit on a common multiple of the row
# height and the M4 pitch (2.16 um), which keeps their M4 pins on track.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set y_grid $row_height
while {$y_grid % $m4_pitch != 0} {
  incr y_grid $row_height
}
if {$core_ly % $y_grid != 0} {
  error "Floorplan: the core must start on a multiple of [um $y_grid] um"
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set gap [expr {2 * $halo}]
set pool_channel [snap [expr {round($::env(POOL_CHANNEL) * $dbu)}] $site_width 0]
set regfile_channel [snap [expr {round($::env(REGFILE_CHANNEL) * $dbu)}] $site_width 0]

set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
set table [lindex $tables 0]
set table_width [[$table getMaster] getWidth]
set table_height [[$table getMaster] getHeight]
set regfile_master [[dict get $regfiles link_low] getMaster]
set regfile_width [$regfile_master getWidth]

# POOL ROW
# HopID table (pins west), then bank0 MY | channel 0 | bank1 R0, bank2 MY | channel 1 | bank3 R0.
# Backs that carry no pins stand a double halo apart.
set pool_length [expr {$table_width + $gap + 4 * $bank_width + 2 * $pool_channel + $gap}]
if {$pool_length + 2 * $halo > $core_width} {
  error "Floorplan: the pool row ([um $pool_length] um) does not fit the core width ([um $core_width] um)"
}
set bank_y [snap [expr {$core_cy - $bank_height / 2}] $y_grid 0]
set x [snap [expr {$core_cx - $pool_length / 2}] $site_width $core_lx]
set placements [list [list $table $x [snap [expr {$core_cy - $table_height / 2}] $y_grid 0] R0]]
set x [snap [expr {$x + $table_width + $gap}] $site_width $core_lx]
foreach index {0 1 2 3} orient {MY R0 MY R0} space [list $pool_channel $gap $pool_channel 0] {
  lappend placements [list [dict get $banks $index] $x $bank_y $orient]
  set x [snap [expr {$x + $bank_width + $space}] $site_width $core_lx]
}

# REGISTER FILE ROW
# Centred under the four banks on the bottom core edge, in facing pairs like the banks.
set pool_cx [expr {([lindex $placements 1 1] + [lindex $placements 4 1] + $bank_width) / 2}]
set regfile_length [expr {4 * $regfile_width + 2 * $regfile_channel + $gap}]
set x [snap [expr {$pool_cx - $regfile_length / 2}] $site_width $core_lx]
foreach role {link_low link_high head_desc tail_desc} orient {MY R0 MY R0} \
    space [list $regfile_channel $gap $regfile_channel 0] {
  lappend placements [list [dict get $regfiles $role] $x $core_ly $orient]
  set x [snap [expr {$x + $regfile_width + $space}] $site_width $core_lx]
}

foreach placement $placements {
  lassign $placement inst x y orient
  place_inst -name [$inst getName] -location [list [um $x] [um $y]] -orientation $orient -status FIXED
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts "Floorplan: [$inst getName] [[$inst getMaster] getName] at [um $x] [um $y] $orient"
}

# MACRO CHECKS
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    error "Floorplan: [$inst getName] lies outside the core"
  }
  if {($lx - $core_lx) % $site_width != 0 || $ly % $y_grid != 0} {
    error "Floorplan: [$inst getName] is off the placement grid"
  }
  foreach other $boxes {
    lassign $other name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      error "Floorplan: [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] $lx $ly $ux $uy]
}
