source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/clock.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports
estimate_parasitics -placement

# sram clock gates
set detached [detach_gate_clocks [sram_clock_gates clk] CLK]

# clock tree
# LVT buffers only, and no inverters, so every leaf traces back to its port through buffers
# the sizes from x6f up keep the core clock to about 270 ps at the slow corner, where x4 to x12f gave 330
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# a cluster of 24 gives the ring clock's 31 registers two leaves under a root
# skew is bounded well inside the 30 ps that port registers may lie from the mean
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -no_inverters \
  -sink_clustering_size 24 -max_skew 20

# sram clock gates rejoin the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
hang_gate_clocks $detached clk_core {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement

# port budgets follow the built tree, so the constraints are read again
estimate_parasitics -placement
read_constraints
report_clock_latency -digits 1 > $reports/cts_latency_before_repair.rpt

# repair
# setup and hold at the slow and fast corners together
# hold keeps 10 ps in hand, because flat timing reads 4 to 6 ps worse and routing moves a few more
set setup_margin 10
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose

save_stage 5_cts
check_supplies {VDD VSS}

# clock reports
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew.rpt
foreach scene [scene_names] {
  report_clock_latency -scene $scene -digits 1 > $reports/cts_latency_$scene.rpt
}
report_port_offsets $reports/cts_port_offsets.rpt {clk_core clk_ring} {rst_n ring_rst_n}

# timing reports
report_scene_slack $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_paths.rpt
