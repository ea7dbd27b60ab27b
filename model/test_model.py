"""Checks of the reference model against values worked by hand."""

import pytest

import gen_cases
import pahrump_model as model


def test_exp_golomb_codes():
    assert model.exp_golomb(0) == "1"
    assert model.exp_golomb(1) == "010"
    assert model.exp_golomb(-1) == "011"
    assert model.exp_golomb(2) == "00100"
    assert model.exp_golomb(-2) == "00101"


def test_catmull_rom_weights():
    assert model.weights(0) == (0, 65536, 0, 0)
    assert model.weights(16) == (-4096, 36864, 36864, -4096)
    assert all(sum(model.weights(m)) == 65536 for m in range(32))


def test_curve_midpoint():
    # a1 = 2048, a2 = 6144 and a3 = -4096, so f(8) = 416 * 65536, f(16) = 1024 * 65536
    # and f(31) = 2013.06 * 65536
    values = model.curve(0, 0, 2048, 2048)
    assert values[0] == 0
    assert values[8] == 416
    assert values[16] == 1024
    assert values[31] == 2013


def test_image_formula():
    assert model.image_pixel(1, 1) == 8 << 20 | 7 << 10 | 18
    assert model.image_pixel(1, 1, variant=1) == 109 << 20 | 7 << 10 | 71


def test_identity_code_words():
    encoding = model.encode(model.identity_mesh())
    assert encoding.bits == 4662
    assert not encoding.overflow
    assert encoding.words == [0xFFFFFFFF] * 145 + [0xFFFFFC00]
    even, odd = encoding.stores()
    assert len(even) == 73 and len(odd) == 73


def test_odd_point_code_position():
    # O1 is the fourth point of row 0, so its x code starts at bit 7
    mesh = model.identity_mesh()
    y, x = mesh[0][1]
    mesh[0][1] = (y, x + 1)
    encoding = model.encode(mesh)
    assert encoding.bits == 4664
    assert encoding.words[0] == 0xFEBFFFFF


@pytest.mark.parametrize("case", gen_cases.cases(), ids=lambda case: case.name)
def test_round_trip(case):
    encoding = model.encode(case.mesh)
    even, odd = encoding.stores()
    if encoding.overflow:
        assert len(even) + len(odd) == model.STORE_WORDS
        assert model.decode(encoding.words) == case.mesh
    else:
        assert model.decode(model.store_stream((even, odd))) == case.mesh


def test_identity_coordinates():
    mesh = model.identity_mesh()
    for px, py in ((0, 0), (1, 0), (37, 12), (59, 0), (0, 33), (59, 33)):
        for y in range(32 * py, min(32 * py + 32, model.HEIGHT)):
            expected = [(64 * (32 * px + k), 64 * y) for k in range(32)]
            assert model.line_coordinates(mesh, px, y) == expected


def test_identity_pixels():
    for c, pixel in zip(model.coordinates(model.identity_mesh(), 1024),
                        model.output_pixels(model.identity_mesh(), 1024)):
        assert pixel == model.image_pixel(c.x, c.y)


def test_block_order_and_framing():
    rows = list(model.block_rows())
    assert len(rows) == 8 * 8100
    assert rows[0] == (0, 0, 0)
    assert rows[8] == (8, 0, 8)
    assert rows[32] == (32, 1, 0)
    assert rows[-1] == (8 * 8100 - 1, 59, 1079)
    stream = list(model.coordinates(model.identity_mesh(), 1024))
    assert [n for n, c in enumerate(stream) if c.sof] == [0]
    assert [n for n, c in enumerate(stream) if c.eob] == [255, 511, 767, 1023]
    assert (stream[300].x, stream[300].y, stream[300].line) == (12, 9, 9)
    assert (stream[1024 - 1].x, stream[1024 - 1].y) == (31, 31)


def test_filter_corner_weights():
    window = (0x00100401, 0x3FF00000, 0x000FFC00, 0x000003FF)
    assert model.bilinear(window, 0, 0) == window[0]
    # 1000 * 63 / 64 = 984.4 in the red channel
    assert model.bilinear((0, 1000 << 20, 0, 0), 63, 0) == 984 << 20
    assert model.bilinear((0, 0, 1000 << 20, 0), 0, 63) == 984 << 20
    # a quarter of 2 is 0.5 and rounds up
    assert model.bilinear((2, 0, 0, 0), 32, 32) == 1


def test_zero_border_and_error_tiles():
    # (1919, 0) is {637, 959, 17}, halved with the zero past the right edge
    assert model.sample(1919 * 64 + 32, 0) == 319 << 20 | 480 << 10 | 9
    assert model.sample(-64, 5 * 64) == 0
    assert model.sample(9 * 64, 0, error_tiles={(1, 0)}) == 0
    assert model.sample(9 * 64, 0) == model.image_pixel(9, 0)


def test_identity_span():
    mesh = model.identity_mesh()
    assert model.line_span(mesh, 0, 0, 0) == model.Span(0, 0, 33, 0, 1)
    assert model.line_span(mesh, 9, 1, 9) == model.Span(9, 32, 65, 9, 10)
