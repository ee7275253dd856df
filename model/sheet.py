"""A whole sheet: frames, pyramids, both channels, the job table walk and the records."""

from dataclasses import dataclass, field

import numpy as np

from . import pyramid, search
from .link import decode_stream
from .sdram import ChannelMemory, ring_addr

HALF_COMPLETE = 0
HALF_CLOCK_LOST = 1
HALF_NO_FRAME = 2
HALF_INCOMPLETE = 3


@dataclass
class HalfInput:
    """One camera's frame for a sheet: pixel FIFO records, or None for no frame."""
    records: list = None
    state: int = HALF_COMPLETE

    @classmethod
    def from_image(cls, image, frame=0, state=HALF_COMPLETE):
        from .link import LineRecord
        image = np.asarray(image, dtype=np.uint8)
        return cls([LineRecord(frame, y, 0, image[y].tobytes()) for y in range(image.shape[0])], state)

    @classmethod
    def from_stream(cls, stream, width, state=HALF_COMPLETE):
        return cls(decode_stream(stream, width), state)


@dataclass
class SheetOutput:
    sheet: int
    results: list                   # SearchResult and RegionResult in table order
    end: search.SheetEnd
    writes: list                    # LevelWrites per half, None for no frame
    jobs: list = field(default_factory=list)

    def records(self):
        """Eight-word records in sending order, end of sheet last."""
        return [result.words() for result in self.results] + [self.end.words()]


def new_memories():
    return [ChannelMemory(), ChannelMemory()]


def write_pyramids(memories, slot, halves, width, height):
    """Builder writes of both halves: G0 to its own channel, G1 and G2 to both."""
    writes = []
    for half, data in enumerate(halves):
        if data.records is None:
            writes.append(None)
            continue
        levels = pyramid.from_records(data.records, width, height)
        memories[half].write_level(0, half, slot, levels.images[0], levels.written[0])
        for level in (1, 2):
            for channel in (0, 1):
                memories[channel].write_level(level, half, slot, levels.images[level], levels.written[level])
        writes.append(levels)
    return writes


def bad_maps(writes, width, height):
    bad = {}
    for half, levels in enumerate(writes):
        for level in range(3):
            if levels is None:
                bad[(half, level)] = np.ones(height >> level, dtype=bool)
            else:
                bad[(half, level)] = levels.bad(level)
    return bad


def run_sheet(sheet, halves, memories, width=1600, height=1000, job_buffer=None, slot=None, ring=False):
    """Run one sheet through the model.

    halves are two HalfInput. The job table is read from channel 0, buffer
    sheet mod 2 unless given. With ring set, the records are also written
    to result ring entry sheet mod 3 of channel A.
    """
    pyramid.check_frame_size(width, height)
    slot = sheet & 1 if slot is None else slot
    job_buffer = sheet & 1 if job_buffer is None else job_buffer

    writes = write_pyramids(memories, slot, halves, width, height)
    source = search.MemorySource(memories, slot, width, height, bad_maps(writes, width, height))

    jobs = search.read_job_table(memories[0], job_buffer)
    results = []
    for job in jobs:
        if halves[job.half].state != HALF_COMPLETE:
            results.append(search.uninspected(job))
        else:
            results.append(search.run_job(job, source))

    bad_lines = tuple(height if levels is None else levels.bad_lines for levels in writes)
    end = search.SheetEnd(sheet, len(jobs), 0, (halves[0].state, halves[1].state), bad_lines)
    output = SheetOutput(sheet, results, end, writes, jobs)

    if ring:
        words = [word for record in output.records() for word in record]
        memories[0].write_words(ring_addr(sheet), words)
    return output
