import argparse
import copy
import functools
import os

import numpy as np

from model import fields
from model.engine import COUNT, RELOCK, Engine
from model.script import (Script, NO_SLOT, RESET_CORE, RESET_RING, LOCK_LOSS, LOCK_PULSE,
                          TEST_MODE)
from model.sparse import WeightSet, compress, random_dense, activation_words
from model.tile import LANES, WORDS, Tile, UnknownRead, weight_address_check

TILE_ID = 1
ALL_TILES = 0xF

TILE_STATUS = 1
TILE_CLEAR = 2
HEAD_STATUS = 0
HEAD_DIVIDER = 1
HEAD_BYPASS = 2
HEAD_APPLY = 3
HEAD_CLEAR = 4
HEAD_DRIVE = 5

RUN_DEFAULTS = dict(wp_bank=0, base=0, mask_address=255, n=1, act_bank=0, first_slot=0, vectors=1,
                    acc_bank=0, acc_base=0, acc_stride=4, accumulate=0)
NONZERO_WEIGHTS = np.r_[-128:0, 1:128]
MASK32 = 0xFFFFFFFF


class Builder:
    def __init__(self, script, rng, tile_mask):
        self.script = script
        self.rng = rng
        self.tile_mask = tile_mask

    def load(self, kind, bank, address, words, tile_mask=None, trailing=()):
        mask = self.tile_mask if tile_mask is None else tile_mask
        header = fields.load_header(kind, bank, address, tile_mask=mask)
        self.script.packet([header] + list(words) + list(trailing))

    def weight_set(self, n, blocks, bank, base, mask_address, tile_mask=None):
        dense = random_dense(self.rng, n, blocks)
        weights = compress(dense, n)
        self.install(weights, bank, base, mask_address, tile_mask)
        return weights

    def install(self, weights, bank, base, mask_address, tile_mask=None):
        self.load(fields.KIND_WEIGHT, bank, base, weights.weight_words, tile_mask)
        self.load(fields.KIND_POSITION, bank, base, weights.position_words, tile_mask)
        self.load(fields.KIND_POSITION, bank, mask_address, [weights.mask], tile_mask)

    def vectors(self, bank, first_slot, count, tile_mask=None, low=-128, high=128):
        words = []
        for _ in range(count):
            vector = self.rng.integers(low, high, size=1024)
            words.extend(activation_words(vector))
        self.load(fields.KIND_ACTIVATION, bank, 64 * first_slot, words, tile_mask)

    def run(self, tile_mask=None, trailing=(), **settings):
        mask = self.tile_mask if tile_mask is None else tile_mask
        values = dict(RUN_DEFAULTS)
        values.update(settings)
        header = fields.run_header(tile_mask=mask, **values)
        self.script.packet([header] + list(trailing))

    def fill(self, acc_bank, first, words, **settings):
        for address in range(first, first + words, 8):
            self.run(vectors=2, acc_bank=acc_bank, acc_base=address % 256, acc_stride=4,
                     **settings)

    def drain(self, bank, address, count, tag=0, tile_mask=None, trailing=()):
        mask = self.tile_mask if tile_mask is None else tile_mask
        header = fields.drain_header(bank, address, count, tile_mask=mask, tag=tag)
        self.script.packet([header] + list(trailing))

    def fence(self, tag=0, tile_mask=None, trailing=()):
        mask = self.tile_mask if tile_mask is None else tile_mask
        self.script.packet([fields.fence_header(tile_mask=mask, tag=tag)] + list(trailing))

    def junk(self, count):
        return [int(self.rng.integers(0, 1 << 62)) << 64 | 0x1F1 for _ in range(count)]


def tile_status_check(script, tile, mask=0x3):
    script.wait(60)
    script.ring_read(tile.tile_id + 1, TILE_STATUS, tile.status(), mask)


def tile_directed(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_directed")
    build = Builder(script, rng, 1 << TILE_ID)
    node = TILE_ID + 1

    # registers and pass-through frames
    script.ring_read(node, 0, TILE_ID)
    script.ring_read(node, 9, 0)
    script.ring_write(node, 0, 0x3)
    script.ring_read(node, 0, TILE_ID)
    script.ring_read(6, 1, 0x5A, sent=0x5A)
    script.ring_read(TILE_ID + 2, 1, 0xA5, sent=0xA5)
    script.ring_read(node, TILE_CLEAR, 0)

    # first set, two vectors, replace then accumulate twice
    build.weight_set(4, 8, bank=0, base=0, mask_address=200)
    build.vectors(0, 0, 4)
    build.run(n=4, mask_address=200, vectors=2, acc_base=0, acc_stride=4)
    build.drain(0, 0, 7, tag=0x11)
    build.run(n=4, mask_address=200, vectors=2, first_slot=2, accumulate=1)
    build.run(n=4, mask_address=200, vectors=2, first_slot=1, accumulate=1)
    build.drain(0, 0, 7, tag=0x12)
    build.fence(tag=0x13)
    script.sync()

    # drain stalled at the response port, then a run into the drained words
    script.ready(0)
    build.drain(0, 0, 7, tag=0x21)
    build.run(n=4, mask_address=200, vectors=4, acc_base=0, acc_stride=4)
    build.drain(0, 0, 15, tag=0x22)
    script.wait(400)
    script.ready(100)
    script.sync()

    # load bank 1 while bank 0 runs, then load bank 0 behind its run
    build.weight_set(2, 20, bank=1, base=10, mask_address=9)
    build.run(n=4, mask_address=200, vectors=4, acc_bank=1, acc_base=32, acc_stride=4)
    build.vectors(1, 0, 1)
    build.weight_set(8, 5, bank=0, base=0, mask_address=200)
    build.run(wp_bank=1, base=10, mask_address=9, n=2, act_bank=1, vectors=1,
              acc_bank=1, acc_base=48)
    build.run(n=8, mask_address=200, vectors=3, first_slot=1, acc_bank=1, acc_base=64,
              acc_stride=4)
    build.drain(1, 32, 19, tag=0x31)
    build.drain(1, 64, 11, tag=0x33)
    build.fence(tag=0x32)

    # single block vectors back to back, replace and accumulate
    build.weight_set(1, 1, bank=1, base=100, mask_address=99)
    build.run(wp_bank=1, base=100, mask_address=99, n=1, vectors=4, acc_base=100, acc_stride=4)
    build.run(wp_bank=1, base=100, mask_address=99, n=1, vectors=4, acc_base=100, acc_stride=4,
              accumulate=1)
    build.run(wp_bank=1, base=100, mask_address=99, n=1, vectors=4, acc_base=100, acc_stride=4,
              accumulate=1)
    build.drain(0, 100, 15, tag=0x41)

    # empty mask, accumulating then replacing
    build.load(fields.KIND_POSITION, 1, 98, [0])
    build.run(wp_bank=1, base=100, mask_address=98, n=3, vectors=2, acc_base=0, acc_stride=4,
              accumulate=1)
    build.drain(0, 0, 7, tag=0x51)
    build.run(wp_bank=1, base=100, mask_address=98, n=3, vectors=2, acc_base=0, acc_stride=4)
    build.drain(0, 0, 7, tag=0x52)

    # address wrap on loads, drains and the accumulator
    words = build.weight_set(4, 1, bank=1, base=0, mask_address=120)
    build.load(fields.KIND_POSITION, 1, 254, words.position_words[:2] + words.position_words[2:])
    build.load(fields.KIND_ACTIVATION, 0, 250, [int(w) for w in rng.integers(0, 1 << 62, 12)])
    build.run(wp_bank=1, base=0, mask_address=120, n=4, vectors=2, acc_bank=0, acc_base=254,
              acc_stride=4)
    build.drain(0, 254, 7, tag=0x61)

    # trailing beats, empty load, bad kind
    build.fence(tag=0x71, trailing=build.junk(2))
    build.drain(0, 0, 0, tag=0x72, trailing=build.junk(3))
    build.load(fields.KIND_POSITION, 1, 120, [])
    build.run(wp_bank=1, base=0, mask_address=120, n=4, vectors=1, acc_base=200,
              trailing=build.junk(1))
    build.drain(0, 200, 3, tag=0x73)
    script.packet([fields.load_header(3, 0, 0, tile_mask=1 << TILE_ID)] + build.junk(4))
    build.fence(tag=0x74)
    script.sync()
    tile_status_check(script, tile)
    script.ring_write(node, TILE_CLEAR, 0x2)
    script.wait(60)
    tile.bad_command = False
    script.ring_read(node, TILE_STATUS, tile.status(), 0x3)
    script.ring_read(node, TILE_CLEAR, 0x2)
    script.ring_write(node, TILE_CLEAR, 0x0)
    script.wait(60)
    script.ring_read(node, TILE_STATUS, tile.status(), 0x3)
    build.fence(tag=0x75)
    script.sync(20)

    # two fence beats fill the response link, so the drain header waits
    script.ready(0)
    build.fence(tag=0x81)
    build.fence(tag=0x82)
    build.drain(0, 0, 3, tag=0x83)
    script.wait(100)
    script.ready(100)
    script.sync(20)

    # a run into a drained bank waits until the drain's last word has left the tile
    build.weight_set(4, 8, bank=0, base=0, mask_address=200)
    script.sync(20)
    slots = []
    for acc_bank in (0, 1):
        script.ready(0)
        slots.append(script.mark())
        build.drain(0, 0, 0, tag=0x90 + acc_bank)
        build.run(n=4, mask_address=200, vectors=2, acc_bank=acc_bank, acc_base=16, acc_stride=4)
        build.fence(tag=0x92 + acc_bank)
        script.mark_end()
        script.wait(300)
        script.ready(100)
        script.sync(20)
    script.check_span(slots[0], slots[1], 2 * 32, 2 * 32 + 24)
    build.drain(0, 16, 7, tag=0x94)
    build.drain(1, 16, 7, tag=0x95)
    script.sync(20)

    # accumulating runs that start at each distance behind a run into the other bank
    build.weight_set(1, 1, bank=1, base=100, mask_address=99)
    build.fill(1, 0, 96, wp_bank=1, base=100, mask_address=99, n=1)
    script.sync(60)
    for delay in range(24):
        build.run(wp_bank=1, base=100, mask_address=99, n=1, vectors=1, acc_bank=0, acc_base=200)
        script.wait(delay)
        build.run(wp_bank=1, base=100, mask_address=99, n=1, vectors=1, act_bank=1, acc_bank=1,
                  acc_base=4 * delay, accumulate=1)
        script.wait(80)
    build.drain(1, 0, 95, tag=0xA0)
    build.drain(0, 200, 3, tag=0xA1)
    script.sync(20)
    return script


def tile_limits(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_limits")
    build = Builder(script, rng, 1 << TILE_ID)
    node = TILE_ID + 1
    build.vectors(0, 0, 4)

    # largest legal sets at n = 1, 4 and 16
    build.weight_set(1, 64, bank=0, base=192, mask_address=0)
    build.run(base=192, mask_address=0, n=1, vectors=4, acc_base=0, acc_stride=4)
    build.weight_set(4, 63, bank=1, base=4, mask_address=0)
    build.run(wp_bank=1, base=4, mask_address=0, n=4, vectors=4, acc_base=16, acc_stride=4)
    build.drain(0, 0, 31, tag=1)
    build.weight_set(16, 15, bank=0, base=16, mask_address=0)
    build.run(base=16, mask_address=0, n=16, vectors=4, acc_bank=1, acc_base=0, acc_stride=4)
    build.drain(1, 0, 15, tag=2)
    build.fence(tag=3)
    script.sync()
    tile_status_check(script, tile)

    # one word over the limit, and each other reject rule
    rejects = [
        dict(wp_bank=1, base=5, mask_address=0, n=4),
        dict(wp_bank=1, base=4, mask_address=200, n=4),
        dict(wp_bank=0, base=16, mask_address=0, n=0),
        dict(wp_bank=0, base=16, mask_address=0, n=17),
        dict(wp_bank=0, base=16, mask_address=0, n=16, vectors=0),
        dict(wp_bank=0, base=16, mask_address=0, n=16, first_slot=2, vectors=3),
        dict(wp_bank=0, base=16, mask_address=0, n=16, first_slot=0, vectors=5),
    ]
    for settings in rejects:
        build.run(acc_base=0, acc_stride=4, **settings)
        build.fence(tag=0x10)
        script.sync()
        tile_status_check(script, tile)
        script.ring_write(node, TILE_CLEAR, 0x1)
        script.wait(60)
        tile.run_rejected = False
        tile_status_check(script, tile)
        script.ring_write(node, TILE_CLEAR, 0x0)

    # mask word inside the stored set
    build.load(fields.KIND_POSITION, 0, 100, [tile.position[0].words[0]])
    build.run(base=16, mask_address=100, n=16, vectors=1)
    build.fence(tag=0x11)
    script.sync()
    tile_status_check(script, tile)
    build.drain(0, 0, 31, tag=0x12)
    build.drain(1, 0, 15, tag=0x13)
    script.sync()
    return script


def random_traffic(script, build, rng, commands, tile_mask_choices, tags=True):
    target = script.target
    base_mask = build.tile_mask
    installed = []

    def accepted(header):
        trial = copy.deepcopy(target)
        try:
            trial.packet([header])
        except UnknownRead:
            return False
        return True

    for _ in range(commands):
        choice = rng.integers(0, 100)
        mask = int(rng.choice(tile_mask_choices))
        build.tile_mask = mask
        if choice < 12 or not installed:
            n = int(rng.integers(1, 17))
            blocks = int(rng.integers(0, max(1, 40 // n) + 1))
            base = int(rng.integers(0, 256 - n * blocks + 1))
            spare = [a for a in range(256) if not base <= a < base + n * blocks]
            mask_address = int(rng.choice(spare))
            bank = int(rng.integers(0, 2))
            if blocks:
                build.weight_set(n, blocks, bank, base, mask_address)
            else:
                build.load(fields.KIND_POSITION, bank, mask_address, [0])
            installed.append(dict(wp_bank=bank, base=base, mask_address=mask_address, n=n))
        elif choice < 24:
            bank = int(rng.integers(0, 2))
            count = int(rng.integers(1, 33))
            words = [int(w) << 64 | int(x) for w, x in
                     zip(rng.integers(0, 1 << 62, count), rng.integers(0, 1 << 62, count))]
            build.load(fields.KIND_ACTIVATION, bank, int(rng.integers(0, 256)), words)
        elif choice < 60:
            for _attempt in range(20):
                settings = dict(installed[int(rng.integers(0, len(installed)))])
                settings.update(
                    act_bank=int(rng.integers(0, 2)), first_slot=int(rng.integers(0, 4)),
                    vectors=int(rng.integers(1, 5)), acc_bank=int(rng.integers(0, 2)),
                    acc_base=int(rng.integers(0, 256)), acc_stride=int(rng.choice([4, 8, 16, 64])),
                    accumulate=int(rng.integers(0, 2)))
                if rng.integers(0, 8):
                    settings["vectors"] = min(settings["vectors"], 4 - settings["first_slot"])
                else:
                    settings["n"] = int(rng.choice([0, 17, settings["n"], settings["n"] + 1]))
                if accepted(fields.run_header(tile_mask=mask, **settings)):
                    build.run(**settings)
                    break
        elif choice < 82:
            for _attempt in range(20):
                bank = int(rng.integers(0, 2))
                tiles = [tile for tile in getattr(target, "tiles", [target])
                         if mask >> tile.tile_id & 1]
                if not tiles:
                    build.drain(bank, 0, 0)
                    break
                known = tiles[0].accumulator[bank].known
                starts = [a for a in range(256) if known[a]]
                if not starts:
                    continue
                address = int(rng.choice(starts))
                count = int(rng.integers(0, 24))
                while count and not accepted(fields.drain_header(bank, address, count, tile_mask=mask)):
                    count -= 1
                if accepted(fields.drain_header(bank, address, count, tile_mask=mask)):
                    build.drain(bank, address, count,
                                tag=int(rng.integers(0, 1 << 16)) if tags else 0,
                                trailing=build.junk(int(rng.integers(0, 2))))
                    break
        elif choice < 94:
            build.fence(tag=int(rng.integers(0, 1 << 16)), trailing=build.junk(int(rng.integers(0, 2))))
        else:
            build.load(fields.KIND_WEIGHT, int(rng.integers(0, 2)), int(rng.integers(0, 256)),
                       [int(w) for w in rng.integers(0, 1 << 62, int(rng.integers(0, 8)))])
    build.tile_mask = base_mask


def tile_random(rng, seed):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_random")
    build = Builder(script, rng, 1 << TILE_ID)
    build.vectors(0, 0, 2)
    build.vectors(1, 2, 2)
    random_traffic(script, build, rng, 50, [1 << TILE_ID])
    build.fence(tag=0xFFFF)
    script.sync()
    tile_status_check(script, tile)
    return script


def tile_reset_core(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_reset_core")
    build = Builder(script, rng, 1 << TILE_ID)
    node = TILE_ID + 1

    # traffic, with a rejected run to set a sticky bit
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    build.run(n=4, mask_address=255, vectors=2)
    build.run(n=4, mask_address=255, vectors=3, first_slot=2)
    build.drain(0, 0, 7, tag=1)
    script.sync()
    tile_status_check(script, tile)

    # cut a load in its payload
    build.run(n=4, mask_address=255, vectors=2, acc_base=40, accumulate=0)
    build.drain(0, 40, 7, tag=2)
    words = [int(w) for w in rng.integers(0, 1 << 62, 40)]
    script.reset(RESET_CORE, 300, cut=[fields.load_header(2, 1, 0, tile_mask=1 << TILE_ID)] + words,
                 ring_node=node, ring_address=TILE_STATUS, ring_expected=0x8, ring_mask=0xB)

    # first packet after the reset, then a cut response
    build.vectors(0, 0, 2)
    tile_status_check(script, tile)
    build.weight_set(2, 30, bank=1, base=0, mask_address=200)
    build.run(wp_bank=1, n=2, mask_address=200, vectors=2, acc_bank=1, acc_base=0, acc_stride=128)
    build.drain(1, 0, 3, tag=3)
    build.drain(1, 128, 3, tag=4)
    build.fill(1, 0, 64, wp_bank=1, n=2, mask_address=200)
    script.sync()
    script.ready(20)
    build.drain(1, 0, 63, tag=5)
    script.reset(RESET_CORE, 200, wait_responses=len(script.expected) - 40,
                 ring_node=node, ring_address=TILE_STATUS, ring_expected=0x8, ring_mask=0xB)
    script.ready(100)
    build.fence(tag=6)
    build.vectors(1, 0, 1)
    build.weight_set(1, 40, bank=0, base=50, mask_address=49)
    build.run(wp_bank=0, base=50, n=1, mask_address=49, act_bank=1, acc_bank=0, acc_base=8)
    build.drain(0, 8, 3, tag=7)
    script.sync()
    tile_status_check(script, tile)
    return script


def tile_reset_ring(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_reset_ring")
    build = Builder(script, rng, 1 << TILE_ID)
    node = TILE_ID + 1

    # sticky bit and clear bits before the reset
    build.vectors(0, 0, 2)
    build.weight_set(8, 16, bank=0, base=0, mask_address=255)
    build.run(n=0, mask_address=255)
    build.fence(tag=1)
    script.sync()
    script.ring_write(node, TILE_CLEAR, 0x2)
    tile_status_check(script, tile)

    # ring reset while the core runs
    build.run(n=8, mask_address=255, vectors=2, acc_base=0, acc_stride=4)
    script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_CLEAR, ring_expected=0,
                 ring_mask=0xFF)
    build.vectors(1, 0, 2)
    build.run(n=8, mask_address=255, vectors=2, act_bank=1, accumulate=1, acc_base=0, acc_stride=4)
    build.drain(0, 0, 7, tag=2)
    build.fence(tag=3)
    script.sync()
    tile_status_check(script, tile)
    script.ring_read(node, 0, TILE_ID)

    # in test mode both resets act straight from the pins
    script.reset(TEST_MODE, 50, test_mode=1, keep_memories=True)
    script.ring_read(node, 0, TILE_ID)
    script.wait(60)
    script.ring_read(node, TILE_STATUS, 0x0, 0xB)
    build.vectors(0, 0, 1)
    build.weight_set(2, 6, bank=1, base=10, mask_address=5)
    build.run(wp_bank=1, base=10, n=2, mask_address=5, vectors=1, acc_bank=1, acc_base=4)
    build.drain(1, 4, 3, tag=4)
    build.fence(tag=5)
    script.sync()

    # each reset alone while in test mode
    script.packet([fields.load_header(3, 0, 0, tile_mask=1 << TILE_ID)] + build.junk(1))
    build.fence(tag=7)
    script.sync()
    tile_status_check(script, tile)
    script.ring_write(node, TILE_CLEAR, 0x1)
    script.reset(RESET_CORE, 100, keep_memories=True, ring_node=node, ring_address=TILE_STATUS,
                 ring_expected=0x8, ring_mask=0xB)
    tile_status_check(script, tile)
    script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_CLEAR, ring_expected=0,
                 ring_mask=0xFF)
    script.reset(TEST_MODE, 50, test_mode=0, keep_memories=True)
    script.ring_read(node, 0, TILE_ID)
    build.drain(1, 4, 3, tag=6)
    script.sync()
    return script


def tile_overhead(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_overhead")
    build = Builder(script, rng, 1 << TILE_ID)
    build.vectors(0, 0, 4)
    build.weight_set(1, 16, bank=0, base=0, mask_address=255)
    build.weight_set(4, 3, bank=1, base=0, mask_address=255)
    build.weight_set(1, 1, bank=0, base=100, mask_address=99)
    script.sync(20)

    def span(**settings):
        slot = script.mark()
        if settings:
            build.run(**settings)
        build.fence(tag=slot)
        script.mark_end()
        script.sync(20)
        return slot

    fence_alone = span()
    cases = [
        (dict(wp_bank=0, base=0, mask_address=255, n=1, accumulate=0), 16, 16),
        (dict(wp_bank=1, base=0, mask_address=255, n=4, accumulate=0), 12, 12),
        (dict(wp_bank=0, base=0, mask_address=255, n=1, accumulate=1), 16, 16),
        (dict(wp_bank=0, base=100, mask_address=99, n=1, accumulate=0), 1, 12),
        (dict(wp_bank=0, base=100, mask_address=99, n=1, accumulate=1), 1, 16),
    ]
    for settings, length, stretched in cases:
        one = span(vectors=1, **settings)
        four = span(vectors=4, **settings)
        script.check_span(four, one, 3 * stretched, 3 * stretched)
        script.check_span(one, fence_alone, length, stretched + 16 + 4)
    build.drain(0, 0, 15)
    script.sync()
    scoreboard_spans(script, build)
    busy_reads(script, build)
    reset_release_span(script, build)
    return script


# words that no run of the overhead case reads
IDLE_ADDRESS = 200


def span_of(script, build, packets):
    slot = script.mark()
    for kind, settings in packets:
        if kind == "run":
            build.run(**settings)
        else:
            build.load(kind, settings["bank"], IDLE_ADDRESS, [0] * settings["words"])
    build.fence(tag=slot)
    script.mark_end()
    script.sync(20)
    return slot


def scoreboard_spans(script, build):
    # behind a load of one of its own banks a run waits one cycle more than behind a load of the other
    # bank, because the decoder sees the loader's last write one cycle late
    run = dict(wp_bank=0, base=0, mask_address=255, n=1, vectors=1)
    for kind in (fields.KIND_WEIGHT, fields.KIND_POSITION, fields.KIND_ACTIVATION):
        own = span_of(script, build, [(kind, dict(bank=0, words=1)), ("run", run)])
        other = span_of(script, build, [(kind, dict(bank=1, words=1)), ("run", run)])
        script.check_span(own, other, 1, 1)

    # a load into the other weight or position bank goes on beside the run and adds nothing
    run = dict(run, vectors=4)
    alone = span_of(script, build, [("run", run)])
    for kind in (fields.KIND_WEIGHT, fields.KIND_POSITION):
        beside = span_of(script, build, [("run", run), (kind, dict(bank=1, words=8))])
        script.check_span(beside, alone, 0, 0)


def busy_reads(script, build):
    # busy through a long run, and clear once its fence is back
    node = TILE_ID + 1
    build.weight_set(16, 15, bank=1, base=0, mask_address=255)
    script.sync(20)
    build.run(wp_bank=1, base=0, mask_address=255, n=16, vectors=4)
    script.wait(100)
    script.ring_read(node, TILE_STATUS, 0x04, mask=0x04)
    build.fence(tag=0x60)
    script.sync()
    script.wait(60)
    script.ring_read(node, TILE_STATUS, 0x00, mask=0x04)
    build.drain(0, 0, 15, tag=0x61)
    script.sync()


def reset_release_span(script, build, hold=20):
    # the span from a header taken before a core reset to the first beat taken after it is the bench's
    # own cycles, the hold, and the release: two synchronizer stages, and the units' registered reset
    # that opens the ports one edge later
    script.sync(20)
    before = script.mark()
    build.load(fields.KIND_POSITION, 0, IDLE_ADDRESS, [])
    script.reset(RESET_CORE, hold, keep_memories=True)
    after = script.mark()
    build.fence(tag=0x62)
    script.mark_end()
    script.mark_end()
    script.sync(20)
    script.check_span(before, after, hold + 6, hold + 7)


def workload(script, build, rng, tiles, runs):
    lanes = 16 * len(tiles)
    shapes = [(2, 64), (4, 32), (8, 16), (16, 8)]
    for index, tile in enumerate(tiles):
        n, blocks = shapes[index % len(shapes)]
        build.weight_set(n, blocks, bank=0, base=0, mask_address=255, tile_mask=1 << tile)
    mask = sum(1 << tile for tile in tiles)
    build.vectors(0, 0, 4, tile_mask=mask)
    script.sync(20)
    script.window(lanes)
    settings = [dict(n=shapes[index % len(shapes)][0]) for index in range(len(tiles))]
    for run in range(runs):
        bank = run % 2
        for index, tile in enumerate(tiles):
            build.run(tile_mask=1 << tile, mask_address=255, vectors=4, act_bank=bank,
                      acc_bank=run % 2, acc_base=16 * (run // 2), acc_stride=4, **settings[index])
        if run + 1 < runs:
            build.vectors(1 - bank, 0, 4, tile_mask=mask)
    build.fence(tag=0xF0, tile_mask=mask)
    script.window_end()
    script.sync()
    for tile in tiles:
        build.drain(0, 0, 16 * ((runs + 1) // 2) - 1, tag=tile, tile_mask=1 << tile)
    script.sync()


def tile_workload(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_workload")
    build = Builder(script, rng, 1 << TILE_ID)
    workload(script, build, rng, [TILE_ID], 4)
    return script


def shaped_set(rng, n, blocks, zero_first=(), zero_block=(), zero_share=0.15):
    chosen = sorted(int(block) for block in rng.choice(64, size=blocks, replace=False))
    weight_words = []
    position_words = []
    for index, block in enumerate(chosen):
        columns = [sorted(rng.choice(16, size=n, replace=False)) for _ in range(LANES)]
        for step in range(n):
            weights = rng.choice(NONZERO_WEIGHTS, size=LANES)
            weights[rng.random(LANES) < zero_share] = 0
            if index == 0:
                weights[list(zero_block)] = 0
                if step == 0:
                    weights[list(zero_first)] = 0
            weight_words.append(fields.pack_bytes(weights))
            position_words.append(fields.pack_nibbles([columns[lane][step] for lane in range(LANES)]))
    return WeightSet(n, sum(1 << block for block in chosen), weight_words, position_words)


class LaneRegisters:
    # the sum and product registers of each lane, stepped through every run of one tile in order
    def __init__(self, tile, fault=None):
        self.tile = tile
        self.fault = fault
        self.forget()

    # an unknown register is taken as zero, which hides a fault on the first vector only
    def forget(self):
        self.sums = [0] * LANES
        self.products = [0] * LANES

    def run(self, settings):
        tile = self.tile
        weights = tile.weight[settings["wp_bank"]]
        positions = tile.position[settings["wp_bank"]]
        activations = tile.activation[settings["act_bank"]]
        mask = positions.read(settings["mask_address"], "mask")
        steps = weight_address_check(settings["base"], settings["n"], mask)
        results = []
        for vector in range(settings["vectors"]):
            slot = settings["first_slot"] + vector
            for index, (block, _, address) in enumerate(steps):
                weight_word = weights.read(address, "weight")
                position_word = positions.read(address, "position")
                activation_word = activations.read(64 * slot + block, "activation")
                for lane in range(LANES):
                    weight = fields.signed8(weight_word >> (8 * lane))
                    position = (position_word >> (4 * lane)) & 0xF
                    activation = fields.signed8(activation_word >> (8 * position))
                    self.step(lane, weight, activation, index == 0)
            results.append(list(self.sums))
        return results

    def step(self, lane, weight, activation, first):
        if weight == 0 and self.fault == "held_sum":
            return
        if weight != 0 or self.fault != "stale_product":
            self.products[lane] = weight * activation
        start = 0 if first else self.sums[lane]
        self.sums[lane] = (start + self.products[lane]) & MASK32


class FirstStepCheck:
    # every run is replayed on lanes that hold their sum, or add their last product, on a zero weight,
    # and each such lane must write a wrong word wherever the weight of its first step is zero
    FAULTS = ("held_sum", "stale_product")

    def __init__(self, tiles):
        self.replays = {tile.tile_id: {fault: LaneRegisters(tile, fault)
                                       for fault in (None,) + self.FAULTS} for tile in tiles}
        self.zero_first_steps = 0
        self.fresh = True

    def forget(self):
        self.fresh = True
        for replays in self.replays.values():
            for replay in replays.values():
                replay.forget()

    def run(self, build, **settings):
        values = dict(RUN_DEFAULTS)
        values.update(settings)
        values.pop("tile_mask", None)
        tile_mask = settings.get("tile_mask", build.tile_mask)
        target = build.script.target
        tiles = [tile for tile in getattr(target, "tiles", [target]) if tile_mask >> tile.tile_id & 1]
        before = {tile.tile_id: self.stored_before(tile, values) for tile in tiles}
        sums = {tile.tile_id: {fault: replay.run(values)
                               for fault, replay in self.replays[tile.tile_id].items()}
                for tile in tiles}
        build.run(**settings)
        for tile in tiles:
            self.compare(tile, values, before[tile.tile_id], sums[tile.tile_id])
        self.fresh = False

    @staticmethod
    def stored(tile, values):
        if values["acc_stride"] < 4:
            raise AssertionError("vectors of a checked run must not share accumulator words")
        bank = tile.accumulator[values["acc_bank"]]
        lanes = []
        for vector in range(values["vectors"]):
            first = values["acc_base"] + vector * values["acc_stride"]
            lanes.append([bank.read(first + lane // 4, "accumulator") >> (32 * (lane % 4)) & MASK32
                          for lane in range(LANES)])
        return lanes

    def stored_before(self, tile, values):
        if values["accumulate"]:
            return self.stored(tile, values)
        return [[0] * LANES for _ in range(values["vectors"])]

    def compare(self, tile, values, before, sums):
        after = self.stored(tile, values)

        def written(vector_sums, vector):
            return [(before[vector][lane] + value) & MASK32 for lane, value in enumerate(vector_sums)]

        for vector in range(values["vectors"]):
            if written(sums[None][vector], vector) != after[vector]:
                raise AssertionError(f"tile {tile.tile_id}: lane replay differs from the model")
        first_word = tile.weight[values["wp_bank"]].read(values["base"], "weight")
        lanes = [lane for lane in range(LANES) if (first_word >> (8 * lane)) & 0xFF == 0]
        if not lanes or values["vectors"] < 2:
            raise AssertionError(f"tile {tile.tile_id}: run has no zero weight on a later first step")
        self.zero_first_steps += len(lanes) * values["vectors"]
        for fault in self.FAULTS:
            for vector in range(values["vectors"]):
                wrong = written(sums[fault][vector], vector)
                for lane in lanes:
                    if vector == 0 and self.fresh:
                        continue
                    if wrong[lane] == after[vector][lane]:
                        raise AssertionError(f"tile {tile.tile_id}: a lane with a {fault} fault "
                                             f"gives the right sum in lane {lane} of vector {vector}")


def forget_accumulators(tile, bank, first, count):
    for address in range(first, first + count):
        tile.accumulator[bank].known[address % WORDS] = False


def tile_zero_first(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_zero_first")
    build = Builder(script, rng, 1 << TILE_ID)
    check = FirstStepCheck([tile])
    build.vectors(0, 0, 4)
    build.vectors(1, 0, 4)
    one = shaped_set(rng, 1, 12, zero_first=(3, 10))
    two = shaped_set(rng, 2, 9, zero_first=(0, 7, 15), zero_block=(7,))
    build.install(one, 0, 0, 255)
    build.install(two, 1, 40, 39)
    single = dict(wp_bank=0, base=0, mask_address=255, n=1)
    double = dict(wp_bank=1, base=40, mask_address=39, n=2)
    script.sync(20)

    # replace then accumulate at each n, back to back
    check.run(build, vectors=4, acc_base=0, acc_stride=4, **single)
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, **double)
    check.run(build, vectors=3, first_slot=1, act_bank=1, acc_base=0, acc_stride=4, accumulate=1,
              **single)
    check.run(build, vectors=4, act_bank=1, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1,
              **double)
    build.drain(0, 0, 15, tag=1)
    build.drain(1, 0, 15, tag=2)

    # short runs alternate between the sets, so each first step follows another set's sum
    for index in range(4):
        settings = single if index % 2 else double
        check.run(build, vectors=2, first_slot=index % 3, act_bank=index % 2, acc_bank=index % 2,
                  acc_base=64 + 8 * (index // 2), acc_stride=4, **settings)
        check.run(build, vectors=2, first_slot=2 - index % 3, act_bank=1 - index % 2,
                  acc_bank=index % 2, acc_base=64 + 8 * (index // 2), acc_stride=4, accumulate=1,
                  **settings)
    build.drain(0, 64, 15, tag=3)
    build.drain(1, 64, 15, tag=4)
    build.fence(tag=5)
    script.sync()
    tile_status_check(script, tile)
    return script


def tile_stall(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_stall")
    build = Builder(script, rng, 1 << TILE_ID)
    build.vectors(0, 0, 4)
    build.vectors(1, 0, 4)
    shapes = [(16, 1, 0, 0, 255), (16, 3, 0, 16, 254), (1, 1, 1, 0, 255), (1, 5, 1, 8, 254),
              (1, 11, 1, 16, 253), (4, 2, 1, 32, 252), (2, 3, 1, 48, 251)]
    sets = []
    for n, blocks, bank, base, mask_address in shapes:
        build.weight_set(n, blocks, bank, base, mask_address)
        sets.append(dict(n=n, wp_bank=bank, base=base, mask_address=mask_address))
    for index in range(4):
        build.run(vectors=4, acc_bank=1, acc_base=16 * index, acc_stride=4, **sets[0])
    script.sync(20)

    # each set replacing, then accumulating, with drains of the other bank held at the response port
    for index, settings in enumerate(sets):
        build.run(vectors=4, acc_base=16 * index, acc_stride=4, **settings)
        build.drain(1, 16 * (index % 4), 15, tag=0x10 + index)
        build.run(vectors=4, acc_base=16 * index, acc_stride=4, accumulate=1, **settings)
        build.run(vectors=3, first_slot=1, act_bank=1, acc_base=16 * index, acc_stride=4,
                  accumulate=1, **settings)
        if index == 3:
            build.vectors(1, 0, 4)
    build.drain(0, 0, 16 * len(sets) - 1, tag=0x20)

    # accumulating runs into the other bank, each behind a drain held at the response port
    for index, settings in enumerate(sets):
        build.run(vectors=4, act_bank=1, acc_bank=1, acc_base=16 * (index % 4), acc_stride=4,
                  accumulate=1, **settings)
        build.drain(0, 16 * index, 15, tag=0x30 + index)
    build.drain(1, 0, 63, tag=0x40)
    build.fence(tag=0x41)
    script.sync()
    tile_status_check(script, tile)
    return script


def tile_reset_run(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_reset_run")
    build = Builder(script, rng, 1 << TILE_ID)
    check = FirstStepCheck([tile])
    node = TILE_ID + 1
    build.vectors(0, 0, 4)
    build.weight_set(16, 15, bank=0, base=16, mask_address=0)
    build.install(shaped_set(rng, 2, 12, zero_first=(2, 9, 14), zero_block=(9,)), 1, 0, 255)
    build.install(shaped_set(rng, 1, 5, zero_first=(0, 5, 11)), 1, 100, 99)
    double = dict(wp_bank=1, base=0, mask_address=255, n=2)
    single = dict(wp_bank=1, base=100, mask_address=99, n=1)

    # sums in bank 1 that the runs after the resets add to
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, **double)
    build.drain(1, 0, 15, tag=1)
    script.sync()
    tile_status_check(script, tile)

    # core reset in a long run, then a run offered from the first cycle after it
    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
    script.wait(300)
    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=node, ring_address=TILE_STATUS,
                 ring_expected=0x8, ring_mask=0xB)
    forget_accumulators(tile, 0, 0, 16)
    check.forget()
    check.run(build, vectors=3, first_slot=1, acc_bank=1, acc_base=32, acc_stride=4, **double)
    build.drain(1, 32, 11, tag=2)
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
    build.drain(1, 0, 15, tag=3)
    script.sync()
    tile_status_check(script, tile)

    # core reset in a run of stretched vectors, then an accumulating run first
    build.run(vectors=4, acc_base=64, acc_stride=4, **single)
    script.wait(34)
    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=node, ring_address=TILE_STATUS,
                 ring_expected=0x8, ring_mask=0xB)
    forget_accumulators(tile, 0, 64, 16)
    check.forget()
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
    check.run(build, vectors=2, first_slot=2, acc_bank=0, acc_base=64, acc_stride=4, **double)
    build.drain(1, 0, 15, tag=4)
    build.drain(0, 64, 7, tag=5)
    script.sync()
    tile_status_check(script, tile)

    # core resets of two cycles at the pin, one at each step of a stretched vector
    # the lane array's step tags need five cycles to drain, more than such a reset holds the units
    for delay in range(12):
        build.run(vectors=4, acc_base=64, acc_stride=4, **single)
        script.wait(30 + delay)
        script.reset(RESET_CORE, 0, keep_memories=True)
        forget_accumulators(tile, 0, 64, 16)
        check.forget()
        check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
        build.fence(tag=0x60 + delay)
        script.sync()
    build.drain(1, 0, 15, tag=6)
    script.sync()
    tile_status_check(script, tile)
    return script


def engine_status_check(script, engine, mask=0x12):
    script.wait(60)
    value = (int(engine.bad_command) << 4) | (int(engine.lock_lost) << 1) | 0x1
    script.ring_read(0, HEAD_STATUS, value, mask | 0x1)


def engine_directed(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_directed")
    build = Builder(script, rng, ALL_TILES)

    # ring registers at reset
    build.fence(tag=0x99, tile_mask=0xF)
    script.sync()
    script.ring_read(0, HEAD_DIVIDER, 10)
    script.ring_read(0, HEAD_BYPASS, 0)
    script.ring_read(0, HEAD_APPLY, 0)
    script.ring_read(0, HEAD_DRIVE, 10)
    script.ring_read(0, HEAD_CLEAR, 0)
    script.ring_read(0, 11, 0)
    script.ring_read(0, HEAD_STATUS, 0x1, 0x1F)
    for tile in range(4):
        script.ring_read(tile + 1, 0, tile)
    script.ring_read(5, 1, 0x3C, sent=0x3C)
    script.ring_read(7, 0, 0x99, sent=0x99)
    script.ring_write(6, 2, 0x42)

    # a third byte passes every node unchanged and writes nothing
    script.ring_write(0, HEAD_DIVIDER, 12, extra=0x3F)
    script.ring_read(0, HEAD_DIVIDER, 12, extra=0x81)
    script.ring_read(2, 0, 1, extra=0x92)
    script.ring_write(0, HEAD_DIVIDER, 10)

    # multicast sets and vectors, per tile runs
    build.vectors(0, 0, 3)
    for tile in range(4):
        build.weight_set(tile + 1, 10 + tile, bank=tile % 2, base=tile, mask_address=250,
                         tile_mask=1 << tile)
    for tile in range(4):
        build.run(tile_mask=1 << tile, wp_bank=tile % 2, base=tile, mask_address=250, n=tile + 1,
                  vectors=2, first_slot=tile % 2, acc_base=0, acc_stride=4)
    build.drain(0, 0, 7, tag=0x100, tile_mask=0xF)
    build.drain(0, 4, 3, tag=0x101, tile_mask=0xA)
    build.fence(tag=0x102, tile_mask=0x5)
    script.sync()

    # a long run into an accumulator bank whose drain is held by m_axis_tready
    script.ready(0)
    build.drain(0, 0, 7, tag=0x105, tile_mask=0x1)
    build.run(tile_mask=0x1, wp_bank=0, base=0, mask_address=250, n=1, vectors=3, acc_base=0,
              acc_stride=4)
    build.drain(0, 0, 11, tag=0x106, tile_mask=0x1)
    script.wait(300)
    script.ready(100)
    build.fence(tag=0x103, tile_mask=0x0)
    build.fence(tag=0x104, tile_mask=0x8, trailing=build.junk(2))

    # drain of tiles 0 and 1 with tile 1 ready first
    build.weight_set(16, 6, bank=1, base=16, mask_address=0, tile_mask=0x1)
    build.run(tile_mask=0x1, wp_bank=1, base=16, mask_address=0, n=16, vectors=3, acc_bank=1,
              acc_base=0, acc_stride=4)
    build.run(tile_mask=0x2, wp_bank=1, base=1, mask_address=250, n=2, vectors=3, acc_bank=1,
              acc_base=0, acc_stride=4)
    build.drain(1, 0, 11, tag=0x110, tile_mask=0x3)
    build.fence(tag=0x111, tile_mask=0x3)

    # empty masks and illegal opcodes
    build.load(fields.KIND_POSITION, 0, 250, [0], tile_mask=0x0)
    build.run(tile_mask=0x0, n=1, mask_address=250)
    build.drain(0, 0, 3, tile_mask=0x0)
    for opcode in (0, 5, 15):
        script.packet([fields.put(opcode, 3, 0) | fields.put(0xF, 7, 4)] + build.junk(3))
    build.run(tile_mask=0x1, wp_bank=0, base=0, mask_address=250, n=1, vectors=1, acc_base=64)
    build.drain(0, 64, 3, tag=0x120, tile_mask=0x1)
    build.fence(tag=0x121, tile_mask=0xF)
    script.sync()
    engine_status_check(script, engine)
    script.ring_write(0, HEAD_CLEAR, 0x2)
    script.wait(60)
    engine.bad_command = False
    engine_status_check(script, engine)
    script.ring_write(0, HEAD_CLEAR, 0x0)

    # bad kind reaches the named tiles only
    script.packet([fields.load_header(3, 0, 0, tile_mask=0x6)] + build.junk(2))
    build.fence(tag=0x130, tile_mask=0x6)
    script.sync()
    for tile in range(4):
        tile_status_check(script, engine.tiles[tile])

    # fence beats back up into tile 0's response link, so its drain header waits
    script.ready(0)
    for tag in range(0x140, 0x148):
        build.fence(tag=tag, tile_mask=0x1)
    build.drain(0, 0, 3, tag=0x148, tile_mask=0x1)
    script.wait(300)
    script.ready(100)
    script.sync()
    return script


def engine_stall(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_stall")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 4)
    build.weight_set(16, 8, bank=0, base=16, mask_address=0, tile_mask=0x4)
    build.weight_set(2, 20, bank=0, base=0, mask_address=255, tile_mask=0xB)
    script.sync()
    script.ready(50)

    # tile 2 holds weight bank 0 while a multicast load into it arrives
    build.run(tile_mask=0x4, base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
    build.run(tile_mask=0xB, base=0, mask_address=255, n=2, vectors=4, acc_base=0, acc_stride=4)
    dense = random_dense(rng, 4, 12)
    weights = compress(dense, 4)
    build.install(weights, 0, 100, 99, tile_mask=0xF)
    build.drain(0, 0, 15, tag=1, tile_mask=0xF)
    build.run(tile_mask=0xF, base=100, mask_address=99, n=4, vectors=4, acc_bank=1,
              acc_base=0, acc_stride=4)
    build.drain(1, 0, 15, tag=2, tile_mask=0xF)
    build.fence(tag=3, tile_mask=0xF)
    script.sync()
    script.ready(100)
    return script


def engine_random(rng, seed):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_random")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.vectors(1, 2, 2)
    random_traffic(script, build, rng, 50, [0x1, 0x2, 0x4, 0x8, 0x3, 0xC, 0x5, 0xF, 0x0])
    build.fence(tag=0xFFFF, tile_mask=0xF)
    script.sync()
    engine_status_check(script, engine)
    return script


def engine_reset_core(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_reset_core")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    build.run(n=4, mask_address=255, vectors=2)
    build.drain(0, 0, 7, tag=1, tile_mask=0x3)
    script.packet([0x7] + build.junk(1))
    script.sync()
    engine_status_check(script, engine)

    # core reset in the middle of an input packet
    words = [int(w) for w in rng.integers(0, 1 << 62, 30)]
    script.reset(RESET_CORE, 200, cut=[fields.load_header(2, 1, 0, tile_mask=0xF)] + words,
                 ring_node=0, ring_address=HEAD_STATUS, ring_expected=0x4, ring_mask=0x14)

    # first packet after the reset, then a cut output packet
    build.vectors(0, 0, 2)
    engine_status_check(script, engine)
    build.weight_set(2, 30, bank=1, base=0, mask_address=200)
    build.run(wp_bank=1, n=2, mask_address=200, vectors=1, acc_bank=1, acc_base=0, acc_stride=4)
    build.drain(1, 0, 3, tag=2, tile_mask=0xF)
    build.fill(1, 0, 64, wp_bank=1, n=2, mask_address=200)
    script.sync()
    script.ready(30)
    build.drain(1, 0, 63, tag=3, tile_mask=0x6)
    script.reset(RESET_CORE, 200, wait_responses=len(script.expected) - 100,
                 ring_node=0, ring_address=HEAD_STATUS, ring_expected=0x4, ring_mask=0x4)
    script.ready(100)
    build.fence(tag=4, tile_mask=0x9)
    build.vectors(1, 0, 1)
    build.weight_set(2, 10, bank=1, base=0, mask_address=200)
    build.run(wp_bank=1, n=2, mask_address=200, act_bank=1, acc_bank=0, acc_base=8)
    build.drain(0, 8, 3, tag=5, tile_mask=0xF)
    script.sync()
    engine_status_check(script, engine)
    return script


def engine_reset_ring(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_reset_ring")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.weight_set(8, 16, bank=0, base=0, mask_address=255)
    script.ring_write(0, HEAD_DIVIDER, 8)
    script.ring_write(0, HEAD_BYPASS, 1)
    script.ring_write(0, HEAD_CLEAR, 0x3)
    script.ring_write(3, TILE_CLEAR, 0x1)
    script.ring_read(0, HEAD_DIVIDER, 8)
    script.ring_read(0, HEAD_CLEAR, 3)

    # ring reset while runs and drains go on
    build.run(n=8, mask_address=255, vectors=2, acc_base=0, acc_stride=4)
    script.reset(RESET_RING, 150, ring_node=0, ring_address=HEAD_DIVIDER, ring_expected=10,
                 ring_mask=0xFF)
    build.vectors(1, 0, 2)
    build.run(n=8, mask_address=255, vectors=2, act_bank=1, accumulate=1, acc_base=0, acc_stride=4)
    build.drain(0, 0, 7, tag=1)
    build.fence(tag=2)
    script.sync()
    script.ring_read(0, HEAD_DRIVE, 10)
    script.ring_read(0, HEAD_BYPASS, 0)
    script.ring_read(0, HEAD_CLEAR, 0)
    script.ring_read(3, TILE_CLEAR, 0)
    engine_status_check(script, engine, mask=0x1F)
    return script


def engine_lock(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_lock")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    build.run(n=4, mask_address=255, vectors=2)
    build.drain(0, 0, 7, tag=1)
    script.sync()

    # long loss of lock in the middle of an input packet
    words = [int(w) for w in rng.integers(0, 1 << 62, 30)]
    script.reset(LOCK_LOSS, 300, cut=[fields.load_header(2, 1, 0, tile_mask=0xF)] + words,
                 ring_node=0, ring_address=HEAD_STATUS, ring_expected=0x4, ring_mask=0x5)
    engine.lock_lost = True
    build.fence(tag=2)
    engine_status_check(script, engine, mask=0x13)
    script.ring_write(0, HEAD_CLEAR, 0x1)
    script.wait(60)
    engine.lock_lost = False
    engine_status_check(script, engine, mask=0x13)
    script.ring_write(0, HEAD_CLEAR, 0x0)

    # short pulse during a multicast payload
    build.vectors(0, 0, 2)
    build.weight_set(2, 20, bank=1, base=0, mask_address=200)
    build.run(wp_bank=1, n=2, mask_address=200, vectors=2, acc_bank=1, acc_base=0, acc_stride=4)
    build.drain(1, 0, 7, tag=5)
    script.sync()
    words = [int(w) for w in rng.integers(0, 1 << 62, 40)]
    script.reset(LOCK_PULSE, 4, cut=[fields.load_header(2, 1, 0, tile_mask=0xF)] + words)
    engine.lock_lost = True
    build.fence(tag=3)
    build.vectors(1, 0, 1)
    build.weight_set(2, 10, bank=1, base=0, mask_address=200)
    build.run(wp_bank=1, n=2, mask_address=200, act_bank=1, acc_bank=0, acc_base=8)
    build.drain(0, 8, 3, tag=4)
    script.sync()
    engine_status_check(script, engine, mask=0x13)
    for tile in range(4):
        script.ring_read(tile + 1, TILE_STATUS, 0, 0xF)
    return script


def engine_apply(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_apply")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    build.run(n=4, mask_address=255, vectors=2)
    script.sync(20)

    # new divider: core reset, relock, memories kept
    script.ring_write(0, HEAD_DIVIDER, 8)
    script.ring_read(0, HEAD_DRIVE, 10)
    script.ring_write(0, HEAD_APPLY, 1)
    script.restart(1250)
    script.ring_read(0, HEAD_DRIVE, 8)
    engine_status_check(script, engine, mask=0x1F)
    build.drain(0, 0, 7, tag=1)
    build.run(n=4, mask_address=255, vectors=2, accumulate=1)
    build.drain(0, 0, 7, tag=2)
    script.sync()

    # bypass applied, then a loss of lock that must not reset the core
    script.ring_write(0, HEAD_BYPASS, 1)
    script.ring_write(0, HEAD_DIVIDER, 10)
    script.ring_write(0, HEAD_APPLY, 1)
    script.restart(10000)
    script.ring_read(0, HEAD_DRIVE, 0x4A)
    build.run(n=4, mask_address=255, vectors=2, acc_base=16)
    script.pll(force_unlock=1)
    build.drain(0, 16, 7, tag=3)
    build.fence(tag=4)
    script.sync()
    script.wait(300)
    script.pll(force_unlock=0)
    engine_status_check(script, engine, mask=0x12)

    # back to the locked clock
    script.ring_write(0, HEAD_BYPASS, 0)
    script.ring_write(0, HEAD_APPLY, 1)
    script.restart(1000)
    script.ring_read(0, HEAD_DRIVE, 10)
    build.drain(0, 0, 7, tag=5)
    build.drain(0, 16, 7, tag=6)
    script.sync()
    return script


def engine_bypass_start(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_bypass_start")
    build = Builder(script, rng, ALL_TILES)

    # the loop never locks, so only a bypass apply starts the core
    script.wait(2000)
    script.ring_read(0, HEAD_STATUS, 0x4, 0x7)
    script.ring_write(0, HEAD_BYPASS, 1)
    script.ring_write(0, HEAD_APPLY, 1)
    script.restart(10000)
    script.ring_read(0, HEAD_DRIVE, 0x4A)
    build.vectors(0, 0, 1)
    build.weight_set(2, 8, bank=0, base=0, mask_address=255)
    build.run(n=2, mask_address=255, vectors=1)
    build.drain(0, 0, 3, tag=1)
    script.sync()

    # test mode forces the bypass and takes the reset synchronizers out, so the core runs unlocked
    script.reset(TEST_MODE, 100, test_mode=1)
    engine.lock_lost = False
    script.wait(600)
    script.ring_read(0, HEAD_STATUS, 0x0, 0x17)
    script.ring_read(0, HEAD_DRIVE, 0x4A)
    for tile in range(4):
        script.ring_read(tile + 1, 0, tile)
    build.vectors(0, 0, 1)
    build.weight_set(3, 6, bank=1, base=40, mask_address=20)
    build.run(wp_bank=1, base=40, n=3, mask_address=20, vectors=1, acc_base=32)
    build.drain(0, 32, 3, tag=2, tile_mask=0x9)
    build.fence(tag=3)
    script.sync()

    # each reset alone while in test mode
    script.packet([0xE] + build.junk(1))
    build.fence(tag=4)
    script.sync()
    script.wait(60)
    script.ring_read(0, HEAD_STATUS, 0x10, 0x16)
    script.ring_write(0, HEAD_CLEAR, 0x1)
    script.reset(RESET_CORE, 200, ring_node=0, ring_address=HEAD_STATUS, ring_expected=0x4,
                 ring_mask=0x14)
    script.wait(60)
    script.ring_read(0, HEAD_STATUS, 0x0, 0x16)
    script.reset(RESET_RING, 150, ring_node=0, ring_address=HEAD_CLEAR, ring_expected=0,
                 ring_mask=0xFF)

    # an applied divider reaches the drive register but not the loop's pins
    script.ring_write(0, HEAD_BYPASS, 1)
    script.ring_write(0, HEAD_DIVIDER, 8)
    script.ring_write(0, HEAD_APPLY, 1)
    script.wait(1000)
    script.ring_read(0, HEAD_DRIVE, 0x4A)
    script.ring_read(0, HEAD_STATUS, 0x0, 0x0E)

    # back in function mode the unlocked loop holds the core in reset again
    script.reset(TEST_MODE, 100, test_mode=0)
    script.wait(2000)
    script.ring_read(0, HEAD_STATUS, 0x4, 0x7)
    script.ring_read(0, HEAD_DRIVE, 10)
    return script


def engine_workload(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_workload")
    build = Builder(script, rng, ALL_TILES)
    workload(script, build, rng, [0, 1, 2, 3], 4)
    return script


def engine_reset_run(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_reset_run")
    build = Builder(script, rng, ALL_TILES)
    check = FirstStepCheck(engine.tiles)
    build.vectors(0, 0, 4)
    build.weight_set(16, 15, bank=0, base=16, mask_address=0)
    for tile in range(4):
        build.install(shaped_set(rng, 2, 8 + tile, zero_first=(tile, 4 + tile, 12), zero_block=(12,)),
                      1, 0, 255, tile_mask=1 << tile)
        build.install(shaped_set(rng, 1, 3 + tile, zero_first=(2 * tile + 1, 13)), 1, 100, 99,
                      tile_mask=1 << tile)
    double = dict(wp_bank=1, base=0, mask_address=255, n=2)
    single = dict(wp_bank=1, base=100, mask_address=99, n=1)
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, **double)
    build.drain(1, 0, 15, tag=1)
    script.sync()
    engine_status_check(script, engine)

    # core reset in a long run after a wait, then a run offered from the first cycle after it
    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
    script.wait(300)
    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=0, ring_address=HEAD_STATUS,
                 ring_expected=0x4, ring_mask=0x14)
    for tile in engine.tiles:
        forget_accumulators(tile, 0, 0, 16)
    check.forget()
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
    build.drain(1, 0, 15, tag=2)
    check.run(build, vectors=3, first_slot=1, acc_bank=1, acc_base=32, acc_stride=4, **double)
    build.drain(1, 32, 11, tag=3)
    script.sync()
    engine_status_check(script, engine)

    # core reset in a long run straight after a ring read
    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
    script.ring_read(1, 0, 0)
    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=0, ring_address=HEAD_STATUS,
                 ring_expected=0x4, ring_mask=0x14)
    for tile in engine.tiles:
        forget_accumulators(tile, 0, 0, 16)
    check.forget()
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **double)
    build.drain(1, 0, 15, tag=4)
    script.sync()
    engine_status_check(script, engine)

    # core reset of one cycle in a run of stretched vectors, then an accumulating run first
    build.run(vectors=4, acc_base=64, acc_stride=4, **single)
    script.wait(34)
    script.reset(RESET_CORE, 0, keep_memories=True, in_cycles=True)
    for tile in engine.tiles:
        forget_accumulators(tile, 0, 64, 16)
    check.forget()
    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
    build.drain(1, 0, 15, tag=5)
    script.sync()
    engine_status_check(script, engine)

    # core reset of four cycles straight after a run header
    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=128, acc_stride=4)
    script.reset(RESET_CORE, 3, keep_memories=True, in_cycles=True)
    for tile in engine.tiles:
        forget_accumulators(tile, 0, 128, 16)
    check.forget()
    check.run(build, vectors=2, first_slot=2, acc_bank=0, acc_base=64, acc_stride=4, **double)
    build.drain(1, 0, 15, tag=6)
    build.drain(0, 64, 7, tag=7)
    build.fence(tag=8)
    script.sync()
    engine_status_check(script, engine)
    return script


# speed grade
# the core boots at divider 10, runs, and the ring's apply takes it to divider 12
SPEED_DIVIDER = 12
PERIOD_WAIT_NS = 2000


def speed_boot(script, build, engine):
    build.fence(tag=0x77)
    script.sync()
    script.ring_write(0, HEAD_DIVIDER, SPEED_DIVIDER)
    script.ring_read(0, HEAD_DRIVE, engine.pll_control.drive)
    script.ring_write(0, HEAD_APPLY, 1)
    status_in_count(script)
    script.restart(engine.pll_control.period_ps)
    script.ring_read(0, HEAD_DRIVE, engine.pll_control.drive)


# a status read this long after the apply frame lands in the middle of the settle count after
# lock, where lock_synced is up and the apply still holds the core in reset
def status_in_count(script):
    script.wait(10 * (RELOCK + COUNT // 2))
    script.ring_read(0, HEAD_STATUS, 0xD, 0xF)


# a fence held at the output for a fixed time measures the clock in cycles, for a release that no
# restart follows
def period_check(script, build, engine, tag):
    cycles = PERIOD_WAIT_NS * 1000 // engine.pll_control.period_ps
    build.fence(tag=tag)
    script.wait(PERIOD_WAIT_NS)
    script.ready(100)
    script.mark_end()
    script.sync()
    return cycles * 99 // 100, cycles * 101 // 100 + 4


def engine_speed_workload(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_speed_workload")
    build = Builder(script, rng, ALL_TILES)
    speed_boot(script, build, engine)
    workload(script, build, rng, [0, 1, 2, 3], 4)
    return script


def engine_speed_reset_core(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_speed_reset_core")
    build = Builder(script, rng, ALL_TILES)
    speed_boot(script, build, engine)
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    build.run(n=4, mask_address=255, vectors=2)
    build.drain(0, 0, 7, tag=1)
    script.sync()

    # core reset of four cycles in a run, with a fence offered from the first cycle after it
    build.run(n=4, mask_address=255, vectors=2, acc_base=16)
    script.ready(0)
    slot = script.mark()
    script.reset(RESET_CORE, 3, keep_memories=True, in_cycles=True)
    for tile in engine.tiles:
        forget_accumulators(tile, 0, 16, 8)
    low, high = period_check(script, build, engine, tag=2)
    script.check_span(slot, NO_SLOT, low, high)
    script.ring_read(0, HEAD_DRIVE, engine.pll_control.drive)

    # traffic at the divider that rst_n left
    build.run(n=4, mask_address=255, vectors=2, acc_base=32)
    build.drain(0, 32, 7, tag=3)
    script.sync()
    engine_status_check(script, engine)
    return script


def engine_speed_reset_ring(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_speed_reset_ring")
    build = Builder(script, rng, ALL_TILES)
    build.vectors(0, 0, 2)
    build.weight_set(4, 16, bank=0, base=0, mask_address=255)
    script.sync()

    # ring reset after the copy of the apply, while the loop relocks, then a run offered from the
    # first cycle after the release. The apply must still be busy after the ring reset.
    script.ring_write(0, HEAD_DIVIDER, SPEED_DIVIDER)
    script.ring_write(0, HEAD_APPLY, 1)
    script.reset(RESET_RING, 150, ring_node=0, ring_address=HEAD_STATUS, ring_expected=0xC,
                 ring_mask=0xF)
    status_in_count(script)
    script.restart(engine.pll_control.period_ps)
    build.run(n=4, mask_address=255, vectors=2)
    build.drain(0, 0, 7, tag=1)
    script.sync()
    script.ring_read(0, HEAD_DIVIDER, engine.pll_control.shadow_divider)
    script.ring_read(0, HEAD_DRIVE, engine.pll_control.drive)
    engine_status_check(script, engine)
    return script


# sum overflow
# every activation block holds one palette, so that each lane's sum is set by its own weights and
# positions alone
PALETTE = [-128, 127, 1] + [0] * 13
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
MOST_STEPS = 255
STORE_WAIT_TILE = 261
STORE_WAIT_ENGINE = 263
# core cycles from the header of a two-step accumulating run on an idle tile to the edge that sets
# the bit, and at each level the wait after that header whose reset lets none of the four stores
# through
STATUS_STORE_TILE = 23
STORE_RESET_TILE = 17
STORE_RESET_ENGINE = 21


@functools.lru_cache(maxsize=None)
def lane_steps(total, steps):
    # steps of 128 c (weight -c on -128), then one step of 127 w and one of 1 w
    pairs = []
    rest = total
    big = steps - 2
    for index in range(big):
        share = max(-127, min(128, round(rest / (128 * (big - index)))))
        pairs.append((-share, 0))
        rest -= 128 * share
    high = max(-128, min(127, round(rest / 127)))
    pairs.append((high, 1))
    rest -= 127 * high
    if not -128 <= rest <= 127:
        return None
    pairs.append((rest, 2))
    return tuple(pairs)


def program_steps(sums):
    steps = 2 + max(abs(total) for total in sums) // 16256
    while any(lane_steps(total, steps) is None for total in sums):
        steps += 1
    return steps


def program_shape(steps):
    # the fewest steps at or above the count, as n steps in each of some blocks
    shapes = [(n * blocks, -n, n, blocks) for n in range(1, 17) for blocks in range(1, 65)
              if n * blocks >= steps]
    _, _, n, blocks = min(shapes)
    if n * blocks > MOST_STEPS:
        raise ValueError(f"{steps} steps do not fit below the mask word")
    return n, blocks


@functools.lru_cache(maxsize=None)
def lane_program(sums, steps):
    n, blocks = program_shape(steps)
    lanes = [lane_steps(total, n * blocks) for total in sums]
    if any(lane is None for lane in lanes):
        raise ValueError(f"sums {sums} need more than {steps} steps")
    weight_words = [fields.pack_bytes([lane[step][0] for lane in lanes]) for step in range(n * blocks)]
    position_words = [fields.pack_nibbles([lane[step][1] for lane in lanes])
                      for step in range(n * blocks)]
    return WeightSet(n, (1 << blocks) - 1, weight_words, position_words)


class OverflowCase:
    # runs on the sums of accumulator bank 0 in every named tile, and reads of their status
    def __init__(self, script, build, tiles):
        self.script = script
        self.build = build
        self.tiles = tiles
        self.loaded = {}
        self.tag = 0x500

    def next_tag(self):
        self.tag += 1
        return self.tag

    @staticmethod
    def value(tile, lane, address=0):
        word = tile.accumulator[0].read(address + lane // 4, "accumulator")
        return fields.signed32(word >> (32 * (lane % 4)))

    def values(self, tile, address=0):
        return [self.value(tile, lane, address) for lane in range(LANES)]

    def install(self, sums, bank):
        per_tile = sums if isinstance(sums, dict) else {tile.tile_id: sums for tile in self.tiles}
        steps = max(program_steps(lanes) for lanes in per_tile.values())
        programs = {tile_id: lane_program(tuple(lanes), steps) for tile_id, lanes in per_tile.items()}
        groups = {}
        for tile_id, program in programs.items():
            key = (tuple(program.weight_words), tuple(program.position_words), program.mask)
            if self.loaded.get((tile_id, bank)) != key:
                groups.setdefault(key, []).append(tile_id)
                self.loaded[(tile_id, bank)] = key
        for key, tile_ids in groups.items():
            program = programs[tile_ids[0]]
            self.build.install(program, bank, 0, 255, tile_mask=sum(1 << tile_id for tile_id in tile_ids))
        return next(iter(programs.values())).n

    def run(self, sums, bank=0, **settings):
        n = self.install(sums, bank)
        self.build.run(wp_bank=bank, base=0, mask_address=255, n=n, **settings)

    def accumulate(self, sums, **settings):
        self.run(sums, accumulate=1, **settings)

    def replace(self, sums, **settings):
        self.run(sums, accumulate=0, **settings)

    def settle(self):
        self.build.fence(tag=self.next_tag())
        self.script.sync()
        self.script.wait(60)

    def expect(self, flags):
        for tile in self.tiles:
            wanted = flags.get(tile.tile_id, False) if isinstance(flags, dict) else flags
            if tile.sum_overflow != wanted:
                raise AssertionError(f"tile {tile.tile_id}: sum_overflow {tile.sum_overflow}, "
                                     f"the case wants {wanted}")

    def check(self, flags, mask=0x1F):
        self.expect(flags)
        for tile in self.tiles:
            self.script.ring_read(tile.tile_id + 1, TILE_STATUS, tile.status(), mask)

    def read_clear(self, value, tiles=None):
        for tile in tiles or self.tiles:
            self.script.ring_read(tile.tile_id + 1, TILE_CLEAR, value)

    def write_clear(self, value, tiles=None):
        for tile in tiles or self.tiles:
            self.script.ring_write(tile.tile_id + 1, TILE_CLEAR, value)
        self.script.wait(60)

    def clear(self, tiles=None):
        self.write_clear(0x4, tiles)
        self.check(False)
        self.read_clear(0x4, tiles)
        self.write_clear(0x0, tiles)

    def wrap_sums(self, tile, lanes, margin=1000):
        # each named lane passes its own limit by the margin
        sums = [0] * LANES
        for lane in lanes:
            value = self.value(tile, lane)
            sums[lane] = INT32_MAX - value + margin if value >= 0 else INT32_MIN - value - margin
        return sums

    def wrap(self, lanes, tiles=None):
        named = tiles or self.tiles
        sums = {tile.tile_id: self.wrap_sums(tile, lanes) if tile in named else [0] * LANES
                for tile in self.tiles}
        before = {tile.tile_id: [self.value(tile, lane) for lane in lanes] for tile in named}
        self.accumulate(sums)
        for tile in named:
            after = [self.value(tile, lane) for lane in lanes]
            if any((old < 0) == (new < 0) for old, new in zip(before[tile.tile_id], after)):
                raise AssertionError(f"tile {tile.tile_id}: lanes {lanes} did not wrap")


# the benches play a ring reset beside the script, and it takes the ring only once the script waits
def ring_reset_first(script):
    script.wait(10)


def sum_overflow_case(script, build, tiles, engine):
    case = OverflowCase(script, build, tiles)
    node = tiles[0].tile_id + 1
    zero = [0] * LANES

    # registers after reset, once the core runs
    case.settle()
    case.check(False)
    case.read_clear(0)

    # near-limit sums in words 0 to 3 and again in words 4 to 7, built up over 526 accumulating vectors
    # word 0 and 1 for the words of one vector, word 2 for each sum of a word, word 3 for the limits
    # and the last word
    start = ([-2_147_483_000] * 4 + [5] * 4
             + [INT32_MAX - 1000, INT32_MIN + 1000, INT32_MAX - 2000, INT32_MIN + 2000]
             + [INT32_MAX - 700, INT32_MIN + 700, INT32_MAX - 3000, INT32_MAX - 300])
    vectors = 526
    bulk = [round(value / (vectors + 1)) for value in start]
    first = [value - vectors * step for value, step in zip(start, bulk)]
    build.load(fields.KIND_ACTIVATION, 0, 0, [fields.pack_bytes(PALETTE)] * WORDS)
    case.replace(first, vectors=2)
    for _ in range(vectors):
        case.accumulate(bulk, vectors=2)
    case.replace([100] * 4 + [5] * 4 + [0] * 8, acc_base=8)
    case.replace(zero, acc_base=252)
    case.settle()
    for tile in tiles:
        if case.values(tile) != start or case.values(tile, 4) != start:
            raise AssertionError(f"tile {tile.tile_id}: near-limit sums are {case.values(tile)}")
    case.check(False)
    build.drain(0, 0, 7, tag=case.next_tag())

    # exactly the largest and the smallest sum, then one past each
    sums = list(zero)
    sums[12] = 700
    sums[13] = -700
    case.accumulate(sums)
    case.settle()
    case.check(False)
    build.drain(0, 3, 0, tag=case.next_tag())
    for tile in tiles:
        if case.values(tile)[12:14] != [INT32_MAX, INT32_MIN]:
            raise AssertionError(f"tile {tile.tile_id}: limits not reached")
    for lane, step in ((12, 1), (13, -1)):
        sums = list(zero)
        sums[lane] = step
        case.accumulate(sums)
        case.settle()
        case.check(True)
        case.clear()

    # each sum of word 2 wraps alone, both ways
    for lane in (8, 9, 10, 11):
        for _ in range(2):
            case.wrap([lane])
            case.settle()
            case.check(True)
            case.clear()

    # a wrap in one tile only
    if engine:
        for tile in tiles:
            case.wrap([8 + tile.tile_id], [tile])
            case.settle()
            case.check({tile.tile_id: True})
            case.clear([tile])

    # word 0 wraps and word 1 follows with small sums of one sign
    case.accumulate([-4_000_000] * 4 + [5] * 4 + [0] * 8)
    case.settle()
    case.check(True)
    case.clear()

    # word 0 with mixed signs, then word 1 as before
    case.accumulate([-200] * 4 + [5] * 4 + [0] * 8, acc_base=8)
    case.settle()
    case.check(False)

    # drains and fences
    build.drain(0, 0, 3, tag=case.next_tag())
    build.fence(tag=case.next_tag())
    build.drain(0, 8, 3, tag=case.next_tag())
    build.drain(0, 252, 7, tag=case.next_tag())
    case.settle()
    case.check(False)

    # a wrap in the last word of the last vector, with no store after it
    sums = list(zero)
    sums[15] = case.wrap_sums(tiles[0], [15])[15]
    case.accumulate(sums, vectors=2, acc_base=252, acc_stride=4)
    case.settle()
    case.check(True)
    case.clear()

    # clear while set, and a wrap while clear is held
    case.wrap([10])
    case.settle()
    case.check(True)
    case.write_clear(0x4)
    case.check(False)
    case.read_clear(0x4)
    case.wrap([11])
    case.settle()
    case.check(False)
    case.write_clear(0x0)
    case.check(False)
    case.wrap([11])
    case.settle()
    case.check(True)
    case.clear()
    if not engine:
        status_latency(case, tiles[0])

    # ring reset alone, with the bit set, read in the first ring cycle after it and in the second
    # at the engine the head takes no byte until well after the tiles' synchronizers have settled
    case.wrap([8])
    case.settle()
    case.check(True)
    for delay in (0, 1):
        script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_STATUS,
                     ring_expected=tiles[0].status() if engine or delay else 0x00, ring_mask=0x10,
                     ring_delay=delay)
        ring_reset_first(script)
        case.check(True)
        case.read_clear(0)

    # ring reset alone, with clear held
    case.write_clear(0x4)
    case.check(False)
    script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_CLEAR, ring_expected=0,
                 ring_mask=0xFF)
    ring_reset_first(script)
    case.read_clear(0)
    case.wrap([9])
    case.settle()
    case.check(True)

    # core reset alone in a long run, with the bit set
    case.replace(bulk, acc_base=16, vectors=4, acc_stride=4)
    script.wait(300)
    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=node, ring_address=TILE_STATUS,
                 ring_expected=0x08, ring_mask=0x1B)
    for tile in tiles:
        forget_accumulators(tile, 0, 16, 16)
    case.check(False, mask=0x17)
    script.wait(200)
    case.check(False)

    # core reset of two core cycles at the tile, one at the engine, read once the old value may no
    # longer show
    case.wrap([10])
    case.settle()
    case.check(True)
    script.reset(RESET_CORE, 0, keep_memories=True, in_cycles=engine)
    script.wait(30)
    case.check(False, mask=0x17)
    script.wait(200)
    case.check(False)

    # a replacing run straight after an accumulating run, both on near-limit sums, with new sums of
    # their signs
    signs = case.values(tiles[0], 4)
    case.install([4_000_000 if value >= 0 else -4_000_000 for value in signs], 1)
    case.accumulate([-10 if value >= 0 else 10 for value in signs], acc_base=4)
    case.replace([4_000_000 if value >= 0 else -4_000_000 for value in signs], bank=1, acc_base=4)
    case.settle()
    case.check(False)
    build.drain(0, 4, 3, tag=case.next_tag())

    store_resets(case, tiles, STORE_RESET_ENGINE if engine else STORE_RESET_TILE)

    # core reset while an accumulating vector stores words that wrap
    # the wait is tuned to put the reset between the vector's first and last store, which needs a run
    # without gaps or back-pressure, and it leaves words 0 to 3 unknown
    case.wrap([0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15])
    script.wait(STORE_WAIT_ENGINE if engine else STORE_WAIT_TILE)
    script.reset(RESET_CORE, 200, keep_memories=True)
    for tile in tiles:
        forget_accumulators(tile, 0, 0, 4)
    case.check(False, mask=0x17)
    script.wait(200)
    case.check(False)
    build.fence(tag=case.next_tag())
    script.sync()


def status_latency(case, tile):
    # each read takes its data byte one or two ring cycles after the first ring edge that follows the
    # bit's store, so the bit reads 0, then 1, and 0 with clear held, where a wrap that shows for one
    # core cycle under clear is seen in the phase that stores it just before a ring edge
    script = case.script
    node = tile.tile_id + 1
    lane = 10
    for phase in range(1, 11):
        for edges, held, expected in ((1, False, 0x00), (2, False, 0x10), (2, True, 0x00)):
            sums = case.wrap_sums(tile, [lane])
            n = case.install(sums, 0)
            script.sync()
            if held:
                case.write_clear(0x4)
            else:
                script.ring_read(node, TILE_STATUS, 0x00, mask=0x10)
                script.wait(60)

            # the header is taken a whole number of core cycles after a ring edge, one more for
            # each phase, so the stored bit meets every core cycle of the ring period
            script.wait(phase)
            case.build.run(wp_bank=0, base=0, mask_address=255, n=n, accumulate=1)
            script.wait(STATUS_STORE_TILE + 10 * (edges - 2))
            script.ring_read(node, TILE_STATUS, expected, mask=0x10)
            case.settle()
            if held:
                case.expect(False)
                case.write_clear(0x0)
                case.check(False)
            else:
                case.expect(True)
                case.clear()


def store_resets(case, tiles, wait):
    # a core reset after each of a vector's four stores, read back by a drain, so a change of the
    # pipeline's latency fails here instead of moving the reset out of the stores
    script = case.script
    build = case.build
    # lanes 0 to 7 are only nudged, so the long vector that the tuned reset below meets is unchanged
    lanes = list(range(8, 16))
    for stored in range(5):
        before = {tile.tile_id: [tile.accumulator[0].read(address, "accumulator") for address in range(4)]
                  for tile in tiles}
        sums = {tile.tile_id: [value if lane in lanes else 7
                               for lane, value in enumerate(case.wrap_sums(tile, lanes))]
                for tile in tiles}
        n = case.install(sums, 0)
        script.sync()
        script.wait(60)
        build.run(wp_bank=0, base=0, mask_address=255, n=n, accumulate=1)
        script.wait(wait + stored)
        script.reset(RESET_CORE, 200, keep_memories=True)
        for tile in tiles:
            for address in range(stored, 4):
                tile.accumulator[0].write(address, before[tile.tile_id][address])
        case.check(False, mask=0x17)
        script.wait(200)
        case.check(False)
        build.drain(0, 0, 3, tag=case.next_tag())
        script.sync()


def tile_sum_overflow(rng):
    tile = Tile(TILE_ID)
    script = Script(tile, "model/generate.py tile_sum_overflow")
    build = Builder(script, rng, 1 << TILE_ID)
    sum_overflow_case(script, build, [tile], engine=False)
    return script


def engine_sum_overflow(rng):
    engine = Engine()
    script = Script(engine, "model/generate.py engine_sum_overflow")
    build = Builder(script, rng, ALL_TILES)
    sum_overflow_case(script, build, engine.tiles, engine=True)
    return script


CASES = {
    "tile_directed": tile_directed,
    "tile_limits": tile_limits,
    "tile_reset_core": tile_reset_core,
    "tile_reset_ring": tile_reset_ring,
    "tile_overhead": tile_overhead,
    "tile_workload": tile_workload,
    "tile_zero_first": tile_zero_first,
    "tile_stall": tile_stall,
    "tile_reset_run": tile_reset_run,
    "tile_sum_overflow": tile_sum_overflow,
    "engine_directed": engine_directed,
    "engine_stall": engine_stall,
    "engine_reset_core": engine_reset_core,
    "engine_reset_ring": engine_reset_ring,
    "engine_lock": engine_lock,
    "engine_apply": engine_apply,
    "engine_bypass_start": engine_bypass_start,
    "engine_workload": engine_workload,
    "engine_reset_run": engine_reset_run,
    "engine_sum_overflow": engine_sum_overflow,
    "engine_speed_workload": engine_speed_workload,
    "engine_speed_reset_core": engine_speed_reset_core,
    "engine_speed_reset_ring": engine_speed_reset_ring,
}

SEEDED = {"tile_random": tile_random, "engine_random": engine_random}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    for name, build in CASES.items():
        script = build(np.random.default_rng(sum(map(ord, name))))
        script.write(os.path.join(options.out, name), "")
    for name, build in SEEDED.items():
        for seed in options.seeds:
            script = build(np.random.default_rng(seed), seed)
            script.write(os.path.join(options.out, f"{name}_{seed}"), f"seed={seed}")


if __name__ == "__main__":
    main()
