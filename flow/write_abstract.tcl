source [file join [file dirname [info script]] read_final.tcl]

# The obstructions are widened to the whole die afterwards, outside the tool.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
