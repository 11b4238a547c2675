--- a/model/engine.py
+++ b/model/engine.py
@@ -15,6 +15,14 @@
         for tile in self.tiles:
             tile.reset(keep_memories)
 
+    def ring_reset(self):
+        for tile in self.tiles:
+            tile.ring_reset()
+
+    def ring_write(self, node, address, value):
+        for tile in self.tiles:
+            tile.ring_write(node, address, value)
+
     def packet(self, beats):
         header = beats[0]
         opcode = field(header, 3, 0)
--- a/model/generate.py
+++ b/model/generate.py
@@ -1,5 +1,6 @@
 import argparse
 import copy
+import functools
 import os
 
 import numpy as np
@@ -813,6 +814,21 @@
     build.drain(0, 64, 7, tag=5)
     script.sync()
     tile_status_check(script, tile)
+
+    # core resets of two cycles at the pin, one at each step of a stretched vector
+    # the lane array's step tags need five cycles to drain, more than such a reset holds the units
+    for delay in range(12):
+        build.run(vectors=4, acc_base=64, acc_stride=4, **single)
+        script.wait(30 + delay)
+        script.reset(RESET_CORE, 0, keep_memories=True)
+        forget_accumulators(tile, 0, 64, 16)
+        check.forget()
+        check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
+        build.fence(tag=0x60 + delay)
+        script.sync()
+    build.drain(1, 0, 15, tag=6)
+    script.sync()
+    tile_status_check(script, tile)
     return script
 
 
@@ -1207,36 +1223,418 @@
     script.sync()
     engine_status_check(script, engine)
 
-    # core reset in a long run, then a run offered from the first cycle after it
-    # each reset waits for a short drain's reply instead of a delay, because the bench offers the
-    # next beat through the reset only when a beat was the last operation before it
+    # core reset in a long run after a wait, then a run offered from the first cycle after it
     build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
-    build.drain(1, 0, 0, tag=6, tile_mask=0x1)
+    script.wait(300)
     script.reset(RESET_CORE, 200, keep_memories=True, ring_node=0, ring_address=HEAD_STATUS,
                  ring_expected=0x4, ring_mask=0x14)
     for tile in engine.tiles:
         forget_accumulators(tile, 0, 0, 16)
     check.forget()
-    check.run(build, vectors=3, first_slot=1, acc_bank=1, acc_base=32, acc_stride=4, **double)
-    build.drain(1, 32, 11, tag=2)
     check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
-    build.drain(1, 0, 15, tag=3)
+    build.drain(1, 0, 15, tag=2)
+    check.run(build, vectors=3, first_slot=1, acc_bank=1, acc_base=32, acc_stride=4, **double)
+    build.drain(1, 32, 11, tag=3)
     script.sync()
     engine_status_check(script, engine)
 
-    # core reset in a run of stretched vectors, then an accumulating run first
-    build.run(vectors=4, acc_base=64, acc_stride=4, **single)
-    build.drain(1, 0, 0, tag=7, tile_mask=0x1)
+    # core reset in a long run straight after a ring read
+    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=0, acc_stride=4)
+    script.ring_read(1, 0, 0)
     script.reset(RESET_CORE, 200, keep_memories=True, ring_node=0, ring_address=HEAD_STATUS,
                  ring_expected=0x4, ring_mask=0x14)
     for tile in engine.tiles:
+        forget_accumulators(tile, 0, 0, 16)
+    check.forget()
+    check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **double)
+    build.drain(1, 0, 15, tag=4)
+    script.sync()
+    engine_status_check(script, engine)
+
+    # core reset of one cycle in a run of stretched vectors, then an accumulating run first
+    build.run(vectors=4, acc_base=64, acc_stride=4, **single)
+    script.wait(34)
+    script.reset(RESET_CORE, 0, keep_memories=True, in_cycles=True)
+    for tile in engine.tiles:
         forget_accumulators(tile, 0, 64, 16)
     check.forget()
     check.run(build, vectors=4, acc_bank=1, acc_base=0, acc_stride=4, accumulate=1, **single)
-    build.drain(1, 0, 15, tag=4)
-    build.fence(tag=5)
+    build.drain(1, 0, 15, tag=5)
     script.sync()
     engine_status_check(script, engine)
+
+    # core reset of four cycles straight after a run header
+    build.run(base=16, mask_address=0, n=16, vectors=4, acc_base=128, acc_stride=4)
+    script.reset(RESET_CORE, 3, keep_memories=True, in_cycles=True)
+    for tile in engine.tiles:
+        forget_accumulators(tile, 0, 128, 16)
+    check.forget()
+    check.run(build, vectors=2, first_slot=2, acc_bank=0, acc_base=64, acc_stride=4, **double)
+    build.drain(1, 0, 15, tag=6)
+    build.drain(0, 64, 7, tag=7)
+    build.fence(tag=8)
+    script.sync()
+    engine_status_check(script, engine)
+    return script
+
+
+# sum overflow
+# every activation block holds one palette, so that each lane's sum is set by its own weights and
+# positions alone
+PALETTE = [-128, 127, 1] + [0] * 13
+INT32_MIN = -(1 << 31)
+INT32_MAX = (1 << 31) - 1
+MOST_STEPS = 255
+STORE_WAIT_TILE = 261
+STORE_WAIT_ENGINE = 263
+
+
+@functools.lru_cache(maxsize=None)
+def lane_steps(total, steps):
+    # steps of 128 c (weight -c on -128), then one step of 127 w and one of 1 w
+    pairs = []
+    rest = total
+    big = steps - 2
+    for index in range(big):
+        share = max(-127, min(128, round(rest / (128 * (big - index)))))
+        pairs.append((-share, 0))
+        rest -= 128 * share
+    high = max(-128, min(127, round(rest / 127)))
+    pairs.append((high, 1))
+    rest -= 127 * high
+    if not -128 <= rest <= 127:
+        return None
+    pairs.append((rest, 2))
+    return tuple(pairs)
+
+
+def program_steps(sums):
+    steps = 2 + max(abs(total) for total in sums) // 16256
+    while any(lane_steps(total, steps) is None for total in sums):
+        steps += 1
+    return steps
+
+
+def program_shape(steps):
+    # the fewest steps at or above the count, as n steps in each of some blocks
+    shapes = [(n * blocks, -n, n, blocks) for n in range(1, 17) for blocks in range(1, 65)
+              if n * blocks >= steps]
+    _, _, n, blocks = min(shapes)
+    if n * blocks > MOST_STEPS:
+        raise ValueError(f"{steps} steps do not fit below the mask word")
+    return n, blocks
+
+
+@functools.lru_cache(maxsize=None)
+def lane_program(sums, steps):
+    n, blocks = program_shape(steps)
+    lanes = [lane_steps(total, n * blocks) for total in sums]
+    if any(lane is None for lane in lanes):
+        raise ValueError(f"sums {sums} need more than {steps} steps")
+    weight_words = [fields.pack_bytes([lane[step][0] for lane in lanes]) for step in range(n * blocks)]
+    position_words = [fields.pack_nibbles([lane[step][1] for lane in lanes])
+                      for step in range(n * blocks)]
+    return WeightSet(n, (1 << blocks) - 1, weight_words, position_words)
+
+
+class OverflowCase:
+    # runs on the sums of accumulator bank 0 in every named tile, and reads of their status
+    def __init__(self, script, build, tiles):
+        self.script = script
+        self.build = build
+        self.tiles = tiles
+        self.loaded = {}
+        self.tag = 0x500
+
+    def next_tag(self):
+        self.tag += 1
+        return self.tag
+
+    @staticmethod
+    def value(tile, lane, address=0):
+        word = tile.accumulator[0].read(address + lane // 4, "accumulator")
+        return fields.signed32(word >> (32 * (lane % 4)))
+
+    def values(self, tile, address=0):
+        return [self.value(tile, lane, address) for lane in range(LANES)]
+
+    def install(self, sums, bank):
+        per_tile = sums if isinstance(sums, dict) else {tile.tile_id: sums for tile in self.tiles}
+        steps = max(program_steps(lanes) for lanes in per_tile.values())
+        programs = {tile_id: lane_program(tuple(lanes), steps) for tile_id, lanes in per_tile.items()}
+        groups = {}
+        for tile_id, program in programs.items():
+            key = (tuple(program.weight_words), tuple(program.position_words), program.mask)
+            if self.loaded.get((tile_id, bank)) != key:
+                groups.setdefault(key, []).append(tile_id)
+                self.loaded[(tile_id, bank)] = key
+        for key, tile_ids in groups.items():
+            program = programs[tile_ids[0]]
+            self.build.install(program, bank, 0, 255, tile_mask=sum(1 << tile_id for tile_id in tile_ids))
+        return next(iter(programs.values())).n
+
+    def run(self, sums, bank=0, **settings):
+        n = self.install(sums, bank)
+        self.build.run(wp_bank=bank, base=0, mask_address=255, n=n, **settings)
+
+    def accumulate(self, sums, **settings):
+        self.run(sums, accumulate=1, **settings)
+
+    def replace(self, sums, **settings):
+        self.run(sums, accumulate=0, **settings)
+
+    def settle(self):
+        self.build.fence(tag=self.next_tag())
+        self.script.sync()
+        self.script.wait(60)
+
+    def expect(self, flags):
+        for tile in self.tiles:
+            wanted = flags.get(tile.tile_id, False) if isinstance(flags, dict) else flags
+            if tile.sum_overflow != wanted:
+                raise AssertionError(f"tile {tile.tile_id}: sum_overflow {tile.sum_overflow}, "
+                                     f"the case wants {wanted}")
+
+    def check(self, flags, mask=0x1F):
+        self.expect(flags)
+        for tile in self.tiles:
+            self.script.ring_read(tile.tile_id + 1, TILE_STATUS, tile.status(), mask)
+
+    def read_clear(self, value, tiles=None):
+        for tile in tiles or self.tiles:
+            self.script.ring_read(tile.tile_id + 1, TILE_CLEAR, value)
+
+    def write_clear(self, value, tiles=None):
+        for tile in tiles or self.tiles:
+            self.script.ring_write(tile.tile_id + 1, TILE_CLEAR, value)
+        self.script.wait(60)
+
+    def clear(self, tiles=None):
+        self.write_clear(0x4, tiles)
+        self.check(False)
+        self.read_clear(0x4, tiles)
+        self.write_clear(0x0, tiles)
+
+    def wrap_sums(self, tile, lanes, margin=1000):
+        # each named lane passes its own limit by the margin
+        sums = [0] * LANES
+        for lane in lanes:
+            value = self.value(tile, lane)
+            sums[lane] = INT32_MAX - value + margin if value >= 0 else INT32_MIN - value - margin
+        return sums
+
+    def wrap(self, lanes, tiles=None):
+        named = tiles or self.tiles
+        sums = {tile.tile_id: self.wrap_sums(tile, lanes) if tile in named else [0] * LANES
+                for tile in self.tiles}
+        before = {tile.tile_id: [self.value(tile, lane) for lane in lanes] for tile in named}
+        self.accumulate(sums)
+        for tile in named:
+            after = [self.value(tile, lane) for lane in lanes]
+            if any((old < 0) == (new < 0) for old, new in zip(before[tile.tile_id], after)):
+                raise AssertionError(f"tile {tile.tile_id}: lanes {lanes} did not wrap")
+
+
+# the benches play a ring reset beside the script, and it takes the ring only once the script waits
+def ring_reset_first(script):
+    script.wait(10)
+
+
+def sum_overflow_case(script, build, tiles, engine):
+    case = OverflowCase(script, build, tiles)
+    node = tiles[0].tile_id + 1
+    zero = [0] * LANES
+
+    # registers after reset, once the core runs
+    case.settle()
+    case.check(False)
+    case.read_clear(0)
+
+    # near-limit sums in words 0 to 3 and again in words 4 to 7, built up over 526 accumulating vectors
+    # word 0 and 1 for the words of one vector, word 2 for each sum of a word, word 3 for the limits
+    # and the last word
+    start = ([-2_147_483_000] * 4 + [5] * 4
+             + [INT32_MAX - 1000, INT32_MIN + 1000, INT32_MAX - 2000, INT32_MIN + 2000]
+             + [INT32_MAX - 700, INT32_MIN + 700, INT32_MAX - 3000, INT32_MAX - 300])
+    vectors = 526
+    bulk = [round(value / (vectors + 1)) for value in start]
+    first = [value - vectors * step for value, step in zip(start, bulk)]
+    build.load(fields.KIND_ACTIVATION, 0, 0, [fields.pack_bytes(PALETTE)] * WORDS)
+    case.replace(first, vectors=2)
+    for _ in range(vectors):
+        case.accumulate(bulk, vectors=2)
+    case.replace([100] * 4 + [5] * 4 + [0] * 8, acc_base=8)
+    case.replace(zero, acc_base=252)
+    case.settle()
+    for tile in tiles:
+        if case.values(tile) != start or case.values(tile, 4) != start:
+            raise AssertionError(f"tile {tile.tile_id}: near-limit sums are {case.values(tile)}")
+    case.check(False)
+    build.drain(0, 0, 7, tag=case.next_tag())
+
+    # exactly the largest and the smallest sum, then one past each
+    sums = list(zero)
+    sums[12] = 700
+    sums[13] = -700
+    case.accumulate(sums)
+    case.settle()
+    case.check(False)
+    build.drain(0, 3, 0, tag=case.next_tag())
+    for tile in tiles:
+        if case.values(tile)[12:14] != [INT32_MAX, INT32_MIN]:
+            raise AssertionError(f"tile {tile.tile_id}: limits not reached")
+    for lane, step in ((12, 1), (13, -1)):
+        sums = list(zero)
+        sums[lane] = step
+        case.accumulate(sums)
+        case.settle()
+        case.check(True)
+        case.clear()
+
+    # each sum of word 2 wraps alone, both ways
+    for lane in (8, 9, 10, 11):
+        for _ in range(2):
+            case.wrap([lane])
+            case.settle()
+            case.check(True)
+            case.clear()
+
+    # a wrap in one tile only
+    if engine:
+        for tile in tiles:
+            case.wrap([8 + tile.tile_id], [tile])
+            case.settle()
+            case.check({tile.tile_id: True})
+            case.clear([tile])
+
+    # word 0 wraps and word 1 follows with small sums of one sign
+    case.accumulate([-4_000_000] * 4 + [5] * 4 + [0] * 8)
+    case.settle()
+    case.check(True)
+    case.clear()
+
+    # word 0 with mixed signs, then word 1 as before
+    case.accumulate([-200] * 4 + [5] * 4 + [0] * 8, acc_base=8)
+    case.settle()
+    case.check(False)
+
+    # drains and fences
+    build.drain(0, 0, 3, tag=case.next_tag())
+    build.fence(tag=case.next_tag())
+    build.drain(0, 8, 3, tag=case.next_tag())
+    build.drain(0, 252, 7, tag=case.next_tag())
+    case.settle()
+    case.check(False)
+
+    # a wrap in the last word of the last vector, with no store after it
+    sums = list(zero)
+    sums[15] = case.wrap_sums(tiles[0], [15])[15]
+    case.accumulate(sums, vectors=2, acc_base=252, acc_stride=4)
+    case.settle()
+    case.check(True)
+    case.clear()
+
+    # clear while set, and a wrap while clear is held
+    case.wrap([10])
+    case.settle()
+    case.check(True)
+    case.write_clear(0x4)
+    case.check(False)
+    case.read_clear(0x4)
+    case.wrap([11])
+    case.settle()
+    case.check(False)
+    case.write_clear(0x0)
+    case.check(False)
+    case.wrap([11])
+    case.settle()
+    case.check(True)
+    case.clear()
+
+    # ring reset alone, with the bit set, read in the first ring cycle after it and in the second
+    # at the engine the head takes no byte until well after the tiles' synchronizers have settled
+    case.wrap([8])
+    case.settle()
+    case.check(True)
+    for delay in (0, 1):
+        script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_STATUS,
+                     ring_expected=tiles[0].status() if engine or delay else 0x00, ring_mask=0x10,
+                     ring_delay=delay)
+        ring_reset_first(script)
+        case.check(True)
+        case.read_clear(0)
+
+    # ring reset alone, with clear held
+    case.write_clear(0x4)
+    case.check(False)
+    script.reset(RESET_RING, 150, ring_node=node, ring_address=TILE_CLEAR, ring_expected=0,
+                 ring_mask=0xFF)
+    ring_reset_first(script)
+    case.read_clear(0)
+    case.wrap([9])
+    case.settle()
+    case.check(True)
+
+    # core reset alone in a long run, with the bit set
+    case.replace(bulk, acc_base=16, vectors=4, acc_stride=4)
+    script.wait(300)
+    script.reset(RESET_CORE, 200, keep_memories=True, ring_node=node, ring_address=TILE_STATUS,
+                 ring_expected=0x08, ring_mask=0x1B)
+    for tile in tiles:
+        forget_accumulators(tile, 0, 16, 16)
+    case.check(False, mask=0x17)
+    script.wait(200)
+    case.check(False)
+
+    # core reset of two core cycles at the tile, one at the engine, read once the old value may no
+    # longer show
+    case.wrap([10])
+    case.settle()
+    case.check(True)
+    script.reset(RESET_CORE, 0, keep_memories=True, in_cycles=engine)
+    script.wait(30)
+    case.check(False, mask=0x17)
+    script.wait(200)
+    case.check(False)
+
+    # a replacing run straight after an accumulating run, both on near-limit sums, with new sums of
+    # their signs
+    signs = case.values(tiles[0], 4)
+    case.install([4_000_000 if value >= 0 else -4_000_000 for value in signs], 1)
+    case.accumulate([-10 if value >= 0 else 10 for value in signs], acc_base=4)
+    case.replace([4_000_000 if value >= 0 else -4_000_000 for value in signs], bank=1, acc_base=4)
+    case.settle()
+    case.check(False)
+    build.drain(0, 4, 3, tag=case.next_tag())
+
+    # core reset while an accumulating vector stores words that wrap
+    # the wait is tuned to put the reset between the vector's first and last store, which needs a run
+    # without gaps or back-pressure, and it leaves words 0 to 3 unknown
+    case.wrap([0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15])
+    script.wait(STORE_WAIT_ENGINE if engine else STORE_WAIT_TILE)
+    script.reset(RESET_CORE, 200, keep_memories=True)
+    for tile in tiles:
+        forget_accumulators(tile, 0, 0, 4)
+    case.check(False, mask=0x17)
+    script.wait(200)
+    case.check(False)
+    build.fence(tag=case.next_tag())
+    script.sync()
+
+
+def tile_sum_overflow(rng):
+    tile = Tile(TILE_ID)
+    script = Script(tile, "model/generate.py tile_sum_overflow")
+    build = Builder(script, rng, 1 << TILE_ID)
+    sum_overflow_case(script, build, [tile], engine=False)
+    return script
+
+
+def engine_sum_overflow(rng):
+    engine = Engine()
+    script = Script(engine, "model/generate.py engine_sum_overflow")
+    build = Builder(script, rng, ALL_TILES)
+    sum_overflow_case(script, build, engine.tiles, engine=True)
     return script
 
 
@@ -1250,6 +1648,7 @@
     "tile_zero_first": tile_zero_first,
     "tile_stall": tile_stall,
     "tile_reset_run": tile_reset_run,
+    "tile_sum_overflow": tile_sum_overflow,
     "engine_directed": engine_directed,
     "engine_stall": engine_stall,
     "engine_reset_core": engine_reset_core,
@@ -1259,6 +1658,7 @@
     "engine_bypass_start": engine_bypass_start,
     "engine_workload": engine_workload,
     "engine_reset_run": engine_reset_run,
+    "engine_sum_overflow": engine_sum_overflow,
 }
 
 SEEDED = {"tile_random": tile_random, "engine_random": engine_random}
--- a/model/script.py
+++ b/model/script.py
@@ -63,6 +63,7 @@
     def ring_write(self, node, address, value, extra=None):
         arg, data = self.extra_byte(extra)
         self.emit(RING_WRITE, arg, data | (frame(1, node, address) << 8) | value)
+        self.target.ring_write(node, address, value)
 
     def ring_read(self, node, address, expected, mask=0xFF, sent=0, extra=None):
         arg, data = self.extra_byte(extra)
@@ -74,17 +75,23 @@
             return 0, 0
         return 1 << 16, extra << 16
 
+    # with in_cycles the hold counts core clock cycles instead of nanoseconds, and a ring delay puts
+    # the read after a ring reset that many ring cycles later
     def reset(self, kind, hold_ns, wait_responses=None, cut=(), keep_memories=False,
-              ring_node=0, ring_address=0, ring_expected=0, ring_mask=0, test_mode=0):
+              ring_node=0, ring_address=0, ring_expected=0, ring_mask=0, test_mode=0,
+              in_cycles=False, ring_delay=0):
         for beat in cut:
             self.emit(BEAT, 0, beat & MASK128)
         wait_index = len(self.expected) if wait_responses is None else wait_responses
         data = (len(self.expected) | (wait_index << 16) | (hold_ns << 32)
                 | (frame(0, ring_node, ring_address) << 48) | (ring_expected << 56)
-                | (ring_mask << 64) | (test_mode << 72))
+                | (ring_mask << 64) | (test_mode << 72) | (int(in_cycles) << 73)
+                | (ring_delay << 80))
         self.emit(RESET, kind, data)
         if kind != RESET_RING:
             self.target.reset(keep_memories)
+        if kind in (RESET_RING, TEST_MODE):
+            self.target.ring_reset()
 
     def restart(self, period_ps, keep_memories=True):
         self.emit(RESTART, period_ps)
--- a/model/tile.py
+++ b/model/tile.py
@@ -1,8 +1,13 @@
 from model.fields import (LOAD, RUN, DRAIN, FENCE, KIND_WEIGHT, KIND_POSITION,
-                          KIND_ACTIVATION, field, signed8, pack_words32)
+                          KIND_ACTIVATION, field, signed8, signed32, pack_words32)
 
 LANES = 16
 WORDS = 256
+INT32_MIN = -(1 << 31)
+INT32_MAX = (1 << 31) - 1
+CLEAR_REJECTED = 0x1
+CLEAR_BAD_COMMAND = 0x2
+CLEAR_SUM_OVERFLOW = 0x4
 
 
 class UnknownRead(Exception):
@@ -53,6 +58,8 @@
         self.accumulator = [Bank(128), Bank(128)]
         self.run_rejected = False
         self.bad_command = False
+        self.sum_overflow = False
+        self.clear = 0
         self.macs = 0
         self.runs = 0
 
@@ -62,12 +69,31 @@
     def reset(self, keep_memories=True):
         self.run_rejected = False
         self.bad_command = False
+        self.sum_overflow = False
         if not keep_memories:
             for bank in self.banks():
                 bank.forget()
 
+    # the ring reset clears CLEAR and leaves the sticky bits of the core domain
+    def ring_reset(self):
+        self.clear = 0
+
+    def write_clear(self, value):
+        self.clear = value & 0x7
+        if self.clear & CLEAR_REJECTED:
+            self.run_rejected = False
+        if self.clear & CLEAR_BAD_COMMAND:
+            self.bad_command = False
+        if self.clear & CLEAR_SUM_OVERFLOW:
+            self.sum_overflow = False
+
+    def ring_write(self, node, address, value):
+        if node == self.tile_id + 1 and address == 2:
+            self.write_clear(value)
+
     def status(self):
-        return int(self.run_rejected) | (int(self.bad_command) << 1)
+        return (int(self.run_rejected) | (int(self.bad_command) << 1)
+                | (int(self.sum_overflow) << 4))
 
     def packet(self, beats):
         header = beats[0]
@@ -83,7 +109,7 @@
             return self.drain(header)
         if opcode == FENCE:
             return [(FENCE | (self.tile_id << 4) | (field(header, 127, 112) << 112), True)]
-        self.bad_command = True
+        self.bad_command = not self.clear & CLEAR_BAD_COMMAND
         return []
 
     def load(self, header, payload):
@@ -91,7 +117,7 @@
         bank = field(header, 12, 12)
         address = field(header, 23, 16)
         if kind == 3:
-            self.bad_command = True
+            self.bad_command = not self.clear & CLEAR_BAD_COMMAND
             return
         target = {KIND_WEIGHT: self.weight, KIND_POSITION: self.position,
                   KIND_ACTIVATION: self.activation}[kind][bank]
@@ -123,7 +149,7 @@
         run = self.run_fields(header)
         mask = self.position[run["wp_bank"]].read(run["mask_address"], "mask")
         if self.rejected(run, mask):
-            self.run_rejected = True
+            self.run_rejected = not self.clear & CLEAR_REJECTED
             return
         n = run["n"]
         steps = weight_address_check(run["base"], n, mask)
@@ -152,7 +178,9 @@
                 lanes = sums[4 * word:4 * word + 4]
                 if run["accumulate"]:
                     stored = accumulator.read(address, "accumulator")
-                    lanes = [lanes[k] + ((stored >> (32 * k)) & 0xFFFFFFFF) for k in range(4)]
+                    lanes = [lanes[k] + signed32(stored >> (32 * k)) for k in range(4)]
+                    if any(not INT32_MIN <= value <= INT32_MAX for value in lanes):
+                        self.sum_overflow = not self.clear & CLEAR_SUM_OVERFLOW
                 accumulator.write(address, pack_words32(lanes))
 
     def drain(self, header):
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -207,3 +207,99 @@
     check.replays[1][None].fault = "stale_product"
     with pytest.raises(AssertionError, match="replay differs from the model"):
         check.run(build, n=2, vectors=3)
+
+
+def overflow_tile(start):
+    from model.generate import PALETTE
+    tile = Tile(0)
+    tile.packet([fields.load_header(fields.KIND_ACTIVATION, 0, 0)] + [fields.pack_bytes(PALETTE)] * 64)
+    for word in range(4):
+        tile.accumulator[0].write(word, fields.pack_words32(start[4 * word:4 * word + 4]))
+    return tile
+
+
+def add_sums(tile, sums, accumulate=1):
+    from model.generate import lane_program, program_steps
+    program = lane_program(tuple(sums), program_steps(sums))
+    install(tile, program, 0, 0, 255)
+    tile.packet([fields.run_header(0, 0, 255, program.n, 0, 0, 1, 0, 0, 4, accumulate)])
+    return [fields.signed32(tile.accumulator[0].words[lane // 4] >> (32 * (lane % 4)))
+            for lane in range(16)]
+
+
+def test_lane_program_gives_its_sums():
+    rng = np.random.default_rng(5)
+    sums = [int(value) for value in rng.integers(-4_000_000, 4_000_000, size=16)]
+    assert add_sums(overflow_tile([0] * 16), sums, accumulate=0) == sums
+
+
+@pytest.mark.parametrize("lane", range(16))
+@pytest.mark.parametrize("near, step", [((1 << 31) - 10, 11), (-(1 << 31) + 10, -11)])
+def test_a_wrap_in_any_sum_sets_sum_overflow(lane, near, step):
+    start = [0] * 16
+    start[lane] = near
+    sums = [0] * 16
+    sums[lane] = step
+    tile = overflow_tile(start)
+    stored = add_sums(tile, sums)
+    assert tile.sum_overflow
+    assert tile.status() == 0x10
+    assert stored[lane] == fields.signed32(near + step)
+
+
+def test_sums_that_reach_the_limits_do_not_set_sum_overflow():
+    tile = overflow_tile([(1 << 31) - 701, -(1 << 31) + 700] + [0] * 14)
+    stored = add_sums(tile, [700, -700] + [0] * 14)
+    assert stored[:2] == [(1 << 31) - 1, -(1 << 31)]
+    assert not tile.sum_overflow
+
+
+def test_mixed_signs_never_set_sum_overflow():
+    tile = overflow_tile([(1 << 31) - 10, -(1 << 31) + 10, 100] + [0] * 13)
+    add_sums(tile, [-4_000_000, 4_000_000, -200] + [0] * 13)
+    assert not tile.sum_overflow
+
+
+def test_a_replacing_run_never_sets_sum_overflow():
+    tile = overflow_tile([(1 << 31) - 10, -(1 << 31) + 10] * 8)
+    stored = add_sums(tile, [4_000_000, -4_000_000] * 8, accumulate=0)
+    assert stored == [4_000_000, -4_000_000] * 8
+    assert not tile.sum_overflow
+
+
+def test_clear_holds_sum_overflow_and_a_wrap_meanwhile_is_lost():
+    tile = overflow_tile([(1 << 31) - 10] * 16)
+    add_sums(tile, [20] + [0] * 15)
+    assert tile.sum_overflow
+    tile.ring_write(1, 2, 0x4)
+    assert not tile.sum_overflow
+    add_sums(tile, [0, 20] + [0] * 14)
+    assert not tile.sum_overflow
+    tile.ring_write(1, 2, 0x0)
+    assert not tile.sum_overflow
+    add_sums(tile, [0, 0, 20] + [0] * 13)
+    assert tile.sum_overflow
+
+
+def test_core_reset_clears_sum_overflow_and_ring_reset_keeps_it():
+    tile = overflow_tile([(1 << 31) - 10] * 16)
+    add_sums(tile, [20] + [0] * 15)
+    tile.ring_reset()
+    assert tile.sum_overflow
+    tile.ring_write(1, 2, 0x4)
+    tile.ring_reset()
+    assert tile.clear == 0
+    add_sums(tile, [0, 20] + [0] * 14)
+    assert tile.sum_overflow
+    tile.reset()
+    assert not tile.sum_overflow
+
+
+def test_clear_reaches_only_its_own_tile():
+    engine = Engine()
+    for tile in engine.tiles:
+        tile.sum_overflow = True
+    engine.ring_write(3, 2, 0x4)
+    assert [tile.sum_overflow for tile in engine.tiles] == [True, True, False, True]
+    engine.ring_reset()
+    assert [tile.clear for tile in engine.tiles] == [0, 0, 0, 0]
