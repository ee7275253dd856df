import dataclasses

import numpy as np
import pytest

from model import engine, link, search, select, sheet, synth

import expected
from scenes import IDENTITY, ONE, Scene, grid, sampled_list

K_MIN = -(1 << 17)
K_MAX = (1 << 17) - 1
K_ENDS = [K_MIN, K_MAX]
LEVELS = [0, 1, 2]


# THE TERM

@pytest.mark.parametrize("level", LEVELS)
@pytest.mark.parametrize("curve", K_ENDS + [-1, 1, 54627, -54627])
def test_term_of_every_tx_matches_the_exact_product(curve, level):
    got = engine.curve_term(np.arange(256), curve, level)
    assert [int(value) for value in got] == [expected.curve_term(tx, curve, level) for tx in range(256)]


@pytest.mark.parametrize("curve, tx, level, term", [
    (-1, 1, 0, -1),
    (-255, 1, 0, -1),
    (-256, 1, 0, -1),
    (-257, 1, 0, -2),
    (255, 1, 0, 0),
    (256, 1, 0, 1),
    (-1, 1, 2, -1),
    (-64, 1, 2, -1),
    (-65, 1, 2, -2),
    (-3, 10, 1, -3),
    (K_MIN, 255, 2, -133_171_200),
    (K_MAX, 255, 2, 133_170_183),
])
def test_negative_terms_round_down(curve, tx, level, term):
    assert int(engine.curve_term([tx], curve, level)[0]) == term


def test_negative_term_borrows_into_the_integer_row():
    # rows 1 and 2 are 0 and 255, so sy = 2.0 - 2^-16 gives 254 where a truncated term would give 255
    tile = np.zeros((4, 4), dtype=np.uint8)
    tile[2:] = 255
    points = engine.PointList(np.array([1]), np.array([0]), np.array([0]))
    t, blanked = engine.sample(tile, points, (0, 0, 0, 0), [ONE], [2 * ONE], curve=-1, level=0)
    assert not blanked[0, 0] and int(t[0, 0]) == 254
    t, _ = engine.sample(tile, points, (0, 0, 0, 0), [ONE], [2 * ONE], curve=0, level=0)
    assert int(t[0, 0]) == 255


TERM_TILE = np.fromfunction(lambda y, x: (53 * y + 29 * x + (x * y) % 13) % 256, (64, 16), dtype=int).astype(np.uint8)


@pytest.mark.parametrize("level", LEVELS)
@pytest.mark.parametrize("curve", K_ENDS)
def test_engine_samples_at_the_term_for_k_at_the_field_ends(curve, level):
    # C10 brings each point back to row 20 plus a fraction, within s10.16 where it can
    landed = 0
    for tx in range(256):
        term = expected.curve_term(tx, curve, level)
        c10 = min(max(20 * ONE + 12345 - ((term >> 16) << 16), -(1 << 25)), (1 << 25) - 1)
        c00 = 5 * ONE + 777
        op = engine.EngineOp(0, 0, 0, ONE, c00, c10, curve=curve, level=level)
        points = engine.PointList(np.array([tx]), np.array([3]), np.array([0]))
        sums = engine.run(TERM_TILE, points, op)
        t, blanked = expected.evaluate(TERM_TILE, (0, 0, 0, ONE), c00, c10, tx, 3, curve=curve, level=level)
        assert (sums.sum_t, sums.blanked) == (t, int(blanked)), tx
        landed += not blanked
    assert landed >= 120


@pytest.mark.parametrize("curve, level", [(K_MIN - 1, 0), (K_MAX + 1, 0), (0, 3)])
def test_operation_refuses_k_outside_its_field_and_a_fourth_level(curve, level):
    with pytest.raises(ValueError):
        engine.check_op(engine.EngineOp(ONE, 0, 0, ONE, 0, 0, curve=curve, level=level))


@pytest.mark.parametrize("level", LEVELS)
@pytest.mark.parametrize("curve", K_ENDS)
def test_operation_accepts_k_at_both_field_ends(curve, level):
    engine.check_op(engine.EngineOp(ONE, 0, 0, ONE, 0, 0, curve=curve, level=level))


# SHIFT ON THE PRODUCT (DESIGN REVIEW C2)

def test_review_case_k_that_wraps_when_shifted_in_18_bits_does_not_wrap():
    # 54,627 LSB shifted by two is 218,508, which an s18 K_2 would hold as -43,636
    curve = 54627
    assert expected.signed(curve << 2, 18) == -43636
    term = int(engine.curve_term([15], curve, 2)[0])
    assert term == expected.curve_term(15, curve, 2) == 192_048
    assert round(term / ONE, 2) == 2.93
    assert round(expected.curve_term(15, -43636, 0) / ONE, 2) == -0.59


@pytest.mark.parametrize("level", [1, 2])
def test_k_at_its_negative_end_keeps_its_term_at_g1_and_g2(level):
    # K_MIN << L is 0 in 18 bits at both levels
    assert expected.signed(K_MIN << level, 18) == 0
    got = engine.curve_term(np.arange(1, 256), K_MIN, level)
    assert (got < 0).all()
    assert int(got[-1]) == expected.curve_term(255, K_MIN, level)


def test_term_grows_with_the_level_as_the_product_is_shifted():
    tx = np.arange(256)
    for curve in K_ENDS + [54627]:
        terms = [engine.curve_term(tx, curve, level) for level in LEVELS]
        assert np.array_equal(terms[1], ((curve * tx * tx) << 1) >> 8)
        assert np.array_equal(terms[2], ((curve * tx * tx) << 2) >> 8)
        assert (np.abs(terms[2]) >= np.abs(terms[1])).all() and (np.abs(terms[1]) >= np.abs(terms[0])).all()


# DESCRIPTOR WORD 11

@pytest.mark.parametrize("curve", K_ENDS + [0, -1, 54627])
def test_word_11_holds_k_in_its_low_18_bits(curve):
    levels = [search.LevelList(0x300000 + 512 * k, 16, (0, 0, 3, 3), 100) for k in range(3)]
    words = search.Descriptor(levels, curve=curve).words()
    assert words[11] == curve & 0x3FFFF
    assert search.Descriptor.from_words(words).curve == curve
    words[11] |= 0xFFFC0000
    assert search.Descriptor.from_words(words).curve == curve


# BOUNDING BOXES

def brute_box(points, a, curve, level):
    xs = [a[0] * tx + a[1] * ty for tx, ty in points]
    ys = [a[2] * tx + a[3] * ty + expected.curve_term(tx, curve, level) for tx, ty in points]
    return min(xs) >> 16, min(ys) >> 16, -(-max(xs) >> 16), -(-max(ys) >> 16)


@pytest.mark.parametrize("level", LEVELS)
@pytest.mark.parametrize("curve", [42799, -42799, 1, -1, K_MIN, K_MAX])
@pytest.mark.parametrize("a", [IDENTITY, (ONE + 300, -900, 700 - 2 * 30 * 700, ONE - 200), (ONE, 0, -5000, ONE)])
def test_bounding_box_covers_the_whole_transform(a, curve, level):
    rng = np.random.default_rng(abs(curve) + level)
    points = list(zip(rng.integers(0, 60, 40).tolist(), rng.integers(0, 40, 40).tolist()))
    plist = engine.PointList(np.array([p[0] for p in points]), np.array([p[1] for p in points]),
                             np.zeros(len(points), dtype=np.int64))
    assert search.bounding_box(plist, a, curve, level) == brute_box(points, a, curve, level)


def test_bounding_box_without_the_term_is_the_release_1_0_box():
    points = engine.PointList(np.array([0, 10, 20]), np.array([5, 0, 9]), np.zeros(3, dtype=np.int64))
    assert search.bounding_box(points, IDENTITY, 0, 2) == search.bounding_box(points) == (0, 0, 20, 9)
    # at G2 the term moves the points by 0, 1.02 and 4.08 pixels
    assert search.bounding_box(points, IDENTITY, 42799, 2) == (0, 1, 20, 14)


# CURVED SEARCHES

ORIGIN = (96 * ONE, 48 * ONE)
TARGETS = [grid(8, 8, 4, 4), grid(8, 6, 3, 3), grid(8, 6, 2, 2)]
# G0 spans of the lists: 28, 42 and 56 pixels, so the G2 list sets the bound
K_BOUND = (2 * 4 << 24) // (56 * 56)


def curved_lists(levels, curve, a=IDENTITY, origin=ORIGIN):
    return [sampled_list(levels[k], origin, k, TARGETS[k], a, curve) for k in range(3)]


def curved_boxes(lists, curve, a=IDENTITY):
    return [brute_box([(p[0], p[1]) for p in points], a, curve, level) for level, points in enumerate(lists)]


def perfect_cov(points):
    n = len(points)
    return n * sum(p[2] ** 2 for p in points) - sum(p[2] for p in points) ** 2


def test_largest_allowed_bow_of_the_test_lists():
    for level, targets in enumerate(TARGETS):
        span = (max(t[0] for t in targets) - min(t[0] for t in targets)) << level
        assert K_BOUND * span * span / 4 / (1 << 24) <= 2.0
    assert K_BOUND * 56 * 56 / 4 / (1 << 24) > 1.999


@pytest.mark.parametrize("curve", [K_BOUND, -K_BOUND])
def test_curved_search_with_the_largest_bow_finds_its_shift_and_matches_independent_search(curve):
    reference = expected.smooth_texture(71, 256, 128)
    sheet_image = expected.shifted(reference, (8, -4), 128)
    scene = Scene(256, 128)
    sheet_levels = expected.pyramid(sheet_image)
    scene.put_levels(0, sheet_levels)
    lists = curved_lists(expected.pyramid(reference), curve)
    boxes = curved_boxes(lists, curve)
    result = scene.search(scene.put_template(lists, boxes, curve=curve), ORIGIN)

    assert result.status == search.STATUS_OK | search.CURVED
    assert (result.d2, result.d1, result.dx, result.dy) == ((2, -1), (4, -2), 64, -32)
    assert result.cov == result.var == perfect_cov(lists[0])
    status, steps = expected.search(sheet_levels, lists, boxes, ORIGIN, curve=curve)
    assert status == "OK"
    assert [best for best in steps] == [tuple(best) for best in result.trace]


def test_curved_template_searched_without_its_term_loses_the_perfect_score():
    reference = expected.smooth_texture(71, 256, 128)
    scene = Scene(256, 128)
    levels = expected.pyramid(reference)
    scene.put_levels(0, levels)
    lists = curved_lists(levels, K_BOUND)
    boxes = curved_boxes(lists, K_BOUND)
    curved = scene.search(scene.put_template(lists, boxes, curve=K_BOUND), ORIGIN)
    flat = scene.search(scene.put_template(lists, boxes, curve=0), ORIGIN)
    assert curved.cov == curved.var == perfect_cov(lists[0])
    assert flat.status == search.STATUS_OK
    assert flat.cov < flat.var


@pytest.mark.parametrize("curve", [K_BOUND, -37283])
def test_curved_search_with_an_affine_shear_matches_independent_search(curve):
    # the shift and shear of the term measured from tx = 0 taken out of A10 and Oy around tx = 14
    a = (ONE + 200, -700, 500 - (2 * curve * 14 >> 8), ONE - 300)
    origin = ((97 << 16) + 23456, (47 << 16) + 51234 + (curve * 14 * 14 >> 8))
    reference = expected.smooth_texture(72, 256, 128)
    sheet_image = expected.shifted(reference, (3, 2), 128)
    scene = Scene(256, 128)
    sheet_levels = expected.pyramid(sheet_image)
    scene.put_levels(0, sheet_levels)
    lists = curved_lists(expected.pyramid(reference), curve, a, origin)
    boxes = curved_boxes(lists, curve, a)
    result = scene.search(scene.put_template(lists, boxes, 300, -20, 17, curve), origin, a)
    status, steps = expected.search(sheet_levels, lists, boxes, origin, a, 300, -20, 17, curve)
    assert status == "OK" and result.status == search.STATUS_OK | search.CURVED
    assert [best for best in steps] == [tuple(best) for best in result.trace]


# CURVED STATUS BIT

TILE_ORIGIN = (400 * ONE, 200 * ONE)


def reduce(image):
    image = image.astype(np.int64)
    return ((image[0::2, 0::2] + image[0::2, 1::2] + image[1::2, 0::2] + image[1::2, 1::2] + 2) >> 2).astype(np.uint8)


def textured_scene():
    """1,024 x 512 noise, so that no level clips a tile of 64 rows."""
    g0 = np.random.default_rng(73).integers(0, 256, size=(512, 1024), dtype=np.uint8)
    scene = Scene(1024, 512)
    g1 = reduce(g0)
    scene.put_levels(0, [g0, g1, reduce(g1)])
    return scene


def plain_lists():
    return [[(tx, ty, (tx * 7 + ty * 3) & 255) for tx, ty in targets] for targets in TARGETS]


def scene_box(points):
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def test_curved_is_not_set_when_k_is_zero():
    scene = textured_scene()
    result = scene.search(scene.put_template(plain_lists()), TILE_ORIGIN)
    assert result.last_step == 6 and not result.status & search.CURVED


def test_curved_is_set_on_a_no_candidate_end_after_the_first_step_ran():
    scene = Scene(256, 128)
    scene.put_levels(0, expected.pyramid(np.full((128, 256), 90, dtype=np.uint8)))
    result = scene.search(scene.put_template(plain_lists(), curve=-5), ORIGIN)
    assert result.status == search.STATUS_NO_CANDIDATE | search.CURVED
    assert result.last_step == 0


def test_curved_is_not_set_when_the_first_tile_is_too_large():
    scene = textured_scene()
    lists = plain_lists()
    boxes = [scene_box(points) for points in lists]
    boxes[2] = (0, 0, 14, 60)
    result = scene.search(scene.put_template(lists, boxes, curve=K_MAX), TILE_ORIGIN)
    assert result.status == search.STATUS_TILE_TOO_LARGE
    assert result.last_step == 0


def test_curved_is_not_set_when_the_first_tile_is_empty():
    scene = textured_scene()
    result = scene.search(scene.put_template(plain_lists(), curve=K_MIN), (-4000 * ONE, 40 * ONE))
    assert result.status == search.STATUS_NO_CANDIDATE


@pytest.mark.parametrize("level, last_step", [(1, 1), (0, 2)])
def test_curved_is_set_on_a_tile_too_large_at_a_later_level(level, last_step):
    scene = textured_scene()
    lists = plain_lists()
    boxes = [scene_box(points) for points in lists]
    boxes[level] = (0, 0, 14, 60)
    result = scene.search(scene.put_template(lists, boxes, curve=7), TILE_ORIGIN)
    assert result.status == search.STATUS_TILE_TOO_LARGE | search.CURVED
    assert result.last_step == last_step
    flat = scene.search(scene.put_template(lists, boxes), TILE_ORIGIN)
    assert flat.status == search.STATUS_TILE_TOO_LARGE and flat.last_step == last_step


def test_bow_that_pushes_the_g0_tile_past_64_rows_ends_with_tile_too_large():
    # Rows 0 to 58 give a 64-row G0 tile without the term. The term with its chord taken out of A10
    # lifts the middle column by 2 pixels, and the host's box no longer fits.
    scene = textured_scene()
    lists = plain_lists()
    lists[0] = [(tx, ty, (tx * 5 + ty) & 255) for tx in (0, 28, 56) for ty in range(0, 59, 2)]
    curve = K_BOUND
    a = (ONE, 0, -(curve * 56 >> 8), ONE)
    targets = [(p[0], p[1]) for p in lists[0]]
    boxes = [scene_box(points) for points in lists]
    assert boxes[0][3] - boxes[0][1] + 6 == 64
    boxes[0] = brute_box(targets, a, curve, 0)
    assert boxes[0][:3] == (0, -2, 56) and boxes[0][3] - boxes[0][1] + 6 > 64
    result = scene.search(scene.put_template(lists, boxes, curve=curve), TILE_ORIGIN, a)
    assert result.status == search.STATUS_TILE_TOO_LARGE | search.CURVED
    assert result.last_step == 2


def test_curved_is_not_set_on_bad_job():
    scene = textured_scene()
    lists = plain_lists()
    entries = [(scene.put_list(points), len(points), scene_box(points), sum(p[2] for p in points))
               for points in lists]
    entries[1] = (entries[1][0], 0, entries[1][2], entries[1][3])
    address = scene.put_words(expected.descriptor_words(entries, curve=K_MAX))
    result = scene.search(address, TILE_ORIGIN)
    assert result.status == search.STATUS_BAD_JOB
    outside = scene.search(0x100, TILE_ORIGIN)
    assert outside.status == search.STATUS_BAD_JOB


def test_curved_bit_is_bit_21_of_record_word_0_and_survives_clearing():
    result = search.SearchResult(9, search.STATUS_TILE_TOO_LARGE | search.DAMAGED | search.CURVED, 3, 4, 5, 6,
                                 (1, 1), (2, 2), 2)
    words = search.clear_incomplete(result).words()
    assert words[0] == 9 | 0x34 << 16
    assert words[0] >> 21 & 1
    assert words[1:7] == [0] * 6 and words[7] == 2
    assert search.decode_record(words).status == 0x34


# CURVED SEARCHES IN A SHEET

WIDTH, HEIGHT = 128, 32
SHEET_ORIGIN = (17 * ONE + ONE // 2, 9 * ONE + ONE // 2)
SHEET_TARGETS = [grid(6, 5, 4, 4), grid(6, 4, 2, 2), grid(6, 3, 1, 1)]
REGION_LIST = [(x, y, (40 * x + 9 * y) & 255) for y in range(3) for x in range(0, 48, 2)]


def sheet_records(curve, states=(sheet.HALF_COMPLETE, sheet.HALF_COMPLETE)):
    """A curved search, a region on the same half, a K = 0 search and a curved search on half B."""
    reference = np.random.default_rng(81).integers(0, 256, size=(HEIGHT, WIDTH), dtype=np.uint8)
    scene = Scene(WIDTH, HEIGHT, slot=0)
    levels = expected.pyramid(reference)
    lists = [sampled_list(levels[k], SHEET_ORIGIN, k, SHEET_TARGETS[k], curve=curve) for k in range(3)]
    curved = scene.put_template(lists, curved_boxes(lists, curve), curve=curve)
    plain = scene.put_template([sampled_list(levels[k], SHEET_ORIGIN, k, SHEET_TARGETS[k]) for k in range(3)])
    region = scene.put_list(REGION_LIST)
    jobs = [
        expected.search_job_words(1, 0, curved, IDENTITY, SHEET_ORIGIN),
        expected.region_job_words(2, 0, 1, region, len(REGION_LIST), 4, 3, (2, 2), (3, 2), (0, 0, 46, 2)),
        expected.search_job_words(3, 0, plain, IDENTITY, SHEET_ORIGIN),
        expected.search_job_words(4, 1, curved, IDENTITY, SHEET_ORIGIN),
        expected.region_job_words(5, 1, 0, region, len(REGION_LIST), 40, 20, (1, 1), (2, 2), (0, 0, 46, 2)),
    ]
    for memory in scene.memories:
        memory.write_words(expected.job_buffer(0), expected.job_table_words(jobs))
    halves = [sheet.HalfInput(link.decode_stream(expected.frame_stream(reference, 1), WIDTH), state)
              for state in states]
    return sheet.run_sheet(0, halves, scene.memories, WIDTH, HEIGHT)


def region_sums(image, x0, y0, step, size):
    totals = [0, 0, 0, 0]
    for j in range(size[1]):
        for i in range(size[0]):
            sums = expected.operation(image, REGION_LIST, IDENTITY, (x0 + i * step[0]) << 16, (y0 + j * step[1]) << 16)
            totals = [a + b for a, b in zip(totals, sums)]
    return totals


def test_region_and_later_search_after_a_curved_search_are_unchanged():
    curved = sheet_records(K_BOUND)
    flat = sheet_records(0)
    levels = expected.pyramid(np.random.default_rng(81).integers(0, 256, size=(HEIGHT, WIDTH), dtype=np.uint8))
    for index, (level, x0, y0, step, size) in ((1, (1, 4, 3, (2, 2), (3, 2))), (4, (0, 40, 20, (1, 1), (2, 2)))):
        result = curved.results[index]
        sum_t, sum_tt, sum_tp0, blanked = region_sums(levels[level], x0, y0, step, size)
        assert (result.sum_t, result.sum_tt, result.sum_tp0, result.blanked) == (sum_t, sum_tt, sum_tp0, blanked)
    statuses = [result.status for result in curved.results]
    assert statuses[0] == statuses[3] == search.STATUS_OK | search.CURVED
    assert curved.results[0].cov == curved.results[0].var
    assert statuses[1] == statuses[2] == statuses[4] == search.STATUS_OK
    for index in (1, 2, 4):
        assert curved.records()[index] == flat.records()[index]


@pytest.mark.parametrize("state", [sheet.HALF_CLOCK_LOST, sheet.HALF_NO_FRAME, sheet.HALF_INCOMPLETE])
def test_curved_is_not_set_on_an_uninspected_search(state):
    output = sheet_records(K_BOUND, (sheet.HALF_COMPLETE, state))
    assert output.results[3].status == search.STATUS_UNINSPECTED
    assert output.results[0].status == search.STATUS_OK | search.CURVED
    assert output.results[4].status == search.STATUS_UNINSPECTED


# HOST SIDE OF CURVED LABELS

def test_bent_transform_puts_the_whole_bend_into_oy_a10_and_k():
    origin = ((300 << 16) + 1234, (200 << 16) + 777)
    curvature, bend_x = 0.0021, 372.0
    curve, a, job_origin = select.bent_transform(origin, curvature, bend_x)
    assert curve == round(curvature * (1 << 24)) and a[0] == a[3] == ONE and a[1] == 0
    for tx in range(64):
        sy = job_origin[1] + a[2] * tx + expected.curve_term(tx, curve, 0)
        bend = curve / (1 << 24) * (origin[0] / ONE + tx - bend_x) ** 2
        assert abs((sy - origin[1]) / ONE - bend) < 1e-3
        assert abs(select.predicted_shift(origin, a, curve, job_origin, (tx, 5))[1] - bend) < 1e-3


def test_fitted_transform_is_the_least_squares_line_without_the_term():
    origin = (300 << 16, 200 << 16)
    tx = np.arange(12, 53)
    a, job_origin = select.fitted_transform(origin, 0.0021, 372.0, tx)
    curve = round(0.0021 * (1 << 24)) / (1 << 24)
    bend = curve * (300 + tx - 372.0) ** 2
    line = (job_origin[1] - origin[1] + a[2] * tx) / ONE
    assert abs(np.mean(bend - line)) < 1e-4
    assert abs(np.mean((bend - line) * (tx - tx.mean()))) < 1e-3


def test_list_bow_uses_the_g0_span_of_every_level():
    lists = [engine.PointList(np.array([0, 40]), np.array([0, 0]), np.zeros(2, dtype=np.int64)),
             engine.PointList(np.array([3, 23]), np.array([0, 0]), np.zeros(2, dtype=np.int64)),
             engine.PointList(np.array([0, 15]), np.array([0, 0]), np.zeros(2, dtype=np.int64))]
    assert select.list_bow(lists, 1 << 24) == 60 * 60 / 4
    assert select.list_bow(lists, -(1 << 20)) == 60 * 60 / 4 / 16


def test_written_descriptor_boxes_cover_the_job_transform_and_the_term():
    memories = sheet.new_memories()
    rng = np.random.default_rng(91)
    lists = [engine.PointList(rng.integers(0, 60 >> k, 30), rng.integers(0, 40 >> k, 30), rng.integers(0, 256, 30))
             for k in range(3)]
    template = select.Template((0, 0), lists)
    a = (ONE, 0, -9000, ONE)
    address = select.write_template(memories, select.PointArea(), template, a=a, curve=-K_BOUND)
    descriptor = search.Descriptor.from_words(memories[1].read_words(address, 12))
    assert descriptor.curve == -K_BOUND
    for level, (entry, points) in enumerate(zip(descriptor.levels, lists)):
        targets = list(zip(points.tx.tolist(), points.ty.tolist()))
        assert entry.box == brute_box(targets, a, -K_BOUND, level)


def test_bent_label_maps_back_to_its_own_coordinates():
    settings = synth.SheetSettings(bow=(1.0, 2.0))
    curvatures = synth.label_curvatures(settings, 0)
    bows = np.abs(np.array(curvatures)) * settings.bow_span ** 2 / 4
    assert bows.min() >= 1.0 and bows.max() <= 2.0 and min(curvatures) < 0 < max(curvatures)
    stamp = synth.layout(settings, 2, 0)[7]
    assert stamp.curvature == curvatures[7]
    u, v = np.array([10.0, 72.0, 130.0]), np.array([20.0, 90.0, 170.0])
    x, y = stamp.to_sheet(settings, u, v)
    back = stamp.to_stamp(settings, x, y)
    assert np.allclose(back, (u, v), atol=1e-9)
    flat = synth.Stamp(stamp.design, stamp.origin, stamp.matrix, stamp.shift)
    assert np.allclose(y - flat.to_sheet(settings, u, v)[1], stamp.curvature * (x - stamp.bend_x(settings)) ** 2)


def test_label_bend_moves_with_the_label_and_a_sheet_bend_stays():
    label = synth.SheetSettings(bow=(1.0, 2.0))
    fixed = dataclasses.replace(label, bend_column="sheet")
    stamp = synth.layout(label, 4, 1)[12]
    moved = dataclasses.replace(stamp, shift=(stamp.shift[0] + 5.0, stamp.shift[1]))
    u, v = np.array([10.0, 72.0, 130.0]), np.array([20.0, 90.0, 170.0])

    # same shape, five pixels further right
    x, y = stamp.to_sheet(label, u, v)
    x_moved, y_moved = moved.to_sheet(label, u, v)
    assert np.allclose(x_moved - x, 5.0) and np.allclose(y_moved, y)

    # the fixed bend adds the slope 2 c s
    x, y = stamp.to_sheet(fixed, u, v)
    x_moved, y_moved = moved.to_sheet(fixed, u, v)
    slope = 2 * stamp.curvature * 5.0
    assert np.allclose(y_moved - y - slope * (x - stamp.bend_x(fixed)), stamp.curvature * 25.0)

    with pytest.raises(ValueError):
        synth.SheetSettings(bend_column="paper")
