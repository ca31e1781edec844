# Reference model tests

from pathlib import Path

import make_cases
import oit_model as oit
from oit_model import Layer, Tile

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def color(r, g, b, a):
    return oit.pack([r, g, b, a])


# Arithmetic

def test_mul_identity():
    for a in range(256):
        for b in range(256):
            t = a * b + 128
            assert oit.mul(a, b) == (t + (t >> 8)) >> 8, (a, b)


def test_mul_ends():
    for a in range(256):
        assert oit.mul(a, 255) == a
        assert oit.mul(a, 0) == 0


# Small cases worked by hand

def test_one_layer_full_coverage():
    tile = Tile()
    tile.add(70, 100, color(200, 100, 50, 128), 255)
    assert tile.result(70) == 0x803264C8


def test_one_layer_half_coverage():
    # eff = (200, 100, 50, 128) * 128 / 255 = (100, 50, 25, 64)
    tile = Tile()
    tile.add(70, 100, color(200, 100, 50, 128), 128)
    assert tile.result(70) == 0x40193264


def test_two_layers_back_first():
    # G = mul(255 - 128, 200) = 100, A = 128 + 127 = 255
    tile = Tile()
    tile.add(5, 20, color(0, 200, 0, 255), 255)
    tile.add(5, 10, color(100, 0, 0, 128), 255)
    assert tile.result(5) == 0xFF006464


def test_tie_goes_behind():
    tile = Tile()
    tile.add(5, 10, color(100, 0, 0, 128), 255)
    tile.add(5, 10, color(0, 200, 0, 255), 255)
    assert tile.result(5) == 0xFF006464

    tile = Tile()
    tile.add(5, 10, color(0, 200, 0, 255), 255)
    tile.add(5, 10, color(100, 0, 0, 128), 255)
    assert tile.result(5) == 0xFF00C800


def test_greater_nearer():
    tile = Tile(greater_nearer=1)
    tile.add(5, 10, color(0, 200, 0, 255), 255)
    tile.add(5, 20, color(100, 0, 0, 128), 255)
    assert tile.result(5) == 0xFF006464


def test_merge_at_ninth_layer():
    # eff(n) = (31, 0, 0, 78); k.B = mul(177, 90) = 62; k.A = 78 + mul(177, 180) = 203
    near = (8, color(40, 0, 0, 100), 200)
    far = (9, color(0, 0, 90, 180), 255)
    others = [(depth, color(10 * depth, 0, 0, 20), 255) for depth in range(1, 8)]
    expected = Layer(8, color(31, 0, 62, 203), 255)

    for order in ([far] + others + [near], [near] + others[::-1] + [far]):
        tile = Tile()
        for fragment in order:
            tile.add(3, *fragment)
        layers = tile.arrays[3]
        assert tile.merges == 1
        assert [layer.depth for layer in layers[:7]] == list(range(1, 8))
        assert layers[7] == expected


def test_coverage_zero_dropped():
    tile = Tile()
    tile.add(9, 1, color(255, 255, 255, 255), 0)
    assert tile.fragments == 1
    assert tile.dropped == 1
    assert tile.result(9) == 0
    assert tile.beats() == [0] * oit.QUADS


def test_empty_layers_add_nothing():
    layers = [Layer(4, color(9, 8, 7, 6), 255)] + [oit.EMPTY] * 7
    assert oit.resolve(layers) == color(9, 8, 7, 6)


# Pixel mapping

def test_quad_hits_four_slices_of_one_bank():
    for beat in range(oit.QUADS):
        slices = {oit.slice_of(x, y) for x, y in oit.quad_pixels(beat)}
        banks = {oit.bank_of(s) for s in slices}
        assert len(slices) == 4
        assert banks == {beat % 2}


def test_every_4x2_block_covers_all_slices():
    for y in range(oit.TILE_HEIGHT - 1):
        for x in range(oit.TILE_WIDTH - 3):
            slices = {oit.slice_of(x + dx, y + dy) for dx in range(4) for dy in range(2)}
            assert slices == set(range(oit.SLICES)), (x, y)


def test_mapping_is_one_to_one():
    places = set()
    addresses = set()
    for pixel in range(oit.PIXELS):
        x, y = oit.pixel_position(pixel)
        assert oit.pixel_index(x, y) == pixel
        places.add((oit.slice_of(x, y), oit.local_index(x, y)))
        addresses.add((oit.bank_of(oit.slice_of(x, y)), oit.bank_address(x, y)))
    assert len(places) == oit.PIXELS
    assert len(addresses) == oit.PIXELS


def test_beats_follow_local_order():
    seen = {s: [] for s in range(oit.SLICES)}
    for beat in range(oit.QUADS):
        for x, y in oit.quad_pixels(beat):
            seen[oit.slice_of(x, y)].append(oit.local_index(x, y))
    for order in seen.values():
        assert order == list(range(64))


# Case files

def test_cases_match_a_fresh_generation(tmp_path):
    make_cases.write_cases(tmp_path)
    for name in ("ordering.frag.hex", "ordering.result.hex"):
        fresh = (tmp_path / name).read_text()
        assert (CASES / name).read_text() == fresh, name


def test_case_file_format():
    frag_lines = (CASES / "ordering.frag.hex").read_text().splitlines()
    result_lines = (CASES / "ordering.result.hex").read_text().splitlines()
    assert frag_lines[0] == make_cases.HEADER.strip()
    assert result_lines[0] == make_cases.HEADER.strip()
    assert frag_lines[-1] == "f" * 20
    assert result_lines[-1] == "f" * 32
    assert all(len(line) == 20 for line in frag_lines[1:])
    assert all(len(line) == 32 for line in result_lines[1:])

    ends = sum(1 for line in frag_lines[1:-1] if int(line, 16) == make_cases.END_WORD)
    assert len(result_lines) - 2 == ends * oit.QUADS
