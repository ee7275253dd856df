"""Point-list selection from a reference template and the point-list area."""

import math
from dataclasses import dataclass

import numpy as np

from .engine import ONE, PointList
from .sdram import LINE_SLOT_WORDS, POINTS_BASE, POINTS_END
from .search import Descriptor, LevelList, SearchJob, RegionJob, bounding_box, level_origin

# Window half-size in level pixels (x, y) and point count, per level
FULL_PLAN = {2: (8, 8, 48), 1: (12, 12, 48), 0: (20, 20, 64)}
SHORT_PLAN = {2: (6, 2, 16), 1: (8, 4, 24), 0: (10, 6, 32)}


@dataclass
class Template:
    """Point lists of one tie-point, G0 first, with the G0 origin of target (0, 0)."""
    origin: tuple                   # s15.16
    lists: list
    descriptor: Descriptor = None
    address: int = None


def template_centre(plan):
    """Target coordinates at level 0 that land on the tie-point centre."""
    return (max(plan[k][0] << k for k in plan), max(plan[k][1] << k for k in plan))


def interpolate(image, x, y):
    """Bilinear samples of an image at float positions, edges held."""
    height, width = image.shape
    x = np.clip(x, 0, width - 1.000001)
    y = np.clip(y, 0, height - 1.000001)
    xi = np.floor(x).astype(int)
    yi = np.floor(y).astype(int)
    fx = x - xi
    fy = y - yi
    xj = np.minimum(xi + 1, width - 1)
    yj = np.minimum(yi + 1, height - 1)
    image = image.astype(np.float64)
    top = image[yi, xi] * (1 - fx) + image[yi, xj] * fx
    bottom = image[yj, xi] * (1 - fx) + image[yj, xj] * fx
    return top * (1 - fy) + bottom * fy


def level_patch(levels, origin, level, x_range, y_range):
    """Reference level values at target coordinates, sampled at Ok + t as the engine would."""
    ox = level_origin(origin[0], level) / ONE
    oy = level_origin(origin[1], level) / ONE
    tx, ty = np.meshgrid(np.arange(*x_range), np.arange(*y_range))
    return tx, ty, interpolate(levels[level], ox + tx, oy + ty)


def select_points(values, tx, ty, count):
    """Pick distinctive points: the strongest gradient of each cell, then the strongest left.

    Cells spread the points over the window as point correlation needs.
    The patch border only feeds the gradient.
    """
    gy, gx = np.gradient(values)
    strength = (np.abs(gx) + np.abs(gy))[1:-1, 1:-1]
    tx, ty, values = tx[1:-1, 1:-1], ty[1:-1, 1:-1], values[1:-1, 1:-1]
    height, width = strength.shape

    columns = max(1, int(math.ceil(math.sqrt(count * width / height))))
    rows = max(1, int(math.ceil(count / columns)))
    chosen = []
    for j in range(rows):
        for i in range(columns):
            ys = slice(j * height // rows, (j + 1) * height // rows)
            xs = slice(i * width // columns, (i + 1) * width // columns)
            cell = strength[ys, xs]
            if cell.size == 0:
                continue
            index = np.unravel_index(np.argmax(cell), cell.shape)
            chosen.append((cell[index], ys.start + index[0], xs.start + index[1]))
    chosen.sort(reverse=True)
    picked = {(y, x) for _, y, x in chosen[:count]}

    # fill up from the strongest remaining points
    if len(picked) < count:
        for flat in np.argsort(-strength, axis=None):
            y, x = divmod(int(flat), width)
            if (y, x) not in picked:
                picked.add((y, x))
                if len(picked) == count:
                    break

    order = sorted(picked)
    ys = np.array([p[0] for p in order])
    xs = np.array([p[1] for p in order])
    return PointList(tx[ys, xs].astype(np.int64), ty[ys, xs].astype(np.int64),
                     np.clip(np.rint(values[ys, xs]), 0, 255).astype(np.int64), np.zeros(len(order), dtype=np.int64))


def make_template(levels, centre, plan=FULL_PLAN):
    """Template for a tie-point centred at a G0 position of the reference pyramid."""
    middle = template_centre(plan)
    origin = (int(round((centre[0] - middle[0]) * ONE)), int(round((centre[1] - middle[1]) * ONE)))
    lists = []
    for level in (0, 1, 2):
        half_x, half_y, count = plan[level]
        cx, cy = middle[0] >> level, middle[1] >> level
        tx, ty, values = level_patch(levels, origin, level, (cx - half_x - 1, cx + half_x + 1),
                                     (cy - half_y - 1, cy + half_y + 1))
        lists.append(select_points(values, tx, ty, count))
    return Template(origin, lists)


def descriptor(lists, gain=256, offset=0, blank=0, addresses=(0, 0, 0), a=(ONE, 0, 0, ONE), curve=0):
    """Descriptor whose boxes cover the job's A and the curvature term of each level."""
    return Descriptor([LevelList(addr, len(points), bounding_box(points, a, curve, level), int(np.sum(points.p0)))
                       for level, (addr, points) in enumerate(zip(addresses, lists))], gain, offset, blank, curve)


# CURVED LABELS

CURVE_ONE = 1 << 24     # K of 1 / G0 pixel
BOW_LIMIT = 2.0         # G0 pixels over any level's list


def list_bow(lists, curve):
    """Largest bow |K| (tx_max - tx_min)^2 / 4 over the levels' lists, tx in G0 pixels."""
    spans = [(int(points.tx.max()) - int(points.tx.min())) << level for level, points in enumerate(lists)]
    return abs(curve) * max(spans) ** 2 / 4 / CURVE_ONE


def bent_transform(origin, curvature, bend_x):
    """K, A and origin of a label whose y bends by curvature (x - bend_x)^2, in G0 pixels.

    The engine measures the term from tx = 0, so its shift and shear over the
    list go into Oy and A10, and the term itself adds only the bow.
    """
    curve = int(round(curvature * CURVE_ONE))
    offset = origin[0] / ONE - bend_x
    a10 = int(round(2 * curve * offset / CURVE_ONE * ONE))
    oy = origin[1] + int(round(curve * offset * offset / CURVE_ONE * ONE))
    return curve, (ONE, 0, a10, ONE), (origin[0], oy)


def fitted_transform(origin, curvature, bend_x, tx):
    """A and origin of the same bend without the term: the least-squares line over target x values tx."""
    curve = int(round(curvature * CURVE_ONE))
    tx = np.asarray(tx, dtype=np.float64)
    x = origin[0] / ONE + tx - bend_x
    slope, intercept = np.polyfit(tx, curve / CURVE_ONE * x * x, 1)
    return (ONE, 0, int(round(slope * ONE)), ONE), (origin[0], origin[1] + int(round(intercept * ONE)))


def predicted_shift(origin, a, curve, job_origin, target):
    """G0 displacement of target t that a job's transform predicts against the flat template."""
    tx, ty = target
    sx = job_origin[0] + a[0] * tx + a[1] * ty
    sy = job_origin[1] + a[2] * tx + a[3] * ty + curve * tx * tx / 256
    return (sx - origin[0]) / ONE - tx, (sy - origin[1]) / ONE - ty


# POINT-LIST AREA

class PointArea:
    """Allocator for the point-list area. No block crosses a line slot, so each loads in one request."""

    def __init__(self, base=POINTS_BASE):
        self.next = base

    def place(self, words):
        if len(words) > LINE_SLOT_WORDS:
            raise ValueError("block longer than a line slot")
        room = LINE_SLOT_WORDS - (self.next & (LINE_SLOT_WORDS - 1))
        if len(words) > room:
            self.next += room
        if self.next + len(words) > POINTS_END:
            raise ValueError("point-list area full")
        addr = self.next
        self.next += len(words)
        return addr


def write_template(memories, area, template, gain=256, offset=0, blank=0, a=(ONE, 0, 0, ONE), curve=0):
    """Place a template's lists and descriptor in every channel. Returns the descriptor address."""
    addresses = []
    for points in template.lists:
        words = points.words()
        addr = area.place(words)
        for memory in memories:
            memory.write_words(addr, words)
        addresses.append(addr)
    template.descriptor = descriptor(template.lists, gain, offset, blank, addresses, a, curve)
    words = template.descriptor.words()
    template.address = area.place(words)
    for memory in memories:
        memory.write_words(template.address, words)
    return template.address


def write_list(memories, area, points):
    words = points.words()
    addr = area.place(words)
    for memory in memories:
        memory.write_words(addr, words)
    return addr


def search_job(number, half, template, a=(ONE, 0, 0, ONE)):
    return SearchJob(number, half, template.address, *a, template.origin[0], template.origin[1])


def block_list(width, height, p0=None):
    """A filled block of target points for region jobs, P0 from a fixed pattern unless given."""
    ty, tx = np.mgrid[0:height, 0:width]
    tx = tx.reshape(-1).astype(np.int64)
    ty = ty.reshape(-1).astype(np.int64)
    if p0 is None:
        p0 = (tx * 37 + ty * 11 + 5) & 0xFF
    return PointList(tx, ty, np.broadcast_to(np.asarray(p0, dtype=np.int64), tx.shape).copy(),
                     np.zeros_like(tx))


def region_job(number, half, level, addr, points, x0, y0, step, count, gain=256, offset=0, blank=0):
    box = (int(points.tx.min()), int(points.ty.min()), int(points.tx.max()), int(points.ty.max()))
    return RegionJob(number, half, level, addr, len(points), x0, y0, step[0], step[1], count[0], count[1],
                     box, gain, offset, blank)
