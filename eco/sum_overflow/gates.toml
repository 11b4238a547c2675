# sum_overflow in STATUS bit 4 and its clear in CLEAR bit 2, on the spares of release 1.3's base
# the registers take the names that synthesis gives the changed rtl, so sign-off pairs them by name

hold = { scan_en = 0, test_mode = 0 }

[find]
carry_n_0 = "~carry('u_writeback.hold_q[0]', 'u_writeback.old_q[0]', 0, 31, reg('u_writeback.write_accumulate_q'))"
carry_n_1 = "~carry('u_writeback.hold_q[0]', 'u_writeback.old_q[0]', 32, 63, reg('u_writeback.write_accumulate_q'))"
carry_n_2 = "~carry('u_writeback.hold_q[0]', 'u_writeback.old_q[0]', 64, 95, reg('u_writeback.write_accumulate_q'))"
carry_n_3 = "~carry('u_writeback.hold_q[0]', 'u_writeback.old_q[0]', 96, 127, reg('u_writeback.write_accumulate_q'))"
writing_n = "~reg('u_writeback.writing_q')"
accumulating_n = "~reg('u_writeback.write_accumulate_q')"
core_run = "reg('unit_rst_n')"
core_stop = "~reg('unit_rst_n')"
ring_stop = "~reg('ring_unit_rst_n')"
not_selected = "~(port('ring_in_valid') & reg('u_ring.second_q') & reg('u_ring.hit_q') & ~reg('u_ring.write_q'))"
status_read_n = "~(port('ring_in_valid') & reg('u_ring.second_q') & reg('u_ring.hit_q') & ~reg('u_ring.write_q') & ~reg('u_ring.register_q[3]') & ~reg('u_ring.register_q[2]') & ~reg('u_ring.register_q[1]') & reg('u_ring.register_q[0]') & reg('ring_unit_rst_n'))"
not_clear = "~(~reg('u_ring.register_q[3]') & ~reg('u_ring.register_q[2]') & reg('u_ring.register_q[1]') & ~reg('u_ring.register_q[0]'))"
clear_take = "(port('ring_in_valid') & reg('u_ring.second_q') & reg('u_ring.hit_q') & reg('u_ring.write_q') & ~reg('u_ring.register_q[3]') & ~reg('u_ring.register_q[2]') & reg('u_ring.register_q[1]') & ~reg('u_ring.register_q[0]')) | ~reg('ring_unit_rst_n')"
clear_keep = "~((port('ring_in_valid') & reg('u_ring.second_q') & reg('u_ring.hit_q') & reg('u_ring.write_q') & ~reg('u_ring.register_q[3]') & ~reg('u_ring.register_q[2]') & reg('u_ring.register_q[1]') & ~reg('u_ring.register_q[0]')) | ~reg('ring_unit_rst_n'))"
ring_data_2 = "port('ring_in_data[2]')"


# accumulating write
# the qualifier joins each slice on the side of the operand signs, which settle early
# one gate for each end of the strip, because one net along the whole strip misses the slew limit

[[cell]]
name = "u_writeback.eco_accumulating_write_south"
kind = "nor"
pins = { A = "find:writing_n", B = "find:accumulating_n", Y = "u_writeback.accumulating_write_south" }

[[cell]]
name = "u_writeback.eco_accumulating_write_north"
kind = "nor"
pins = { A = "find:writing_n", B = "find:accumulating_n", Y = "u_writeback.accumulating_write_north" }

# wrap of each slice, registered with the qualifier
# a slice wraps where both operands have one sign and the carry into the sign bit differs from it
# the carries settle late, so their cells and flip-flops weigh four times in the mapping
# every flip-flop is given its spare, so that the sign-off exceptions can name them
# the wrap registers of slices 0 and 2 take the flip-flops beside their own slices, which the mapper alone gave away

[[cell]]
name = "u_writeback.eco_same_sign_0"
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][31]/QN", B = "u_writeback.old_q[0][31]/QN", Y = "u_writeback.same_sign_0" }

[[cell]]
name = "u_writeback.eco_wrap_blocked_0"
kind = "nand"
pins = { A = "u_writeback.same_sign_0", B = "u_writeback.accumulating_write_south", Y = "u_writeback.wrap_blocked_0" }

[[cell]]
name = "u_writeback.eco_carry_matches_0"
weight = 4
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][31]/QN", B = "find:carry_n_0", Y = "u_writeback.carry_matches_0" }

[[cell]]
name = "u_writeback.eco_wrapped_0"
weight = 4
kind = "nor"
pins = { A = "u_writeback.wrap_blocked_0", B = "u_writeback.carry_matches_0", Y = "u_writeback.wrapped_0" }

[[cell]]
name = "u_writeback.wrapped_q[0]$_DFF_P_"
weight = 4
spare = "spare_g01_ff0"
kind = "ff"
pins = { D = "u_writeback.wrapped_0", QN = "u_writeback.wrapped_q_0_n" }

[[cell]]
name = "u_writeback.eco_same_sign_1"
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][63]/QN", B = "u_writeback.old_q[0][63]/QN", Y = "u_writeback.same_sign_1" }

[[cell]]
name = "u_writeback.eco_wrap_blocked_1"
kind = "nand"
pins = { A = "u_writeback.same_sign_1", B = "u_writeback.accumulating_write_north", Y = "u_writeback.wrap_blocked_1" }

[[cell]]
name = "u_writeback.eco_carry_matches_1"
weight = 4
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][63]/QN", B = "find:carry_n_1", Y = "u_writeback.carry_matches_1" }

[[cell]]
name = "u_writeback.eco_wrapped_1"
weight = 4
kind = "nor"
pins = { A = "u_writeback.wrap_blocked_1", B = "u_writeback.carry_matches_1", Y = "u_writeback.wrapped_1" }

[[cell]]
name = "u_writeback.wrapped_q[1]$_DFF_P_"
weight = 4
spare = "spare_g08_ff0"
kind = "ff"
pins = { D = "u_writeback.wrapped_1", QN = "u_writeback.wrapped_q_1_n" }

[[cell]]
name = "u_writeback.eco_same_sign_2"
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][95]/QN", B = "u_writeback.old_q[0][95]/QN", Y = "u_writeback.same_sign_2" }

[[cell]]
name = "u_writeback.eco_wrap_blocked_2"
kind = "nand"
pins = { A = "u_writeback.same_sign_2", B = "u_writeback.accumulating_write_south", Y = "u_writeback.wrap_blocked_2" }

[[cell]]
name = "u_writeback.eco_carry_matches_2"
weight = 4
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][95]/QN", B = "find:carry_n_2", Y = "u_writeback.carry_matches_2" }

[[cell]]
name = "u_writeback.eco_wrapped_2"
weight = 4
kind = "nor"
pins = { A = "u_writeback.wrap_blocked_2", B = "u_writeback.carry_matches_2", Y = "u_writeback.wrapped_2" }

[[cell]]
name = "u_writeback.wrapped_q[2]$_DFF_P_"
weight = 4
spare = "spare_g03_ff0"
kind = "ff"
pins = { D = "u_writeback.wrapped_2", QN = "u_writeback.wrapped_q_2_n" }

[[cell]]
name = "u_writeback.eco_same_sign_3"
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][127]/QN", B = "u_writeback.old_q[0][127]/QN", Y = "u_writeback.same_sign_3" }

[[cell]]
name = "u_writeback.eco_wrap_blocked_3"
kind = "nand"
pins = { A = "u_writeback.same_sign_3", B = "u_writeback.accumulating_write_north", Y = "u_writeback.wrap_blocked_3" }

[[cell]]
name = "u_writeback.eco_carry_matches_3"
weight = 4
kind = "xnor"
pins = { A = "u_writeback.hold_q[0][127]/QN", B = "find:carry_n_3", Y = "u_writeback.carry_matches_3" }

[[cell]]
name = "u_writeback.eco_wrapped_3"
weight = 4
kind = "nor"
pins = { A = "u_writeback.wrap_blocked_3", B = "u_writeback.carry_matches_3", Y = "u_writeback.wrapped_3" }

[[cell]]
name = "u_writeback.wrapped_q[3]$_DFF_P_"
weight = 4
spare = "spare_g06_ff0"
kind = "ff"
pins = { D = "u_writeback.wrapped_3", QN = "u_writeback.wrapped_q_3_n" }

# the wraps are gathered in pairs by place, slices 0 and 2 at the south end of the strip and 1 and 3 at the north
[[cell]]
name = "u_writeback.eco_wrapped_south"
kind = "nand"
pins = { A = "u_writeback.wrapped_q_0_n", B = "u_writeback.wrapped_q_2_n", Y = "u_writeback.wrapped_south" }

[[cell]]
name = "u_writeback.eco_wrapped_north"
kind = "nand"
pins = { A = "u_writeback.wrapped_q_1_n", B = "u_writeback.wrapped_q_3_n", Y = "u_writeback.wrapped_north" }

[[cell]]
name = "u_writeback.eco_sum_overflow_n"
kind = "nor"
pins = { A = "u_writeback.wrapped_south", B = "u_writeback.wrapped_north", Y = "u_writeback.sum_overflow_n" }

# sticky bit, core domain
[[cell]]
name = "u_ring.eco_sum_overflow_drop"
kind = "nand"
pins = { A = "find:core_run", B = "u_ring.u_clear_overflow.stage2_q_n", Y = "u_ring.sum_overflow_drop" }

[[cell]]
name = "u_ring.eco_sum_overflow_next"
kind = "aoi"
pins = { A1 = "u_ring.sum_overflow_drop", A2 = "u_ring.sum_overflow_drop", B1 = "u_ring.sum_overflow_q_n", B2 = "u_writeback.sum_overflow_n", Y = "u_ring.sum_overflow_next" }

[[cell]]
name = "u_ring.sum_overflow_q$_DFF_P_"
spare = "spare_g05_ff0"
kind = "ff"
pins = { D = "u_ring.sum_overflow_next", QN = "u_ring.sum_overflow_q_n" }

# status synchronizer into the ring domain
[[cell]]
name = "u_ring.u_status_overflow.eco_stage1_next"
kind = "nor"
pins = { A = "find:ring_stop", B = "u_ring.sum_overflow_q_n", Y = "u_ring.u_status_overflow.stage1_next" }

[[cell]]
name = "u_ring.u_status_overflow.stage1_q$_DFF_P_"
spare = "spare_sync_c2r_stage2"
kind = "sync_c2r"
pins = { D = "u_ring.u_status_overflow.stage1_next", QN = "u_ring.u_status_overflow.stage1_q_n" }

[[cell]]
name = "u_ring.u_status_overflow.eco_stage2_next"
kind = "nor"
pins = { A = "find:ring_stop", B = "u_ring.u_status_overflow.stage1_q_n", Y = "u_ring.u_status_overflow.stage2_next" }

[[cell]]
name = "u_ring.u_status_overflow.stage2_q$_DFF_P_"
spare = "spare_sync_c2r_stage1"
kind = "sync_c2r"
pins = { D = "u_ring.u_status_overflow.stage2_next", QN = "u_ring.u_status_overflow.stage2_q_n" }

# clear bit 2, ring domain
[[cell]]
name = "u_ring.eco_clear_q_2"
kind = "inv"
pins = { A = "u_ring.clear_q_2_n", Y = "u_ring.clear_q_2" }

[[cell]]
name = "u_ring.eco_clear_q_2_hold_n"
kind = "aoi"
pins = { A1 = "find:clear_take", A2 = "find:ring_data_2", B1 = "find:clear_keep", B2 = "u_ring.clear_q_2", Y = "u_ring.clear_q_2_hold_n" }

[[cell]]
name = "u_ring.eco_clear_q_2_next"
kind = "nor"
pins = { A = "u_ring.clear_q_2_hold_n", B = "find:ring_stop", Y = "u_ring.clear_q_2_next" }

[[cell]]
name = "u_ring.clear_q[2]$_DFFE_PP_"
spare = "spare_g00_rff0"
kind = "rff"
pins = { D = "u_ring.clear_q_2_next", QN = "u_ring.clear_q_2_n" }

# clear synchronizer into the core domain
[[cell]]
name = "u_ring.u_clear_overflow.eco_stage1_next"
kind = "nor"
pins = { A = "find:core_stop", B = "u_ring.clear_q_2_n", Y = "u_ring.u_clear_overflow.stage1_next" }

[[cell]]
name = "u_ring.u_clear_overflow.stage1_q$_DFF_P_"
spare = "spare_sync_r2c_stage1"
kind = "sync_r2c"
pins = { D = "u_ring.u_clear_overflow.stage1_next", QN = "u_ring.u_clear_overflow.stage1_q_n" }

[[cell]]
name = "u_ring.u_clear_overflow.eco_stage2_next"
kind = "nor"
pins = { A = "find:core_stop", B = "u_ring.u_clear_overflow.stage1_q_n", Y = "u_ring.u_clear_overflow.stage2_next" }

[[cell]]
name = "u_ring.u_clear_overflow.stage2_q$_DFF_P_"
spare = "spare_sync_r2c_stage2"
kind = "sync_r2c"
pins = { D = "u_ring.u_clear_overflow.stage2_next", QN = "u_ring.u_clear_overflow.stage2_q_n" }

# read data, STATUS bit 4 and CLEAR bit 2
[[cell]]
name = "u_ring.eco_read_overflow"
kind = "nor"
pins = { A = "find:status_read_n", B = "u_ring.u_status_overflow.stage2_q_n", Y = "u_ring.read_overflow" }

[[cell]]
name = "u_ring.eco_out_data_next_4"
kind = "ao"
pins = { A1 = "u_ring.out_data_q[4]/D", A2 = "u_ring.out_data_q[4]/D", B1 = "u_ring.read_overflow", B2 = "u_ring.read_overflow", Y = "u_ring.out_data_next_4" }

[[cell]]
name = "u_ring.eco_clear_set_2"
kind = "nor"
pins = { A = "find:not_clear", B = "u_ring.clear_q_2_n", Y = "u_ring.clear_set_2" }

[[cell]]
name = "u_ring.eco_read_selected"
kind = "nor"
pins = { A = "find:not_selected", B = "find:ring_stop", Y = "u_ring.read_selected" }

[[cell]]
name = "u_ring.eco_out_data_next_2"
kind = "ao"
pins = { A1 = "u_ring.out_data_q[2]/D", A2 = "u_ring.out_data_q[2]/D", B1 = "u_ring.clear_set_2", B2 = "u_ring.read_selected", Y = "u_ring.out_data_next_2" }

[[rewire]]
pin = "u_ring.out_data_q[4]/D"
net = "u_ring.out_data_next_4"

[[rewire]]
pin = "u_ring.out_data_q[2]/D"
net = "u_ring.out_data_next_2"
