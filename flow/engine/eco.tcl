source [file join [file dirname [info script]] setup.tcl]

set prefix $::env(STAGE_DIR)/8_eco
set stage_dir $::env(STAGE_DIR)

proc worst {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  regexp {([-0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

# extracted wires
# the extraction reaches the timer only through a parasitics file, and the port budgets follow the new arrivals
proc load_routed_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $spef
  read_spef $spef
  read_modes
  set_propagated_clock [all_clocks]
}

# violations on extracted wires
source [file join [file dirname [info script]] stream_hold.tcl]
load_routed_parasitics $prefix.before.spef
set setup_before [worst max]
set hold_before [other_hold_slack]
set stream_before [stream_hold_slack]
set out [open $prefix.rpt w]
puts $out [format "routed: setup %.1f ps, hold %.1f ps, stream inputs hold %.1f ps" $setup_before $hold_before $stream_before]

# sign-off extracts afresh and read an input port path 13 ps below this extraction, so a round starts below that margin
set margin 15.0
# the stream inputs keep the margin of their padding after the tree, which the routed wires take back in part
set stream_hold_margin 10.0
set generic [expr {$setup_before < $margin || $hold_before < $margin}]
set stream [expr {$stream_before < $stream_hold_margin}]
if {!$generic && !$stream} {
  # nothing to mend, so the routed database goes on unchanged and keeps its patches
  puts $out "no slack under $margin ps, nor under $stream_hold_margin ps at the stream inputs, the routed database is final"
  close $out
  foreach kind {odb def v} {
    file copy -force $stage_dir/7_route.$kind $stage_dir/final.$kind
  }
  exit
}

# repair round
# fill comes out so the new cells find room, and only the touched nets are routed again
remove_fillers
global_route -start_incremental
if {$stream} {
  release_stream_cones
  pad_stream_inputs $stream_hold_margin detailed_placement $prefix.stream_hold.rpt
  hold_stream_cones
}
if {$generic} {
  repair_timing -setup -setup_margin [expr {2 * $margin}]
  repair_timing -hold -hold_margin [expr {2 * $margin}]
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $prefix.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# the database is saved ahead of extraction, which drops the router's patches
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_verilog $stage_dir/final.v

load_routed_parasitics $prefix.after.spef
puts $out [format "after the round: setup %.1f ps, hold %.1f ps, stream inputs hold %.1f ps" [worst max] [other_hold_slack] [stream_hold_slack]]
close $out
