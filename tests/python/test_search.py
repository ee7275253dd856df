from fractions import Fraction

import numpy as np
import pytest

from model import engine, search

import expected
from scenes import IDENTITY, ONE, Scene, box, grid, sampled_list

LIMIT = 4_261_478_400       # largest |cov| and var of the specification's width table


# COMPARE

def exact_beats(cov_s, var_s, cov_b, var_b):
    return Fraction(cov_s * abs(cov_s), var_s) > Fraction(cov_b * abs(cov_b), var_b)


def near_tie(cov_b, cov_s):
    """var pair for which cov_s^2 var_b - cov_b^2 var_s is exactly 1."""
    var_b = pow(cov_s * cov_s, -1, cov_b * cov_b)
    var_s = (cov_s * cov_s * var_b - 1) // (cov_b * cov_b)
    return var_s, var_b


def test_equal_scores_keep_the_earlier_position():
    assert not search.beats(100, 400, 100, 400)
    assert not search.beats(2, 4, 1, 1)
    assert not search.beats(1, 1, 2, 4)
    assert not search.beats(-6, 9, -2, 1)


def test_higher_score_wins():
    assert search.beats(3, 4, 2, 4)
    assert search.beats(2, 3, 2, 4)
    assert not search.beats(2, 4, 2, 3)


@pytest.mark.parametrize("cov_s, var_s, cov_b, var_b, wins", [
    (-5, 10, 1, 1000, False),
    (1, 1000, -5, 10, True),
    (-1, 1, -2, 1, True),
    (-2, 1, -1, 1, False),
    (0, 5, -1, 5, True),
    (0, 5, 1, 5, False),
    (-LIMIT, LIMIT, LIMIT, LIMIT, False),
    (LIMIT, LIMIT, -LIMIT, 1, True),
])
def test_signs_of_the_correlation(cov_s, var_s, cov_b, var_b, wins):
    assert search.beats(cov_s, var_s, cov_b, var_b) == wins


def test_compare_near_the_34_bit_limits_is_exact():
    rng = np.random.default_rng(12)
    cases = [(LIMIT, LIMIT, LIMIT, LIMIT - 1), (LIMIT, LIMIT - 1, LIMIT, LIMIT), (LIMIT - 1, 1, LIMIT, 1),
             (-LIMIT, LIMIT, -(LIMIT - 1), LIMIT), ((1 << 33) - 1, (1 << 33) - 1, (1 << 33) - 2, (1 << 33) - 2)]
    for _ in range(300):
        cov_s, cov_b = (int(v) for v in rng.integers(-LIMIT, LIMIT + 1, size=2))
        var_s, var_b = (int(v) for v in rng.integers(1, LIMIT + 1, size=2))
        cases.append((cov_s, var_s, cov_b, var_b))
    for cov_s, var_s, cov_b, var_b in cases:
        assert search.beats(cov_s, var_s, cov_b, var_b) == exact_beats(cov_s, var_s, cov_b, var_b)


@pytest.mark.parametrize("cov_b, cov_s", [(65279, 65276), (65279, 65272), (60013, 59999)])
def test_compare_resolves_products_that_differ_by_one(cov_b, cov_s):
    # The products are about 2^64, past the 53 bits of a double, so a floating-point compare calls them equal
    var_s, var_b = near_tie(cov_b, cov_s)
    assert 0 < var_s < var_b <= LIMIT
    assert cov_s * cov_s * var_b - cov_b * cov_b * var_s == 1
    assert search.beats(cov_s, var_s, cov_b, var_b)
    assert not search.beats(cov_b, var_b, cov_s, var_s)
    assert search.beats(-cov_b, var_b, -cov_s, var_s)
    assert not search.beats(-cov_s, var_s, -cov_b, var_b)


def test_score_terms_of_hand_worked_sums():
    sums = engine.EngineSums(sum_t=10, sum_tt=60, sum_tp0=25, points=3, blanked=0)
    assert search.score(3, sums, 7) == (3 * 25 - 10 * 7, 3 * 60 - 100)


# LEVEL ORIGINS AND STEP GRIDS

@pytest.mark.parametrize("origin, level, value", [
    (0, 0, 0), (0, 1, -16384), (0, 2, -24576),
    (-ONE, 1, -49152),
    (98304, 2, 0), (98304, 1, 32768),
    (-32769, 1, -32769), (-32770, 2, -32769),
])
def test_level_origin_of_hand_worked_values(origin, level, value):
    assert search.level_origin(origin, level) == value


def test_level_origin_floors_for_every_sign():
    for origin in list(range(-70000, -60000, 7)) + list(range(-40, 40)) + [(1599 << 16) + 12345, -(1 << 31)]:
        for level in (0, 1, 2):
            assert search.level_origin(origin, level) == expected.level_origin(origin, level)


def test_level_origin_agrees_with_the_level_coordinate_relation():
    for pixels in (0, 1, 2.5, 100.25, -3.75):
        origin = int(pixels * ONE)
        for level in (1, 2):
            assert search.level_origin(origin, level) / ONE == (pixels + 0.5) / 2 ** level - 0.5


def test_step_grid_scan_order_is_dy_outer_dx_inner():
    positions = search.step_positions((0, 0), 4, ONE)
    assert len(positions) == 81
    assert positions[:3] == [(-4 * ONE, -4 * ONE), (-3 * ONE, -4 * ONE), (-2 * ONE, -4 * ONE)]
    assert positions[9] == (-4 * ONE, -3 * ONE)
    assert positions == [(dx * ONE, dy * ONE) for dy in range(-4, 5) for dx in range(-4, 5)]
    around = search.step_positions((5, -7), 1, ONE // 8)
    assert around == [(5 + dx * 8192, -7 + dy * 8192) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


# TILES

@pytest.mark.parametrize("span, frame, tile", [
    ((5, 20, 3, 9), (400, 250), (4, 3, 20, 7)),
    ((8, 23, 0, 0), (400, 250), (8, 0, 16, 1)),
    ((-4, 12, -4, 14), (32, 16), (0, 0, 16, 15)),
    ((390, 410, 240, 260), (400, 250), (388, 240, 12, 10)),
    ((0, 127, 0, 63), (400, 250), (0, 0, 128, 64)),
    ((1, 128, 0, 63), (400, 250), (0, 0, 132, 64)),
    ((0, 127, 0, 64), (400, 250), (0, 0, 128, 65)),
    ((400, 420, 0, 10), (400, 250), None),
    ((-20, -1, 0, 10), (400, 250), None),
    ((0, 10, 250, 260), (400, 250), None),
])
def test_tile_clip_round_and_size_limit(span, frame, tile):
    planned, status = search.plan_tile(1, *span, *frame)
    want = expected.plan_tile(*span, *frame)
    if tile is None:
        assert want == "empty" and planned is None and status == search.STATUS_NO_CANDIDATE
    elif tile[2] > 128 or tile[3] > 64:
        assert want == "too large" and planned is None and status == search.STATUS_TILE_TOO_LARGE
    else:
        assert want == tile and status == search.STATUS_OK
        assert (planned.x0, planned.y0, planned.width, planned.height) == tile


def test_search_tile_base_floors_a_negative_fractional_origin():
    # O2 = -0.375 pixel floors to a base of -1, so x spans 3 to 13 and the tile starts at 0,
    # where a base truncated to 0 would give 4 to 14 and a tile at 4
    planned, status = search.search_tile(2, (-24576, 10 * ONE), (0, 0), (8, 0, 9, 3), 400, 250)
    assert status == search.STATUS_OK
    assert (planned.x0, planned.y0, planned.width, planned.height) == (0, 6, 16, 13)


# SEARCH SCENES

SHIFT_ORIGIN = (96 * ONE, 48 * ONE)
SHIFT_TARGETS = [grid(8, 8, 4, 4), grid(8, 6, 3, 3), grid(8, 6, 2, 2)]


def shift_scene(reference, shift, fill=128):
    """Sheet = reference moved by an integer G0 shift, template from the reference at SHIFT_ORIGIN."""
    scene = Scene(reference.shape[1], reference.shape[0])
    scene.put_levels(0, expected.pyramid(expected.shifted(reference, shift, fill)))
    levels = expected.pyramid(reference)
    lists = [sampled_list(levels[k], SHIFT_ORIGIN, k, SHIFT_TARGETS[k]) for k in range(3)]
    return scene, scene.put_template(lists), lists


def perfect_cov(points):
    n = len(points)
    return n * sum(p[2] ** 2 for p in points) - sum(p[2] for p in points) ** 2


def test_search_finds_a_known_shift_of_whole_g2_pixels_exactly():
    reference = np.random.default_rng(21).integers(0, 256, size=(128, 256), dtype=np.uint8)
    scene, descriptor, lists = shift_scene(reference, (8, -4))
    result = scene.search(descriptor, SHIFT_ORIGIN)
    assert (result.status, result.last_step) == (search.STATUS_OK, 6)
    assert (result.d2, result.d1) == ((2, -1), (4, -2))
    assert (result.dx, result.dy) == (64, -32)
    assert result.cov == result.var == perfect_cov(lists[0])


def test_search_finds_a_known_odd_shift_exactly_on_a_smooth_image():
    reference = expected.smooth_texture(22, 256, 128)
    scene, descriptor, lists = shift_scene(reference, (5, -3))
    result = scene.search(descriptor, SHIFT_ORIGIN)
    assert result.status == search.STATUS_OK
    assert (result.dx, result.dy) == (40, -24)
    assert result.cov == result.var == perfect_cov(lists[0])


def test_search_runs_the_step_table_with_7392_evaluations(monkeypatch):
    reference = np.random.default_rng(21).integers(0, 256, size=(128, 256), dtype=np.uint8)
    scene, descriptor, lists = shift_scene(reference, (8, -4))
    calls = []
    original = engine.run_positions

    def recording(tile, points, a, c00, c10, *args, **kwargs):
        calls.append((np.array(tile), len(points), list(c00), list(c10)))
        return original(tile, points, a, c00, c10, *args, **kwargs)

    monkeypatch.setattr(engine, "run_positions", recording)
    result = scene.search(descriptor, SHIFT_ORIGIN)
    assert result.status == search.STATUS_OK
    assert [len(call[2]) for call in calls] == [81, 25, 9, 9, 9, 9]
    assert [call[1] for call in calls] == [48, 48, 64, 64, 64, 64]
    assert sum(len(call[2]) * call[1] for call in calls) == 7392

    # centres in level units of 1/65,536 pixel: 0, then 2 d2 = (4, -2) G1, then the G0 shift (8, -4)
    centres = [(0, 0), (4 * ONE, -2 * ONE)] + [(8 * ONE, -4 * ONE)] * 4
    levels = expected.pyramid(expected.shifted(reference, (8, -4), 128))
    tile_origin = {}
    for (level, radius, spacing), centre, call in zip(expected.STEPS, centres, calls):
        ok = (expected.level_origin(SHIFT_ORIGIN[0], level), expected.level_origin(SHIFT_ORIGIN[1], level))
        if level not in tile_origin:
            base = ((ok[0] + centre[0]) >> 16, (ok[1] + centre[1]) >> 16)
            bx0, by0, bx1, by1 = box(lists[level])
            reach = expected.TILE_RADIUS[level]
            x0, y0, width, height = expected.plan_tile(base[0] + bx0 - reach, base[0] + bx1 + reach + 1,
                                                       base[1] + by0 - reach, base[1] + by1 + reach + 1,
                                                       levels[level].shape[1], levels[level].shape[0])
            tile_origin[level] = (x0, y0)
            assert np.array_equal(call[0], levels[level][y0:y0 + height, x0:x0 + width])
        x0, y0 = tile_origin[level]
        offsets = [(centre[0] + dx * spacing, centre[1] + dy * spacing)
                   for dy in range(-radius, radius + 1) for dx in range(-radius, radius + 1)]
        assert call[2] == [ok[0] + d[0] - (x0 << 16) for d in offsets]
        assert call[3] == [ok[1] + d[1] - (y0 << 16) for d in offsets]


@pytest.mark.parametrize("seed, a, origin", [
    (31, (ONE + 300, -900, 700, ONE - 200), ((97 << 16) + 23456, (47 << 16) + 51234)),
    (32, (ONE - 1500, 2100, -1800, ONE + 900), ((95 << 16) + 3, (50 << 16) - 40000)),
])
def test_search_with_sub_pixel_affine_offset_matches_independent_search(seed, a, origin):
    reference = expected.smooth_texture(seed, 256, 128)
    sheet = expected.shifted(reference, (3, 2), 128)
    scene = Scene(256, 128)
    sheet_levels = expected.pyramid(sheet)
    scene.put_levels(0, sheet_levels)
    levels = expected.pyramid(reference)
    lists = [sampled_list(levels[k], SHIFT_ORIGIN, k, SHIFT_TARGETS[k]) for k in range(3)]
    boxes = []
    for points in lists:
        xs = [a[0] * tx + a[1] * ty for tx, ty, _ in points]
        ys = [a[2] * tx + a[3] * ty for tx, ty, _ in points]
        boxes.append((min(xs) >> 16, min(ys) >> 16, -(-max(xs) >> 16), -(-max(ys) >> 16)))
    descriptor = scene.put_template(lists, boxes, gain=300, offset=-20, blank=17)
    result = scene.search(descriptor, origin, a)

    status, steps = expected.search(sheet_levels, lists, boxes, origin, a, 300, -20, 17)
    assert status == "OK" and result.status == search.STATUS_OK
    (d2, _, _), (d1, _, _) = steps[0], steps[1]
    final, cov, var = steps[-1]
    assert (result.d2, result.d1) == ((d2[0] >> 16, d2[1] >> 16), (d1[0] >> 16, d1[1] >> 16))
    assert (result.dx, result.dy) == (final[0] // 8192, final[1] // 8192)
    assert (result.cov, result.var) == (cov, var)


def constant_top_reference():
    # G0 rows 0 to 47 flat, so every G2 row above 12 is flat too
    reference = np.random.default_rng(41).integers(0, 256, size=(128, 256), dtype=np.uint8)
    reference[:48] = 100
    return reference


EDGE_ORIGIN = (81 * ONE + ONE // 2, 49 * ONE + ONE // 2)       # G2 origin exactly (20, 12)


def test_candidate_with_zero_variance_never_wins():
    reference = constant_top_reference()
    scene = Scene(256, 128)
    levels = expected.pyramid(reference)
    scene.put_levels(0, levels)
    targets = [grid(8, 8, 4, 4), grid(8, 6, 3, 3), grid(12, 4, 1, 1)]
    lists = [sampled_list(levels[k], EDGE_ORIGIN, k, targets[k]) for k in range(3)]
    # the whole first row of G2 positions (dy = -4) sees rows 8 to 11, which are flat
    first = expected.operation(levels[2], lists[2], IDENTITY, 16 * ONE, 8 * ONE)
    assert expected.cov_var(lists[2], first) == (0, 0)
    result = scene.search(scene.put_template(lists), EDGE_ORIGIN)
    assert result.status == search.STATUS_OK
    assert result.d2 == (0, 0)
    assert (result.dx, result.dy) == (0, 0)


def test_flat_image_ends_the_search_with_no_candidate():
    scene = Scene(256, 128)
    flat = np.full((128, 256), 90, dtype=np.uint8)
    scene.put_levels(0, expected.pyramid(flat))
    lists = [[(tx, ty, (tx * 7 + ty) & 255) for tx, ty in targets] for targets in SHIFT_TARGETS]
    result = scene.search(scene.put_template(lists), SHIFT_ORIGIN)
    assert result.status & 0xF == search.STATUS_NO_CANDIDATE
    assert not result.status & search.DAMAGED


def test_equal_scores_in_a_step_keep_the_first_in_dy_outer_order():
    # diagonal stripes of period 3 at G2 score perfectly wherever dx + dy is a multiple of 3,
    # and the first such position with dy outer is (-2, -4), with dx outer it would be (-4, -2)
    rng = np.random.default_rng(51)
    levels = [rng.integers(0, 256, size=(128, 256), dtype=np.uint8),
              rng.integers(0, 256, size=(64, 128), dtype=np.uint8),
              np.fromfunction(lambda y, x: ((x + y) % 3) * 100, (32, 64), dtype=int).astype(np.uint8)]
    scene = Scene(256, 128)
    scene.put_levels(0, levels)
    targets = [grid(8, 8, 4, 4), grid(8, 6, 3, 3), grid(8, 6, 1, 1)]
    lists = [sampled_list(levels[k], EDGE_ORIGIN, k, targets[k]) for k in range(3)]
    result = scene.search(scene.put_template(lists), EDGE_ORIGIN)
    assert result.status == search.STATUS_OK
    assert result.d2 == (-2, -4)


def frame_edge_levels(dark_columns):
    """G2 pattern of white paper 200 with a dark block in dark_columns, rows 5 to 10, spread to G0."""
    g2 = np.full((16, 32), 200, dtype=np.uint8)
    g2[5:11, dark_columns[0]:dark_columns[1]] = 0
    return expected.pyramid(np.kron(g2, np.ones((4, 4), dtype=np.uint8)))


def test_blanked_position_at_the_frame_edge_never_wins():
    # The print moved 4 G2 pixels right and left white paper in columns 0 to 3. At dx = -4 the
    # dark template half falls off the frame edge and takes the blanking value 0, its own P0,
    # and the other half sees paper equal to its P0, a perfect but blanked score.
    origin = (ONE + ONE // 2, 21 * ONE + ONE // 2)          # G2 origin exactly (0, 5)
    reference, sheet = frame_edge_levels((0, 4)), frame_edge_levels((4, 8))
    targets = [grid(8, 8, 0, 0, xs=[0, 4, 8, 12, 14, 18, 22, 26], ys=[0, 4, 8, 12, 16, 20, 22, 26]),
               grid(8, 6, 2, 2), grid(8, 6, 1, 1)]
    lists = [sampled_list(reference[k], origin, k, targets[k]) for k in range(3)]
    assert [p[2] for p in lists[2][:8]] == [0, 0, 0, 0, 200, 200, 200, 200]

    false_match = expected.operation(sheet[2], lists[2], IDENTITY, -4 * ONE, 5 * ONE)
    cov, var = expected.cov_var(lists[2], false_match)
    assert false_match[3] == 24 and cov == var == perfect_cov(lists[2])

    scene = Scene(128, 64)
    scene.put_levels(0, sheet)
    result = scene.search(scene.put_template(lists, blank=0), origin)
    assert result.d2 != (-4, 0) and result.dx >= 0
    assert result.status == search.STATUS_OK
    assert (result.d2, result.d1) == ((4, 0), (8, 0))
    assert (result.dx, result.dy) == (128, 0)


def test_box_wider_than_a_tile_ends_with_tile_too_large():
    scene = Scene(1600, 1000)
    points = [(tx, 0, 10) for tx in range(0, 126, 3)] + [(125, 1, 10)]
    lists = [points, points, points]
    result = scene.search(scene.put_template(lists), ((4 * 100 + 1) * ONE + ONE // 2, 400 * ONE))
    assert result.status == search.STATUS_TILE_TOO_LARGE


def test_box_higher_than_a_tile_ends_with_tile_too_large():
    scene = Scene(1600, 1000)
    points = [(0, ty, 10) for ty in range(0, 61, 2)] + [(1, 60, 10)]
    result = scene.search(scene.put_template([points, points, points]), (400 * ONE, 400 * ONE))
    assert result.status == search.STATUS_TILE_TOO_LARGE


def test_tile_of_exactly_128_by_64_is_accepted():
    # G2 origin exactly (100, 100): the span is 96 to 223 and 96 to 159, so 128 x 64
    scene = Scene(1600, 1000)
    points = [(0, 0, 10), (118, 54, 20)]
    result = scene.search(scene.put_template([points, points, points]), (401 * ONE + ONE // 2, 401 * ONE + ONE // 2))
    assert result.status == search.STATUS_NO_CANDIDATE


def test_template_entirely_outside_the_frame_ends_with_no_candidate():
    scene = Scene(256, 128)
    scene.put_levels(0, expected.pyramid(np.random.default_rng(3).integers(0, 256, size=(128, 256), dtype=np.uint8)))
    lists = [[(tx, ty, tx) for tx, ty in targets] for targets in SHIFT_TARGETS]
    result = scene.search(scene.put_template(lists), (-2000 * ONE, 40 * ONE))
    assert result.status == search.STATUS_NO_CANDIDATE


# REGION STATISTICS

def region_expected(image, points, x0, y0, step, size, gain=256, offset=0, blank=0):
    totals = [0, 0, 0, 0]
    for j in range(size[1]):
        for i in range(size[0]):
            sums = expected.operation(image, points, IDENTITY, (x0 + i * step[0]) << 16, (y0 + j * step[1]) << 16,
                                      gain, offset, blank)
            totals = [a + b for a, b in zip(totals, sums)]
    return totals


@pytest.mark.parametrize("gain, offset, blank", [(256, 0, 9), (512, -20, 250)])
def test_region_sums_of_hand_worked_translations_with_last_column_blanked(gain, offset, blank):
    image = np.fromfunction(lambda y, x: x + 10 * y, (8, 32), dtype=int).astype(np.uint8)
    scene = Scene(32, 8)
    scene.put_levels(0, [image, np.zeros((4, 16), np.uint8), np.zeros((2, 8), np.uint8)])
    points = [(0, 0, 1), (1, 0, 2), (0, 1, 3), (1, 1, 4)]
    address = scene.put_list(points)
    result = scene.region(expected.region_job_words(6, 0, 0, address, 4, 26, 2, (2, 3), (3, 2), (0, 0, 1, 1),
                                                    gain, offset, blank))
    sum_t, sum_tt, sum_tp0, blanked = region_expected(image, points, 26, 2, (2, 3), (3, 2), gain, offset, blank)
    assert (result.status, result.evaluations, result.blanked) == (search.STATUS_OK, 24, 4)
    assert blanked == 4
    assert (result.sum_t, result.sum_tt, result.sum_tp0) == (sum_t, sum_tt, sum_tp0)


def test_region_sums_on_the_r10_case():
    scene = Scene(256, 128)
    scene.put_levels(0, expected.pyramid(np.full((128, 256), 255, dtype=np.uint8)))
    points = [(x, y, 255) for y in range(16) for x in range(16)]
    address = scene.put_list(points)
    result = scene.region(expected.region_job_words(1, 0, 0, address, 256, 16, 16, (8, 8), (8, 4), (0, 0, 15, 15)))
    assert (result.status, result.evaluations, result.blanked) == (search.STATUS_OK, 8192, 0)
    assert (result.sum_t, result.sum_tt, result.sum_tp0) == (2_088_960, 532_684_800, 532_684_800)


def test_region_sums_at_the_job_field_limits_fit_48_bits():
    scene = Scene(256, 128)
    scene.put_levels(0, expected.pyramid(np.full((128, 256), 255, dtype=np.uint8)))
    points = [(x, y, 255) for y in range(16) for x in range(16)]
    address = scene.put_list(points)
    result = scene.region(expected.region_job_words(2, 0, 0, address, 256, 8, 8, (0, 0), (255, 255), (0, 0, 15, 15)))
    assert (result.status, result.evaluations, result.blanked) == (search.STATUS_OK, 16_646_400, 0)
    assert result.sum_t == 4_244_832_000
    assert result.sum_tt == result.sum_tp0 == 1_082_432_160_000
    decoded = search.decode_record(result.words())
    assert (decoded.evaluations, decoded.sum_t, decoded.sum_tt, decoded.sum_tp0) == (
        16_646_400, 4_244_832_000, 1_082_432_160_000, 1_082_432_160_000)


def test_region_wider_than_a_tile_ends_with_tile_too_large():
    scene = Scene(1600, 1000)
    points = [(x, y, 1) for y in range(16) for x in range(16)]
    address = scene.put_list(points)
    result = scene.region(expected.region_job_words(3, 0, 0, address, 256, 0, 0, (16, 0), (8, 1), (0, 0, 15, 15)))
    assert result.status == search.STATUS_TILE_TOO_LARGE
