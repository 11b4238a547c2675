source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports
file delete -force $reports/eco_drc.rpt
set_routing_layers -signal M2-M6 -clock M5-M6

# violations on extracted wires
# limits are read with the scan controls free, because their constant value hides the slew of their trees
proc count_violations {} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  read_constraints
  set limit_count [regexp -all -line {VIOLATED} $limits]
  return [list $setup $hold $limit_count]
}

load_extracted_parasitics $::env(STAGE_DIR)/6_route.spef
report_scene_slack $reports/eco_slack_before.rpt
lassign [count_violations] setup_before hold_before limits_before
puts [format "eco start: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_before $hold_before $limits_before]

# hold is kept 5 ps in hand inside the tile for flat timing
set setup_margin 0
set hold_margin 5
set rounds 0
if {$setup_before < $setup_margin || $hold_before < $hold_margin || $limits_before > 0} {
  incr rounds

  # repair
  # fillers make way, and every changed net is routed again incrementally
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$repair_design_options
  read_constraints
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental

  # fill goes back before the route, as in the routing stage
  set fill_cells {}
  foreach flavor {L R SL} {
    foreach size {x10 x6 x4 x2 x1} {
      lappend fill_cells DECAP${size}_ASAP7_75t_$flavor
    }
    lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
  set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
  puts "antenna violations after the eco route: $antennas"
}

# final database
# written before the closing extraction
save_stage 7_eco
save_stage final
check_supplies {VDD VSS}

load_extracted_parasitics $::env(STAGE_DIR)/final.spef
report_scene_slack $reports/eco_slack_after.rpt
lassign [count_violations] setup_after hold_after limits_after
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
read_constraints
report_port_offsets $reports/eco_port_offsets.rpt {clk_core clk_ring} {rst_n ring_rst_n}

set channel [open $reports/eco_summary.rpt w]
puts $channel [format "%-8s %10s %10s %8s" "" "setup ps" "hold ps" "limits"]
puts $channel [format "%-8s %10.1f %10.1f %8d" before $setup_before $hold_before $limits_before]
puts $channel [format "%-8s %10.1f %10.1f %8d" after $setup_after $hold_after $limits_after]
puts $channel "repair rounds $rounds"
puts $channel "router violations [count_markers $reports/eco_drc.rpt]"
puts $channel [format "utilization %.1f %%" [design_utilization]]
close $channel
