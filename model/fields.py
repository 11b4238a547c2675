LOAD = 1
RUN = 2
DRAIN = 3
FENCE = 4

KIND_WEIGHT = 0
KIND_POSITION = 1
KIND_ACTIVATION = 2

MASK128 = (1 << 128) - 1


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put(value, high, low):
    width = high - low + 1
    if value < 0 or value >= (1 << width):
        raise ValueError(f"{value} does not fit bits {high}:{low}")
    return value << low


def common(opcode, tile_mask, tag):
    return put(opcode, 3, 0) | put(tile_mask, 7, 4) | put(tag, 127, 112)


def load_header(kind, bank, address, tile_mask=0, tag=0):
    return (common(LOAD, tile_mask, tag) | put(kind, 9, 8) | put(bank, 12, 12)
            | put(address, 23, 16))


def run_header(wp_bank, base, mask_address, n, act_bank, first_slot, vectors,
               acc_bank, acc_base, acc_stride, accumulate, tile_mask=0, tag=0):
    return (common(RUN, tile_mask, tag) | put(wp_bank, 8, 8) | put(base, 23, 16)
            | put(mask_address, 31, 24) | put(n, 36, 32) | put(act_bank, 40, 40)
            | put(first_slot, 42, 41) | put(vectors, 46, 44) | put(acc_bank, 48, 48)
            | put(acc_base, 63, 56) | put(acc_stride, 71, 64) | put(accumulate, 72, 72))


def drain_header(acc_bank, address, count, tile_mask=0, tag=0):
    return (common(DRAIN, tile_mask, tag) | put(acc_bank, 8, 8) | put(address, 23, 16)
            | put(count, 31, 24))


def fence_header(tile_mask=0, tag=0):
    return common(FENCE, tile_mask, tag)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def pack_nibbles(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xF) << (4 * index)
    return word


def pack_words32(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFFFFFFFF) << (32 * index)
    return word


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value
