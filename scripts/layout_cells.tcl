# INPUTS
proc stop {message} {
  puts "FAIL layout cells: $message"
  exit 1
}

foreach name {CELLS_ODB CELLS_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set odb_file $::env(CELLS_ODB)
if {![file isfile $odb_file] || ![file readable $odb_file] || [file size $odb_file] == 0} {
  stop "cannot read $odb_file"
}
set out_dir $::env(CELLS_DIR)
file mkdir $out_dir

if {[catch { read_db $odb_file } message]} {
  stop "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb_file holds no block"
}

# Names are written as the sign-off's power table writes them, without the layout's escapes.
proc plain {name} {
  string map {\\ {}} $name
}

# CELLS
# Each cell with its master, the master's type, and whether it drives a net of signal type CLOCK.
set handle [open $out_dir/cells.tsv.part w]
puts $handle [join {instance master type drives_clock_net} \t]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set drives 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives 1
    }
  }
  puts $handle [join [list [plain [$inst getName]] [$master getName] [$master getType] $drives] \t]
  incr count
}
close $handle
if {!$count} {
  stop "no cells in $odb_file"
}

# NETS
# Every signal net with its signal type, its drivers and its loads, as cell/pin or PORT/name.
set handle [open $out_dir/nets.tsv.part w]
puts $handle [join {net type drivers loads} \t]
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set pin "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      lappend drivers $pin
    } elseif {[$iterm isInputSignal]} {
      lappend loads $pin
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers PORT/[$bterm getName]
    } else {
      lappend loads PORT/[$bterm getName]
    }
  }
  puts $handle [join [list [plain [$net getName]] [$net getSigType] [join $drivers " "] [join $loads " "]] \t]
  incr nets
}
close $handle
file rename -force $out_dir/cells.tsv.part $out_dir/cells.tsv
file rename -force $out_dir/nets.tsv.part $out_dir/nets.tsv
puts "layout cells: $count cells, $nets nets from $odb_file"
