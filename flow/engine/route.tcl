source [file join [file dirname [info script]] setup.tcl]

set prefix $::env(STAGE_DIR)/7_route

# detailed route
# signals stay on M2 to M7, and M8 and M9 carry only the supply mesh
detailed_route -output_drc $prefix.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fill
# every flavour's filler and decap cells, so each gap finds one of its neighbours' implant
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# the database is saved ahead of extraction, which drops the router's patches
save_stage 7_route

# reports
detailed_route -check_only -output_drc $prefix.check.rpt
extract_parasitics -for_timing -ext_model_file $::env(EXTRACTION_RULES)
report_worst_slack -max > $prefix.timing.rpt
report_tns >> $prefix.timing.rpt
report_worst_slack -min >> $prefix.timing.rpt
foreach scene {ss ff shift_ss shift_ff} {
  report_checks -path_delay max -scene $scene -group_path_count 5 > $prefix.timing_$scene.rpt
  report_checks -path_delay min -scene $scene -group_path_count 5 >> $prefix.timing_$scene.rpt
}
report_clock_latency -digits 1 > $prefix.latency.rpt
