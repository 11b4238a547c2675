source [file join [file dirname [info script]] setup.tcl]

set reports $::env(REPORT_DIR)
file mkdir $reports
estimate_parasitics -placement

# timing
report_wns -digits 1 > $reports/wns.rpt
report_tns -digits 1 >> $reports/wns.rpt
report_worst_slack -max -digits 1 >> $reports/wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end -digits 1 > $reports/worst_endpoints.rpt
report_checks -path_delay max -path_group clk_core -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt

# named paths
source [file join $flow_dir .. scripts path_classes.tcl]
report_path_classes $reports $::env(NAMED_PATHS)
