import random
import struct
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import katla_model as km
import gen_vectors

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
PLUS_ZERO = 0x00000000
MINUS_ZERO = 0x80000000


# fp32 to fp16

@pytest.mark.parametrize("single, expected", [
    (0x3F800000, 0x3C00),   # 1
    (0xC0000000, 0xC000),   # -2
    (0x00000000, 0x0000),
    (0x80000000, 0x8000),
    (0x00000001, 0x0000),   # subnormals keep their sign
    (0x807FFFFF, 0x8000),
    (0x7F800000, 0x7FFF),   # infinities and NaNs saturate with their sign
    (0xFF800000, 0xFFFF),
    (0x7FC00000, 0x7FFF),
    (0xFFC00001, 0xFFFF),
    (0x7F800001, 0x7FFF),
    (0x47800000, 0x7C00),   # 65536 is a normal of this format
    (0x47FFE000, 0x7FFF),   # 131008
    (0x47FFEFFF, 0x7FFF),   # rounds down to 131008
    (0x47FFF000, 0x7FFF),   # tie rounds up to 131072, saturates
    (0x48000000, 0x7FFF),   # 131072
    (0xF149F2CA, 0xFFFF),   # -1e30
    (0x3F801000, 0x3C00),   # 1 + 2^-11, tie to even (down)
    (0x3F803000, 0x3C02),   # 1 + 3 * 2^-11, tie to even (up)
    (0x3F801001, 0x3C01),   # just above the tie
    (0x3F800FFF, 0x3C00),   # just below the tie
    (0x38800000, 0x0400),   # 2^-14
    (0x387FF000, 0x0400),   # 2^-14 (1 - 2^-12), tie rounds up to 2^-14
    (0x387FF001, 0x0400),
    (0x387FEFFF, 0x0000),   # rounds down below 2^-14
    (0x387FE000, 0x0000),   # 2^-14 (1 - 2^-11), exact but below 2^-14
    (0xB87FE000, 0x8000),
    (0xB87FF000, 0x8400),
    (0x38000000, 0x0000),   # 2^-15
    (0x00800000, 0x0000),   # smallest FP32 normal
])
def test_h_cases(single, expected):
    assert km.h(single) == expected


def test_h_matches_ieee_half_in_its_normal_range():
    rng = random.Random(5)
    checked = 0
    while checked < 20000:
        single = rng.getrandbits(32)
        value = km.bits_to_float(single)
        if not (2.0 ** -14 <= abs(value) <= 65504.0):
            continue
        ieee = struct.unpack("<H", struct.pack("<e", value))[0]
        if ieee & 0x7C00 == 0x7C00:
            continue
        assert km.h(single) == ieee, f"{single:08x}"
        checked += 1


def test_half_decoding():
    assert km.half_to_float(0x7FFF) == 131008.0
    assert km.half_to_float(0x0400) == 2.0 ** -14
    assert km.half_to_float(0x03FF) == 0.0
    assert str(km.half_to_float(0x8155)) == "-0.0"


# fp16 products

@pytest.mark.parametrize("a, b, expected", [
    (0x3C00, 0x3C00, 0x3F800000),   # 1 * 1
    (0x3C00, 0xC000, 0xC0000000),   # 1 * -2
    (0x3C01, 0x3C01, 0x3F804008),   # (1 + 2^-10)^2 = 1 + 2^-9 + 2^-20
    (0x7FFF, 0x7FFF, 0x507FC004),   # 131008^2 = 2047^2 * 2^12
    (0xFFFF, 0x7FFF, 0xD07FC004),
    (0x0400, 0x0400, 0x31800000),   # 2^-28
    (0x6C00, 0x6C00, 0x4B800000),   # 4096^2 = 2^24
    (0x0000, 0xBC00, 0x80000000),   # zero signs are the XOR
    (0x8000, 0x8000, 0x00000000),
    (0x8000, 0x3C00, 0x80000000),
    (0x0001, 0x3C00, 0x00000000),   # exponent 0 is zero whatever the fraction
    (0x83FF, 0x7FFF, 0x80000000),
    (0x3C00, 0x8155, 0x80000000),
])
def test_product_cases(a, b, expected):
    assert km.product(a, b) == expected


def test_product_is_exact():
    rng = random.Random(6)
    for _ in range(5000):
        a = rng.getrandbits(16)
        b = rng.getrandbits(16)
        exact = km.half_to_float(a) * km.half_to_float(b)
        assert km.bits_to_float(km.product(a, b)) == exact


# fp32 addition

@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x40000000, 0x40400000),   # 1 + 2
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24, tie to even (down)
    (0x3F800001, 0x33800000, 0x3F800002),   # tie to even (up)
    (0x3F800000, 0x33800001, 0x3F800001),   # just above the tie
    (0xBF800000, 0xB3800000, 0xBF800000),   # negative tie
    (0x4B800000, 0x3F800000, 0x4B800000),   # 2^24 + 1
    (0x4B800000, 0x40400000, 0x4B800002),   # 2^24 + 3 to 2^24 + 4
    (0x3F800000, 0xB3800000, 0x3F7FFFFF),   # 1 - 2^-24, exact with borrow
    (0x3F800000, 0xB3000000, 0x3F800000),   # 1 - 2^-25, tie to even
    (0x3F800000, 0xB3000001, 0x3F7FFFFF),   # just past the tie
    (0x3F800000, 0x21800000, 0x3F800000),   # 1 + 2^-60
    (0x51000000, 0x51000000, 0x51800000),   # 2^35 + 2^35
    (0x3FC00000, 0xBFC00000, 0x00000000),   # cancellation gives +0
    (0xBFC00000, 0x3FC00000, 0x00000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),   # two -0 give -0
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x3F800000, 0x3F800000),   # zero and a number
    (0xC0000000, 0x80000000, 0xC0000000),
    (0x00000000, 0xC0000000, 0xC0000000),
])
def test_add_cases(a, b, expected):
    assert km.add(a, b) == expected


def test_add_is_commutative_and_rejects_specials():
    assert km.add(0x3F800000, 0xB3000000) == km.add(0xB3000000, 0x3F800000)
    with pytest.raises(ValueError):
        km.add(0x7F800000, 0x3F800000)
    with pytest.raises(OverflowError):
        km.add(0x7F7FFFFF, 0x7F7FFFFF)


def host_add(a, b):
    # double addition is correctly rounded, and rounding it again to 24 bits
    # gives the correctly rounded FP32 sum because 53 >= 2 * 24 + 2
    total = km.bits_to_float(a) + km.bits_to_float(b)
    if abs(total) > 3.4e38:
        return None
    return struct.unpack("<I", struct.pack("<f", total))[0]


@pytest.mark.parametrize("low, high", [(99, 163), (1, 254)])
def test_add_matches_host_adder(low, high):
    rng = random.Random(low)
    checked = 0
    while checked < 20000:
        a = rng.getrandbits(31) | (rng.getrandbits(1) << 31)
        if rng.random() < 0.5:
            b = a ^ rng.getrandbits(24) ^ (rng.getrandbits(1) << 31)
        else:
            b = rng.getrandbits(32)
        if not all(low <= (x >> 23) & 0xFF <= high for x in (a, b)):
            continue
        expected = host_add(a, b)
        if expected is None or (expected & 0x7F800000 in (0, 0x7F800000) and expected & 0x7FFFFFFF):
            continue
        assert km.add(a, b) == expected, f"{a:08x} + {b:08x}"
        checked += 1


# five-point update

def same(c):
    return km.Coefficients(c, c, c, c, c)


def test_update_sums_in_order():
    values = [km.float_to_bits(v) for v in (1.0, 2.0, 3.0, 4.0, 5.0)]
    assert km.update(*values, same(0x3C00)) == km.float_to_bits(15.0)

    # ((2^24 + 1) + (1 + 0)) + 0 loses both ones, any other order keeps them
    coefficients = km.Coefficients(south=0x6C00, centre=0x3C00, west=0x3C00, north=0x3C00, east=0x3C00)
    operands = (0x45800000, ONE, ONE, PLUS_ZERO, PLUS_ZERO)
    assert km.update(*operands, coefficients) == 0x4B800000

    # (2^24 + (0 + 1)) + 2 is 2^24 + 2, adding the 2 before the 1 gives 2^24 + 4
    operands = (0x45800000, PLUS_ZERO, PLUS_ZERO, ONE, 0x40000000)
    assert km.update(*operands, coefficients) == 0x4B800001


def test_update_zero_signs():
    # 1 - 1 = +0, and +0 + -0 stays +0
    operands = (ONE, MINUS_ONE, PLUS_ZERO, PLUS_ZERO, MINUS_ZERO)
    assert km.update(*operands, same(0x3C00)) == PLUS_ZERO
    assert km.update(*[MINUS_ZERO] * 5, same(0x3C00)) == MINUS_ZERO
    assert km.update(*[ONE] * 5, same(0x8000)) == MINUS_ZERO


def test_update_converts_every_operand():
    # inf, NaN, a subnormal and an FP16 tie enter through h()
    operands = (0x7F800000, 0xFFC00000, 0x00000001, 0x3F801000, 0x387FE000)
    assert km.update(*operands, same(0x3C00)) == km.float_to_bits(1.0)


# tile step

def shift_config(direction, west=0, east=0, north=None, south=None):
    coefficients = km.Coefficients(**{direction: 0x3C00})
    config = km.TileConfig(coefficients=[coefficients] * 4, west=west, east=east)
    if north is not None:
        config.north_fixed = True
        config.north_value = north
    if south is not None:
        config.south_fixed = True
        config.south_value = south
    return config


def labelled_grid(offset=0, scale=1.0):
    # every label must be exact in FP16, so shifted values are copied unchanged
    return [[km.float_to_bits((offset + 16 * r + c) * scale) for c in range(km.COLUMNS)]
            for r in range(km.ROWS)]


def labelled_row(base):
    return [km.float_to_bits(base + c) for c in range(km.COLUMNS)]


def test_tile_west_and_east():
    grid = labelled_grid()
    west = km.float_to_bits(-7.0)
    east = km.float_to_bits(9.0)
    anything = labelled_row(1800)

    moved = km.tile_step(grid, shift_config("west", west, east), anything, anything)
    for r in range(km.ROWS):
        assert moved[r] == [west] + grid[r][:15]

    moved = km.tile_step(grid, shift_config("east", west, east), anything, anything)
    for r in range(km.ROWS):
        assert moved[r] == grid[r][1:] + [east]


def test_tile_linked_rows():
    grid = labelled_grid()
    above = labelled_row(1000)
    below = labelled_row(2000)

    moved = km.tile_step(grid, shift_config("north"), above, below)
    assert moved == grid[1:] + [above]

    moved = km.tile_step(grid, shift_config("south"), above, below)
    assert moved == [below] + grid[:31]


def test_tile_fixed_rows_ignore_halo():
    grid = labelled_grid()
    above = labelled_row(1000)
    below = labelled_row(2000)
    north = km.float_to_bits(3.5)
    south = 0xFF800000

    moved = km.tile_step(grid, shift_config("north", north=north, south=south), above, below)
    assert moved == grid[1:] + [[north] * 16]

    moved = km.tile_step(grid, shift_config("south", north=north, south=south), above, below)
    assert moved[0] == [0xC7FFE000] * 16
    assert moved[1:] == grid[:31]


def test_tile_linked_edge_needs_row():
    with pytest.raises(ValueError):
        km.tile_step(labelled_grid(), shift_config("centre"), None, labelled_row(0))


def test_tile_element_coefficients():
    # element (i, j) computes rows r % 2 == i and columns c % 2 == j
    config = km.TileConfig(coefficients=[
        km.Coefficients(centre=km.half(1.0)),
        km.Coefficients(centre=km.half(2.0)),
        km.Coefficients(centre=km.half(3.0)),
        km.Coefficients(centre=km.half(4.0)),
    ])
    grid = [[ONE] * 16 for _ in range(32)]
    result = km.tile_step(grid, config, [ONE] * 16, [ONE] * 16)
    assert result[0][:4] == [km.float_to_bits(v) for v in (1.0, 2.0, 1.0, 2.0)]
    assert result[1][:4] == [km.float_to_bits(v) for v in (3.0, 4.0, 3.0, 4.0)]
    assert result[30][15] == km.float_to_bits(2.0)
    assert result[31][14] == km.float_to_bits(3.0)


def test_tile_small_stencil_by_hand():
    # averaging weights on a grid of small integers, checked at a few points
    quarter = km.half(0.25)
    config = km.TileConfig(
        coefficients=[km.Coefficients(quarter, 0, quarter, quarter, quarter)] * 4,
        west=km.float_to_bits(100.0),
        east=km.float_to_bits(200.0),
    )
    grid = labelled_grid()
    above = labelled_row(512)
    below = labelled_row(-16)
    result = km.tile_step(grid, config, above, below)
    value = lambda r, c: km.bits_to_float(result[r][c])
    assert value(5, 5) == 85.0                                # (69 + 84 + 101 + 86) / 4
    assert value(0, 0) == (-16 + 16 + 100 + 1) / 4            # row -1, west
    assert value(31, 15) == (495 + 527 + 510 + 200) / 4       # row 32, east


# word packing

def test_word_packing():
    grid = labelled_grid()
    words = km.grid_to_words(grid)
    assert words[8 * 3 + 2] == (grid[3][5] << 32) | grid[3][4]
    assert km.grid_from_words(words) == grid

    config = gen_vectors.random_config(random.Random(3), north_fixed=True)
    words = km.config_to_words(config)
    c = config.coefficients[2]
    assert words[2] == (c.south << 48) | (c.east << 32) | (c.west << 16) | c.centre
    assert words[6] == c.north
    assert words[8] == (config.east << 32) | config.west
    assert words[9] >> 32 == 1 and words[10] >> 32 == 0
    assert km.config_from_words(words) == config


# cluster

def cluster_grids():
    return [labelled_grid(1024, 2.0 ** (t - 4)) for t in range(km.TILES)]


def cluster_configs(direction, **fixed):
    return [shift_config(direction, **fixed) for _ in range(km.TILES)]


def neighbour_rows(base):
    return [labelled_row(base + 16 * k) for k in range(km.CLUSTER_COLUMNS)]


def test_cluster_links_north():
    grids = cluster_grids()
    north_rows = neighbour_rows(1600)
    new, sent_north, sent_south = km.cluster_step(grids, cluster_configs("north"), north_rows, neighbour_rows(1700))
    for k in range(4):
        assert new[k] == grids[k][1:] + [grids[4 + k][0]]
        assert new[4 + k] == grids[4 + k][1:] + [north_rows[k]]
        assert sent_north[k] == grids[4 + k][31]
        assert sent_south[k] == grids[k][0]


def test_cluster_links_south():
    grids = cluster_grids()
    south_rows = neighbour_rows(1700)
    new, _, _ = km.cluster_step(grids, cluster_configs("south"), neighbour_rows(1600), south_rows)
    for k in range(4):
        assert new[k] == [south_rows[k]] + grids[k][:31]
        assert new[4 + k] == [grids[k][31]] + grids[4 + k][:31]


def test_cluster_links_use_step_input():
    # two steps north: the lower tile's row 30 holds the upper tile's first row 0
    grids = cluster_grids()
    steps = [neighbour_rows(1600), neighbour_rows(1800)]
    south = [neighbour_rows(1700)] * 2
    final, sent = km.cluster_run(grids, cluster_configs("north"), steps, south)
    for k in range(4):
        assert final[k][30] == grids[4 + k][0]
        assert final[k][31] == grids[4 + k][1]
        assert final[4 + k][30] == steps[0][k]
        assert final[4 + k][31] == steps[1][k]
        assert sent[1][0][k] == steps[0][k]
        assert sent[1][1][k] == grids[k][1]


def test_cluster_fixed_edges():
    grids = cluster_grids()
    configs = cluster_configs("north")
    for k in range(4):
        configs[4 + k].north_fixed = True
        configs[4 + k].north_value = km.float_to_bits(-1.0 - k)
    new, _, _ = km.cluster_step(grids, configs, neighbour_rows(1600), neighbour_rows(1700))
    for k in range(4):
        assert new[4 + k][31] == [km.float_to_bits(-1.0 - k)] * 16
        assert new[k][31] == grids[4 + k][0]


# vectors

def test_standard_program_words():
    program = km.standard_program()
    assert program[0] == 0x0001 and program[23] == 0x000C
    assert program[24:30] == [0x004D, 0x004D, 0x000E, 0x000E, 0x02AF, 0x082F]
    assert program[30:] == [0x0110, 0x1410]


def test_program_points():
    everything = {(r, c) for r in range(km.ROWS) for c in range(km.COLUMNS)}
    assert km.program_points(km.standard_program()) == everything
    program = km.standard_program()
    program[0:3] = [0x0003, 0x0003, 0x1005]
    points = km.program_points(program)
    assert len(points) == 2 * 16 + 2 * 8
    assert (10, 7) in points and (10, 8) not in points and (6, 15) in points
    program = km.standard_program()
    program[0:2] = [0x0002, 0x1009]
    points = km.program_points(program)
    assert (4, 7) in points and (4, 8) not in points
    assert (18, 8) in points and (18, 7) not in points
    with pytest.raises(ValueError):
        km.program_points([0x1000])


def test_alternate_program_covers_the_grid():
    everything = {(r, c) for r in range(km.ROWS) for c in range(km.COLUMNS)}
    program = km.standard_program()
    for index, word in gen_vectors.ALTERNATE_WORDS.items():
        program[index] = word
    assert program[0:4] == [0x0001, 0x0002, 0x0002, 0x0003] and program[22:24] == [0x000C, 0x0001]
    assert km.program_points(program) == everything
    program[2] = 0x1002
    points = km.program_points(program)
    assert len(points) == 2 * 8 + 2 * 16
    assert (2, 7) in points and (2, 8) not in points and (5, 15) in points


def test_program_vectors_keep_the_other_bank(tmp_path):
    gen_vectors.generate(tmp_path)
    words = [int(line, 16) for line in (tmp_path / "cluster_program_c.hex").read_text().splitlines()[1:]]
    assert len(words) == 6393 and words[0] == 1
    program = words[6361:6393]
    assert program[:2] == [0x0002, 0x1009] and program[2:] == km.standard_program()[2:]
    grids = [km.grid_from_words(words[1 + 256 * t:257 + 256 * t]) for t in range(8)]
    configs = [km.config_from_words(words[2049 + 11 * t:2060 + 11 * t]) for t in range(8)]
    north = [km.row_from_words(words[2137 + 8 * k:2145 + 8 * k]) for k in range(4)]
    south = [km.row_from_words(words[2169 + 8 * k:2177 + 8 * k]) for k in range(4)]
    stepped, _, _ = km.cluster_step(grids, configs, north, south)
    points = km.program_points(program)
    for t in range(8):
        final = km.grid_from_words(words[2201 + 256 * t:2457 + 256 * t])
        other = km.grid_from_words(words[4313 + 256 * t:4569 + 256 * t])
        for r in range(km.ROWS):
            for c in range(km.COLUMNS):
                assert final[r][c] == (stepped[t][r][c] if (r, c) in points else other[r][c])


def test_vectors_are_current(tmp_path):
    written, coverage = gen_vectors.generate(tmp_path)
    committed = Path(__file__).resolve().parent.parent / "tb" / "vectors"
    for path in written:
        assert (committed / path.name).read_text() == path.read_text(), path.name
    for corner in ("h tie", "h flush", "h saturate", "h special", "h zero",
                   "add tie", "add cancel", "result +0", "result -0"):
        assert coverage["special"][corner] > 0, corner


def test_vector_layout(tmp_path):
    gen_vectors.generate(tmp_path)
    lines = (tmp_path / "cluster_fixed.hex").read_text().splitlines()
    assert lines[0] == gen_vectors.HEADER
    words = [int(line, 16) for line in lines[1:]]
    steps = words[0]
    grids = [km.grid_from_words(words[1 + 256 * t:257 + 256 * t]) for t in range(8)]
    configs = [km.config_from_words(words[2049 + 11 * t:2060 + 11 * t]) for t in range(8)]
    assert all(c.north_fixed for c in configs[4:]) and all(c.south_fixed for c in configs[:4])
    halo = 2137
    north = [[km.row_from_words(words[halo + 64 * s + 8 * k:halo + 64 * s + 8 * k + 8]) for k in range(4)]
             for s in range(steps)]
    south = [[km.row_from_words(words[halo + 64 * s + 32 + 8 * k:halo + 64 * s + 40 + 8 * k]) for k in range(4)]
             for s in range(steps)]
    final, sent = km.cluster_run(grids, configs, north, south)
    expected = halo + 64 * steps
    for t in range(8):
        assert km.grid_to_words(final[t]) == words[expected + 256 * t:expected + 256 * (t + 1)]
    rows = expected + 2048
    assert km.row_to_words(sent[1][1][3]) == words[rows + 64 + 56:rows + 64 + 64]
    assert len(words) == rows + 64 * steps


# adder corners

def check_adder_element(corners, coefficients):
    for side, coefficient in (("first", coefficients.south), ("second", coefficients.centre)):
        odd = gen_vectors.odd_significand(coefficient)
        for bit in range(3, 11) if odd else (13, 14, 15, 16, 17, 18, 19, 21):
            assert ("only", side, bit) in corners, (side, bit)
    for lost in range(1, 5):
        assert ("cancel", lost, 0) in corners, lost
    assert len({corner[2] for corner in corners if corner[0] == "near"}) >= 18
    assert len([corner for corner in corners if corner[0] == "tie"]) >= 10
    assert len([corner for corner in corners if corner[0] == "nearest"]) >= 14


def test_addition_corners():
    one = km.float_to_bits(1.0)
    corners = gen_vectors.addition_corners(km.float_to_bits(2.0 ** -24), one)
    assert ("tie", "first", 24) in corners and ("near", "first", 24) in corners

    # a tie that rounds up is near but not counted as a tie
    corners = gen_vectors.addition_corners(one, km.float_to_bits(3 * 2.0 ** -24))
    assert ("tie", "second", 23) not in corners and ("near", "second", 23) in corners

    corners = gen_vectors.addition_corners(one, km.float_to_bits(2.0 ** -24 + 2.0 ** -40))
    assert ("only", "second", 7) in corners and ("nearest", "second", 7) not in corners
    corners = gen_vectors.addition_corners(one, km.float_to_bits(2.0 ** -10 + 2.0 ** -24 + 2.0 ** -26))
    assert ("only", "second", 7) in corners and ("nearest", "second", 7) in corners

    assert gen_vectors.addition_corners(km.float_to_bits(-1.0), km.float_to_bits(1.0 + 2.0 ** -10)) == [
        ("cancel", 10, 0)]


def test_adder_vectors_reach_the_adder_corners(tmp_path):
    _, coverage = gen_vectors.generate(tmp_path)
    tile = gen_vectors.adder_coefficients(gen_vectors.ADDER_PLANS[0])
    for element in range(4):
        corners = {key[1:] for key in coverage["adder"] if key[0] == element}
        check_adder_element(corners, tile[element])
    for t in range(km.TILES):
        plan = gen_vectors.adder_coefficients(gen_vectors.ADDER_PLANS[t // 2])
        for element in range(4):
            corners = {key[2:] for key in coverage["cluster adder"] if key[:2] == (t, element)}
            check_adder_element(corners, plan[element])
    assert coverage["cluster fixed"]["h tie"] > km.TILES * km.ROWS * km.COLUMNS // 5
