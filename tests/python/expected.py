import struct
import zlib

import numpy as np

ONE = 1 << 16


# LINK

SYNC = bytes([0xF0, 0x0F, 0xC3, 0xA5])
IDLE = 0x5A


def line_packet(frame, line, pixels, flags=0, width=None):
    pixels = bytes(bytearray(int(value) for value in pixels))
    width = len(pixels) if width is None else width
    body = struct.pack("<HHHH", frame, line, width, flags) + pixels
    return SYNC + body + struct.pack("<I", zlib.crc32(body))


def frame_stream(image, frame, gap=4, lead=16, skip=(), corrupt=None):
    """Idle, then one packet a line with `gap` idle bytes after each. corrupt maps line -> packet edit."""
    out = bytearray([IDLE] * lead)
    height = len(image)
    for line in range(height):
        if line in skip:
            continue
        packet = bytearray(line_packet(frame, line, image[line], 1 if line == height - 1 else 0))
        if corrupt and line in corrupt:
            packet = corrupt[line](packet)
        out += packet + bytes([IDLE] * gap)
    return bytes(out)


def lane_bits(stream):
    """(lane 1, lane 0) bit lists: bits 7 to 4 and 3 to 0 of each byte, most significant first."""
    lane1, lane0 = [], []
    for byte in stream:
        lane1 += [(byte >> bit) & 1 for bit in (7, 6, 5, 4)]
        lane0 += [(byte >> bit) & 1 for bit in (3, 2, 1, 0)]
    return lane1, lane0


def header_word(frame, line, verdict):
    return (0b01 << 34) | (verdict << 32) | ((line & 0xFFFF) << 16) | (frame & 0xFFFF)


def pixel_words(pixels):
    pixels = [int(value) for value in pixels]
    return [pixels[x] | pixels[x + 1] << 8 | pixels[x + 2] << 16 | pixels[x + 3] << 24
            for x in range(0, len(pixels), 4)]


# PYRAMID

def reduce(image):
    image = [[int(value) for value in row] for row in image]
    out = []
    for j in range(len(image) // 2):
        row = []
        for i in range(len(image[0]) // 2):
            total = image[2 * j][2 * i] + image[2 * j][2 * i + 1] + image[2 * j + 1][2 * i] + image[2 * j + 1][2 * i + 1]
            row.append((total + 2) >> 2)
        out.append(row)
    return np.array(out, dtype=np.uint8)


def pyramid(g0):
    g1 = reduce(g0)
    return [np.asarray(g0, dtype=np.uint8), g1, reduce(g1)]


# ENGINE

def curve_term(tx, curve, level):
    """floor(2^L K tx^2 / 2^8) in 1/65,536 pixel, from the exact product."""
    return (curve * tx * tx * 2 ** level) // 256


def evaluate(image, a, c00, c10, tx, ty, gain=256, offset=0, blank=0, curve=0, level=0):
    """(t, blanked) of one point, steps 1 to 5 of the engine arithmetic."""
    height, width = len(image), len(image[0])
    sx = a[0] * tx + a[1] * ty + c00
    sy = a[2] * tx + a[3] * ty + c10 + curve_term(tx, curve, level)
    xi, yi = sx >> 16, sy >> 16
    fx, fy = (sx >> 8) & 255, (sy >> 8) & 255
    if xi < 0 or yi < 0 or xi + 1 >= width or yi + 1 >= height:
        return blank, True
    pa, pb = int(image[yi][xi]), int(image[yi][xi + 1])
    pc, pd = int(image[yi + 1][xi]), int(image[yi + 1][xi + 1])
    top = 256 * pa + (pb - pa) * fx
    bottom = 256 * pc + (pd - pc) * fx
    v = 256 * top + (bottom - top) * fy
    p = (v + 2048) >> 12
    g = p * gain
    return min(max(((g + 2048) >> 12) + offset, 0), 255), False


def operation(image, points, a, c00, c10, gain=256, offset=0, blank=0, curve=0, level=0):
    """(SumT, SumTT, SumTP0, blanked) of one operation over (tx, ty, P0) points."""
    sum_t = sum_tt = sum_tp0 = blanked = 0
    for tx, ty, p0 in points:
        t, is_blanked = evaluate(image, a, c00, c10, tx, ty, gain, offset, blank, curve, level)
        sum_t += t
        sum_tt += t * t
        sum_tp0 += t * p0
        blanked += is_blanked
    return sum_t, sum_tt, sum_tp0, blanked


def cov_var(points, sums):
    n = len(points)
    sum_p0 = sum(p0 for _, _, p0 in points)
    return n * sums[2] - sums[0] * sum_p0, n * sums[1] - sums[0] * sums[0]


# SEARCH

STEPS = [(2, 4, ONE), (1, 2, ONE), (0, 1, ONE), (0, 1, ONE // 2), (0, 1, ONE // 4), (0, 1, ONE // 8)]
TILE_RADIUS = {2: 4, 1: 2, 0: 2}


def level_origin(origin, level):
    return (origin + (1 << 15)) // (1 << level) - (1 << 15)


def plan_tile(lo_x, hi_x, lo_y, hi_y, width, height):
    """(x0, y0, tile width, tile height) of a wanted inclusive span, or "empty" or "too large"."""
    lo_x, hi_x = max(lo_x, 0), min(hi_x, width - 1)
    lo_y, hi_y = max(lo_y, 0), min(hi_y, height - 1)
    if lo_x > hi_x or lo_y > hi_y:
        return "empty"
    x0 = lo_x - lo_x % 4
    tile_width = -(-(hi_x - x0 + 1) // 4) * 4
    tile_height = hi_y - lo_y + 1
    if tile_width > 128 or tile_height > 64:
        return "too large"
    return x0, lo_y, tile_width, tile_height


def beats(cov_s, var_s, cov_b, var_b):
    return cov_s * abs(cov_s) * var_b > cov_b * abs(cov_b) * var_s


def search(levels, lists, boxes, origin, a=(ONE, 0, 0, ONE), gain=256, offset=0, blank=0, curve=0):
    """Six steps of a search on whole level images. Returns ("OK", best per step) or (status, steps so far)."""
    centre = (0, 0)
    best_per_step = []
    for step, (level, radius, spacing) in enumerate(STEPS, start=1):
        image = levels[level]
        ok = (level_origin(origin[0], level), level_origin(origin[1], level))
        points = lists[level]
        if step <= 3:
            if step > 1:
                centre = (2 * best_per_step[-1][0][0], 2 * best_per_step[-1][0][1])
            base_x, base_y = (ok[0] + centre[0]) >> 16, (ok[1] + centre[1]) >> 16
            bx0, by0, bx1, by1 = boxes[level]
            reach = TILE_RADIUS[level]
            plan = plan_tile(base_x + bx0 - reach, base_x + bx1 + reach + 1,
                             base_y + by0 - reach, base_y + by1 + reach + 1, len(image[0]), len(image))
            if plan == "empty":
                return "NO_CANDIDATE", best_per_step
            if plan == "too large":
                return "TILE_TOO_LARGE", best_per_step
            x0, y0, tile_width, tile_height = plan
            tile = np.asarray(image)[y0:y0 + tile_height, x0:x0 + tile_width]
        else:
            centre = best_per_step[-1][0]
        best = None
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                d = (centre[0] + dx * spacing, centre[1] + dy * spacing)
                sums = operation(tile, points, a, ok[0] + d[0] - (x0 << 16), ok[1] + d[1] - (y0 << 16),
                                 gain, offset, blank, curve, level)
                cov, var = cov_var(points, sums)
                if var == 0 or sums[3]:
                    continue
                if best is None or beats(cov, var, best[1], best[2]):
                    best = (d, cov, var)
        if best is None:
            return "NO_CANDIDATE", best_per_step
        best_per_step.append(best)
    return "OK", best_per_step


# SDRAM LAYOUT

def line_slot_address(slot):
    return slot * 512


def g0_line(slot, line):
    return line_slot_address(1024 * slot + line)


def g1_line(half, slot, line):
    return line_slot_address(2048 + 512 * (2 * half + slot) + line)


def g2_line(half, slot, line):
    return line_slot_address(4096 + 256 * (2 * half + slot) + line)


def level_line(level, half, slot, line):
    if level == 0:
        return g0_line(slot, line)
    if level == 1:
        return g1_line(half, slot, line)
    return g2_line(half, slot, line)


POINTS_FIRST = line_slot_address(6144)
POINTS_LAST = line_slot_address(8192) - 1


def job_buffer(buffer):
    return line_slot_address(8192 + 256 * buffer)


def ring_entry(entry):
    return line_slot_address(9216 + 64 * entry)


def write_level(memory, level, half, slot, image):
    for line, row in enumerate(np.asarray(image, dtype=np.uint8)):
        memory.write_words(level_line(level, half, slot, line), pixel_words(row))


# WORDS OF POINT LISTS, DESCRIPTORS AND JOBS

def point_word(tx, ty, p0, p1=0):
    return tx | ty << 8 | p0 << 16 | p1 << 24


def box_word(box):
    return sum((value & 0xFF) << (8 * i) for i, value in enumerate(box))


def descriptor_words(levels, gain=256, offset=0, blank=0, curve=0):
    """levels: (address, count, box, SumP0) for G0, G1 and G2."""
    words = []
    for address, count, box, sum_p0 in levels:
        words += [address | count << 23, box_word(box), sum_p0]
    return words + [gain | (offset & 0x1FF) << 16, blank, curve & 0x3FFFF]


def search_job_words(number, half, descriptor, a=(ONE, 0, 0, ONE), origin=(0, 0)):
    return [number | 0 << 16 | half << 18, descriptor] + [value & 0x3FFFF for value in a] \
        + [origin[0] & 0xFFFFFFFF, origin[1] & 0xFFFFFFFF]


def region_job_words(number, half, level, address, count, x0, y0, step, size, box, gain=256, offset=0, blank=0):
    return [number | 1 << 16 | half << 18 | level << 19, address | count << 23, x0 | y0 << 16,
            step[0] | step[1] << 8 | size[0] << 16 | size[1] << 24, gain | (offset & 0x1FF) << 16, blank,
            box_word(box), 0]


def job_table_words(jobs):
    return [len(jobs)] + [0] * 7 + [word for job in jobs for word in job]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TEXTURES

def smooth_texture(seed, width, height, cell=8, low=20, high=235):
    """Random grey values on a coarse grid, bilinearly spread, so coarse levels still point the right way."""
    rng = np.random.default_rng(seed)
    grid = rng.uniform(low, high, size=(height // cell + 2, width // cell + 2))
    ys = np.arange(height) / cell
    xs = np.arange(width) / cell
    y0, x0 = ys.astype(int), xs.astype(int)
    fy, fx = (ys - y0)[:, None], (xs - x0)[None, :]
    top = grid[y0][:, x0] * (1 - fx) + grid[y0][:, x0 + 1] * fx
    bottom = grid[y0 + 1][:, x0] * (1 - fx) + grid[y0 + 1][:, x0 + 1] * fx
    return np.rint(top * (1 - fy) + bottom * fy).astype(np.uint8)


def shifted(image, shift, fill):
    """image moved by an integer (dx, dy), uncovered pixels set to fill."""
    image = np.asarray(image)
    out = np.full_like(image, fill)
    dx, dy = shift
    height, width = image.shape
    out[max(dy, 0):height + min(dy, 0), max(dx, 0):width + min(dx, 0)] = \
        image[max(-dy, 0):height + min(-dy, 0), max(-dx, 0):width + min(-dx, 0)]
    return out
