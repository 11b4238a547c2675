import numpy as np

from model.fields import pack_bytes, pack_nibbles

LANES = 16
BLOCKS = 64
M = 16


def prune(dense, n):
    pruned = np.zeros_like(dense)
    for block in range(BLOCKS):
        columns = slice(M * block, M * block + M)
        for lane in range(LANES):
            row = dense[lane, columns]
            order = sorted(range(M), key=lambda column: (-abs(int(row[column])), column))
            keep = [column for column in order[:n] if row[column] != 0]
            pruned[lane, M * block + np.array(keep, dtype=int)] = row[keep]
    return pruned


class WeightSet:
    def __init__(self, n, mask, weight_words, position_words):
        self.n = n
        self.mask = mask
        self.weight_words = weight_words
        self.position_words = position_words

    @property
    def length(self):
        return len(self.weight_words)

    @property
    def popcount(self):
        return bin(self.mask).count("1")


def compress(pruned, n):
    # lanes short of n weights take zero weights at spare positions
    mask = 0
    weight_words = []
    position_words = []
    for block in range(BLOCKS):
        columns = pruned[:, M * block:M * block + M]
        if not columns.any():
            continue
        mask |= 1 << block
        steps_weights = [[0] * LANES for _ in range(n)]
        steps_positions = [[0] * LANES for _ in range(n)]
        for lane in range(LANES):
            used = [column for column in range(M) if columns[lane, column] != 0]
            if len(used) > n:
                raise ValueError(f"lane {lane} block {block} holds {len(used)} weights, above {n}")
            spare = [column for column in range(M) if column not in used]
            chosen = sorted(used + spare[:n - len(used)])
            for step, column in enumerate(chosen):
                steps_weights[step][lane] = int(columns[lane, column])
                steps_positions[step][lane] = column
        for step in range(n):
            weight_words.append(pack_bytes(steps_weights[step]))
            position_words.append(pack_nibbles(steps_positions[step]))
    return WeightSet(n, mask, weight_words, position_words)


def random_dense(rng, n, blocks):
    dense = np.zeros((LANES, BLOCKS * M), dtype=np.int64)
    chosen = rng.choice(BLOCKS, size=blocks, replace=False)
    for block in chosen:
        for lane in range(LANES):
            count = rng.integers(0 if n > 1 else 1, n + 1)
            columns = rng.choice(M, size=count, replace=False)
            dense[lane, M * block + columns] = rng.integers(-128, 128, size=count)
        if not dense[:, M * block:M * block + M].any():
            dense[0, M * block] = 1
    return dense


def activation_words(vector):
    return [pack_bytes(vector[M * block:M * block + M]) for block in range(BLOCKS)]


def dense_product(pruned, vector):
    sums = pruned.astype(np.int64) @ np.asarray(vector, dtype=np.int64)
    return [((int(value) + (1 << 31)) % (1 << 32)) - (1 << 31) for value in sums]
