from model.fields import (LOAD, RUN, DRAIN, FENCE, KIND_WEIGHT, KIND_POSITION,
                          KIND_ACTIVATION, field, signed8, signed32, pack_words32)

LANES = 16
WORDS = 256
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
CLEAR_REJECTED = 0x1
CLEAR_BAD_COMMAND = 0x2
CLEAR_SUM_OVERFLOW = 0x4


class UnknownRead(Exception):
    pass


class Bank:
    def __init__(self, width):
        self.mask = (1 << width) - 1
        self.words = [0] * WORDS
        self.known = [False] * WORDS

    def write(self, address, value):
        self.words[address % WORDS] = value & self.mask
        self.known[address % WORDS] = True

    def read(self, address, what):
        address %= WORDS
        if not self.known[address]:
            raise UnknownRead(f"{what} word {address} is unknown")
        return self.words[address]

    def forget(self):
        self.known = [False] * WORDS


def weight_address_check(base, n, mask):
    counter = base
    addresses = []
    for block in range(64):
        if not (mask >> block) & 1:
            continue
        prefix = bin(mask & ((1 << block) - 1)).count("1")
        for step in range(n):
            if counter != base + n * prefix + step:
                raise AssertionError(f"counter {counter} at block {block} step {step}")
            addresses.append((block, step, counter))
            counter += 1
    return addresses


class Tile:
    def __init__(self, tile_id):
        self.tile_id = tile_id
        self.weight = [Bank(128), Bank(128)]
        self.position = [Bank(64), Bank(64)]
        self.activation = [Bank(128), Bank(128)]
        self.accumulator = [Bank(128), Bank(128)]
        self.run_rejected = False
        self.bad_command = False
        self.sum_overflow = False
        self.clear = 0
        self.macs = 0
        self.runs = 0

    def banks(self):
        return self.weight + self.position + self.activation + self.accumulator

    def reset(self, keep_memories=True):
        self.run_rejected = False
        self.bad_command = False
        self.sum_overflow = False
        if not keep_memories:
            for bank in self.banks():
                bank.forget()

    # the ring reset clears CLEAR and leaves the sticky bits of the core domain
    def ring_reset(self):
        self.clear = 0

    def write_clear(self, value):
        self.clear = value & 0x7
        if self.clear & CLEAR_REJECTED:
            self.run_rejected = False
        if self.clear & CLEAR_BAD_COMMAND:
            self.bad_command = False
        if self.clear & CLEAR_SUM_OVERFLOW:
            self.sum_overflow = False

    def ring_write(self, node, address, value):
        if node == self.tile_id + 1 and address == 2:
            self.write_clear(value)

    def status(self):
        return (int(self.run_rejected) | (int(self.bad_command) << 1)
                | (int(self.sum_overflow) << 4))

    def packet(self, beats):
        header = beats[0]
        payload = beats[1:]
        opcode = field(header, 3, 0)
        if opcode == LOAD:
            self.load(header, payload)
            return []
        if opcode == RUN:
            self.run(header)
            return []
        if opcode == DRAIN:
            return self.drain(header)
        if opcode == FENCE:
            return [(FENCE | (self.tile_id << 4) | (field(header, 127, 112) << 112), True)]
        self.bad_command = not self.clear & CLEAR_BAD_COMMAND
        return []

    def load(self, header, payload):
        kind = field(header, 9, 8)
        bank = field(header, 12, 12)
        address = field(header, 23, 16)
        if kind == 3:
            self.bad_command = not self.clear & CLEAR_BAD_COMMAND
            return
        target = {KIND_WEIGHT: self.weight, KIND_POSITION: self.position,
                  KIND_ACTIVATION: self.activation}[kind][bank]
        for offset, beat in enumerate(payload):
            target.write(address + offset, beat)

    def run_fields(self, header):
        return dict(
            wp_bank=field(header, 8, 8), base=field(header, 23, 16),
            mask_address=field(header, 31, 24), n=field(header, 36, 32),
            act_bank=field(header, 40, 40), first_slot=field(header, 42, 41),
            vectors=field(header, 46, 44), acc_bank=field(header, 48, 48),
            acc_base=field(header, 63, 56), acc_stride=field(header, 71, 64),
            accumulate=field(header, 72, 72))

    def rejected(self, run, mask):
        length = run["n"] * bin(mask).count("1")
        if run["n"] == 0 or run["n"] > 16:
            return True
        if run["vectors"] == 0 or run["first_slot"] + run["vectors"] > 4:
            return True
        if run["base"] + length > WORDS:
            return True
        if run["base"] <= run["mask_address"] < run["base"] + length:
            return True
        return False

    def run(self, header):
        run = self.run_fields(header)
        mask = self.position[run["wp_bank"]].read(run["mask_address"], "mask")
        if self.rejected(run, mask):
            self.run_rejected = not self.clear & CLEAR_REJECTED
            return
        n = run["n"]
        steps = weight_address_check(run["base"], n, mask)
        weights = self.weight[run["wp_bank"]]
        positions = self.position[run["wp_bank"]]
        activations = self.activation[run["act_bank"]]
        accumulator = self.accumulator[run["acc_bank"]]
        self.runs += 1
        self.macs += LANES * len(steps) * run["vectors"]

        for vector in range(run["vectors"]):
            slot = run["first_slot"] + vector
            sums = [0] * LANES
            for block, step, address in steps:
                weight_word = weights.read(address, "weight")
                position_word = positions.read(address, "position")
                activation_word = activations.read(64 * slot + block, "activation")
                for lane in range(LANES):
                    weight = signed8(weight_word >> (8 * lane))
                    position = (position_word >> (4 * lane)) & 0xF
                    activation = signed8(activation_word >> (8 * position))
                    sums[lane] += weight * activation
            first = run["acc_base"] + vector * run["acc_stride"]
            for word in range(LANES // 4):
                address = (first + word) % WORDS
                lanes = sums[4 * word:4 * word + 4]
                if run["accumulate"]:
                    stored = accumulator.read(address, "accumulator")
                    lanes = [lanes[k] + signed32(stored >> (32 * k)) for k in range(4)]
                    if any(not INT32_MIN <= value <= INT32_MAX for value in lanes):
                        self.sum_overflow = not self.clear & CLEAR_SUM_OVERFLOW
                accumulator.write(address, pack_words32(lanes))

    def drain(self, header):
        bank = self.accumulator[field(header, 8, 8)]
        address = field(header, 23, 16)
        count = field(header, 31, 24)
        tag = field(header, 127, 112)
        beats = [(DRAIN | (self.tile_id << 4) | (count << 8) | (tag << 112), False)]
        for offset in range(count + 1):
            beats.append((bank.read(address + offset, "accumulator"), offset == count))
        return beats
