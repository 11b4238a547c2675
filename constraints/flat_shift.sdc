# tile crossings
# timed flat, the tiles' own synchronizers keep the bounds that the tile's constraints give them
set tile_ring_to_test [get_pins {u_tile*/u_ring.u_clear_*.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to $tile_ring_to_test
# the synchronizer first stage has no hold relation to the ring clock
set_false_path -hold -from [get_clocks clk_ring] -to $tile_ring_to_test
set tile_test_to_ring [get_pins {u_tile*/u_ring.u_status_*.stage1_q*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_test] -to $tile_test_to_ring
# the synchronizer first stage has no hold relation to the test clock
set_false_path -hold -from [get_clocks clk_test] -to $tile_test_to_ring
