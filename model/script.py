from model.fields import MASK128

END = 0
BEAT = 1
SYNC = 2
RING_WRITE = 3
RING_READ = 4
RESET = 5
READY = 6
GAP = 7
MARK = 8
CHECK_SPAN = 9
WINDOW = 10
RESTART = 11
PLL = 12
WAIT = 13
LAST_BEAT = 14

RESET_CORE = 1
RESET_RING = 2
LOCK_LOSS = 3
LOCK_PULSE = 4
TEST_MODE = 5

NO_SLOT = 255


def frame(write, node, address):
    return (write << 7) | (node << 4) | address


class Script:
    def __init__(self, target, generator):
        self.target = target
        self.generator = generator
        self.entries = []
        self.expected = []
        self.slots = 0
        self.open_window = None
        self.open_marks = []

    def emit(self, op, arg=0, data=0):
        self.entries.append([op, arg, data])
        return len(self.entries) - 1

    def packet(self, beats):
        for index, beat in enumerate(beats):
            self.emit(LAST_BEAT if index == len(beats) - 1 else BEAT, 0, beat & MASK128)
        self.expected.extend(self.target.packet(beats))

    def sync(self, idle=0):
        self.emit(SYNC, (idle << 16) | len(self.expected))

    def wait(self, nanoseconds):
        self.emit(WAIT, nanoseconds)

    def ready(self, percent):
        self.emit(READY, percent)

    def gap(self, percent):
        self.emit(GAP, percent)

    def ring_write(self, node, address, value, extra=None):
        arg, data = self.extra_byte(extra)
        self.emit(RING_WRITE, arg, data | (frame(1, node, address) << 8) | value)
        self.target.ring_write(node, address, value)

    def ring_read(self, node, address, expected, mask=0xFF, sent=0, extra=None):
        arg, data = self.extra_byte(extra)
        self.emit(RING_READ, arg | (mask << 8) | expected, data | (frame(0, node, address) << 8) | sent)

    @staticmethod
    def extra_byte(extra):
        if extra is None:
            return 0, 0
        return 1 << 16, extra << 16

    # with in_cycles the hold counts core clock cycles instead of nanoseconds, and a ring delay puts
    # the read after a ring reset that many ring cycles later
    def reset(self, kind, hold_ns, wait_responses=None, cut=(), keep_memories=False,
              ring_node=0, ring_address=0, ring_expected=0, ring_mask=0, test_mode=0,
              in_cycles=False, ring_delay=0):
        for beat in cut:
            self.emit(BEAT, 0, beat & MASK128)
        wait_index = len(self.expected) if wait_responses is None else wait_responses
        data = (len(self.expected) | (wait_index << 16) | (hold_ns << 32)
                | (frame(0, ring_node, ring_address) << 48) | (ring_expected << 56)
                | (ring_mask << 64) | (test_mode << 72) | (int(in_cycles) << 73)
                | (ring_delay << 80))
        self.emit(RESET, kind, data)
        if kind != RESET_RING:
            self.target.reset(keep_memories)
        if kind in (RESET_RING, TEST_MODE):
            self.target.ring_reset()
        if hasattr(self.target, "pll_control"):
            self.target.pll_control.reset_event(kind, test_mode)

    def restart(self, period_ps, keep_memories=True):
        self.emit(RESTART, period_ps)
        self.target.reset(keep_memories)

    def pll(self, never_lock=0, force_unlock=0):
        self.emit(PLL, never_lock | (force_unlock << 1))
        if hasattr(self.target, "pll_control"):
            self.target.pll_control.pll.never_lock = bool(never_lock)
            self.target.pll_control.force_unlock(bool(force_unlock))

    def mark(self):
        slot = self.slots
        self.slots += 1
        index = self.emit(MARK, slot)
        self.open_marks.append(index)
        return slot

    def mark_end(self):
        index = self.open_marks.pop()
        self.entries[index][2] = len(self.expected) - 1

    def check_span(self, first, second, low, high):
        self.emit(CHECK_SPAN, first | (second << 8),
                  (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32))

    def window(self, lanes):
        self.open_window = (self.emit(WINDOW, lanes), self.target.macs)

    def window_end(self):
        index, macs = self.open_window
        self.entries[index][2] = (len(self.expected) - 1) | ((self.target.macs - macs) << 32)
        self.open_window = None

    def write(self, prefix, arguments):
        self.emit(END)
        header = f"// {self.generator} {arguments}".rstrip() + "\n"
        with open(prefix + ".script.hex", "w") as handle:
            handle.write(header)
            for op, arg, data in self.entries:
                handle.write(f"{(arg << 132) | (data << 4) | op:x}\n")
        with open(prefix + ".expected.hex", "w") as handle:
            handle.write(header)
            for data, last in self.expected:
                handle.write(f"{(int(last) << 128) | data:x}\n")
            handle.write(f"{0xf:01x}{0:032x}\n")
