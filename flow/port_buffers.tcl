set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# INPUT PORT BUFFERS
# Every input port drives one buffer and nothing else. The port buffers of the flow do
# not cover clock ports, and repair can take the buffer of a port away again, such as on
# a scan input after the chains are stitched. New buffers sit at their port and are held.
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
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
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
# Every output port hangs on a buffer of its own, which drives nothing else. A scan chain
# can end right at its port.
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
      && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_out"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  incr added
  puts "Port buffers: [$bterm getName] gets $name"
}

global_connect
puts "Port buffers: $added buffers added"
