set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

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
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# port electrical
# views are written with SDC_PORT_DRIVERS=0, because a timing model counts the driver into every arc
if {![info exists ::env(SDC_PORT_DRIVERS)] || $::env(SDC_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core link ports
# the spine's side of a link is its link register and up to 60 um of wire with one buffer, about 150 ps
# with setup, so half the period (415 ps) stays outside and 418 ps are left to the tile
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {cmd_data[*] cmd_valid cmd_last rsp_ready}]
set core_outputs [get_ports {cmd_ready rsp_data[*] rsp_valid rsp_last}]
set_input_delay {*}$core -max 415 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 415 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# core scan chains
set_input_delay {*}$core -max 415 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max 415 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]

# ring ports
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid scan_in[2]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid scan_out[2]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# resets
# rst_n is asserted asynchronously and released through the tile's synchronizer, so it gets one core period.
# Within that bound the release reaches both stages before the next edge but one, so the synchronized
# release still follows the pin by two or three edges at 833 ps.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# removal and hold of the asynchronous reset are left to the synchronizer
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous in the same way, with one ring period
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# removal and hold of the asynchronous ring reset are left to the synchronizer
set_false_path -hold -from [get_ports ring_rst_n]

# static tile number
# tile_id is tied at the top and timed from the core side
set_input_delay {*}$core -max 415 [get_ports {tile_id[*]}]
set_input_delay {*}$core -min 0 [get_ports {tile_id[*]}]
# the ring node's copy only ever reads a constant, so that crossing is held to one ring period with no hold relation
set_max_delay 10000 -ignore_clock_latency -from [get_ports {tile_id[*]}] -to [get_pins {u_ring.id_q*/D}]
set_false_path -hold -from [get_ports {tile_id[*]}] -to [get_pins {u_ring.id_q*/D}]

# clock crossings
# ring to core reaches only the clear synchronizers, bounded by one core period. clear_q changes only on
# a ring edge and holds for at least one ring period (10 ns, twelve core periods), so within the bound it
# is sampled by the first stage on the first or second core edge after it changes.
set ring_to_core [get_pins {u_ring.u_clear_*.stage1_q*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ring] -to $ring_to_core
# the synchronizer first stage has no hold relation to the ring clock
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core
# core to ring reaches only the status synchronizers, bounded by one ring period
set core_to_ring [get_pins {u_ring.u_status_*.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_ring
# the synchronizer first stage has no hold relation to the core clock
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring
