source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORT_DIR)
file mkdir $reports

# clock tree
# LVT buffers throughout, with the wires estimated on M5 as set up
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 5_cts
check_supplies {VDD VSS}

# clock reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_worst_slack -max -digits 1 > $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_tns -digits 1 >> $reports/cts_slack.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 5 -digits 1 > $reports/cts_paths.rpt
