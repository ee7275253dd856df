import numpy as np
import pytest

from model import link, search, sheet

import expected
from scenes import IDENTITY, ONE, Scene, grid, sampled_list

WIDTH, HEIGHT = 128, 32
SHEET = 5                                           # slot 1, job buffer 1, ring entry 2
LEFT = (17 * ONE + ONE // 2, 9 * ONE + ONE // 2)    # G2 origin (4, 2)
RIGHT = (81 * ONE + ONE // 2, 9 * ONE + ONE // 2)   # G2 origin (20, 2)
TARGETS = [grid(6, 5, 4, 4), grid(6, 4, 2, 2), grid(6, 3, 1, 1)]
SMALL_LIST = [(0, 0, 1), (1, 0, 2), (0, 1, 3), (1, 1, 4)]
G1_LIST = [(x, y, 40 * x + 9 * y) for y in range(3) for x in range(3)]


def two_stamps(reference, left_shift, right_shift):
    """Half image whose left and right 64 columns are the reference moved by their own shift."""
    half = expected.shifted(reference, left_shift, 128)
    half[:, 64:] = expected.shifted(reference, right_shift, 128)[:, 64:]
    return half


REFERENCE = [np.random.default_rng(61).integers(0, 256, size=(HEIGHT, WIDTH), dtype=np.uint8),
             np.random.default_rng(62).integers(0, 256, size=(HEIGHT, WIDTH), dtype=np.uint8)]
IMAGES = [two_stamps(REFERENCE[0], (4, 4), (-8, 0)), two_stamps(REFERENCE[1], (0, -4), (4, 0))]


def template(scene, half, origin):
    levels = expected.pyramid(REFERENCE[half])
    return scene.put_template([sampled_list(levels[k], origin, k, TARGETS[k]) for k in range(3)])


def setup():
    scene = Scene(WIDTH, HEIGHT, slot=SHEET % 2)
    small = scene.put_list(SMALL_LIST)
    g1_list = scene.put_list(G1_LIST)
    jobs = [
        expected.search_job_words(1, 0, template(scene, 0, LEFT), IDENTITY, LEFT),
        expected.search_job_words(2, 0, template(scene, 0, RIGHT), IDENTITY, RIGHT),
        expected.search_job_words(3, 1, template(scene, 1, LEFT), IDENTITY, LEFT),
        expected.region_job_words(4, 0, 0, small, 4, 40, 25, (0, 0), (1, 1), (0, 0, 1, 1)),
        expected.region_job_words(5, 0, 0, small, 4, 40, 26, (0, 0), (1, 1), (0, 0, 1, 1)),
        expected.region_job_words(6, 1, 1, g1_list, 9, 10, 3, (4, 2), (3, 2), (0, 0, 2, 2)),
    ]
    for memory in scene.memories:
        memory.write_words(expected.job_buffer(SHEET % 2), expected.job_table_words(jobs))
    return scene


def half_input(half, skip=(), corrupt=None, state=sheet.HALF_COMPLETE):
    stream = expected.frame_stream(IMAGES[half], 300 + half, skip=skip, corrupt=corrupt)
    return sheet.HalfInput(link.decode_stream(stream, WIDTH), state)


def run(halves):
    scene = setup()
    output = sheet.run_sheet(SHEET, halves, scene.memories, WIDTH, HEIGHT, ring=True)
    return scene, output


def by_job(output):
    return {result.number: result for result in output.results}


def flip_pixel_bit(packet):
    packet[12 + 50] ^= 0x80
    return packet


# EXPECTED RESULTS

SEARCHES = {1: ((1, 1), (2, 2), (32, 32)), 2: ((-2, 0), (-4, 0), (-64, 0)), 3: ((0, -1), (0, -2), (0, -32))}


def region_sums(job):
    if job == 6:
        level, points, x0, y0, step, size, image = 1, G1_LIST, 10, 3, (4, 2), (3, 2), expected.pyramid(IMAGES[1])[1]
    else:
        level, points, x0, y0, step, size, image = 0, SMALL_LIST, 40, 21 + job, (0, 0), (1, 1), IMAGES[0]
    totals = [0, 0, 0, 0]
    for j in range(size[1]):
        for i in range(size[0]):
            sums = expected.operation(image, points, IDENTITY, (x0 + i * step[0]) << 16, (y0 + j * step[1]) << 16)
            totals = [a + b for a, b in zip(totals, sums)]
    return len(points) * size[0] * size[1], totals


def check_search(result, number, damaged=False):
    d2, d1, final = SEARCHES[number]
    assert result.status == search.STATUS_OK | (search.DAMAGED if damaged else 0)
    assert (result.d2, result.d1, (result.dx, result.dy), result.last_step) == (d2, d1, final, 6)


def check_region(result, number, damaged=False):
    evaluations, (sum_t, sum_tt, sum_tp0, blanked) = region_sums(number)
    assert result.status == search.STATUS_OK | (search.DAMAGED if damaged else 0)
    assert (result.evaluations, result.blanked) == (evaluations, blanked)
    assert (result.sum_t, result.sum_tt, result.sum_tp0) == (sum_t, sum_tt, sum_tp0)


# SHEETS

def test_short_sheet_finds_the_known_shift_of_every_stamp():
    scene, output = run([half_input(0), half_input(1)])
    results = by_job(output)
    assert [result.number for result in output.results] == [1, 2, 3, 4, 5, 6]
    for number in (1, 2, 3):
        check_search(results[number], number)
    for number in (4, 5, 6):
        check_region(results[number], number)


def test_short_sheet_end_record_and_result_ring():
    scene, output = run([half_input(0), half_input(1)])
    records = output.records()
    assert records[-1] == [0x8000_0000 | SHEET, 6, 0, 0, 0, 0, 0, 0]
    ring = scene.memories[0].read_words(expected.ring_entry(SHEET % 3), 8 * len(records))
    assert ring == [word for record in records for word in record]
    for index, record in enumerate(records[:-1]):
        assert record[0] & 0xFFFF == index + 1
        assert record[0] >> 30 == (0 if index < 3 else 1)
    dx, dy = records[1][1] & 0xFFFF, records[1][1] >> 16
    assert (expected.signed(dx, 16), expected.signed(dy, 16)) == (-64, 0)


def test_crc_error_line_marks_the_covering_jobs_damaged():
    # G0 line 28 of half A is bad, so G1 line 14 and G2 line 7 are too. Both half A searches load
    # a G2 tile of rows 0 to 7, region job 4 spans rows 25 to 27 and job 5 rows 26 to 28.
    scene, output = run([half_input(0, corrupt={28: flip_pixel_bit}), half_input(1)])
    results = by_job(output)
    for number in (1, 2):
        assert results[number].status & search.DAMAGED
    check_search(results[3], 3)
    check_region(results[4], 4)
    check_region(results[5], 5, damaged=True)
    check_region(results[6], 6)
    assert output.records()[-1][3] == 1


def test_missing_line_marks_the_covering_jobs_damaged():
    # G0 line 2 of half B is missing: G1 line 1 and G2 line 0 are bad, job 6 spans G1 rows 3 to 8
    scene, output = run([half_input(0), half_input(1, skip={2})])
    results = by_job(output)
    check_search(results[1], 1)
    check_search(results[2], 2)
    assert results[3].status & search.DAMAGED
    check_region(results[6], 6)
    assert output.records()[-1][3] == 1 << 16


@pytest.mark.parametrize("state", [sheet.HALF_CLOCK_LOST, sheet.HALF_NO_FRAME, sheet.HALF_INCOMPLETE])
def test_uninspected_half_reports_its_jobs_uninspected_and_its_state(state):
    if state == sheet.HALF_NO_FRAME:
        half_b = sheet.HalfInput(None, state)
    else:
        stream = expected.frame_stream(IMAGES[1], 301)
        half_b = sheet.HalfInput(link.decode_stream(stream[:len(stream) // 2], WIDTH), state)
    scene, output = run([half_input(0), half_b])
    results = by_job(output)
    for number in (3, 6):
        assert results[number].status & 0xF == search.STATUS_UNINSPECTED
    check_search(results[1], 1)
    check_search(results[2], 2)
    check_region(results[4], 4)
    end = output.records()[-1]
    assert end[0] == 0x8000_0000 | SHEET
    assert end[1] == 6
    assert end[2] == state << 8


def test_half_state_codes():
    assert (sheet.HALF_COMPLETE, sheet.HALF_CLOCK_LOST, sheet.HALF_NO_FRAME, sheet.HALF_INCOMPLETE) == (0, 1, 2, 3)
