"""SDRAM address map and a sparse model of one channel."""

import numpy as np

WORDS = 1 << 23
LINE_SLOT_WORDS = 512
LINE_SLOTS = WORDS // LINE_SLOT_WORDS

G0_BASE = 0x000000
G1_BASE = 0x100000
G2_BASE = 0x200000
POINTS_BASE = 0x300000
POINTS_END = 0x400000
JOBS_BASE = 0x400000
RING_BASE = 0x480000

G0_SLOT_WORDS = 0x80000
G1_SLOT_WORDS = 0x40000
G2_SLOT_WORDS = 0x20000
JOB_BUFFER_WORDS = 0x20000
RING_ENTRY_WORDS = 0x8000

MAX_JOBS = 1024
JOB_WORDS = 8
RECORD_WORDS = 8


# ADDRESS MAP

def g0_addr(slot, line=0):
    return G0_BASE + G0_SLOT_WORDS * slot + LINE_SLOT_WORDS * line


def g1_addr(half, slot, line=0):
    return G1_BASE + G1_SLOT_WORDS * (2 * half + slot) + LINE_SLOT_WORDS * line


def g2_addr(half, slot, line=0):
    return G2_BASE + G2_SLOT_WORDS * (2 * half + slot) + LINE_SLOT_WORDS * line


def level_addr(level, half, slot, line=0):
    """First word of a level line. G0 has no half because each channel holds only its own."""
    if level == 0:
        return g0_addr(slot, line)
    if level == 1:
        return g1_addr(half, slot, line)
    if level == 2:
        return g2_addr(half, slot, line)
    raise ValueError(f"level {level}")


def job_table_addr(buffer):
    return JOBS_BASE + JOB_BUFFER_WORDS * buffer


def job_record_addr(buffer, index):
    return job_table_addr(buffer) + JOB_WORDS + JOB_WORDS * index


def ring_entry(sheet):
    return sheet % 3


def ring_addr(sheet, record=0):
    return RING_BASE + RING_ENTRY_WORDS * ring_entry(sheet) + RECORD_WORDS * record


def bank(addr):
    return (addr >> 9) & 3


def row(addr):
    return addr >> 11


def column(addr):
    return addr & 0x1FF


# CHANNEL MEMORY

class ChannelMemory:
    """Sparse channel memory, one numpy array per touched line slot. Unwritten words read as zero."""

    def __init__(self):
        self.slots = {}

    def _slot(self, index):
        slot = self.slots.get(index)
        if slot is None:
            slot = np.zeros(LINE_SLOT_WORDS, dtype=np.uint32)
            self.slots[index] = slot
        return slot

    def read_word(self, addr):
        slot = self.slots.get(addr >> 9)
        return 0 if slot is None else int(slot[addr & 0x1FF])

    def write_word(self, addr, value):
        if not 0 <= addr < WORDS:
            raise ValueError(f"address {addr:#x} outside the channel")
        self._slot(addr >> 9)[addr & 0x1FF] = value & 0xFFFFFFFF

    def read_words(self, addr, count):
        return [self.read_word(addr + i) for i in range(count)]

    def write_words(self, addr, words):
        words = np.asarray(words, dtype=np.uint64).astype(np.uint32)
        position = 0
        while position < len(words):
            index = (addr + position) >> 9
            start = (addr + position) & 0x1FF
            take = min(LINE_SLOT_WORDS - start, len(words) - position)
            self._slot(index)[start:start + take] = words[position:position + take]
            position += take

    def copy(self):
        other = ChannelMemory()
        other.slots = {index: slot.copy() for index, slot in self.slots.items()}
        return other

    # Image lines

    def write_line(self, addr, pixels):
        """Write a line of pixels (length a multiple of 4) at the start of a line slot."""
        data = np.ascontiguousarray(pixels, dtype=np.uint8).view("<u4")
        self._slot(addr >> 9)[(addr & 0x1FF):(addr & 0x1FF) + len(data)] = data

    def write_level(self, level, half, slot, image, written=None):
        """Write the lines of a level image, or only those marked in `written`."""
        for line in range(image.shape[0]):
            if written is None or written[line]:
                self.write_line(level_addr(level, half, slot, line), image[line])

    def read_tile(self, level, half, slot, x0, y0, width, height):
        """Pixels of a tile as height x width uint8, x0 and width multiples of 4."""
        tile = np.zeros((height, width), dtype=np.uint8)
        first = x0 >> 2
        for y in range(height):
            slot_words = self.slots.get(level_addr(level, half, slot, y0 + y) >> 9)
            if slot_words is not None:
                tile[y] = slot_words[first:first + (width >> 2)].view(np.uint8)
        return tile

    def read_level(self, level, half, slot, width, height):
        return self.read_tile(level, half, slot, 0, 0, width, height)
