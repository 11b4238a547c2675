# tile crossings
# timed flat, the tiles' own synchronizers keep the bounds that the tile's constraints give them
set tile_ring_to_core [get_pins {u_tile*/u_ring.u_clear_*.stage1_q*/D}]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ring] -to $tile_ring_to_core
# the synchronizer first stage has no hold relation to the ring clock
set_false_path -hold -from [get_clocks clk_ring] -to $tile_ring_to_core
set tile_core_to_ring [get_pins {u_tile*/u_ring.u_status_*.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $tile_core_to_ring
# the synchronizer first stage has no hold relation to the core clock
set_false_path -hold -from [get_clocks clk_core] -to $tile_core_to_ring
