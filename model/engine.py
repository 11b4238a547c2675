from model.fields import LOAD, RUN, DRAIN, FENCE, field
from model.script import RESET_CORE, RESET_RING, LOCK_LOSS, LOCK_PULSE, TEST_MODE
from model.tile import Tile

TILES = 4

HEAD_DIVIDER = 1
HEAD_BYPASS = 2
HEAD_APPLY = 3

REFERENCE_PS = 10000
RESET_DIVIDER = 10

# ring cycles
PREPARE = 4
SETTLE = 8
COUNT = 32
RELOCK = 100

# settle counter codes, as in the RTL: after the release two codes wait for the core-run synchronizer
SETTLE_WAIT = SETTLE
SETTLE_LAST = SETTLE + COUNT
SETTLE_DONE = SETTLE_LAST + 3


class Pll:
    # lock is seen low from the first ring edge after the divider changes and high again from the
    # 101st, which is where the simulation model's 1 us lands in the testbench
    def __init__(self):
        self.divider = None
        self.changed = 0
        self.edges = 0
        self.never_lock = False
        self.force_unlock = False
        self.lock = False
        self.rise_edge = None

    def update(self):
        lock = (not self.never_lock and not self.force_unlock and self.divider is not None
                and self.edges >= self.changed + RELOCK)
        if lock and not self.lock:
            self.rise_edge = self.edges + 1
        self.lock = lock
        return lock

    def edge(self, divider):
        self.edges += 1
        if divider != self.divider:
            self.divider = divider
            self.changed = self.edges
        return self.update()


class PllControl:
    # one step is one ring_clk edge, and rst_n and lock act at once between edges, as in the RTL
    def __init__(self):
        self.pll = Pll()
        self.shadow_divider = RESET_DIVIDER
        self.shadow_bypass = False
        self.test_mode = False
        self.rst_n = True
        self.lock = False
        self.apply_request = False
        self.reset_stages = [False, False]
        self.lock_stages = [False, False]
        self.run_stages = [False, False]
        self.preparing = False
        self.prepare_count = 0
        self.busy = False
        self.copy_enable = False
        self.count = 0
        self.drive_divider = RESET_DIVIDER
        self.drive_bypass = False
        self.core_run = False
        self.edges = 0

    @property
    def pins(self):
        if self.test_mode:
            return (RESET_DIVIDER, True)
        return (self.drive_divider, self.drive_bypass)

    @property
    def bypass(self):
        return self.pins[1]

    @property
    def core_reset_n(self):
        return self.rst_n if self.test_mode else self.rst_n and self.core_run

    @property
    def drive(self):
        divider, bypass = self.pins
        return (int(bypass) << 6) | divider

    @property
    def period_ps(self):
        divider, bypass = self.pins
        return REFERENCE_PS if bypass else round(REFERENCE_PS / divider)

    def clear_run(self):
        if not self.rst_n or not (self.lock or self.bypass):
            self.core_run = False

    def set_rst_n(self, level):
        self.rst_n = level
        if not level:
            self.reset_stages = [False, False]
        self.clear_run()

    def set_lock(self, level):
        self.lock = level
        self.clear_run()

    def force_unlock(self, level):
        self.pll.force_unlock = level
        self.set_lock(self.pll.update())

    def ring_reset(self):
        self.shadow_divider = RESET_DIVIDER
        self.shadow_bypass = False
        self.copy_enable = False

    def write(self, address, value):
        if address == HEAD_DIVIDER:
            self.shadow_divider = value & 0x3F
        elif address == HEAD_BYPASS:
            self.shadow_bypass = bool(value & 0x1)
        elif address == HEAD_APPLY and value & 0x1:
            self.apply_request = True

    def step(self):
        reset_n = self.reset_stages[1]
        clock_good = self.lock_stages[1] or self.bypass
        apply_start = self.apply_request and not self.busy
        copy_slot = self.preparing and self.prepare_count == PREPARE - 1
        release = self.count == SETTLE_LAST and clock_good

        # apply sequence up to the copy
        busy = self.busy
        preparing = self.preparing
        if not reset_n:
            preparing, busy = False, False
        elif apply_start:
            preparing, busy = True, True
        else:
            preparing = preparing and not copy_slot
            busy = busy and not release
        prepare_count = 0 if not reset_n or apply_start else (self.prepare_count + 1) % PREPARE

        # drive registers
        if not reset_n:
            self.drive_divider, self.drive_bypass = RESET_DIVIDER, False
        elif copy_slot and self.copy_enable:
            self.drive_divider, self.drive_bypass = self.shadow_divider, self.shadow_bypass
        if apply_start:
            self.copy_enable = True

        # settle counter
        if not reset_n or apply_start or self.preparing:
            count = 0
        elif self.count > SETTLE_LAST:
            if self.count != SETTLE_DONE:
                count = self.count + 1
            else:
                count = self.count if self.run_stages[1] else SETTLE_WAIT
        elif self.count >= SETTLE_WAIT and not clock_good:
            count = SETTLE_WAIT
        else:
            count = self.count + 1

        self.run_stages = [self.core_run, self.run_stages[0]] if reset_n else [False, False]
        self.core_run = reset_n and not apply_start and (self.core_run or release)
        self.lock_stages = [self.lock, self.lock_stages[0]] if reset_n else [False, False]
        self.reset_stages = [self.rst_n, self.reset_stages[0]] if self.rst_n else [False, False]
        self.preparing, self.busy, self.prepare_count, self.count = preparing, busy, prepare_count, count
        self.apply_request = False
        self.edges += 1
        self.clear_run()

        # the loop answers a new divider before the next edge
        self.set_lock(self.pll.edge(self.pins[0]))

    def run_until(self, condition, limit=1000):
        for cycles in range(1, limit + 1):
            self.step()
            if condition():
                return cycles
        return None

    def release(self, limit=1000):
        return self.run_until(lambda: self.core_reset_n, limit)

    def pulse_rst_n(self):
        self.set_rst_n(False)
        self.set_rst_n(True)

    def reset_event(self, kind, test_mode=0):
        if kind == TEST_MODE:
            self.test_mode = bool(test_mode)
        if kind in (RESET_CORE, TEST_MODE):
            self.pulse_rst_n()
        elif kind == LOCK_PULSE:
            self.set_lock(False)
            self.set_lock(self.pll.lock)
        elif kind == LOCK_LOSS:
            self.force_unlock(True)
            self.run_until(lambda: False, RELOCK)
            self.force_unlock(False)
        if kind != RESET_RING:
            self.release()


class Engine:
    def __init__(self):
        self.tiles = [Tile(index) for index in range(TILES)]
        self.bad_command = False
        self.lock_lost = False
        self.pll_control = PllControl()
        self.pll_control.release()

    def reset(self, keep_memories=True):
        self.bad_command = False
        for tile in self.tiles:
            tile.reset(keep_memories)

    def ring_reset(self):
        self.pll_control.ring_reset()
        for tile in self.tiles:
            tile.ring_reset()

    # the model runs an apply to its end at once, so a later event finds it done
    def ring_write(self, node, address, value):
        if node == 0:
            self.pll_control.write(address, value)
            if self.pll_control.apply_request:
                self.pll_control.release()
        for tile in self.tiles:
            tile.ring_write(node, address, value)

    def packet(self, beats):
        header = beats[0]
        opcode = field(header, 3, 0)
        mask = field(header, 7, 4)
        tag = field(header, 127, 112)
        if opcode not in (LOAD, RUN, DRAIN, FENCE):
            self.bad_command = True
            return []
        named = [tile for tile in self.tiles if (mask >> tile.tile_id) & 1]
        responses = []
        for tile in named:
            responses.append(tile.packet(beats))
        if opcode == DRAIN:
            return [beat for packet in responses for beat in packet]
        if opcode == FENCE:
            return [(FENCE | (mask << 4) | (tag << 112), True)]
        return []

    @property
    def macs(self):
        return sum(tile.macs for tile in self.tiles)
