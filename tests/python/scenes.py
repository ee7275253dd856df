from model import sdram, search

import expected

ONE = expected.ONE
IDENTITY = (ONE, 0, 0, ONE)


def grid(columns, rows, spacing_x, spacing_y, xs=None, ys=None):
    xs = xs if xs is not None else [spacing_x * i for i in range(columns)]
    ys = ys if ys is not None else [spacing_y * j for j in range(rows)]
    return [(x, y) for y in ys for x in xs]


def sampled_list(level_image, origin, level, targets, a=IDENTITY, curve=0):
    """Points whose P0 is the engine output on level_image at Ok + A t, with the level's curvature term."""
    ok = (expected.level_origin(origin[0], level), expected.level_origin(origin[1], level))
    points = []
    for tx, ty in targets:
        t, blanked = expected.evaluate(level_image, a, ok[0], ok[1], tx, ty, curve=curve, level=level)
        assert not blanked, "template point outside its reference level"
        points.append((tx, ty, t))
    return points


def box(points):
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


class Scene:
    def __init__(self, width, height, slot=0):
        self.width = width
        self.height = height
        self.slot = slot
        self.memories = [sdram.ChannelMemory(), sdram.ChannelMemory()]
        self.next_address = expected.POINTS_FIRST

    def put_levels(self, half, levels):
        for level, image in enumerate(levels):
            expected.write_level(self.memories[half], level, half, self.slot, image)

    def put_words(self, words):
        address = self.next_address
        for memory in self.memories:
            memory.write_words(address, words)
        self.next_address += 512
        return address

    def put_list(self, points):
        return self.put_words([expected.point_word(tx, ty, p0) for tx, ty, p0 in points])

    def put_template(self, lists, boxes=None, gain=256, offset=0, blank=0, curve=0):
        """lists: G0, G1, G2 point lists. Returns the descriptor address."""
        boxes = boxes or [box(points) for points in lists]
        entries = [(self.put_list(points), len(points), level_box, sum(p[2] for p in points))
                   for points, level_box in zip(lists, boxes)]
        return self.put_words(expected.descriptor_words(entries, gain, offset, blank, curve))

    def source(self, bad=None):
        return search.MemorySource(self.memories, self.slot, self.width, self.height, bad)

    def search(self, descriptor, origin, a=IDENTITY, half=0):
        job = search.decode_job(expected.search_job_words(1, half, descriptor, a, origin))
        return search.run_search(job, self.source())

    def region(self, words, half=0):
        return search.run_region(search.decode_job(words), self.source())
