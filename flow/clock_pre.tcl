set block [ord::get_db_block]

# CLOCK WIRES
# The platform's clock wire estimate is for a lower layer than the tree uses.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well before the
# registers around them. Their clock pins come off the tree here and join the register
# tree once it is built.
# A macro clock pin behind a clock gate stays on the gate, and the gate's clock pins come off
# the tree in its place.
set ::macro_clock_pins {}
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set gate NULL
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match *_gate.u_gate [[$driver getInst] getName]]} {
          set gate [$driver getInst]
        }
      }
      if {$gate eq "NULL"} {
        lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        $iterm disconnect
        continue
      }
      set latch [$block findInst [regsub {u_gate$} [$gate getName] enable_latch]]
      if {$latch eq "NULL"} {
        error "Clock tree: clock gate [$gate getName] has no enable latch"
      }
      lappend ::macro_clock_gates [list [$inst getName] [[$iterm getMTerm] getName] [$gate getName] [$latch getName]]
      foreach {cell clock_pin} [list $gate A $latch CLK] {
        set held [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        [$cell findITerm $clock_pin] disconnect
        $cell setDoNotTouch $held
      }
    }
  }
}
set macro_clocks [expr {[llength $::macro_clock_pins] + [llength $::macro_clock_gates]}]
if {$macro_clocks != 13} {
  error "Clock tree: $macro_clocks macro clock pins found, 13 expected"
}
if {[llength $::macro_clock_gates] == 0} {
  puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off the tree"
} else {
  puts "Clock tree: [llength $::macro_clock_pins] macro clock pins and the clock gates of\
      [llength $::macro_clock_gates] more taken off the tree"
}

# TREE ROOTS
# The trees are built on the named outputs of the clock muxes. The divider and its reload
# register stay on the core mux output, ahead of a root buffer that starts the core tree,
# so the divided trees start early. They take the fastest flop, held against repair. The
# strobe register, which samples the sync_strobe pin, stays on the core tree with the
# other port registers.
foreach {mux name} {core core_clock lane lane_clock prot prot_clock ahb ahb_clock} {
  set net [[[$block findInst u_clock_unit.u_${mux}_mux.u_mux] findITerm Y] getNet]
  if {[$block findNet $name] ne "NULL"} {
    error "Clock tree: a net named $name exists already"
  }
  $net rename $name
}

set root [$block findNet core_clock]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] clock_core_root]
lassign [[$block findInst u_clock_unit.u_core_mux.u_mux] getLocation] root_x root_y
$root_buffer setLocation $root_x $root_y
$root_buffer setPlacementStatus PLACED
set tree [odb::dbNet_create $block core_tree_clock]
$tree setSigType CLOCK
set fast_flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
set dividers 0
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^u_clock_unit\.divider(\\?\[|_reload)} [$inst getName]]} {
    $inst swapMaster $fast_flop
    $inst setDoNotTouch 1
    incr dividers
  } else {
    $iterm disconnect
    $iterm connect $tree
  }
}
[$root_buffer findITerm A] connect $root
[$root_buffer findITerm Y] connect $tree
$root_buffer setDoNotTouch 1
global_connect
if {$dividers != 3} {
  error "Clock tree: $dividers divider registers found, 3 expected"
}
puts "Clock tree: $dividers divider registers on core_clock, the core tree on core_tree_clock"

# DIVIDED CLOCK SOURCES
# Placement repair may put a slew buffer between the divider flop and the divided clock
# buffers, which the flop shares with the divider's own logic. The lane clock buffer and
# the inverter ahead of the prot clock buffer go back onto the flop's output, so the
# repair buffer serves only the logic.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set prot_clock_buffer [$block findInst u_clock_unit.u_prot_buffer.u_buffer]
set clock_inputs [list [$block findInst u_clock_unit.u_lane_buffer.u_buffer] \
    [net_driver [[$prot_clock_buffer findITerm A] getNet]]]
foreach inst $clock_inputs {
  set iterm [$inst findITerm A]
  set net [$iterm getNet]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {$driver eq "NULL" || ![string match {u_clock_unit.divider*} [$driver getName]]} {
    error "Clock tree: [$inst getName] is not fed from a divider register through buffers"
  }
  if {$net ne [$iterm getNet]} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    puts "Clock tree: [$inst getName] moved onto [$net getName], the output of [$driver getName]"
  }
}

# PROT CLOCK SOURCE
# The divider flop has only an inverted output, so the prot clock passes a minimum RVT
# inverter, which also drives the counter logic. It is sized up and held, because its slow
# edge made the prot registers the latest at the core crossings.
set prot_buffer [$block findInst u_clock_unit.u_prot_buffer.u_buffer]
set prot_source NULL
foreach iterm [[[$prot_buffer findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set prot_source [$iterm getInst]
  }
}
if {$prot_source eq "NULL" || ![string match INV* [[$prot_source getMaster] getName]]} {
  error "Clock tree: the prot clock buffer is not driven by an inverter"
}
$prot_source swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
$prot_source setDoNotTouch 1
puts "Clock tree: [$prot_source getName] ahead of the prot clock buffer sized to INVx4_ASAP7_75t_SL"
