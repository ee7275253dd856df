"""Synthetic stamp sheets with known sub-pixel distortions."""

import json
import math
from dataclasses import dataclass, field, asdict

import numpy as np


@dataclass
class SheetSettings:
    """Everything that fixes a set of sheets. A seed makes every sheet reproducible."""
    seed: int = 1
    width: int = 1600               # frame of one half
    height: int = 1000
    sheet_size: tuple = (1600, 1000)    # stamp grid of one half
    window: tuple = (0, 0)          # frame corner within the half
    cell: tuple = (160, 200)        # stamp pitch, x and y
    stamp: tuple = (144, 184)       # printed stamp size
    designs: int = 4
    supersample: int = 4
    paper: float = 226.0
    ink: float = 28.0
    shift: float = 3.0              # per-stamp translation, uniform +-, G0 pixels
    half_shift: float = 3.0         # per-half translation of the whole sheet
    rotation: float = 0.2           # degrees, uniform +-
    scale: float = 0.002            # relative, uniform +-
    density: tuple = (0.85, 1.15)   # ink density factor
    blur: tuple = (0.3, 0.7)        # Gaussian sigma in pixels
    noise: tuple = (1.0, 2.5)       # camera noise sigma in grey levels
    tie_points: tuple = (3, 3)      # per stamp, x and y
    tie_margin: tuple = (36, 46)    # first tie-point from the stamp corner
    bow: tuple = (0.0, 0.0)         # label bow in G0 pixels over bow_span, magnitude uniform, sign random
    bow_span: float = 60.0          # G0 pixels of x
    bend_column: str = "label"      # "label": the bend moves with the label's translation, "sheet": it stays put

    def __post_init__(self):
        if self.bend_column not in ("label", "sheet"):
            raise ValueError(f"bend_column {self.bend_column!r}, not label or sheet")

    @classmethod
    def load(cls, path):
        with open(path) as handle:
            data = json.load(handle)
        for key, value in data.items():
            if isinstance(value, list):
                data[key] = tuple(value)
        return cls(**data)

    def save(self, path):
        with open(path, "w") as handle:
            json.dump(asdict(self), handle, indent=2)
            handle.write("\n")


# PRIMITIVES

class Segment:
    def __init__(self, x0, y0, x1, y1, half_width, value=1.0):
        self.p = (x0, y0, x1, y1)
        self.half_width = half_width
        self.value = value

    def box(self):
        x0, y0, x1, y1 = self.p
        m = self.half_width
        return min(x0, x1) - m, min(y0, y1) - m, max(x0, x1) + m, max(y0, y1) + m

    def coverage(self, u, v):
        x0, y0, x1, y1 = self.p
        dx, dy = x1 - x0, y1 - y0
        length = dx * dx + dy * dy
        if length == 0:
            s = np.zeros_like(u)
        else:
            s = np.clip(((u - x0) * dx + (v - y0) * dy) / length, 0.0, 1.0)
        distance = np.hypot(u - x0 - s * dx, v - y0 - s * dy)
        return np.where(distance <= self.half_width, self.value, 0.0)


class Ring:
    def __init__(self, cx, cy, radius, half_width, value=1.0):
        self.c = (cx, cy)
        self.radius = radius
        self.half_width = half_width
        self.value = value

    def box(self):
        r = self.radius + self.half_width
        return self.c[0] - r, self.c[1] - r, self.c[0] + r, self.c[1] + r

    def coverage(self, u, v):
        distance = np.abs(np.hypot(u - self.c[0], v - self.c[1]) - self.radius)
        return np.where(distance <= self.half_width, self.value, 0.0)


class Ellipse:
    def __init__(self, cx, cy, rx, ry, value):
        self.c = (cx, cy)
        self.r = (rx, ry)
        self.value = value

    def box(self):
        return self.c[0] - self.r[0], self.c[1] - self.r[1], self.c[0] + self.r[0], self.c[1] + self.r[1]

    def coverage(self, u, v):
        inside = ((u - self.c[0]) / self.r[0]) ** 2 + ((v - self.c[1]) / self.r[1]) ** 2 <= 1.0
        return np.where(inside, self.value, 0.0)


class Wave:
    """A wavy line across a band, y = y0 + a sin(k x + phase)."""

    def __init__(self, x0, x1, y0, amplitude, wavenumber, phase, half_width, value):
        self.x = (x0, x1)
        self.y0 = y0
        self.amplitude = amplitude
        self.wavenumber = wavenumber
        self.phase = phase
        self.half_width = half_width
        self.value = value

    def box(self):
        m = self.amplitude + self.half_width + 1
        return self.x[0], self.y0 - m, self.x[1], self.y0 + m

    def coverage(self, u, v):
        centre = self.y0 + self.amplitude * np.sin(self.wavenumber * u + self.phase)
        slope = self.amplitude * self.wavenumber * np.cos(self.wavenumber * u + self.phase)
        distance = np.abs(v - centre) / np.sqrt(1.0 + slope * slope)
        inside = (distance <= self.half_width) & (u >= self.x[0]) & (u <= self.x[1])
        return np.where(inside, self.value, 0.0)


@dataclass
class Design:
    tint: tuple                     # coverage at (0, 0), slope in x and y
    art: list = field(default_factory=list)


def make_design(rng, width, height):
    """A stamp motif from procedural parts: border, guilloche, rings, portrait, hatching and text."""
    art = []

    # borders
    for inset, half_width in ((4.0, 1.4), (9.0, 0.6)):
        x0, y0, x1, y1 = inset, inset, width - inset, height - inset
        for p in ((x0, y0, x1, y0), (x1, y0, x1, y1), (x1, y1, x0, y1), (x0, y1, x0, y0)):
            art.append(Segment(*p, half_width))

    # guilloche background, every line with its own phase so no period repeats
    for y in np.arange(16.0, height - 14.0, rng.uniform(5.5, 7.5)):
        art.append(Wave(12.0, width - 12.0, y + rng.uniform(-1, 1), rng.uniform(1.0, 3.0),
                        rng.uniform(0.08, 0.25), rng.uniform(0, 2 * math.pi), rng.uniform(0.35, 0.6),
                        rng.uniform(0.25, 0.45)))

    # rings
    cx, cy = width * rng.uniform(0.4, 0.6), height * rng.uniform(0.42, 0.58)
    for radius in sorted(rng.uniform(8, min(width, height) * 0.38, size=rng.integers(3, 6))):
        art.append(Ring(cx + rng.uniform(-3, 3), cy + rng.uniform(-3, 3), radius, rng.uniform(0.6, 1.8)))

    # portrait blobs
    for _ in range(rng.integers(4, 8)):
        art.append(Ellipse(cx + rng.uniform(-25, 25), cy + rng.uniform(-30, 30), rng.uniform(4, 14),
                           rng.uniform(4, 18), rng.uniform(0.5, 0.9)))

    # fine hatching with uneven spacing
    for _ in range(2):
        hx, hy = rng.uniform(14, width - 44), rng.uniform(30, height - 60)
        x = hx
        angle = rng.uniform(-0.6, 0.6)
        while x < hx + 30:
            art.append(Segment(x, hy, x + 20 * math.sin(angle), hy + 20 * math.cos(angle), 0.45))
            x += rng.uniform(2.2, 4.5)

    # text rows
    rows = [16.0, 30.0, height - 40.0, height - 26.0]
    for row in rows:
        x = 14.0 + rng.uniform(0, 6)
        size = rng.uniform(7, 10)
        while x < width - 14.0 - size:
            if rng.random() < 0.15:
                x += size
                continue
            anchors = [(x + i * size * 0.45, row + j * size * 0.45) for i in range(3) for j in range(3)]
            for _ in range(rng.integers(2, 5)):
                a, b = rng.choice(len(anchors), size=2, replace=False)
                art.append(Segment(*anchors[a], *anchors[b], rng.uniform(0.6, 1.1)))
            x += size * 1.25

    tint = (rng.uniform(0.04, 0.12), rng.uniform(0.0, 0.25) / width, rng.uniform(0.0, 0.25) / height)
    return Design(tint, art)


# LAYOUT

@dataclass
class Stamp:
    """One printed stamp: sheet = origin + centre + M (u - centre) + shift, then y bent by
    curvature (x - bend_x)^2, where bend_x is the centre column of the label as printed.

    With the sheet's bend column, bend_x stays at the nominal centre column, so
    a label printed s pixels off in x takes an extra slope 2 curvature s in y
    that the host cannot know.
    """
    design: int
    origin: tuple
    matrix: tuple                   # m00, m01, m10, m11
    shift: tuple
    density: float = 1.0
    blur: float = 0.0
    curvature: float = 0.0          # 1 / G0 pixel

    def centre(self, settings):
        return settings.stamp[0] / 2.0, settings.stamp[1] / 2.0

    def bend_x(self, settings):
        if settings.bend_column == "sheet":
            return self.origin[0] + settings.stamp[0] / 2.0
        return self.origin[0] + settings.stamp[0] / 2.0 + self.shift[0]

    def to_sheet(self, settings, u, v):
        cx, cy = self.centre(settings)
        m00, m01, m10, m11 = self.matrix
        du, dv = u - cx, v - cy
        x = self.origin[0] + cx + m00 * du + m01 * dv + self.shift[0]
        y = self.origin[1] + cy + m10 * du + m11 * dv + self.shift[1]
        return x, y + self.curvature * (x - self.bend_x(settings)) ** 2

    def to_stamp(self, settings, x, y):
        cx, cy = self.centre(settings)
        m00, m01, m10, m11 = self.matrix
        det = m00 * m11 - m01 * m10
        y = y - self.curvature * (x - self.bend_x(settings)) ** 2
        dx = x - self.origin[0] - cx - self.shift[0]
        dy = y - self.origin[1] - cy - self.shift[1]
        return cx + (m11 * dx - m01 * dy) / det, cy + (-m10 * dx + m00 * dy) / det

    def sheet_box(self, settings, u0, v0, u1, v1):
        """Sheet box of a stamp rectangle. The middle column is sampled too, where a bent edge peaks."""
        middle = min(max(self.centre(settings)[0], u0), u1)
        points = [self.to_sheet(settings, u, v) for u in (u0, middle, u1) for v in (v0, v1)]
        return (min(p[0] for p in points), min(p[1] for p in points),
                max(p[0] for p in points), max(p[1] for p in points))


def designs(settings):
    rng = np.random.default_rng([settings.seed, 0])
    return [make_design(rng, *settings.stamp) for _ in range(settings.designs)]


def grid(settings):
    """Nominal stamp origins of one half with their design numbers."""
    columns = settings.sheet_size[0] // settings.cell[0]
    rows = settings.sheet_size[1] // settings.cell[1]
    gap = ((settings.cell[0] - settings.stamp[0]) / 2.0, (settings.cell[1] - settings.stamp[1]) / 2.0)
    out = []
    for row in range(rows):
        for column in range(columns):
            origin = (column * settings.cell[0] + gap[0], row * settings.cell[1] + gap[1])
            out.append((origin, (row * 3 + column) % settings.designs))
    return out


def label_curvatures(settings, half):
    """Curvature of every label of a half, the same on every sheet and known to the host.

    A bow b over the span s is a curvature of 4 b / s^2. The draws come from
    their own generator, so flat settings render as before.
    """
    count = len(grid(settings))
    if settings.bow[1] <= 0:
        return [0.0] * count
    rng = np.random.default_rng([settings.seed, 3, half])
    bows = rng.uniform(*settings.bow, size=count) * rng.choice([-1.0, 1.0], size=count)
    return [float(4.0 * bow / settings.bow_span ** 2) for bow in bows]


def layout(settings, sheet, half):
    """Stamps of one half of a printed sheet.

    Sheet None gives the reference: no distortion, nominal density and the
    middle of the blur range, and flat labels. Templates taken from an
    unblurred render put the sub-pixel peaks up to 0.3 pixel off on blurred
    prints.
    """
    stamps = []
    if sheet is None:
        blur = sum(settings.blur) / 2.0
        for origin, design in grid(settings):
            stamps.append(Stamp(design, origin, (1.0, 0.0, 0.0, 1.0), (0.0, 0.0), 1.0, blur))
        return stamps
    rng = np.random.default_rng([settings.seed, 1, sheet, half])
    half_shift = rng.uniform(-settings.half_shift, settings.half_shift, size=2)
    curvatures = label_curvatures(settings, half)
    for (origin, design), curvature in zip(grid(settings), curvatures):
        angle = math.radians(rng.uniform(-settings.rotation, settings.rotation))
        scale = 1.0 + rng.uniform(-settings.scale, settings.scale)
        matrix = (scale * math.cos(angle), -scale * math.sin(angle), scale * math.sin(angle), scale * math.cos(angle))
        shift = tuple(rng.uniform(-settings.shift, settings.shift, size=2) + half_shift)
        stamps.append(Stamp(design, origin, matrix, shift, rng.uniform(*settings.density), rng.uniform(*settings.blur),
                            curvature))
    return stamps


# RENDERING

def _gaussian(image, sigma):
    if sigma <= 0:
        return image
    radius = int(math.ceil(3 * sigma))
    taps = np.exp(-0.5 * (np.arange(-radius, radius + 1) / sigma) ** 2)
    taps /= taps.sum()
    padded = np.pad(image, radius, mode="edge")
    rows = sum(taps[i] * padded[:, i:i + image.shape[1]] for i in range(2 * radius + 1))
    return sum(taps[i] * rows[i:i + image.shape[0], :] for i in range(2 * radius + 1))


def render_stamp(settings, design, stamp, window):
    """Ink coverage of one stamp over its pixel box, clipped to the window.

    Returns (x0, y0, coverage) or None. Every pixel averages s x s samples
    of the distorted continuous motif, so the sub-pixel truth is exact.
    """
    s = settings.supersample
    wx0, wy0, wx1, wy1 = window
    box = stamp.sheet_box(settings, 0, 0, settings.stamp[0], settings.stamp[1])
    margin = 4 + int(math.ceil(3 * stamp.blur))
    x0 = max(int(math.floor(box[0])) - margin, wx0)
    y0 = max(int(math.floor(box[1])) - margin, wy0)
    x1 = min(int(math.ceil(box[2])) + margin, wx1)
    y1 = min(int(math.ceil(box[3])) + margin, wy1)
    if x1 <= x0 or y1 <= y0:
        return None

    fine_x = x0 + (np.arange((x1 - x0) * s) + 0.5) / s - 0.5
    fine_y = y0 + (np.arange((y1 - y0) * s) + 0.5) / s - 0.5
    art = np.zeros((len(fine_y), len(fine_x)), dtype=np.float32)

    # line art, each part only over its own box
    for part in design.art:
        sx0, sy0, sx1, sy1 = stamp.sheet_box(settings, *part.box())
        ix0 = max(int((sx0 - 1 - x0 + 0.5) * s), 0)
        ix1 = min(int((sx1 + 1 - x0 + 0.5) * s) + 1, len(fine_x))
        iy0 = max(int((sy0 - 1 - y0 + 0.5) * s), 0)
        iy1 = min(int((sy1 + 1 - y0 + 0.5) * s) + 1, len(fine_y))
        if ix1 <= ix0 or iy1 <= iy0:
            continue
        gx, gy = np.meshgrid(fine_x[ix0:ix1], fine_y[iy0:iy1])
        u, v = stamp.to_stamp(settings, gx, gy)
        np.maximum(art[iy0:iy1, ix0:ix1], part.coverage(u, v), out=art[iy0:iy1, ix0:ix1])

    # tint inside the stamp
    gx, gy = np.meshgrid(fine_x, fine_y)
    u, v = stamp.to_stamp(settings, gx, gy)
    inside = (u >= 0) & (v >= 0) & (u < settings.stamp[0]) & (v < settings.stamp[1])
    tint = np.where(inside, design.tint[0] + design.tint[1] * u + design.tint[2] * v, 0.0)
    fine = 1.0 - (1.0 - tint) * (1.0 - art)

    coverage = fine.reshape(y1 - y0, s, x1 - x0, s).mean(axis=(1, 3))
    coverage = np.clip(coverage * stamp.density, 0.0, 1.0)
    return x0, y0, _gaussian(coverage, stamp.blur)


def render(settings, sheet, half, window=None, noise=True, designs_list=None):
    """One frame as uint8. Sheet None renders the reference, without noise.

    window is (x0, y0, x1, y1) in G0 pixels of the half, default the frame window.
    """
    if window is None:
        x0, y0 = settings.window
        window = (x0, y0, x0 + settings.width, y0 + settings.height)
    designs_list = designs_list or designs(settings)
    coverage = np.zeros((window[3] - window[1], window[2] - window[0]), dtype=np.float64)
    for stamp in layout(settings, sheet, half):
        part = render_stamp(settings, designs_list[stamp.design], stamp, window)
        if part is None:
            continue
        x0, y0, values = part
        target = coverage[y0 - window[1]:y0 - window[1] + values.shape[0], x0 - window[0]:x0 - window[0] + values.shape[1]]
        np.maximum(target, values, out=target)
    grey = settings.paper - (settings.paper - settings.ink) * coverage
    if sheet is not None and noise:
        rng = np.random.default_rng([settings.seed, 2, sheet, half])
        grey = grey + rng.normal(0.0, rng.uniform(*settings.noise), size=grey.shape)
    return np.clip(np.rint(grey), 0, 255).astype(np.uint8)


# TRUTH

@dataclass
class TiePoint:
    """A tie-point: nominal G0 centre on the reference, and its stamp."""
    half: int
    stamp: int
    local: tuple                    # centre in stamp coordinates
    nominal: tuple                  # centre in G0 pixels of the reference


def tie_points(settings, half):
    """The tie-point grid of every stamp, nominal centres relative to the frame window."""
    out = []
    wx, wy = settings.window
    nx, ny = settings.tie_points
    mx, my = settings.tie_margin
    for index, (origin, _) in enumerate(grid(settings)):
        for j in range(ny):
            for i in range(nx):
                u = mx + i * (settings.stamp[0] - 2 * mx) / max(nx - 1, 1)
                v = my + j * (settings.stamp[1] - 2 * my) / max(ny - 1, 1)
                out.append(TiePoint(half, index, (u, v), (origin[0] + u - wx, origin[1] + v - wy)))
    return out


def truth(settings, stamps, point):
    """Displacement (dx, dy) in G0 pixels of a tie-point, given its half's layout()."""
    x, y = stamps[point.stamp].to_sheet(settings, *point.local)
    return x - settings.window[0] - point.nominal[0], y - settings.window[1] - point.nominal[1]
