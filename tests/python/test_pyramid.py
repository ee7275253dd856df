from fractions import Fraction
import math

import numpy as np
import pytest

from model import link, pyramid

import expected


def block(a, b, c, d):
    return np.array([[a, b], [c, d]], dtype=np.uint8)


# ROUNDING

@pytest.mark.parametrize("pixels, value", [
    ((1, 2, 2, 2), 2),
    ((0, 0, 0, 1), 0),
    ((0, 0, 1, 1), 1),
    ((0, 1, 1, 1), 1),
    ((1, 1, 2, 2), 2),
    ((255, 255, 255, 255), 255),
    ((254, 255, 255, 255), 255),
    ((0, 0, 0, 0), 0),
])
def test_two_by_two_average_rounds_half_up(pixels, value):
    assert int(pyramid.reduce(block(*pixels))[0, 0]) == value


def test_every_two_by_two_sum_rounds_half_up():
    totals = np.arange(0, 1021)
    quads = np.zeros((2, 2 * len(totals)), dtype=np.uint8)
    for i, total in enumerate(totals):
        parts = [min(255, max(0, total - 255 * k)) for k in range(4)]
        quads[0, 2 * i], quads[0, 2 * i + 1], quads[1, 2 * i], quads[1, 2 * i + 1] = parts
    values = pyramid.reduce(quads)[0]
    assert [int(v) for v in values] == [math.floor(Fraction(int(t), 4) + Fraction(1, 2)) for t in totals]


def test_levels_of_random_frame_match_independent_reduction():
    g0 = np.random.default_rng(11).integers(0, 256, size=(16, 32), dtype=np.uint8)
    levels = pyramid.build(g0)
    want = expected.pyramid(g0)
    assert [level.shape for level in levels] == [(16, 32), (8, 16), (4, 8)]
    for level, reference in zip(levels, want):
        assert np.array_equal(level, reference)


def test_g2_is_formed_from_g1_and_not_from_g0():
    # quadrant sums 2, 2, 0, 0 give G1 values 1, 1, 0, 0 and G2 (2 + 2) >> 2 = 1,
    # while a 4 x 4 average of G0 would be (4 + 8) >> 4 = 0
    g0 = np.zeros((4, 4), dtype=np.uint8)
    g0[1, 0:4] = 1
    levels = pyramid.build(g0)
    assert levels[1].tolist() == [[1, 1], [0, 0]]
    assert levels[2].tolist() == [[1]]


# BAD LINES

WIDTH, HEIGHT = 16, 8


def frame():
    return np.random.default_rng(5).integers(0, 256, size=(HEIGHT, WIDTH), dtype=np.uint8)


def record(picture, line, verdict=0):
    return link.LineRecord(1, line, verdict, picture[line].tobytes() if verdict == 0 else None)


def run(records):
    return pyramid.from_records(records, WIDTH, HEIGHT)


def test_clean_frame_writes_every_line_of_every_level():
    picture = frame()
    writes = run([record(picture, y) for y in range(HEIGHT)])
    want = expected.pyramid(picture)
    for level in range(3):
        assert writes.written[level].all()
        assert np.array_equal(writes.images[level], want[level])
    assert not writes.bad_g0.any()


def test_crc_error_line_makes_its_g1_and_g2_lines_bad():
    picture = frame()
    writes = run([record(picture, y, 1 if y == 5 else 0) for y in range(HEIGHT)])
    assert writes.bad_g0.tolist() == [y == 5 for y in range(8)]
    assert writes.written[1].tolist() == [True, True, False, True]
    assert writes.written[2].tolist() == [True, False]
    assert writes.bad_lines == 1
    want = expected.pyramid(picture)
    assert np.array_equal(writes.images[1][[0, 1, 3]], want[1][[0, 1, 3]])
    assert np.array_equal(writes.images[2][0], want[2][0])


def test_missing_line_makes_its_g1_and_g2_lines_bad():
    picture = frame()
    writes = run([record(picture, y) for y in range(HEIGHT) if y != 0])
    assert writes.bad_g0.tolist() == [y == 0 for y in range(8)]
    assert writes.written[1].tolist() == [False, True, True, True]
    assert writes.written[2].tolist() == [False, True]


def test_pair_split_by_a_bad_line_gives_a_bad_g1_line():
    picture = frame()
    records = [record(picture, y) for y in range(4)]
    records.insert(3, link.LineRecord(1, 2, 1))
    records += [record(picture, y) for y in range(4, HEIGHT)]
    writes = run(records)
    assert writes.written[1].tolist() == [True, False, True, True]
    assert writes.written[2].tolist() == [False, True]


def test_line_arriving_behind_its_successor_is_dropped_and_stays_missing():
    picture = frame()
    order = [0, 1, 3, 2, 4, 5, 6, 7]
    writes = run([record(picture, y) for y in order])
    assert writes.bad_g0.tolist() == [y == 2 for y in range(8)]
    assert writes.written[1].tolist() == [True, False, True, True]
    assert writes.written[2].tolist() == [False, True]


def test_repeated_or_out_of_frame_line_changes_nothing():
    picture = frame()
    records = [record(picture, y) for y in range(3)]
    records += [record(picture, 1), link.LineRecord(1, HEIGHT, 0, bytes(WIDTH))]
    records += [record(picture, y) for y in range(3, HEIGHT)]
    writes = run(records)
    assert all(level.all() for level in writes.written)
    assert np.array_equal(writes.images[0], picture)


def test_bad_line_between_two_g1_lines_keeps_their_g2_line():
    picture = frame()
    records = [record(picture, y) for y in range(2)]
    records.append(link.LineRecord(1, 9, 1))
    records += [record(picture, y) for y in range(2, HEIGHT)]
    writes = run(records)
    assert all(level.all() for level in writes.written)


def test_bad_last_line_ends_the_frame():
    picture = frame()
    records = [record(picture, y) for y in range(HEIGHT - 1)] + [link.LineRecord(1, HEIGHT - 1, 1)]
    records.append(record(picture, HEIGHT - 1))
    writes = run(records)
    assert writes.bad_g0.tolist() == [y == HEIGHT - 1 for y in range(HEIGHT)]
    assert writes.written[1].tolist() == [True, True, True, False]
    assert writes.written[2].tolist() == [True, False]


def test_frame_ends_at_its_hth_line_counting_bad_ones():
    picture = frame()
    records = [record(picture, y) for y in range(HEIGHT - 2)]
    records += [link.LineRecord(1, HEIGHT - 2, 1), link.LineRecord(1, 40, 2), record(picture, HEIGHT - 1)]
    writes = run(records)
    assert writes.bad_g0.tolist() == [y >= HEIGHT - 2 for y in range(HEIGHT)]


@pytest.mark.parametrize("verdict", [1, 2])
@pytest.mark.parametrize("position", [0, 3, 5, HEIGHT - 2])
def test_bad_line_numbered_last_costs_only_its_own_line(position, verdict):
    picture = frame()
    records = [record(picture, y) for y in range(HEIGHT)]
    records[position] = link.LineRecord(1, HEIGHT - 1, verdict)
    writes = run(records)
    assert writes.bad_g0.tolist() == [y == position for y in range(HEIGHT)]
    assert writes.written[1].tolist() == [j != position // 2 for j in range(HEIGHT // 2)]
    assert writes.written[2].tolist() == [m != position // 4 for m in range(HEIGHT // 4)]
    rest = [y for y in range(HEIGHT) if y != position]
    assert np.array_equal(writes.images[0][rest], picture[rest])


def test_bad_line_numbered_last_after_a_missing_line_leaves_the_frame_open():
    # Line 5 never arrives, so the bad line is the frame's seventh and line 7 is its eighth
    picture = frame()
    records = [record(picture, y) for y in range(5)]
    records += [link.LineRecord(1, HEIGHT - 1, 1), record(picture, HEIGHT - 1)]
    writes = run(records)
    assert writes.bad_g0.tolist() == [y in (5, 6) for y in range(HEIGHT)]
    assert np.array_equal(writes.images[0][HEIGHT - 1], picture[HEIGHT - 1])
    assert writes.written[1].tolist() == [True, True, False, False]


@pytest.mark.parametrize("frame_number", [1, 999])
@pytest.mark.parametrize("number", [HEIGHT, 52, 2048])
def test_line_past_the_height_first_in_the_frame_changes_nothing(number, frame_number):
    picture = frame()
    records = [link.LineRecord(frame_number, number, 0, bytes(range(WIDTH)))]
    records += [record(picture, y) for y in range(HEIGHT)]
    writes = run(records)
    assert all(level.all() for level in writes.written)
    assert np.array_equal(writes.images[0], picture)


@pytest.mark.parametrize("frame_number", [1, 999])
@pytest.mark.parametrize("number", [HEIGHT, 52, 2048])
def test_line_past_the_height_after_a_bad_first_line_changes_nothing(number, frame_number):
    picture = frame()
    records = [link.LineRecord(1, 0, 1), link.LineRecord(frame_number, number, 0, bytes(range(WIDTH)))]
    records += [record(picture, y) for y in range(1, HEIGHT)]
    writes = run(records)
    assert writes.bad_g0.tolist() == [y == 0 for y in range(HEIGHT)]
    assert writes.written[1].tolist() == [False, True, True, True]
    assert writes.written[2].tolist() == [False, True]
    assert np.array_equal(writes.images[0][1:], picture[1:])


def test_lines_are_placed_by_number_not_by_count():
    picture = frame()
    writes = run([record(picture, y) for y in range(HEIGHT) if y != 2])
    assert np.array_equal(writes.images[0][3:], picture[3:])
    assert not writes.written[0][2]


@pytest.mark.parametrize("width, height", [(20, 8), (16, 6)])
def test_frame_size_must_be_multiple_of_16_by_4(width, height):
    with pytest.raises(ValueError):
        pyramid.check_frame_size(width, height)
