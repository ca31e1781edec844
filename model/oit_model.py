# Merlin-OIT reference model

from dataclasses import dataclass

TILE_WIDTH = 32
TILE_HEIGHT = 16
PIXELS = TILE_WIDTH * TILE_HEIGHT
LAYERS = 8
SLICES = 8
QUADS_PER_ROW = TILE_WIDTH // 2
QUADS = PIXELS // 4


# Pixel mapping

def pixel_index(x, y):
    return y * TILE_WIDTH + x


def pixel_position(pixel):
    return pixel & 0x1F, (pixel >> 5) & 0xF


def slice_of(x, y):
    return ((y & 1) << 2) | (((x >> 1) & 1) << 1) | (x & 1)


def local_index(x, y):
    return (((y >> 1) & 0x7) << 3) | ((x >> 2) & 0x7)


def bank_of(slice_number):
    return (slice_number >> 1) & 1


def bank_address(x, y):
    slice_number = slice_of(x, y)
    return (((slice_number >> 2) & 1) << 7) | ((slice_number & 1) << 6) | local_index(x, y)


def quad_pixels(beat):
    qx = beat % QUADS_PER_ROW
    qy = beat // QUADS_PER_ROW
    x = 2 * qx
    y = 2 * qy
    return [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]


# Arithmetic

def mul(a, b):
    return (a * b + 127) // 255


def sat(value):
    return min(value, 255)


def channels(color):
    return [(color >> (8 * i)) & 0xFF for i in range(4)]


def pack(values):
    color = 0
    for i, value in enumerate(values):
        color |= (value & 0xFF) << (8 * i)
    return color


@dataclass(frozen=True)
class Layer:
    depth: int = 0
    color: int = 0
    coverage: int = 0

    @property
    def valid(self):
        return self.coverage != 0

    def word(self):
        return self.depth | (self.color << 24) | (self.coverage << 56)


EMPTY = Layer()


def eff(layer):
    return [mul(c, layer.coverage) for c in channels(layer.color)]


def under(front, layer):
    back = eff(layer)
    alpha = front[3]
    return [sat(f + mul(255 - alpha, b)) for f, b in zip(front, back)]


def merge(near, far):
    front = eff(near)
    return Layer(near.depth, pack(under(front, far)), 255)


# Depth order and insert

def nearer(depth, other, greater_nearer):
    if greater_nearer:
        return depth > other
    return depth < other


def insert(layers, fragment, greater_nearer=0):
    """Return the new array and whether the fragment caused a merge."""
    stored = [layer for layer in layers if layer.valid]

    # Equal depths and empty layers both leave the fragment behind them.
    position = 0
    while position < len(stored) and not nearer(fragment.depth, stored[position].depth, greater_nearer):
        position += 1
    ordered = stored[:position] + [fragment] + stored[position:]

    if len(ordered) <= LAYERS:
        return ordered + [EMPTY] * (LAYERS - len(ordered)), False

    merged = merge(ordered[LAYERS - 1], ordered[LAYERS])
    return ordered[:LAYERS - 1] + [merged], True


def resolve(layers):
    front = [0, 0, 0, 0]
    for layer in layers:
        front = under(front, layer)
    return pack(front)


# Tile

class Tile:
    def __init__(self, greater_nearer=0):
        self.greater_nearer = greater_nearer
        self.arrays = {}
        self.fragments = 0
        self.dropped = 0
        self.merges = 0

    def add(self, pixel, depth, color, coverage):
        self.fragments += 1
        if coverage == 0:
            self.dropped += 1
            return
        layers = self.arrays.get(pixel, [EMPTY] * LAYERS)
        layers, merged = insert(layers, Layer(depth, color, coverage), self.greater_nearer)
        self.arrays[pixel] = layers
        if merged:
            self.merges += 1

    def result(self, pixel):
        if pixel not in self.arrays:
            return 0
        return resolve(self.arrays[pixel])

    def beats(self):
        beats = []
        for beat in range(QUADS):
            data = 0
            for lane, (x, y) in enumerate(quad_pixels(beat)):
                data |= self.result(pixel_index(x, y)) << (32 * lane)
            beats.append(data)
        return beats


def run_tiles(tiles, greater_nearer=0):
    """Run a list of tiles, each a list of (pixel, depth, color, coverage)."""
    results = []
    for fragments in tiles:
        tile = Tile(greater_nearer)
        for fragment in fragments:
            tile.add(*fragment)
        results.append(tile.beats())
    return results
