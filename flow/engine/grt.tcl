source [file join [file dirname [info script]] setup.tcl]

set prefix $::env(STAGE_DIR)/6_grt

# global route
# the router stops with an error while any overflow is left, so detailed routing only ever starts from a clean route
global_route -congestion_report_file $prefix.congestion.rpt

# repair on routed wires
# the routes of the cells that repair touches are redone at the end of the session
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
check_antennas -report_file $prefix.antenna.rpt

global_connect
check_supplies {VDD VSS}
save_stage 6_grt

# reports
estimate_parasitics -global_routing
report_worst_slack -max > $prefix.timing.rpt
report_tns >> $prefix.timing.rpt
report_worst_slack -min >> $prefix.timing.rpt
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scene $scene -group_path_count 5 > $prefix.timing_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 >> $prefix.timing_$scene.rpt
}
report_clock_latency -digits 1 > $prefix.latency.rpt
