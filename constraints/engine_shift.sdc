set_units -time ps -capacitance fF

# clk_test
# the scan clock enters at clk_ref and reaches the core through the PLL bypass arc
create_clock -name clk_test -period 10000 [get_ports clk_ref]
create_generated_clock -name axis_clk -source [get_pins u_pll/clk_out] -master_clock clk_test -divide_by 1 [get_ports axis_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk_test axis_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk_test axis_clk}]

# clk_ring
create_clock -name clk_ring -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# mode
# test mode forces the PLL bypass and takes the reset synchronizers out of the path
set_case_analysis 1 [get_ports test_mode]
# every chain shifts
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# chains 3t, 3t + 1 and 12 shift on the test clock, chains 3t + 2 and 13 on the ring clock
set test [at_mean_arrival clk_test]
set ring [at_mean_arrival clk_ring]
set test_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[9] scan_in[10] scan_in[12]}]
set test_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[9] scan_out[10] scan_out[12]}]
set ring_chain_inputs [get_ports {scan_in[2] scan_in[5] scan_in[8] scan_in[11] scan_in[13]}]
set ring_chain_outputs [get_ports {scan_out[2] scan_out[5] scan_out[8] scan_out[11] scan_out[13]}]
set_input_delay {*}$test -max 4000 $test_chain_inputs
set_input_delay {*}$test -min 0 $test_chain_inputs
set_output_delay {*}$test -max 4000 $test_chain_outputs
set_output_delay {*}$test -min 0 $test_chain_outputs
set_input_delay {*}$ring -max 4000 $ring_chain_inputs
set_input_delay {*}$ring -min 0 $ring_chain_inputs
set_output_delay {*}$ring -max 4000 $ring_chain_outputs
set_output_delay {*}$ring -min 0 $ring_chain_outputs

# stream ports
# the stream registers are clocked by the test clock in this mode, so the ports keep their functional budget against it
# every register that a stream input reaches is a scan flip-flop taking its scan input here, so the inputs are ignored
# while scan_en is high; the chip keeps them 100 ps past the test clock, which spares the paths the hold padding that the
# bypass arc's derate would call for and that would cost the functional setup at 833 ps
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast axis_rst_n}]
set_input_delay {*}$test -max 450 $stream_inputs
set_input_delay {*}$test -min 100 $stream_inputs
set_output_delay {*}$test -max 450 $stream_outputs
set_output_delay {*}$test -min 0 $stream_outputs

# ring ports
# ring_in_ready belongs to the ring input handshake but is an output, so it takes the output budget
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_in_ready ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# test mode takes the resets straight from the pins to every flop, so rst_n gets one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk_test clk_ring}]
# both resets are held asserted across every change of test_mode, so there is no hold relation
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n reaches the ring flops in the same way, with one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk_ring]
# both resets are held asserted across every change of test_mode, so there is no hold relation
set_false_path -hold -from [get_ports ring_rst_n]

# pll lock
# lock is asynchronous; on the ring clock it reaches the first stages of its two synchronizers and, through the
# core-run flip-flop's clear, the first stage of the core-run synchronizer and that flip-flop's own input, which
# holds it cleared, so no other ring flip-flop samples it, and it is bounded by one shift period
set_max_delay 10000 -ignore_clock_latency -from [get_pins u_pll/lock] -to [get_clocks clk_ring]
# lock has no hold relation to any clock
set_false_path -hold -from [get_pins u_pll/lock]

# clock crossings
# ring to test clock data reaches only the clear synchronizer, bounded by one test period
set ring_to_test [get_pins {u_clear_bad_sync.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_test
# the synchronizer first stage has no hold relation to the ring clock
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_test
# the core-run flip-flop still reaches the core reset logic, which test_mode holds off, so its paths
# keep the bound of the functional mode's reset assertion at one test period
set core_run [get_pins {u_pll_control.core_run_q*/CLK}]
set_max_delay 10000 -ignore_clock_latency -from $core_run -to [get_clocks clk_test]
# the assertion has no hold relation
set_false_path -hold -from $core_run -to [get_clocks clk_test]
# test clock to ring reaches only the status synchronizers, bounded by one ring period
set test_to_ring [get_pins {u_bad_command_sync.stage1_q*/D u_core_reset_status_sync.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_test] -to $test_to_ring
# the synchronizer first stage has no hold relation to the test clock
set_false_path -hold -from [get_clocks clk_test] -to $test_to_ring
