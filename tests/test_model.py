import numpy as np
import pytest

from model import fields
from model.engine import HEAD_APPLY, HEAD_BYPASS, HEAD_DIVIDER, Engine, PllControl
from model.script import RESET_CORE
from model.sparse import prune, compress, random_dense, activation_words, dense_product
from model.tile import Tile, UnknownRead, weight_address_check


def install(tile, weights, bank, base, mask_address):
    tile.packet([fields.load_header(fields.KIND_WEIGHT, bank, base)] + weights.weight_words)
    tile.packet([fields.load_header(fields.KIND_POSITION, bank, base)] + weights.position_words)
    tile.packet([fields.load_header(fields.KIND_POSITION, bank, mask_address), weights.mask])


def load_vectors(tile, bank, vectors):
    words = [word for vector in vectors for word in activation_words(vector)]
    tile.packet([fields.load_header(fields.KIND_ACTIVATION, bank, 0)] + words)


def lane_sums(tile, bank, address, vectors):
    beats = tile.packet([fields.drain_header(bank, address, 4 * vectors - 1)])
    sums = []
    for vector in range(vectors):
        lanes = []
        for word in range(4):
            data = beats[1 + 4 * vector + word][0]
            lanes.extend(fields.signed32(data >> (32 * k)) for k in range(4))
        sums.append(lanes)
    return sums


def check_against_dense(tile, weights, pruned, vectors, base, mask_address):
    load_vectors(tile, 0, vectors)
    install(tile, weights, 0, base, mask_address)
    tile.packet([fields.run_header(0, base, mask_address, weights.n, 0, 0, len(vectors),
                                   0, 0, 4, 0)])
    assert not tile.run_rejected
    got = lane_sums(tile, 0, 0, len(vectors))
    for vector, sums in zip(vectors, got):
        assert sums == dense_product(pruned, vector)


@pytest.mark.parametrize("n, blocks, base, mask_address", [
    (1, 64, 192, 0), (4, 63, 4, 0), (16, 15, 16, 0), (2, 7, 100, 3), (3, 0, 0, 1)])
def test_sparse_run_equals_dense_product(n, blocks, base, mask_address):
    rng = np.random.default_rng(n * 100 + blocks)
    dense = random_dense(rng, n, blocks)
    pruned = prune(dense, n)
    assert np.array_equal(pruned, dense)
    weights = compress(pruned, n)
    assert weights.popcount == blocks
    assert weights.length == n * blocks
    vectors = [rng.integers(-128, 128, size=1024) for _ in range(4)]
    check_against_dense(Tile(0), weights, pruned, vectors, base, mask_address)


def test_wrong_weight_word_is_caught():
    rng = np.random.default_rng(7)
    dense = random_dense(rng, 4, 10)
    pruned = prune(dense, 4)
    weights = compress(pruned, 4)
    weights.weight_words[5] ^= 1 << 40
    vectors = [rng.integers(-128, 128, size=1024)]
    with pytest.raises(AssertionError):
        check_against_dense(Tile(0), weights, pruned, vectors, 0, 255)


def test_prune_keeps_largest_per_lane_and_block():
    dense = np.zeros((16, 1024), dtype=np.int64)
    dense[3, 16:32] = np.arange(-5, 11)
    pruned = prune(dense, 2)
    assert list(np.nonzero(pruned[3])[0]) == [30, 31]
    assert pruned[3, 30] == 9 and pruned[3, 31] == 10
    with pytest.raises(ValueError):
        compress(dense, 2)


def test_counter_follows_prefix_sum():
    mask = (1 << 3) | (1 << 9) | (1 << 63)
    steps = weight_address_check(20, 3, mask)
    assert [address for _, _, address in steps] == list(range(20, 29))
    assert steps[3] == (9, 0, 23)


def test_mixed_signs_wrap_to_int32():
    tile = Tile(0)
    for address in range(10, 14):
        tile.accumulator[1].write(address, fields.pack_words32([0x7FFFFFFF] * 4))
    weights = compress(np.pad(np.full((16, 1), 127), ((0, 0), (0, 1023))), 1)
    install(tile, weights, 1, 0, 200)
    vector = np.zeros(1024, dtype=np.int64)
    vector[0] = 127
    load_vectors(tile, 1, [vector])
    tile.packet([fields.run_header(1, 0, 200, 1, 1, 0, 1, 1, 10, 4, 1)])
    sums = lane_sums(tile, 1, 10, 1)[0]
    assert sums == [fields.signed32(0x7FFFFFFF + 127 * 127)] * 16


def reject_case(**changes):
    tile = Tile(0)
    rng = np.random.default_rng(3)
    weights = compress(random_dense(rng, 4, 8), 4)
    settings = dict(wp_bank=0, base=10, mask_address=200, n=4, act_bank=0, first_slot=0,
                    vectors=1, acc_bank=0, acc_base=0, acc_stride=4, accumulate=0)
    settings.update(changes)
    install(tile, weights, 0, settings["base"], settings["mask_address"])
    load_vectors(tile, 0, [rng.integers(-128, 128, size=1024) for _ in range(4)])
    tile.accumulator[0].write(0, 0x1234)
    responses = tile.packet([fields.run_header(**settings)])
    assert responses == []
    return tile


@pytest.mark.parametrize("changes", [
    dict(n=0), dict(n=17), dict(vectors=0), dict(first_slot=2, vectors=3), dict(vectors=5),
    dict(base=225), dict(mask_address=10), dict(mask_address=41)])
def test_reject_rules(changes):
    tile = reject_case(**changes)
    assert tile.run_rejected
    assert tile.accumulator[0].words[0] == 0x1234


@pytest.mark.parametrize("changes", [dict(base=224), dict(mask_address=9), dict(mask_address=42)])
def test_boundaries_accepted(changes):
    tile = reject_case(**changes)
    assert not tile.run_rejected


def test_load_and_drain_wrap():
    tile = Tile(2)
    tile.packet([fields.load_header(fields.KIND_POSITION, 0, 254), 1, 2, (5 << 64) | 3])
    assert tile.position[0].words[254:] == [1, 2] and tile.position[0].words[0] == 3
    for address in (254, 255, 0):
        tile.accumulator[1].write(address, address + 1)
    beats = tile.packet([fields.drain_header(1, 254, 2, tag=0xBEEF)])
    assert beats[0] == ((0xBEEF << 112) | (2 << 8) | (2 << 4) | 3, False)
    assert beats[1:] == [(255, False), (256, False), (1, True)]


def test_empty_mask_and_bad_kind():
    tile = Tile(0)
    tile.packet([fields.load_header(fields.KIND_POSITION, 0, 5), 0])
    for address in range(4):
        tile.accumulator[0].write(address, 77)
    tile.packet([fields.run_header(0, 0, 5, 2, 0, 0, 1, 0, 0, 4, 1)])
    assert tile.accumulator[0].words[0:4] == [77] * 4
    tile.packet([fields.run_header(0, 0, 5, 2, 0, 0, 1, 0, 0, 4, 0)])
    assert tile.accumulator[0].words[0:4] == [0, 0, 0, 0]
    tile.packet([fields.load_header(3, 0, 0), 1, 2])
    assert tile.bad_command
    with pytest.raises(UnknownRead):
        tile.packet([fields.drain_header(1, 0, 0)])


def test_engine_order_multicast_and_fences():
    engine = Engine()
    for tile in engine.tiles:
        tile.accumulator[0].write(0, 100 + tile.tile_id)
    beats = engine.packet([fields.drain_header(0, 0, 0, tile_mask=0b1010, tag=9)])
    assert [beat >> 4 & 3 for beat, _ in beats[0::2]] == [1, 3]
    assert [beat for beat, _ in beats[1::2]] == [101, 103]
    assert engine.packet([fields.fence_header(tile_mask=0b0101, tag=4)]) == \
        [((4 << 112) | (0b0101 << 4) | 4, True)]
    assert engine.packet([fields.fence_header(tile_mask=0, tag=5)]) == [((5 << 112) | 4, True)]
    assert engine.packet([0x5F, 1, 2]) == []
    assert engine.bad_command
    engine.packet([fields.load_header(fields.KIND_POSITION, 0, 9, tile_mask=0), 3])
    assert not any(tile.position[0].known[9] for tile in engine.tiles)
    engine.packet([fields.load_header(fields.KIND_POSITION, 0, 9, tile_mask=0b0110), 3])
    assert [tile.position[0].known[9] for tile in engine.tiles] == [False, True, True, False]


def first_step_case(zero_first):
    from model.generate import Builder, FirstStepCheck, shaped_set
    from model.script import Script
    rng = np.random.default_rng(11)
    tile = Tile(1)
    build = Builder(Script(tile, "test"), rng, 1 << 1)
    build.vectors(0, 0, 3)
    build.install(shaped_set(rng, 2, 6, zero_first=zero_first, zero_share=0), 0, 0, 255)
    return build, FirstStepCheck([tile])


def test_first_step_check_passes_a_zero_weight_on_the_first_step():
    build, check = first_step_case((2, 9))
    check.run(build, n=2, vectors=3)
    check.run(build, n=2, vectors=2, first_slot=1, accumulate=1)
    assert check.zero_first_steps == 2 * 3 + 2 * 2


def test_first_step_check_refuses_a_run_without_a_zero_first_weight():
    build, check = first_step_case(())
    with pytest.raises(AssertionError, match="no zero weight"):
        check.run(build, n=2, vectors=3)


def test_first_step_check_refuses_a_fault_that_gives_the_right_sums():
    build, check = first_step_case((2, 9))
    check.replays[1]["held_sum"].fault = None
    with pytest.raises(AssertionError, match="held_sum fault gives the right sum"):
        check.run(build, n=2, vectors=3)


def test_first_step_check_refuses_a_replay_that_differs_from_the_model():
    build, check = first_step_case((2, 9))
    check.replays[1][None].fault = "stale_product"
    with pytest.raises(AssertionError, match="replay differs from the model"):
        check.run(build, n=2, vectors=3)


def overflow_tile(start):
    from model.generate import PALETTE
    tile = Tile(0)
    tile.packet([fields.load_header(fields.KIND_ACTIVATION, 0, 0)] + [fields.pack_bytes(PALETTE)] * 64)
    for word in range(4):
        tile.accumulator[0].write(word, fields.pack_words32(start[4 * word:4 * word + 4]))
    return tile


def add_sums(tile, sums, accumulate=1):
    from model.generate import lane_program, program_steps
    program = lane_program(tuple(sums), program_steps(sums))
    install(tile, program, 0, 0, 255)
    tile.packet([fields.run_header(0, 0, 255, program.n, 0, 0, 1, 0, 0, 4, accumulate)])
    return [fields.signed32(tile.accumulator[0].words[lane // 4] >> (32 * (lane % 4)))
            for lane in range(16)]


def test_lane_program_gives_its_sums():
    rng = np.random.default_rng(5)
    sums = [int(value) for value in rng.integers(-4_000_000, 4_000_000, size=16)]
    assert add_sums(overflow_tile([0] * 16), sums, accumulate=0) == sums


@pytest.mark.parametrize("lane", range(16))
@pytest.mark.parametrize("near, step", [((1 << 31) - 10, 11), (-(1 << 31) + 10, -11)])
def test_a_wrap_in_any_sum_sets_sum_overflow(lane, near, step):
    start = [0] * 16
    start[lane] = near
    sums = [0] * 16
    sums[lane] = step
    tile = overflow_tile(start)
    stored = add_sums(tile, sums)
    assert tile.sum_overflow
    assert tile.status() == 0x10
    assert stored[lane] == fields.signed32(near + step)


def test_sums_that_reach_the_limits_do_not_set_sum_overflow():
    tile = overflow_tile([(1 << 31) - 701, -(1 << 31) + 700] + [0] * 14)
    stored = add_sums(tile, [700, -700] + [0] * 14)
    assert stored[:2] == [(1 << 31) - 1, -(1 << 31)]
    assert not tile.sum_overflow


def test_mixed_signs_never_set_sum_overflow():
    tile = overflow_tile([(1 << 31) - 10, -(1 << 31) + 10, 100] + [0] * 13)
    add_sums(tile, [-4_000_000, 4_000_000, -200] + [0] * 13)
    assert not tile.sum_overflow


def test_a_replacing_run_never_sets_sum_overflow():
    tile = overflow_tile([(1 << 31) - 10, -(1 << 31) + 10] * 8)
    stored = add_sums(tile, [4_000_000, -4_000_000] * 8, accumulate=0)
    assert stored == [4_000_000, -4_000_000] * 8
    assert not tile.sum_overflow


def test_clear_holds_sum_overflow_and_a_wrap_meanwhile_is_lost():
    tile = overflow_tile([(1 << 31) - 10] * 16)
    add_sums(tile, [20] + [0] * 15)
    assert tile.sum_overflow
    tile.ring_write(1, 2, 0x4)
    assert not tile.sum_overflow
    add_sums(tile, [0, 20] + [0] * 14)
    assert not tile.sum_overflow
    tile.ring_write(1, 2, 0x0)
    assert not tile.sum_overflow
    add_sums(tile, [0, 0, 20] + [0] * 13)
    assert tile.sum_overflow


def test_core_reset_clears_sum_overflow_and_ring_reset_keeps_it():
    tile = overflow_tile([(1 << 31) - 10] * 16)
    add_sums(tile, [20] + [0] * 15)
    tile.ring_reset()
    assert tile.sum_overflow
    tile.ring_write(1, 2, 0x4)
    tile.ring_reset()
    assert tile.clear == 0
    add_sums(tile, [0, 20] + [0] * 14)
    assert tile.sum_overflow
    tile.reset()
    assert not tile.sum_overflow


def test_clear_reaches_only_its_own_tile():
    engine = Engine()
    for tile in engine.tiles:
        tile.sum_overflow = True
    engine.ring_write(3, 2, 0x4)
    assert [tile.sum_overflow for tile in engine.tiles] == [True, True, False, True]
    engine.ring_reset()
    assert [tile.clear for tile in engine.tiles] == [0, 0, 0, 0]


# pll control
def booted(divider=10, bypass=0):
    control = PllControl()
    assert control.release() is not None
    if (divider, bypass) != (10, 0):
        control.write(HEAD_DIVIDER, divider)
        control.write(HEAD_BYPASS, bypass)
        control.write(HEAD_APPLY, 1)
        assert control.release() is not None
    return control


def after_lock(control):
    return control.edges - control.pll.rise_edge + 1


def test_pll_relocks_on_the_101st_ring_edge_after_a_new_divider():
    control = booted()
    start = apply(control, 12)
    control.release()
    assert control.pll.rise_edge == start + 4 + 101


def apply(control, divider, bypass=0):
    control.write(HEAD_DIVIDER, divider)
    control.write(HEAD_BYPASS, bypass)
    control.write(HEAD_APPLY, 1)
    control.step()
    assert control.busy and not control.core_reset_n
    return control.edges


def test_boot_releases_35_ring_cycles_after_lock():
    control = PllControl()
    control.release()
    assert after_lock(control) == 35
    assert control.drive == 10 and control.period_ps == 1000


def test_apply_keeping_divider_10_releases_45_ring_cycles_after_apply_busy():
    control = booted()
    start = apply(control, 10)
    control.release()
    assert control.edges - start == 45
    assert not control.busy


def test_apply_to_divider_12_releases_35_ring_cycles_after_lock():
    control = booted()
    start = apply(control, 12)
    control.release()
    assert control.pll.changed == start + 4
    assert after_lock(control) == 35
    assert control.drive == 12 and control.period_ps == 833


def test_core_reset_at_divider_10_releases_43_ring_cycles_after_rst_n():
    control = booted()
    start = control.edges
    control.pulse_rst_n()
    assert not control.core_reset_n
    control.release()
    assert control.edges - start == 43
    assert control.drive == 10


def test_core_reset_at_divider_12_returns_to_divider_10_and_waits_for_lock():
    control = booted(12)
    start = control.edges
    control.pulse_rst_n()
    control.release()
    assert control.pll.changed == start + 1
    assert after_lock(control) == 35
    assert control.drive == 10 and control.period_ps == 1000


def test_ring_reset_after_the_copy_leaves_the_apply_running():
    control = booted()
    start = apply(control, 12)
    control.run_until(lambda: control.pll.changed == start + 4)
    control.ring_reset()
    control.run_until(lambda: False, 20)
    assert control.busy and not control.core_reset_n
    control.release()
    assert after_lock(control) == 35
    assert control.drive == 12 and control.shadow_divider == 10


def test_ring_reset_before_the_copy_cancels_it_and_keeps_the_timing():
    control = booted()
    start = apply(control, 12)
    control.step()
    control.ring_reset()
    control.release()
    assert control.edges - start == 45
    assert control.drive == 10


def test_lock_loss_releases_35_ring_cycles_after_lock():
    control = booted(12)
    control.force_unlock(True)
    assert not control.core_reset_n
    control.run_until(lambda: False, 5)
    control.force_unlock(False)
    control.release()
    assert after_lock(control) == 35
    assert control.drive == 12


def test_lock_pulse_between_two_ring_edges_releases_36_ring_cycles_after_it():
    control = booted()
    start = control.edges
    control.set_lock(False)
    control.set_lock(True)
    assert not control.core_reset_n
    control.release()
    assert control.edges - start == 36


def test_lock_drop_in_the_count_starts_the_count_again():
    control = booted()
    start = apply(control, 12)
    assert control.run_until(lambda: control.pll.rise_edge > start
                             and control.edges == control.pll.rise_edge + 20)
    assert not control.core_reset_n
    control.force_unlock(True)
    control.step()
    control.force_unlock(False)
    control.release()
    assert after_lock(control) == 35


def test_bypass_ignores_lock():
    control = booted()
    start = apply(control, 8, bypass=1)
    control.release()
    assert control.edges - start == 45
    assert control.drive == 0x48 and control.period_ps == 10000
    control.set_lock(False)
    assert control.core_reset_n


def test_core_reset_in_the_count_restarts_it():
    control = booted()
    applied = apply(control, 12)
    assert control.run_until(lambda: control.pll.rise_edge > applied
                             and control.edges == control.pll.rise_edge + 10)
    assert not control.core_reset_n
    start = control.edges
    control.pulse_rst_n()
    control.release()
    assert control.edges - start > 43
    assert after_lock(control) == 35
    assert control.drive == 10


def test_apply_is_ignored_while_busy():
    control = booted()
    start = apply(control, 12)
    control.run_until(lambda: control.pll.changed == start + 4)
    control.write(HEAD_DIVIDER, 8)
    control.write(HEAD_APPLY, 1)
    control.release()
    assert after_lock(control) == 35
    assert control.drive == 12 and control.shadow_divider == 8


def test_engine_model_follows_the_ring_writes():
    engine = Engine()
    engine.ring_write(0, HEAD_DIVIDER, 12)
    assert engine.pll_control.drive == 10
    engine.ring_write(0, HEAD_APPLY, 1)
    assert engine.pll_control.period_ps == 833
    engine.ring_reset()
    assert engine.pll_control.drive == 12 and engine.pll_control.shadow_divider == 10
    engine.pll_control.reset_event(RESET_CORE)
    assert engine.pll_control.period_ps == 1000
