"""Bit-exact reference model of the Pahrump-warp datapath."""

import math
import random
from dataclasses import dataclass

# Frame, mesh and cache sizes
WIDTH = 1920
HEIGHT = 1080
MESH_COLUMNS = 63
MESH_ROWS = 37
MESH_POINTS = MESH_COLUMNS * MESH_ROWS
PATCH_SIZE = 32
PATCH_COLUMNS = 60
PATCH_ROWS = 34
BLOCK_LINES = 8
FRAME_PIXELS = WIDTH * HEIGHT
TILE_SIZE = 8
TILE_SLOTS = 64

# Code stores
STORE_WORDS = 1024
STORE_BITS = 32 * STORE_WORDS
MESH_BITS_LIMIT = 65535

# Signed 12.4 point range
POINT_MIN = -32768
POINT_MAX = 32767

Y, X = 0, 1


# Test image

def image_pixel(x, y, variant=0):
    red = (3 * x + 5 * y + 101 * variant) % 1024
    green = ((x >> 1) ^ (7 * y)) % 1024
    blue = (x * y + 17 + 53 * variant) % 1024
    return red << 20 | green << 10 | blue


# Mesh words

def point_word(point):
    y, x = point
    return (y & 0xFFFF) << 16 | (x & 0xFFFF)


def word_point(word):
    def signed(value):
        return value - 0x10000 if value & 0x8000 else value
    return signed(word >> 16), signed(word & 0xFFFF)


def mesh_words(mesh):
    return [point_word(point) for row in mesh for point in row]


# Mesh coding

def nominal(component, i, j):
    return ((j if component == Y else i) - 1) * 512


def code_order():
    order = [0, 2]
    for even in range(4, MESH_COLUMNS, 2):
        order += [even, even - 3]
    return order + [MESH_COLUMNS - 2]


def odd_prediction(values, i):
    if i in (1, MESH_COLUMNS - 2):
        return (values[i - 1] + values[i + 1] + 1) >> 1
    total = -values[i - 3] + 9 * values[i - 1] + 9 * values[i + 1] - values[i + 3]
    return (total + 8) >> 4


def displacements(values, component, j):
    if values is None:
        return [0] * MESH_COLUMNS
    return [p - nominal(component, i, j) for i, p in enumerate(values)]


def component_codes(values, above, component, j):
    """Code values of one component of mesh row j, indexed by column."""
    here = displacements(values, component, j)
    there = displacements(above, component, j - 1)
    codes = [0] * MESH_COLUMNS
    previous = 0
    for i in range(0, MESH_COLUMNS, 2):
        delta = here[i] - there[i]
        codes[i] = delta - previous
        previous = delta
    for i in range(1, MESH_COLUMNS, 2):
        codes[i] = values[i] - odd_prediction(values, i)
    return codes


def component_values(mesh, j, component):
    if j < 0:
        return None
    return [point[component] for point in mesh[j]]


def code_values(mesh):
    """Every code value of a mesh in stream order, with its row and component."""
    for j in range(MESH_ROWS):
        codes = [component_codes(component_values(mesh, j, c),
                                 component_values(mesh, j - 1, c), c, j)
                 for c in (Y, X)]
        for i in code_order():
            yield j, Y, codes[Y][i]
            yield j, X, codes[X][i]


def code_number(value):
    return 2 * value - 1 if value > 0 else -2 * value


def exp_golomb(value):
    number = code_number(value) + 1
    return "0" * (number.bit_length() - 1) + format(number, "b")


@dataclass
class Encoding:
    words: list
    bits: int
    code_starts: list
    code_lengths: list

    @property
    def overflow(self):
        return self.bits > STORE_BITS

    @property
    def mesh_bits(self):
        return min(self.bits, MESH_BITS_LIMIT)

    def stores(self):
        written = self.words[:STORE_WORDS]
        return written[0::2], written[1::2]


def encode(mesh):
    codes = [exp_golomb(value) for _, _, value in code_values(mesh)]
    stream = "".join(codes)
    bits = len(stream)
    stream += "0" * (-bits % 32)
    words = [int(stream[start:start + 32], 2) for start in range(0, len(stream), 32)]
    lengths = [len(code) for code in codes]
    starts = [0]
    for length in lengths[:-1]:
        starts.append(starts[-1] + length)
    return Encoding(words, bits, starts, lengths)


def store_stream(stores):
    even, odd = stores
    words = []
    for address in range(len(even)):
        words.append(even[address])
        if address < len(odd):
            words.append(odd[address])
    return words


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def bit(self):
        word = self.words[self.position >> 5]
        self.position += 1
        return word >> (31 - ((self.position - 1) & 31)) & 1

    def value(self):
        zeros = 0
        while self.bit() == 0:
            zeros += 1
        number = 1
        for _ in range(zeros):
            number = number << 1 | self.bit()
        m = number - 1
        return (m + 1) >> 1 if m & 1 else -(m >> 1)


def rebuild_component(codes, above, component, j):
    there = displacements(above, component, j - 1)
    values = [0] * MESH_COLUMNS
    delta = 0
    for i in range(0, MESH_COLUMNS, 2):
        delta = codes[i] + delta
        values[i] = delta + there[i] + nominal(component, i, j)
    for i in range(1, MESH_COLUMNS, 2):
        values[i] = codes[i] + odd_prediction(values, i)
    return values


def decode(words):
    reader = BitReader(words)
    mesh = []
    for j in range(MESH_ROWS):
        codes = [[0] * MESH_COLUMNS, [0] * MESH_COLUMNS]
        for i in code_order():
            codes[Y][i] = reader.value()
            codes[X][i] = reader.value()
        ys, xs = (rebuild_component(codes[c], component_values(mesh, j - 1, c), c, j)
                  for c in (Y, X))
        mesh.append(list(zip(ys, xs)))
    return mesh


# Patch evaluation

ACCUMULATOR_LIMIT = 1 << 41
COORDINATE_LIMIT = 1 << 19


def weights(m):
    return (-m ** 3 + 64 * m * m - 1024 * m,
            3 * m ** 3 - 160 * m * m + 65536,
            -3 * m ** 3 + 128 * m * m + 1024 * m,
            m ** 3 - 32 * m * m)


def vertical_blend(mesh, i, py, m):
    """V of mesh column i for both components, in 1/64 pixel."""
    w = weights(m)
    return tuple((sum(w[r] * mesh[py + r][i][c] for r in range(4)) + 8192) >> 14
                 for c in (Y, X))


def curve(v0, v1, v2, v3):
    a3 = -v0 + 3 * v1 - 3 * v2 + v3
    a2 = 2 * v0 - 5 * v1 + 4 * v2 - v3
    a1 = -v0 + v2
    f = 65536 * v1
    e1 = a3 + 32 * a2 + 1024 * a1
    e2 = 6 * a3 + 64 * a2
    e3 = 6 * a3
    values = []
    for _ in range(PATCH_SIZE):
        assert all(abs(a) < ACCUMULATOR_LIMIT for a in (f, e1, e2))
        coordinate = (f + 32768) >> 16
        assert -COORDINATE_LIMIT <= coordinate < COORDINATE_LIMIT
        values.append(coordinate)
        f += e1
        e1 += e2
        e2 += e3
    return values


def line_coordinates(mesh, px, y):
    """Source coordinates (cx, cy) in 1/64 pixel of one 32-pixel line of a patch."""
    py, m = y >> 5, y & 31
    columns = [vertical_blend(mesh, px + c, py, m) for c in range(4)]
    ys = curve(*(v[Y] for v in columns))
    xs = curve(*(v[X] for v in columns))
    return list(zip(xs, ys))


def blocks_in_patch(py):
    return min(PATCH_SIZE, HEIGHT - PATCH_SIZE * py) // BLOCK_LINES


def block_rows():
    """Every block row of a frame in stream order, as (line number, px, y)."""
    block = 0
    for py in range(PATCH_ROWS):
        for px in range(PATCH_COLUMNS):
            for b in range(blocks_in_patch(py)):
                for r in range(BLOCK_LINES):
                    yield BLOCK_LINES * block + r, px, PATCH_SIZE * py + BLOCK_LINES * b + r
                block += 1


@dataclass(frozen=True)
class Coordinate:
    x: int
    y: int
    cx: int
    cy: int
    line: int
    sof: bool
    eob: bool
    eof: bool


def coordinates(mesh, count=FRAME_PIXELS):
    index = 0
    for line, px, y in block_rows():
        for k, (cx, cy) in enumerate(line_coordinates(mesh, px, y)):
            if index == count:
                return
            yield Coordinate(PATCH_SIZE * px + k, y, cx, cy, line,
                             sof=index == 0,
                             eob=k == PATCH_SIZE - 1 and line % BLOCK_LINES == BLOCK_LINES - 1,
                             eof=index == FRAME_PIXELS - 1)
            index += 1


@dataclass(frozen=True)
class Span:
    line: int
    x0: int
    x1: int
    y0: int
    y1: int


def line_span(mesh, line, px, y):
    py, m = y >> 5, y & 31
    first = vertical_blend(mesh, px + 1, py, m)
    second = vertical_blend(mesh, px + 2, py, m)
    return Span(line,
                min(first[X], second[X]) >> 6, (max(first[X], second[X]) >> 6) + 1,
                min(first[Y], second[Y]) >> 6, (max(first[Y], second[Y]) >> 6) + 1)


def spans(mesh, count):
    for line, px, y in block_rows():
        if line == count:
            return
        yield line_span(mesh, line, px, y)


# Sampling and filter

def source_pixel(x, y, variant=0, error_tiles=frozenset()):
    if not (0 <= x < WIDTH and 0 <= y < HEIGHT):
        return 0
    if (x // TILE_SIZE, y // TILE_SIZE) in error_tiles:
        return 0
    return image_pixel(x, y, variant)


def window_pixels(cx, cy):
    x, y = cx >> 6, cy >> 6
    return ((x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1))


def fetched_tiles(cx, cy):
    """Tiles the 2x2 window of a coordinate needs, without the zero border."""
    return {(x // TILE_SIZE, y // TILE_SIZE) for x, y in window_pixels(cx, cy)
            if 0 <= x < WIDTH and 0 <= y < HEIGHT}


def slot(tile, slots=TILE_SLOTS):
    tx, ty = tile
    return (tx + 12 * ty) % slots


def bilinear(window, fx, fy):
    out = 0
    for shift in (20, 10, 0):
        s00, s10, s01, s11 = ((pixel >> shift) & 1023 for pixel in window)
        top = s00 * (64 - fx) + s10 * fx
        bottom = s01 * (64 - fx) + s11 * fx
        out |= ((top * (64 - fy) + bottom * fy + 2048) >> 12) << shift
    return out


def sample(cx, cy, variant=0, error_tiles=frozenset()):
    window = [source_pixel(x, y, variant, error_tiles) for x, y in window_pixels(cx, cy)]
    return bilinear(window, cx & 63, cy & 63)


def output_pixels(mesh, count, variant=0, error_tiles=frozenset()):
    return [sample(c.cx, c.cy, variant, error_tiles) for c in coordinates(mesh, count)]


# Mesh generators

def quantize(value):
    return max(POINT_MIN, min(POINT_MAX, math.floor(value * 16 + 0.5)))


def mesh_from_map(transform):
    """Mesh of a map from output pixel (x, y) to source position (x, y)."""
    mesh = []
    for j in range(MESH_ROWS):
        row = []
        for i in range(MESH_COLUMNS):
            x, y = transform((i - 1) * PATCH_SIZE, (j - 1) * PATCH_SIZE)
            row.append((quantize(y), quantize(x)))
        mesh.append(row)
    return mesh


def identity_mesh():
    return [[(nominal(Y, i, j), nominal(X, i, j)) for i in range(MESH_COLUMNS)]
            for j in range(MESH_ROWS)]


def square_to_quad(corners):
    """Projective matrix taking the unit square's corners (0,0), (1,0), (1,1), (0,1) to corners."""
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = corners
    dx1, dx2, dx3 = x1 - x2, x3 - x2, x0 - x1 + x2 - x3
    dy1, dy2, dy3 = y1 - y2, y3 - y2, y0 - y1 + y2 - y3
    det = dx1 * dy2 - dx2 * dy1
    g = (dx3 * dy2 - dx2 * dy3) / det
    h = (dx1 * dy3 - dx3 * dy1) / det
    return ((x1 - x0 + g * x1, x3 - x0 + h * x3, x0),
            (y1 - y0 + g * y1, y3 - y0 + h * y3, y0),
            (g, h, 1.0))


def adjugate(m):
    (a, b, c), (d, e, f), (g, h, k) = m
    return ((e * k - f * h, c * h - b * k, b * f - c * e),
            (f * g - d * k, a * k - c * g, c * d - a * f),
            (d * h - e * g, b * g - a * h, a * e - b * d))


def keystone_map(horizontal, vertical=0.0):
    """Output-to-source map of a picture shrunk into a quad on the panel.

    The left edge of the picture is shortened by horizontal and its top edge by
    vertical, with the top-left corner fixed at (0, 0).
    """
    panel = ((0.0, 0.0), (WIDTH * (1 - vertical), 0.0),
             (float(WIDTH), float(HEIGHT)), (0.0, HEIGHT * (1 - horizontal)))
    inverse = adjugate(square_to_quad(panel))

    def transform(x, y):
        u, v, w = (row[0] * x + row[1] * y + row[2] for row in inverse)
        return WIDTH * u / w, HEIGHT * v / w
    return transform


def keystone_mesh(horizontal, vertical=0.0, rotation=0.0, zoom=1.0, origin=(0.0, 0.0)):
    """Keystone, then zoom and rotation (degrees) about the source point of output (0, 0)."""
    keystone = keystone_map(horizontal, vertical)
    cos = math.cos(math.radians(rotation))
    sin = math.sin(math.radians(rotation))

    def transform(x, y):
        kx, ky = keystone(x, y)
        return (origin[0] + zoom * (cos * kx - sin * ky),
                origin[1] + zoom * (sin * kx + cos * ky))
    return mesh_from_map(transform)


def noisy_mesh(amplitude, seed):
    rng = random.Random(seed)
    return [[(y + rng.randint(-amplitude, amplitude), x + rng.randint(-amplitude, amplitude))
             for y, x in row]
            for row in identity_mesh()]


def long_code_mesh():
    """Mesh whose rows 1 to 3 are full of 35-bit codes, the longest a 12.4 mesh can give.

    Even points of rows 0 to 3 alternate between the extremes in a checkerboard,
    so every second difference from the row above is at least 2^16. The odd
    points carry residuals of 0 (y) and 1 (x), which moves the long codes by 10
    bits modulo 32 from one even point to the next, so they visit every bit
    offset. From row 4 on every row repeats the displacement of row 3, so its
    codes are short.
    """
    high = {Y: POINT_MAX - 512 * (MESH_ROWS - 4), X: POINT_MAX}
    residual = {Y: 0, X: 1}
    mesh = []
    for j in range(4):
        components = []
        for c in (Y, X):
            values = [0] * MESH_COLUMNS
            for i in range(0, MESH_COLUMNS, 2):
                values[i] = high[c] if (i // 2 + j) % 2 == 0 else POINT_MIN
            for i in range(1, MESH_COLUMNS, 2):
                values[i] = odd_prediction(values, i) + residual[c]
            components.append(values)
        mesh.append(list(zip(*components)))
    for j in range(4, MESH_ROWS):
        mesh.append([(y + 512 * (j - 3), x) for y, x in mesh[3]])
    return mesh
