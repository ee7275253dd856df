import numpy as np
import pytest

from model import sdram

import expected

LEVEL_LINES = {0: 1000, 1: 500, 2: 250}


# ADDRESS MAP

def test_table_line_slots_and_word_addresses_agree():
    assert expected.g0_line(1, 0) == 0x80000
    assert expected.g1_line(0, 0, 0) == 0x100000 and expected.g1_line(1, 1, 0) == 0x100000 + 3 * 0x40000
    assert expected.g2_line(0, 0, 0) == 0x200000 and expected.g2_line(1, 1, 0) == 0x200000 + 3 * 0x20000
    assert (expected.POINTS_FIRST, expected.POINTS_LAST) == (0x300000, 0x3FFFFF)
    assert expected.job_buffer(1) == 0x420000
    assert expected.ring_entry(2) == 0x490000


@pytest.mark.parametrize("slot", [0, 1])
def test_g0_line_addresses(slot):
    for line in (0, 1, 2, 3, 999):
        assert sdram.g0_addr(slot, line) == expected.g0_line(slot, line)
        assert sdram.level_addr(0, 0, slot, line) == expected.g0_line(slot, line)
    assert sdram.g0_addr(slot) == 0x80000 * slot


@pytest.mark.parametrize("half, slot", [(0, 0), (0, 1), (1, 0), (1, 1)])
def test_g1_and_g2_line_addresses(half, slot):
    assert sdram.g1_addr(half, slot) == 0x100000 + 0x40000 * (2 * half + slot)
    assert sdram.g2_addr(half, slot) == 0x200000 + 0x20000 * (2 * half + slot)
    for line in (0, 1, 5, 249):
        assert sdram.level_addr(1, half, slot, line) == expected.g1_line(half, slot, line)
        assert sdram.level_addr(2, half, slot, line) == expected.g2_line(half, slot, line)
    assert sdram.level_addr(1, half, slot, 499) == expected.g1_line(half, slot, 499)


def test_point_list_job_table_and_result_ring_addresses():
    assert (sdram.POINTS_BASE, sdram.POINTS_END) == (0x300000, 0x400000)
    assert sdram.job_table_addr(0) == 0x400000
    assert sdram.job_table_addr(1) == 0x420000
    assert sdram.job_record_addr(1, 0) == 0x420000 + 8
    assert sdram.job_record_addr(0, 1023) == 0x400000 + 8 + 8 * 1023
    for sheet, entry in [(0, 0), (1, 1), (2, 2), (3, 0), (65535, 0), (7, 1)]:
        assert sdram.ring_addr(sheet) == 0x480000 + 0x8000 * entry
    assert sdram.ring_addr(4, 3) == 0x488000 + 24


def test_regions_hold_their_largest_contents_without_overlap():
    regions = [
        (expected.g0_line(0, 0), expected.g0_line(0, LEVEL_LINES[0])),
        (expected.g0_line(1, 0), expected.g0_line(1, LEVEL_LINES[0])),
    ]
    for half in (0, 1):
        for slot in (0, 1):
            regions.append((expected.g1_line(half, slot, 0), expected.g1_line(half, slot, LEVEL_LINES[1])))
            regions.append((expected.g2_line(half, slot, 0), expected.g2_line(half, slot, LEVEL_LINES[2])))
    regions.append((expected.POINTS_FIRST, expected.POINTS_LAST + 1))
    for buffer in (0, 1):
        regions.append((expected.job_buffer(buffer), expected.job_buffer(buffer) + 8 + 8 * 1024))
    for entry in range(3):
        regions.append((expected.ring_entry(entry), expected.ring_entry(entry) + 8 * 1025))
    regions.sort()
    assert all(end <= following for (_, end), (following, _) in zip(regions, regions[1:]))
    assert regions[-1][1] <= 1 << 23


# BANKS AND BYTES

@pytest.mark.parametrize("level", [0, 1, 2])
def test_line_l_of_every_level_is_in_bank_l_mod_4(level):
    for half in (0, 1):
        for slot in (0, 1):
            for line in range(LEVEL_LINES[level]):
                address = sdram.level_addr(level, half if level else 0, slot, line)
                assert (address >> 9) & 3 == line % 4
                assert sdram.bank(address) == line % 4
                assert address & 0x1FF == 0


def test_word_address_splits_into_row_bank_and_column():
    address = (0xABC << 11) | (2 << 9) | 0x155
    assert (sdram.row(address), sdram.bank(address), sdram.column(address)) == (0xABC, 2, 0x155)


def test_pixel_x_is_byte_x_mod_4_of_word_x_div_4():
    memory = sdram.ChannelMemory()
    pixels = np.arange(40, dtype=np.uint8) * 3 + 1
    address = expected.g1_line(1, 0, 7)
    memory.write_line(address, pixels)
    for x in range(40):
        assert (memory.read_word(address + x // 4) >> (8 * (x % 4))) & 0xFF == pixels[x]


def test_tile_read_returns_pixels_written_as_words():
    memory = sdram.ChannelMemory()
    picture = np.random.default_rng(2).integers(0, 256, size=(12, 32), dtype=np.uint8)
    expected.write_level(memory, 2, 1, 1, picture)
    assert np.array_equal(memory.read_tile(2, 1, 1, 8, 3, 16, 6), picture[3:9, 8:24])
