#!/usr/bin/env python3
# ===========================================================================
# warp_golden.py     Expected knots and coordinates for the warp unit test
# ===========================================================================

import argparse
import math
import os
import random

POSITIONS   = 196
KNOTS       = 8
WINDOW_ROWS = 28
ONE         = 1 << 22
FOCAL_PX    = 2000


# ===========================================================================
# Arithmetic of the warp generator
# ===========================================================================

def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def reciprocal(w):
    clamped = min(max(w, 1 << 21), (1 << 23) - 1)
    return ((1 << 45) - 1) // clamped


def knots(h, cx, cy, stripe, y):
    h00, h01, h02, h10, h11, h12, h20, h21, h22 = h
    ku = []
    kv = []
    for n in range(KNOTS):
        x = 192 * stripe - 2 + 32 * n - cx
        yc = y - cy
        u = h00 * x + h01 * yc + (h02 << 12)
        v = h10 * x + h11 * yc + (h12 << 12)
        w = ((h20 * x + h21 * yc) >> 10) + h22
        r = reciprocal(w)
        ku.append(wrap24((cx << 10) + (((u >> 12) * r + (1 << 22)) >> 23)))
        kv.append(wrap24((cy << 10) + (((v >> 12) * r + (1 << 22)) >> 23)))
    return ku, kv


def row_range(kv, rows):
    lo = min(max((min(kv) >> 10) - 1, 0), rows - 4)
    hi = min(max((max(kv) >> 10) + 2, 3), rows - 1)
    return lo, hi


def shared_window(lows, highs, previous_low):
    win_lo = max(min(lows), previous_low)
    win_hi = max(min(max(highs), win_lo + WINDOW_ROWS - 1), win_lo + 3)
    return win_lo, win_hi


def coordinate(ku, kv, j, stripe, y, stripes, rows, win_lo, win_hi):
    n, m = divmod(j, 32)
    u = ku[n] + (((ku[n + 1] - ku[n]) * m) >> 5)
    v = kv[n] + (((kv[n + 1] - kv[n]) * m) >> 5)
    x = 192 * stripe - 2 + j
    px = x & 1
    py = y & 1
    u1 = u - (px << 10)
    v1 = v - (py << 10)
    i, fx = u1 >> 11, (u1 >> 3) & 255
    iv, fy = v1 >> 11, (v1 >> 3) & 255

    imax = (192 * stripes - 4) // 2
    vmaxi = (rows - 4) // 2
    if i < 0:
        i, fx = 0, 0
    if i > imax:
        i, fx = imax, 256
    if iv < 0:
        iv, fy = 0, 0
    if iv > vmaxi:
        iv, fy = vmaxi, 256
    cimg = 2 * i + px
    r0 = 2 * iv + py

    column_clamp = False
    c = cimg - (192 * stripe - 32)
    if c < 0:
        c, fx, column_clamp = px, 0, True
    if c > 252 + px:
        c, fx, column_clamp = 252 + px, 256, True

    ring_clamp = False
    if r0 + 2 > win_hi:
        r0, fy, ring_clamp = win_hi - 2 - ((win_hi - py) & 1), 256, True
    if r0 < win_lo:
        r0, fy, ring_clamp = win_lo + ((win_lo ^ py) & 1), 0, True
    return r0 & 31, c, fx, fy, ring_clamp, column_clamp


# ===========================================================================
# Homographies
# ===========================================================================

def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)]
            for i in range(3)]


def rotation(ax, ay, az):
    cx, sx = math.cos(ax), math.sin(ax)
    cy, sy = math.cos(ay), math.sin(ay)
    cz, sz = math.cos(az), math.sin(az)
    rx = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    ry = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    rz = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]
    return multiply(multiply(rz, ry), rx)


def homography(angles=(0.0, 0.0, 0.0), shift=(0.0, 0.0), scale=1.0,
               focal=FOCAL_PX):
    r = rotation(*angles)
    h = [
        r[0][0] * ONE, r[0][1] * ONE, (r[0][2] * focal + shift[0]) * 1024,
        r[1][0] * ONE, r[1][1] * ONE, (r[1][2] * focal + shift[1]) * 1024,
        r[2][0] / focal * (1 << 32), r[2][1] / focal * (1 << 32),
        r[2][2] * ONE * scale,
    ]
    return tuple(wrap24(int(round(entry))) for entry in h)


def random_homography(rng):
    return tuple(wrap24(rng.randrange(-(1 << 23), 1 << 23)) for _ in range(9))


def pack(h):
    word = 0
    for entry in h:
        word = (word << 24) | (entry & 0xFFFFFF)
    return word


# ===========================================================================
# Cases
# ===========================================================================

# A frame is (stripes, rows, cx, cy, rule), where rule(e, stripe, y) gives
# the homography of exposure e, and an optional window rule narrows the
# shared window of a row.

def smooth(angles, slope):
    def rule(e, stripe, y):
        a = [angle + slope[i] * y * (e + 1) for i, angle in enumerate(angles[e])]
        return homography(tuple(a))
    return rule


def shifted(shifts):
    def rule(e, stripe, y):
        return homography(shift=shifts[e])
    return rule


def case_identity(rng):
    def rule(e, stripe, y):
        return [homography(), homography((0, 0, 0.002)), homography(shift=(3.5, -1.25))][e]
    return [(3, 10, 288, 5, rule, None)]


def case_rotation(rng):
    angles = [(0.0, 0.0, 0.01), (0.004, -0.003, -0.02), (-0.006, 0.008, 0.03)]
    frames = [(4, 12, 384, 6, smooth(angles, (0.0002, -0.0001, 0.0005)), None)]
    frames.append((2, 16, 190, 9, smooth(angles, (-0.0003, 0.0002, -0.0008)), None))
    return frames


def case_shift(rng):
    # Column clamps at the buffer edges and at the image edges, row clamps
    # at the image top and bottom.
    frames = [(3, 8, 288, 4, shifted([(40.0, 0.0), (-45.0, 2.5), (600.0, -30.0)]), None)]
    frames.append((3, 8, 288, 4, shifted([(-700.0, 30.0), (33.0, -3.0), (-33.5, 1.5)]), None))
    frames.append((2, 10, 4095, 4095, shifted([(0.0, 0.0), (5000.0, -900.0), (-5000.0, 900.0)]), None))
    frames.append((2, 10, 0, 0, shifted([(0.0, 0.0), (300.0, 5.0), (-2.0, -7.0)]), None))
    return frames


def case_window(rng):
    angles = [(0.0, 0.0, 0.05), (0.0, 0.0, -0.04), (0.002, 0.0, 0.02)]

    # Windows of fewer than three rows never come from frame_ctrl, but the
    # clamp rule still defines them.
    def narrow(y, win_lo, win_hi):
        low = win_lo + rng.randrange(0, 4)
        return low, low + rng.randrange(0, 6)

    return [(3, 16, 288, 8, smooth(angles, (0.0, 0.0, 0.0)), narrow),
            (2, 12, 192, 6, shifted([(0.0, 6.0), (0.0, -6.0), (1.0, 0.0)]), narrow)]


def case_random(rng):
    rows = {}

    def rule(e, stripe, y):
        key = (e, stripe, y)
        if key not in rows:
            if rng.random() < 0.5:
                rows[key] = random_homography(rng)
            else:
                angles = tuple(rng.uniform(-0.3, 0.3) for _ in range(3))
                shift = (rng.uniform(-300, 300), rng.uniform(-300, 300))
                rows[key] = homography(angles, shift, rng.uniform(0.4, 3.0))
        return rows[key]

    def window(y, win_lo, win_hi):
        low = rng.randrange(0, 40)
        return low, low + rng.randrange(0, 40)

    return [(3, 8, rng.randrange(4096), rng.randrange(4096), rule, window),
            (1, 8, 96, 4, rule, None),
            (20, 8, 1920, 4, rule, None)]


def case_dense(rng):
    angles = [(0.001, 0.0, 0.01), (0.0, 0.002, -0.01), (0.0, 0.0, 0.02)]
    return [(20, 8, 1920, 4, smooth(angles, (0.0001, 0.0001, 0.0003)), None)]


CASES = {
    "identity": case_identity,
    "rotation": case_rotation,
    "shift":    case_shift,
    "window":   case_window,
    "random":   case_random,
    "dense":    case_dense,
}


# ===========================================================================
# Vector files
# ===========================================================================

def write_case(name, out, seed):
    rng = random.Random(seed)
    frames = CASES[name](rng)
    config = [len(frames)]
    homographies = [[], [], []]
    rows_file = []
    positions = [[], [], []]
    ring_count = 0
    column_count = 0
    far_count = 0

    for stripes, rows, cx, cy, rule, window in frames:
        config.append((stripes << 36) | (rows << 24) | (cx << 12) | cy)
        for stripe in range(stripes):
            previous_low = 0
            for y in range(rows):
                lane_knots = []
                for e in range(3):
                    h = rule(e, stripe, y)
                    homographies[e].append(pack(h))
                    lane_knots.append(knots(h, cx, cy, stripe, y))
                ranges = [row_range(kv, rows) for _, kv in lane_knots]
                win_lo, win_hi = shared_window([r[0] for r in ranges],
                                               [r[1] for r in ranges],
                                               previous_low)
                previous_low = win_lo
                if window is not None:
                    win_lo, win_hi = window(y, win_lo, win_hi)
                word = (win_lo << 84) | (win_hi << 72)
                for e, (lo, hi) in enumerate(ranges):
                    word |= (lo << (60 - 24 * e)) | (hi << (48 - 24 * e))
                rows_file.append(word)
                for e, (ku, kv) in enumerate(lane_knots):
                    for j in range(POSITIONS):
                        slot, c, fx, fy, ring, column = coordinate(
                            ku, kv, j, stripe, y, stripes, rows, win_lo, win_hi)
                        ring_count += ring
                        column_count += column
                        # A fraction of 256 goes as the far flag and 0
                        far_x, far_y = fx >> 8, fy >> 8
                        far_count += far_x | far_y
                        positions[e].append((slot << 28) | (c << 20)
                                            | ((fx & 255) << 12) | ((fy & 255) << 4)
                                            | (far_x << 3) | (far_y << 2)
                                            | (ring << 1) | column)

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "config.hex"), "w") as f:
        f.writelines("%012x\n" % word for word in config)
    with open(os.path.join(out, "rows.hex"), "w") as f:
        f.writelines("%024x\n" % word for word in rows_file)
    for e in range(3):
        with open(os.path.join(out, "homography%d.hex" % e), "w") as f:
            f.writelines("%054x\n" % word for word in homographies[e])
        with open(os.path.join(out, "position%d.hex" % e), "w") as f:
            f.writelines("%09x\n" % word for word in positions[e])
    print("%-9s %4d rows, %6d positions, %5d ring clamps, %5d column clamps, "
          "%5d far" % (name, len(rows_file), 3 * POSITIONS * len(rows_file),
                       ring_count, column_count, far_count))


def main():
    parser = argparse.ArgumentParser(description="Write warp_gen unit-test vectors.")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write_case(name, os.path.join(args.out, name), args.seed)


if __name__ == "__main__":
    main()
