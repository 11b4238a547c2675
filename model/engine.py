from model.fields import LOAD, RUN, DRAIN, FENCE, field
from model.tile import Tile

TILES = 4


class Engine:
    def __init__(self):
        self.tiles = [Tile(index) for index in range(TILES)]
        self.bad_command = False
        self.lock_lost = False

    def reset(self, keep_memories=True):
        self.bad_command = False
        for tile in self.tiles:
            tile.reset(keep_memories)

    def ring_reset(self):
        for tile in self.tiles:
            tile.ring_reset()

    def ring_write(self, node, address, value):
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
