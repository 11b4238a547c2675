source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

# layers
# clock wires keep to M5 and M6, as their estimate assumed
set_routing_layers -signal M2-M6 -clock M5-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
# overflow stops the run here, before detailed routing
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints

# repair on global routes
# the same margins as after the tree, so hold keeps its 10 ps for the wires to come
set setup_margin 10
set hold_margin 10
global_route -start_incremental
# scan controls are free while limits are repaired, because their constant value hides the slew of their trees
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design {*}$repair_design_options
read_constraints
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scene_slack $reports/global_route_slack.rpt

# antennas on the global routes
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
puts "antenna violations after global route: $antennas"

# fill
# decap and filler cells go in ahead of detailed routing, so the router keeps its wires clear of their M1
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

# detailed route
# signals and clocks on M2 to M6, with pin access down to M1
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# antennas on the routed wires
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after detailed route: $antennas"

# the database and the def are written before any extraction, which drops the router's patches
save_stage 6_route
check_supplies {VDD VSS}

# timing on extracted wires
load_extracted_parasitics $::env(STAGE_DIR)/6_route.spef
report_scene_slack $reports/route_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_skew -digits 1 > $reports/route_skew.rpt
report_port_offsets $reports/route_port_offsets.rpt {clk_core clk_ring} {rst_n ring_rst_n}

# summary
# congested gcells are those over the adjusted capacity, which still have free tracks
set channel [open $reports/route_summary.rpt w]
puts $channel "congested gcells     [count_markers $reports/congestion.rpt]"
puts $channel "router violations    [count_markers $reports/route_drc.rpt]"
puts $channel "antenna violations   $antennas"
puts $channel [format "utilization          %.1f %%" [design_utilization]]
close $channel
