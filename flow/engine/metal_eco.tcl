source [file join [file dirname [info script]] setup.tcl]

# a metal-only change inside the tile keeps the tile's abstract, so the spine's cells, wires and the tile's
# placement are taken over as they stand, and only the tile's timing views and layout are new
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# instances of the base
set places {}
foreach inst [$block getInsts] {
  lappend places [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# timing with the changed tile
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
read_modes
set_propagated_clock [all_clocks]

set out [open $stage_dir/metal_eco.rpt w]
puts $out [format "instances            %d" [llength $places]]
puts $out [format "setup                %.1f ps" [worst max]]
puts $out [format "hold                 %.1f ps" [worst min]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $stage_dir/metal_eco_setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 1 > $stage_dir/metal_eco_hold.rpt

# the stage fails if any instance has moved, changed master or gone
set after {}
foreach inst [$block getInsts] {
  lappend after [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$after ne $places} {
  puts $out "instances changed"
  close $out
  error "metal_eco: the engine's instances changed"
}
puts $out "instances unchanged"
close $out

write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v
