import numpy as np
import pytest

from model import engine

import expected

ONE = 1 << 16
IDENTITY = (ONE, 0, 0, ONE)


def point_list(points):
    tx, ty, p0 = (np.array([p[i] for p in points], dtype=np.int64) for i in range(3))
    return engine.PointList(tx, ty, p0)


def samples(tile, points, a, c00, c10, gain=256, offset=0, blank=0):
    """Model t and blanked flags of every point at one position."""
    points = [(p[0], p[1], p[2] if len(p) > 2 else 0) for p in points]
    t, blanked = engine.sample(np.asarray(tile, dtype=np.uint8), point_list(points), a, [c00], [c10],
                               gain, offset, blank)
    return [int(value) for value in t[0]], [bool(value) for value in blanked[0]]


def one(tile, point, a=IDENTITY, c00=0, c10=0, gain=256, offset=0, blank=0):
    t, blanked = samples(tile, [point], a, c00, c10, gain, offset, blank)
    return t[0], blanked[0]


def pair(a, b):
    """A 3 x 2 tile whose top row starts a, b, so a point at (0, 0) interpolates between them."""
    return [[a, b, 0], [a, b, 0]]


# INTERPOLATION

def test_identity_at_integer_position_returns_the_pixel():
    tile = np.random.default_rng(1).integers(0, 256, size=(8, 16), dtype=np.uint8)
    points = [(x, y) for y in range(7) for x in range(15)]
    t, blanked = samples(tile, points, IDENTITY, 0, 0)
    assert t == [int(tile[y, x]) for x, y in points]
    assert not any(blanked)


def test_integer_offset_coefficients_move_the_sample_by_whole_pixels():
    tile = np.random.default_rng(2).integers(0, 256, size=(8, 16), dtype=np.uint8)
    t, _ = samples(tile, [(0, 0), (5, 2)], IDENTITY, 3 * ONE, 4 * ONE)
    assert t == [int(tile[4, 3]), int(tile[6, 8])]


@pytest.mark.parametrize("a, b, fraction, t", [
    (10, 21, 0x8000, 16),   # 15.5: p = 248 exactly, rounded up at the gain stage
    (10, 20, 0x8000, 15),
    (21, 10, 0x8000, 16),
    (0, 255, 0x0100, 1),    # fx = 1: p = (65,280 + 2,048) >> 12 = 16
    (0, 255, 0x00FF, 0),    # below 1/256 pixel the fraction is dropped
    (10, 20, 0xFFFF, 20),   # fx = 255: p = 319, t = 20
    (100, 200, 0x4000, 125),
])
def test_interpolation_along_x_with_exact_rounding(a, b, fraction, t):
    assert one(pair(a, b), (0, 0), c00=fraction) == (t, False)


@pytest.mark.parametrize("a, c, fraction, t", [(10, 21, 0x8000, 16), (10, 20, 0x8000, 15), (0, 255, 0x0100, 1)])
def test_interpolation_along_y_with_exact_rounding(a, c, fraction, t):
    tile = [[a, a], [c, c], [0, 0]]
    assert one(tile, (0, 0), c10=fraction) == (t, False)


def test_centre_of_four_pixels():
    # top = 12,800, bottom = 58,240, v = 9,093,120, p = 2,220 (138.75), t = 139
    tile = [[0, 100, 0], [200, 255, 0], [0, 0, 0]]
    assert one(tile, (0, 0), c00=0x8000, c10=0x8000) == (139, False)


def test_p_is_rounded_to_sixteenths_before_the_gain():
    # top = 5 x 8 = 40, v = 10,240, p = 3 (2.5 rounded up), g = 3,069, t = 1
    assert one(pair(0, 5), (0, 0), c00=0x0800, gain=1023) == (1, False)


def test_interpolation_matches_independent_arithmetic_at_random():
    rng = np.random.default_rng(7)
    tile = rng.integers(0, 256, size=(24, 40), dtype=np.uint8)
    points = [(int(x), int(y), int(p)) for x, y, p in rng.integers(0, 256, size=(64, 3))]
    for _ in range(40):
        a = tuple(int(v) for v in rng.integers(-2 * ONE, 2 * ONE, size=4))
        c00, c10 = (int(v) for v in rng.integers(-40 * ONE, 80 * ONE, size=2))
        gain, offset, blank = int(rng.integers(0, 1024)), int(rng.integers(-256, 256)), int(rng.integers(0, 256))
        t, blanked = samples(tile, points, a, c00, c10, gain, offset, blank)
        want = [expected.evaluate(tile, a, c00, c10, tx, ty, gain, offset, blank) for tx, ty, _ in points]
        assert list(zip(t, blanked)) == want


# BLANKING

@pytest.mark.parametrize("c00, c10, blanked", [
    (0, 0, False),
    (-1, 0, True),                    # xi = -1 by floor
    (-0x8000, 0, True),               # -0.5 floors to -1, truncation would give 0
    (0, -1, True),
    (6 * ONE + 0xFFFF, 0, False),     # xi + 1 = 7 < W
    (7 * ONE, 0, True),               # xi + 1 = W, even at a zero fraction
    (0, 4 * ONE + 0xFFFF, False),     # yi + 1 = 5 < H
    (0, 5 * ONE, True),               # yi + 1 = H
])
def test_blanking_edges_of_an_8_by_6_tile(c00, c10, blanked):
    tile = np.full((6, 8), 50, dtype=np.uint8)
    assert one(tile, (0, 0), c00=c00, c10=c10, blank=7) == ((7, True) if blanked else (50, False))


def test_blanked_points_add_the_blanking_value_and_count():
    tile = np.full((6, 8), 50, dtype=np.uint8)
    points = point_list([(0, 0, 2), (7, 0, 3), (0, 5, 4), (3, 3, 5)])
    sums = engine.run(tile, points, engine.EngineOp(*IDENTITY, 0, 0, blank=9))
    assert (sums.sum_t, sums.sum_tt, sums.sum_tp0) == (9 + 9 + 50 + 50, 2 * 81 + 2 * 2500,
                                                       9 * 3 + 9 * 4 + 50 * 2 + 50 * 5)
    assert (sums.points, sums.blanked) == (4, 2)


# GAIN, OFFSET AND SATURATION

@pytest.mark.parametrize("pixel, gain, offset, t", [
    (100, 256, 0, 100),
    (255, 1023, 0, 255),    # 1,019 before saturation
    (10, 1023, 0, 40),      # 40.46
    (3, 128, 0, 2),         # 1.5 rounds up
    (5, 128, 0, 3),         # 2.5 rounds up
    (127, 512, 0, 254),
    (128, 512, 0, 255),     # 256 saturates
    (100, 256, -256, 0),
    (3, 256, -5, 0),
    (0, 0, 255, 255),
    (200, 256, 54, 254),
    (200, 256, 55, 255),
    (250, 256, 10, 255),
    (10, 0, -1, 0),
])
def test_gain_offset_and_saturation(pixel, gain, offset, t):
    tile = np.full((2, 2), pixel, dtype=np.uint8)
    assert one(tile, (0, 0), gain=gain, offset=offset) == (t, False)


# COORDINATES

def test_mirror_in_x_with_a_negative_coefficient():
    tile = np.random.default_rng(3).integers(0, 256, size=(8, 16), dtype=np.uint8)
    assert one(tile, (3, 2), a=(-ONE, 0, 0, ONE), c00=10 * ONE, c10=ONE)[0] == tile[3, 7]


def test_quarter_turn_with_negative_cross_coefficient():
    tile = np.random.default_rng(4).integers(0, 256, size=(8, 16), dtype=np.uint8)
    # sx = 9 - ty, sy = tx
    assert one(tile, (2, 4), a=(0, -ONE, ONE, 0), c00=9 * ONE)[0] == tile[2, 5]


def test_negative_half_scale_lands_between_pixels():
    # sx = -0.5 x 3 + 5 = 3.5
    tile = [[0, 0, 0, 10, 21, 0], [0, 0, 0, 0, 0, 0]]
    assert one(tile, (3, 0), a=(-ONE // 2, 0, 0, ONE), c00=5 * ONE) == (16, False)


def test_negative_product_borrows_into_the_integer_part():
    # sx = 5 - 1/65,536: xi = 4 and fx = 255, so 10 and 20 give p = 319 and t = 20
    tile = [[0, 0, 0, 0, 10, 20], [0, 0, 0, 0, 0, 0]]
    assert one(tile, (0, 1), a=(ONE, -1, 0, ONE), c00=5 * ONE, c10=-ONE) == (20, False)


def test_negative_coordinate_after_a_negative_coefficient_is_blanked():
    tile = np.full((4, 4), 80, dtype=np.uint8)
    assert one(tile, (1, 0), a=(-ONE, 0, 0, ONE), c00=0x8000, blank=3) == (3, True)


# SUMS

def test_sums_of_three_hand_worked_points():
    tile = [[10, 20, 30, 0], [0, 0, 0, 0]]
    sums = engine.run(tile, point_list([(0, 0, 1), (1, 0, 2), (2, 0, 3)]), engine.EngineOp(*IDENTITY, 0, 0))
    assert (sums.sum_t, sums.sum_tt, sums.sum_tp0, sums.points, sums.blanked) == (60, 1400, 140, 3, 0)


def test_operation_accumulates_without_clearing_when_given_sums():
    tile = [[10, 20, 30, 0], [0, 0, 0, 0]]
    points = point_list([(0, 0, 1), (1, 0, 2), (2, 0, 3)])
    first = engine.run(tile, points, engine.EngineOp(*IDENTITY, 0, 0))
    both = engine.run(tile, points, engine.EngineOp(*IDENTITY, 0, 0, blank=0), first)
    assert (both.sum_t, both.sum_tt, both.sum_tp0, both.points) == (120, 2800, 280, 6)


def test_r10_sums_of_8192_evaluations_of_255():
    tile = np.full((64, 128), 255, dtype=np.uint8)
    points = point_list([(x, y, 255) for y in range(16) for x in range(16)])
    sums = None
    for i in range(32):
        sums = engine.run(tile, points, engine.EngineOp(*IDENTITY, (i % 8) * 14 * ONE, (i // 8) * 12 * ONE), sums)
    assert (sums.points, sums.blanked) == (8192, 0)
    assert (sums.sum_t, sums.sum_tt, sums.sum_tp0) == (2_088_960, 532_684_800, 532_684_800)
    assert (8192 * sums.sum_tt).bit_length() == 42


def test_specification_worst_case_sums_fit_48_bits():
    evaluations = 256 * 255 * 255
    assert evaluations == 16_646_400 and evaluations < 1 << 24
    assert evaluations * 255 == 4_244_832_000 < 1 << 32
    assert evaluations * 255 * 255 == 1_082_432_160_000 < 1 << 40
