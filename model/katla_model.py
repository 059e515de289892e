import struct
from dataclasses import dataclass, field

ROWS = 32
COLUMNS = 16
ROW_WORDS = COLUMNS // 2
GRID_WORDS = ROWS * ROW_WORDS
TILES = 8
CLUSTER_COLUMNS = 4
CONFIG_WORDS = 11

HALF_MAX = 0x7FFF
HALF_SIGN = 0x8000
SINGLE_SIGN = 0x80000000
MASK64 = (1 << 64) - 1


# bit conversions

def float_to_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def half_to_float(bits):
    sign = -1.0 if bits & HALF_SIGN else 1.0
    exponent = (bits >> 10) & 0x1F
    if exponent == 0:
        return sign * 0.0
    return sign * (1024 + (bits & 0x3FF)) * 2.0 ** (exponent - 25)


def half(value):
    """FP16 bits of a Python float that the format holds exactly."""
    bits = h(float_to_bits(value))
    if half_to_float(bits) != value:
        raise ValueError(f"{value!r} is not an FP16 value")
    return bits


# rounding

def _round_half_even(magnitude, shift):
    """Drop the low `shift` bits of `magnitude`, ties to even.

    Returns the rounded value and how the dropped bits compared with half an
    ulp: 'exact', 'below', 'tie' or 'above'.
    """
    if shift <= 0:
        return magnitude << -shift, "exact"
    kept = magnitude >> shift
    rest = magnitude & ((1 << shift) - 1)
    half_ulp = 1 << (shift - 1)
    if rest == 0:
        return kept, "exact"
    if rest < half_ulp:
        return kept, "below"
    if rest > half_ulp:
        return kept + 1, "above"
    return kept + (kept & 1), "tie"


def _single_from_exact(sign, magnitude, exponent):
    """Round magnitude * 2^exponent (magnitude > 0) to FP32 bits."""
    quantum = max(magnitude.bit_length() - 24 + exponent, -149)
    significand, rounding = _round_half_even(magnitude, quantum - exponent)
    if significand == 1 << 24:
        significand >>= 1
        quantum += 1
    if quantum + 150 >= 255:
        raise OverflowError("FP32 sum out of range")

    # subnormal and normal encodings share this form
    bits = ((quantum + 149) << 23) + significand
    return (sign << 31) | bits, rounding


def _single_exact(bits):
    """Sign, integer significand and exponent of a finite FP32 value."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        raise ValueError(f"FP32 {bits:08x} is not finite")
    if exponent == 0:
        return sign, fraction, -149
    return sign, fraction | 0x800000, exponent - 150


# fp32 to fp16

def h_detail(bits):
    """FP16 bits of h(bits) and the rounding class of the significand."""
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign << 15, "zero"
    if exponent == 0xFF:
        return (sign << 15) | HALF_MAX, "special"

    significand, rounding = _round_half_even(fraction | 0x800000, 13)
    power = exponent - 127
    if significand == 1 << 11:
        significand >>= 1
        power += 1
    if power < -14:
        return sign << 15, "flush"
    if power > 16:
        return (sign << 15) | HALF_MAX, "saturate"
    return (sign << 15) | ((power + 15) << 10) | (significand & 0x3FF), rounding


def h(bits):
    return h_detail(bits)[0]


# fp16 product

def product(a, b):
    sign = ((a ^ b) >> 15) & 1
    a_exponent = (a >> 10) & 0x1F
    b_exponent = (b >> 10) & 0x1F
    if a_exponent == 0 or b_exponent == 0:
        return sign << 31
    magnitude = (1024 | (a & 0x3FF)) * (1024 | (b & 0x3FF))
    bits, rounding = _single_from_exact(sign, magnitude, a_exponent + b_exponent - 50)
    assert rounding == "exact"
    return bits


# fp32 addition

def add_detail(a, b):
    a_sign, a_magnitude, a_exponent = _single_exact(a)
    b_sign, b_magnitude, b_exponent = _single_exact(b)
    if a_magnitude == 0 and b_magnitude == 0:
        if a_sign == b_sign:
            return a, "exact"
        return 0, "exact"

    exponent = min(a_exponent, b_exponent)
    a_value = a_magnitude << (a_exponent - exponent)
    b_value = b_magnitude << (b_exponent - exponent)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)
    if total == 0:
        return 0, "cancel"
    return _single_from_exact(1 if total < 0 else 0, abs(total), exponent)


def add(a, b):
    return add_detail(a, b)[0]


# five-point update

@dataclass
class Coefficients:
    south: int = 0
    centre: int = 0
    west: int = 0
    north: int = 0
    east: int = 0


def update_terms(south, centre, west, north, east, coefficients):
    """Products and partial sums of one update, in adder order."""
    p_south = product(h(south), coefficients.south)
    p_centre = product(h(centre), coefficients.centre)
    p_west = product(h(west), coefficients.west)
    p_north = product(h(north), coefficients.north)
    p_east = product(h(east), coefficients.east)
    sum_sc = add(p_south, p_centre)
    sum_wn = add(p_west, p_north)
    sum_four = add(sum_sc, sum_wn)
    result = add(sum_four, p_east)
    return {
        "products": (p_south, p_centre, p_west, p_north, p_east),
        "additions": ((p_south, p_centre), (p_west, p_north), (sum_sc, sum_wn), (sum_four, p_east)),
        "result": result,
    }


def update(south, centre, west, north, east, coefficients):
    return update_terms(south, centre, west, north, east, coefficients)["result"]


# tile

@dataclass
class TileConfig:
    coefficients: list = field(default_factory=lambda: [Coefficients() for _ in range(4)])
    west: int = 0
    east: int = 0
    north_fixed: bool = False
    north_value: int = 0
    south_fixed: bool = False
    south_value: int = 0


def element(row, column):
    return 2 * (row % 2) + column % 2


def tile_operands(grid, config, north_row=None, south_row=None):
    """Yield (row, column, south, centre, west, north, east) for every point."""
    if config.north_fixed:
        row_above = [config.north_value] * COLUMNS
    elif north_row is None:
        raise ValueError("linked north edge needs a row 32")
    else:
        row_above = list(north_row)
    if config.south_fixed:
        row_below = [config.south_value] * COLUMNS
    elif south_row is None:
        raise ValueError("linked south edge needs a row -1")
    else:
        row_below = list(south_row)

    # rows -1 to 32, columns -1 to 16; corners are never read
    padded = [[0] + row_below + [0]]
    for row in grid:
        padded.append([config.west] + list(row) + [config.east])
    padded.append([0] + row_above + [0])

    for row in range(ROWS):
        for column in range(COLUMNS):
            y = row + 1
            x = column + 1
            yield (row, column, padded[y - 1][x], padded[y][x],
                   padded[y][x - 1], padded[y + 1][x], padded[y][x + 1])


def tile_step(grid, config, north_row=None, south_row=None):
    result = [[0] * COLUMNS for _ in range(ROWS)]
    for row, column, *operands in tile_operands(grid, config, north_row, south_row):
        coefficients = config.coefficients[element(row, column)]
        result[row][column] = update(*operands, coefficients)
    return result


# cluster

def tile_index(row, column):
    return 4 * row + column


def cluster_step(grids, configs, north_rows, south_rows):
    """One step of all eight tiles.

    north_rows[k] and south_rows[k] are the rows that arrive from the north
    and south clusters on lane k. Returns the new grids and the rows the
    cluster sends north and south (lane order).
    """
    new_grids = [None] * TILES
    for column in range(CLUSTER_COLUMNS):
        lower = tile_index(0, column)
        upper = tile_index(1, column)
        new_grids[lower] = tile_step(grids[lower], configs[lower],
                                     north_row=grids[upper][0],
                                     south_row=south_rows[column])
        new_grids[upper] = tile_step(grids[upper], configs[upper],
                                     north_row=north_rows[column],
                                     south_row=grids[lower][ROWS - 1])
    sent_north = [list(grids[tile_index(1, k)][ROWS - 1]) for k in range(CLUSTER_COLUMNS)]
    sent_south = [list(grids[tile_index(0, k)][0]) for k in range(CLUSTER_COLUMNS)]
    return new_grids, sent_north, sent_south


def cluster_run(grids, configs, north_rows_by_step, south_rows_by_step):
    sent = []
    for north_rows, south_rows in zip(north_rows_by_step, south_rows_by_step, strict=True):
        grids, sent_north, sent_south = cluster_step(grids, configs, north_rows, south_rows)
        sent.append((sent_north, sent_south))
    return grids, sent


# microprogram

STRIP_MASK = 0xF
SOUTH_HALO = 1 << 4
NORTH_HALO = 1 << 5
REREAD_SHIFT = 6
WAIT_SOUTH = 1 << 8
WAIT_NORTH = 1 << 9
RELEASE_SOUTH = 1 << 10
RELEASE_NORTH = 1 << 11
LAST = 1 << 12
PROGRAM_WORDS = 32


def standard_program():
    program = [(w // 2 + 1) for w in range(24)]
    program += [13 | (1 << REREAD_SHIFT)] * 2
    program += [14] * 2
    program.append(15 | NORTH_HALO | (2 << REREAD_SHIFT) | WAIT_NORTH)
    program.append(15 | NORTH_HALO | RELEASE_NORTH)
    program.append(SOUTH_HALO | WAIT_SOUTH)
    program.append(SOUTH_HALO | RELEASE_SOUTH | LAST)
    return program


def executed_words(program):
    """Indices of the words that one step runs, up to the first with last set."""
    words = []
    for index, word in enumerate(program[:PROGRAM_WORDS]):
        words.append(index)
        if word & LAST:
            break
    return words


def program_points(program):
    """(row, column) of every point that one step of the microprogram computes.

    Word w updates rows 2k and 2k + 1 of its strip k, in column pairs 0 to 3
    when w is even and 4 to 7 when it is odd. Rows -1 and 32 must come from
    the halo receivers, since a wrapped read is not modelled.
    """
    points = set()
    for index in executed_words(program):
        word = program[index]
        strip = word & STRIP_MASK
        if (strip == 0 and not word & SOUTH_HALO) or (strip == 15 and not word & NORTH_HALO):
            raise ValueError(f"word {index} ({word:04x}) reads a wrapped row")
        pairs = range(4) if index % 2 == 0 else range(4, 8)
        for row in (2 * strip, 2 * strip + 1):
            for pair in pairs:
                points.add((row, 2 * pair))
                points.add((row, 2 * pair + 1))
    return points


# word packing

def row_to_words(row):
    return [(row[2 * p + 1] << 32) | row[2 * p] for p in range(ROW_WORDS)]


def row_from_words(words):
    row = []
    for word in words:
        row += [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]
    return row


def grid_to_words(grid):
    words = []
    for row in grid:
        words += row_to_words(row)
    return words


def grid_from_words(words):
    return [row_from_words(words[ROW_WORDS * r:ROW_WORDS * (r + 1)]) for r in range(ROWS)]


def config_to_words(config):
    words = []
    for c in config.coefficients:
        words.append((c.south << 48) | (c.east << 32) | (c.west << 16) | c.centre)
    for c in config.coefficients:
        words.append(c.north)
    words.append((config.east << 32) | config.west)
    words.append((int(config.north_fixed) << 32) | config.north_value)
    words.append((int(config.south_fixed) << 32) | config.south_value)
    return words


def config_from_words(words):
    coefficients = []
    for e in range(4):
        word = words[e]
        coefficients.append(Coefficients(
            south=(word >> 48) & 0xFFFF,
            centre=word & 0xFFFF,
            west=(word >> 16) & 0xFFFF,
            north=words[4 + e] & 0xFFFF,
            east=(word >> 32) & 0xFFFF,
        ))
    return TileConfig(
        coefficients=coefficients,
        west=words[8] & 0xFFFFFFFF,
        east=(words[8] >> 32) & 0xFFFFFFFF,
        north_fixed=bool((words[9] >> 32) & 1),
        north_value=words[9] & 0xFFFFFFFF,
        south_fixed=bool((words[10] >> 32) & 1),
        south_value=words[10] & 0xFFFFFFFF,
    )
