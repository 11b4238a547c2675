set_units -time ps -capacitance fF

# clk_core
# the core clock starts at the PLL output, so its tree and latency begin there
create_clock -name clk_core -period 1000 [get_pins u_pll/clk_out]
create_generated_clock -name axis_clk -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports axis_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_core axis_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core axis_clk}]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# mode
# scan controls are static in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan shift is off, so the scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the PLL is a hand-written view, so it gets twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */pll]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */pll]

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# stream ports
set core [at_mean_arrival clk_core]
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast axis_rst_n}]
set_input_delay {*}$core -max 450 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 450 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# ring ports
# ring_in_ready belongs to the ring input handshake but is an output, so it takes the output budget
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# scan ports
# scan data moves only in the shift mode, so here the chain ends are only held to one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [get_clocks {clk_core clk_ring}]
# a chain input has no hold requirement while scan_en is low
set_false_path -hold -from [get_ports {scan_in[*]}]
# each chain output follows its last flip-flop in this mode too, so it gets a port delay against that flip-flop's clock
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12]}]
set ring_chain_outputs [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13]}]
set_output_delay {*}$core -max 0 $core_chain_outputs
set_output_delay {*}$ring -max 0 $ring_chain_outputs
# the chain outputs carry no functional data, so they are held to one shift period
set_max_delay 10000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# nothing samples a chain output while scan_en is low
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
# rst_n is asserted asynchronously and released through a synchronizer in each domain, so it gets one period of the receiving clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_core]
# rst_n also clears the PLL drive registers on the ring clock, with one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_ring]
# removal and hold of the asynchronous reset are left to the synchronizers
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous in the same way and reaches only the ring domain
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_ring]
# removal and hold of the asynchronous ring reset are left to the synchronizers
set_false_path -hold -from [get_ports ring_rst_n]

# pll lock
# lock is asynchronous; on the ring clock it reaches the first stages of its two synchronizers and, through the
# core-run flip-flop's clear, the first stage of the core-run synchronizer and that flip-flop's own input, which
# holds it cleared, so no other ring flip-flop samples it, and it gets one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock] -to [get_clocks clk_ring]
# lock has no hold relation to any clock
set_false_path -hold -from [get_pins u_pll/lock]

# clock crossings
# ring to core data reaches only the clear synchronizer, bounded by one core period
set ring_to_core [get_pins {u_clear_bad_sync.stage1_q*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
# the synchronizer first stage has no hold relation to the ring clock
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core
# the core-run flip-flop asserts the core reset asynchronously, at the core reset synchronizer, at each
# tile's rst_n and, through the reset synchronizers' outputs, at the port gates and at the buffer flags
# behind them that take or give a beat only while the port is open, so its paths into the core get one
# core period
set core_run [get_pins {u_pll_control.core_run_q*/CLK}]
set_max_delay 1000 -ignore_clock_latency -from $core_run -to [get_clocks clk_core]
# the assertion has no hold relation, and the release is timed by the synchronizers
set_false_path -hold -from $core_run -to [get_clocks clk_core]
# core to ring reaches only the status synchronizers, bounded by one ring period
set core_to_ring [get_pins {u_bad_command_sync.stage1_q*/D u_core_reset_status_sync.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
# the synchronizer first stage has no hold relation to the core clock
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
