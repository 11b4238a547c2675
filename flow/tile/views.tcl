source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEW_DIR)
file mkdir $views
if {[info exists ::env(EXTRACTION_RULES)]} {
  load_extracted_parasitics $views/tile_$::env(CORNER).spef
} elseif {[llength [[ord::get_db_block] getRows]] && [info exists ::env(PLACED)]} {
  estimate_parasitics -placement
}

# one corner a session, so the model carries only this corner's clock to output
write_timing_model -library_name tile_$::env(CORNER) -cell_name tile $views/tile_$::env(CORNER).lib
if {[info exists ::env(WRITE_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $views/tile.lef
}
