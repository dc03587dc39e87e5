set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# A port buffer counts only if it is a buffer, the port's net holds nothing else, and it
# stands within this distance of the pin. Placement moves the flow's own port buffers far
# inland (118 um at a credit input), and the hand-off Liberty cannot model the wire that
# is then left between the buffer and the pin.
set ::port_buffer_reach 10.0

proc port_buffer_near {bterm iterm} {
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    return 0
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$inst getLocation] x y
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] * $::port_buffer_reach}]
  expr {abs($x - $pin_x) + abs($y - $pin_y) <= $reach}
}

# INPUT PORT BUFFERS
# Every input port drives one buffer at its pin and nothing else. The flow's port buffers
# do not cover clock ports, and repair can take the buffer of a port away again, such as
# on a scan input after the chains are stitched. New buffers sit at their port and are
# held.
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [port_buffer_near $bterm [lindex $loads 0]]} {
    continue
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $output
    $load setDoNotTouch $held
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  incr added
  puts "Port buffers: [$bterm getName] gets $name"
}

# OUTPUT PORT BUFFERS
# Every output port hangs on a buffer of its own at its pin, which drives nothing else. A
# scan chain can end right at its port. The port keeps its net, and the logic moves to a
# new one, since a netlist reader joins a net that bears a port's name to that port.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1
      && [port_buffer_near $bterm [lindex $iterms 0]]} {
    continue
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $block "${name}_in"]
  $input setSigType [$net getSigType]
  foreach iterm $iterms {
    set cell [$iterm getInst]
    set held [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $cell setDoNotTouch $held
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setDoNotTouch 1
  incr added
  puts "Port buffers: [$bterm getName] gets $name"
}

global_connect
puts "Port buffers: $added buffers added"
