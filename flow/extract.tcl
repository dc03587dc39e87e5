source [file join [file dirname [info script]] read_final.tcl]

# VIA RESISTANCE
# Neither the LEF nor the extraction rules give the cuts a resistance, so they take the
# flow's own figures (kohm a cut in the platform's RC script).
set rc_script [open $::env(VIEWS_RC_SCRIPT)]
set cuts 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc_script
if {$cuts == 0} {
  error "Extraction: no via resistance in $::env(VIEWS_RC_SCRIPT)"
}

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
