set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "Scan swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# FLOP SWAP
# SDFH is DFFHQN with a scan mux in front, so D, CLK and QN keep their nets and SE
# goes to scan_en. Until the chains are stitched by location, SI takes the flop's own
# QN, so that no input floats and the netlist can be proved against the RTL.
set swapped [dict create]
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
    set scan_master [$db findMaster SDFH$drive]
    if {$scan_master eq "NULL"} {
      error "Scan swap: no SDFH$drive for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $scan_en
    if {[dict get $nets QN] ne "NULL"} {
      [$scan_inst findITerm SI] connect [dict get $nets QN]
    }
    dict incr swapped "$master_name -> SDFH$drive"
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

dict for {swap count} $swapped {
  puts "Scan swap: $count x $swap"
}
if {[llength $refused] > 0} {
  error "Scan swap: [llength $refused] flops have no scan twin, such as [lrange $refused 0 4]"
}

# Exceptions that named a swapped flop or its pins went with it, so the stage's SDC is
# read again to bind them to the scan flops of the same name.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# CLOCK GATES AND MUXES
# Repair may resize or rebuild cells that synthesis kept by hand, so the kit clock gates, the
# buffers that carry the generated clocks and the cells of the clock muxes and gates are held.
set held 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] \
      || [regexp {_(mux\.u_mux|mux\.u_select_inverter|buffer\.u_buffer|gate\.u_gate|gate\.enable_latch)$} \
          [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Scan swap: $held clock gates, clock buffers and clock mux gates held"
