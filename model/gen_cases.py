#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py     Testbench case generator for hdr_engine
# ===========================================================================

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hdr_model as model

FOCAL_PX  = 2000
SLOT      = 1 << 16
START_PAD = 2

COMMAND = "python3 model/gen_cases.py --out tests/cases"


# ===========================================================================
# Frame settings
# ===========================================================================

class Setting:
    def __init__(self, stripes, rows, span_slots=8.0, cx=None, cy=None,
                 focal_px=FOCAL_PX, origin=5 * SLOT + 0x5A00,
                 offsets=(0, 8, 16), gains=(0x0100, 0x0800, 0x4000),
                 line_step=None):
        self.stripes = stripes
        self.rows = rows
        self.cx = stripe_center(stripes) if cx is None else cx
        self.cy = rows // 2 if cy is None else cy
        self.focal = focal_px << 10
        self.inv_focal = (1 << 32) // focal_px
        self.origin = origin
        self.offsets = tuple(offsets)
        self.gains = tuple(gains)
        lines = rows + max(offsets)
        if line_step is None:
            line_step = min(int(span_slots * SLOT) // lines, 0xFFFF)
        self.line_step = line_step

    def writes(self):
        words = [
            (model.GEOMETRY,     (self.rows << 16) | self.stripes),
            (model.CENTER,       (self.cy << 16) | self.cx),
            (model.FOCAL,        self.focal),
            (model.INV_FOCAL,    self.inv_focal),
            (model.TRACK_ORIGIN, self.origin),
            (model.LINE_STEP,    self.line_step),
        ]
        words += [(model.ROW_OFFSET0 + 4 * e, self.offsets[e])
                  for e in range(model.EXPOSURES)]
        words += [(model.GAIN0 + 4 * e, self.gains[e])
                  for e in range(model.EXPOSURES)]
        return words

    # Unwrapped track slots that frame `index` reads, first and last
    def slots(self, index):
        base = self.origin + (index << 22)
        last_line = self.rows - 1 + max(self.offsets)
        return base >> 16, ((base + last_line * self.line_step) >> 16) + 1


def stripe_center(stripes):
    return model.STRIPE_WIDTH * stripes // 2


# ===========================================================================
# Gyro records
# ===========================================================================

class Motion:
    def __init__(self, rng, base=(0, 0, 0), spread=(0, 0, 0), steps=None):
        self.rates = {}
        self.steps = dict(steps or {})
        current = list(base)
        for t in range(-16, 512):
            for axis in range(3):
                if spread[axis]:
                    current[axis] += rng.randint(-spread[axis], spread[axis])
                    low = base[axis] - 4 * spread[axis]
                    high = base[axis] + 4 * spread[axis]
                    current[axis] = min(max(current[axis], low), high)
            self.rates[t] = tuple(current)

    # t counts slots from the reference entry of frame 0
    def __call__(self, t):
        return self.steps.get(t, self.rates[t])


# Reserved bits, and the rates of a restart, carry random values
def record(rng, slot, restart, rates):
    if restart:
        rates = (rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(16))
    elif not all(-32768 <= rate <= 32767 for rate in rates):
        raise SystemExit("rate %s outside 16 bits" % (rates,))
    dx, dy, dz = rates
    return ((restart << 79) | ((slot % model.TRACK_ENTRIES) << 72)
            | (rng.getrandbits(8) << 64) | ((dx & 0xFFFF) << 48)
            | ((dy & 0xFFFF) << 32) | ((dz & 0xFFFF) << 16)
            | rng.getrandbits(16))


# Records are one per slot without gaps. Frame 0's start with a restart two
# slots before its reference entry, and frame f's continue from the last
# slot that frame f - 1 reads, so they never reach that frame's entries.
def gyro_records(rng, settings, motion):
    reference = settings[0].slots(0)[0]
    slot = reference - START_PAD
    frames = []
    for index, setting in enumerate(settings):
        _, last = setting.slots(index)
        records = []
        while slot <= last:
            restart = 1 if slot == reference - START_PAD else 0
            records.append(record(rng, slot, restart, motion(slot - reference)))
            slot += 1
        frames.append(records)
    return frames


# ===========================================================================
# Image content
# ===========================================================================

PLANE_GAINS = ((160, 256), (248, 200))


TEXTURE = 3000


# Scene radiance in units of the long exposure's sample
def make_scene(rng, width, rows, blobs):
    base = rng.randint(2000, 60000)
    slope_x = rng.randint(-40, 120) * 1024 // max(width, 1)
    slope_y = rng.randint(-40, 120) * 1024 // max(rows, 1)
    period_x = rng.randint(9, 23)
    period_y = rng.randint(7, 19)
    scene = []
    for y in range(rows):
        line = []
        for x in range(width):
            ripple = abs((x + 3 * y) % period_x - period_x // 2) * TEXTURE // period_x
            ripple += abs((2 * x - y) % period_y - period_y // 2) * TEXTURE // period_y
            value = base + slope_x * x + slope_y * y + ripple
            value += rng.randint(-TEXTURE // 4, TEXTURE // 4)
            for centre_x, centre_y, radius, peak in blobs:
                distance = (x - centre_x) ** 2 + (y - centre_y) ** 2
                if distance < radius * radius:
                    value += peak * (radius * radius - distance) // (radius * radius)
            line.append(max(value, 0))
        scene.append(line)
    return scene


def make_exposures(rng, scene):
    images = []
    for e in range(model.EXPOSURES):
        image = []
        for y, line in enumerate(scene):
            gains = PLANE_GAINS[y & 1]
            row = []
            for x, value in enumerate(line):
                sample = ((value * gains[x & 1]) >> 8) >> (3 * e)
                sample += rng.randint(-6, 6)
                row.append(min(max(sample, 0), 0xFFFF))
            image.append(row)
        images.append(image)
    return images


def random_blobs(rng, width, rows, count, peak):
    return [(rng.randrange(width), rng.randrange(rows), rng.randint(4, 14),
             rng.randint(peak // 2, peak)) for _ in range(count)]


# ===========================================================================
# Weight tables
# ===========================================================================

KNEES = (0.80, 0.88, 0.95)


# Square-root ramp for shot noise, falling to zero above the knee
def ramp_table(entries, knee, zero_from=None):
    knee_index = int(knee * entries)
    table = []
    for k in range(entries):
        weight = math.isqrt(255 * 255 * (k + 1) // entries)
        if k >= knee_index:
            top = math.isqrt(255 * 255 * (knee_index + 1) // entries)
            weight = top * (entries - 1 - k) // (entries - 1 - knee_index)
        if zero_from is not None and k >= zero_from:
            weight = 0
        table.append(weight)
    return table


def table_writes(tables):
    return [(model.WT0 + model.WT_STRIDE * e + 4 * k, weight)
            for e, table in enumerate(tables) for k, weight in enumerate(table)]


# ===========================================================================
# Case assembly
# ===========================================================================

class Case:
    def __init__(self, name, purpose, settings, motion, rng, tables, blobs):
        self.name = name
        self.purpose = purpose
        self.settings = settings
        self.frames = []
        records = gyro_records(rng, settings, motion)
        previous = None
        for index, setting in enumerate(settings):
            writes = setting.writes()
            if previous is not None:
                writes = [w for w, old in zip(writes, previous.writes()) if w != old]
            if index == 0:
                writes += table_writes(tables)
            else:
                writes.append((model.CTRL, 0x3))
            width = model.STRIPE_WIDTH * setting.stripes
            scene = make_scene(rng, width, setting.rows,
                               blobs(rng, width, setting.rows))
            images = make_exposures(rng, scene)
            beats = model.pack_beats(images, setting.stripes, setting.rows,
                                     lambda: rng.getrandbits(16))
            self.frames.append(model.Frame(writes, records[index], beats))
            previous = setting

    # A status bit set by guard positions alone would rest on a reading of
    # the specification, so every buffer or window clamp kind seen must also
    # occur at an output column.
    def run(self, wt_entries):
        self.results, self.status = model.run_case(self.frames, wt_entries)
        for result in self.results:
            for bit, name in enumerate(model.EVENT_NAMES):
                if name.startswith("image"):
                    continue
                if result.events[bit] and not result.output_events[bit]:
                    raise SystemExit("%s: %s clamps only at guard positions"
                                     % (self.name, name))
        return self

    def events(self, name):
        return sum(result.event_count(name) for result in self.results)


# Knots and row ranges of every row of a case's first frame, recomputed
# with the model's own steps
def frame_rows(case):
    engine = model.HdrModel()
    frame = case.frames[0]
    for addr, data in frame.writes:
        engine.apb_write(addr, data)
    for word in frame.records:
        engine.gyro(word)
    engine.apb_write(model.CTRL, 0x3)
    result = engine.start_frame()
    config = result.config
    for stripe in range(config.stripes):
        previous_low = 0
        for y in range(config.rows):
            lanes = []
            for e in range(model.EXPOSURES):
                h = engine.row_homography(config, result, y, e)
                ku, kv = model.knots(h, config.cx, config.cy, stripe, y)
                lanes.append((ku, kv) + model.row_range(kv, config.rows))
            window = model.shared_window([lane[2] for lane in lanes],
                                         [lane[3] for lane in lanes],
                                         previous_low)
            previous_low = window[0]
            yield config, stripe, y, lanes, window


# Buffer column of every position after the image clamp, before the
# buffer clamp
def column_extent(case):
    least = greatest = None
    for config, stripe, y, lanes, _ in frame_rows(case):
        imax = (model.STRIPE_WIDTH * config.stripes - 4) // 2
        for ku, _, _, _ in lanes:
            for j in range(model.POSITIONS):
                u = model.linear_step(ku[j >> 5], ku[(j >> 5) + 1], j & 31)
                px = j & 1
                i = min(max((u - (px << 10)) >> 11, 0), imax)
                c = 2 * i + px - (model.STRIPE_WIDTH * stripe - model.MARGIN)
                least = c if least is None else min(least, c)
                greatest = c if greatest is None else max(greatest, c)
    return least, greatest


def normal_blobs(rng, width, rows):
    return random_blobs(rng, width, rows, 3, 1500000)


def check(condition, case, message):
    if not condition:
        raise SystemExit("%s: %s" % (case.name, message))


# ===========================================================================
# Cases
# ===========================================================================

def case_workload(wt_entries):
    rng = random.Random(1001)
    setting = Setting(2, 80, offsets=(0, 16, 32))
    motion = Motion(rng, (rng.randint(-300, 300), rng.randint(-300, 300), 80),
                    (60, 60, 20))
    case = Case("workload", "sustained throughput, 64-row band in stripe 0",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")

    # The bench bounds the stripe start by a first window of four rows
    for _, stripe, y, _, window in frame_rows(case):
        check(y > 0 or window == (0, 3), case,
              "first window of stripe %d is rows %d to %d" % ((stripe,) + window))
    return case


def case_align(wt_entries):
    rng = random.Random(1002)
    setting = Setting(1, 40, offsets=(0, 6, 12))
    motion = Motion(rng, (150, 350, 120), (40, 40, 20))
    case = Case("align", "every bank alignment and the ring wrap",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    for e in range(model.EXPOSURES):
        seen = case.results[0].alignments[e]
        for lane in range(8):
            for parity in range(2):
                for row_bit in range(2):
                    check(any(a[:3] == (lane, parity, row_bit) for a in seen),
                          case, "exposure %d misses c[2:0]=%d c[3]=%d s[1]=%d"
                          % (e, lane, parity, row_bit))
                check((lane, parity, 1, True) in seen, case,
                      "exposure %d misses the ring wrap at c[2:0]=%d c[3]=%d"
                      % (e, lane, parity))
    return case


def case_backpressure(wt_entries):
    rng = random.Random(1003)
    setting = Setting(1, 24)
    motion = Motion(rng, (800, rng.randint(-300, 300), 3000), (20, 20, 10))
    case = Case("backpressure", "random stalls on input and output",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    check(lane0_late_high(case), case,
          "lane 0 never sets the window's last row from a late knot")
    return case


# Lane 0 has the greatest row range in some rows, with a late knot
# above knot 0, so the window's last row rests on lane 0's greatest knot
def lane0_late_high(case):
    for config, _, _, lanes, _ in frame_rows(case):
        first_hi = min(max((lanes[0][1][0] >> 10) + 2, 3), config.rows - 1)
        if lanes[0][3] > max(lanes[1][3], lanes[2][3], first_hi):
            return True
    return False


# Frame 1 reads slots 124 to 3, across the track ring's wrap. Its centre
# lies about 4000 columns right of and 1800 rows below the stripe, where a
# reciprocal one unit off moves a knot by about half a unit. CY is chosen
# so that some knots have a divisor whose quotient lies within 2^-12 of an
# integer, the divider's hardest case.
def case_frames2(wt_entries):
    rng = random.Random(1004)
    origin = 60 * SLOT + 0x9100
    first = Setting(1, 32, origin=origin, span_slots=6.0)
    second = Setting(1, 32, origin=origin, span_slots=6.0, cx=4000, cy=1825,
                     gains=(0x00F0, 0x0780, 0x3C80))
    motion = Motion(rng, (200, -250, 90), (50, 50, 20))
    case = Case("frames2", "two frames, other track half, new staged values",
                [first, second], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    for offset in (-1, 1):
        check(reciprocal_error_seen(case, offset, wt_entries), case,
              "a reciprocal %+d unit off at a hard divisor changes no pixel"
              % offset)
    return case


# Divisors whose quotient (2^45 - 1) / Wc lies within 2^-12 of an integer
def hard_divisor(w):
    clamped = min(max(w, 1 << 21), (1 << 23) - 1)
    remainder = ((1 << 45) - 1) % clamped
    return remainder < 1 << 10 or remainder > clamped - (1 << 10)


# Whether the case's pixels change with the reciprocal of every hard divisor
# off by `offset`
def reciprocal_error_seen(case, offset, wt_entries):
    exact = model.reciprocal
    model.reciprocal = lambda w: exact(w) + (offset if hard_divisor(w) else 0)
    try:
        results, _ = model.run_case(case.frames, wt_entries)
    finally:
        model.reciprocal = exact
    return any(wrong.pixels != right.pixels
               for wrong, right in zip(results, case.results))


def case_apb(wt_entries):
    rng = random.Random(1005)
    first = Setting(1, 16)
    second = Setting(1, 12, cx=90, cy=7, focal_px=1800, offsets=(0, 6, 10),
                     gains=(0x0110, 0x0840, 0x4100), origin=5 * SLOT + 0x7000)
    motion = Motion(rng, (-200, 300, 50), (50, 50, 20))
    case = Case("apb", "staged writes applied at the next frame start",
                [first, second], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    check(case.results[0].config.rows != case.results[1].config.rows, case,
          "frame 1 keeps the geometry of frame 0")
    return case


RESET_PURPOSES = {
    "reset_core": "core reset in mid-traffic, then the case again",
    "reset_apb":  "APB reset in mid-traffic, frame unaffected",
    "reset_both": "both resets in mid-traffic, then the case again",
}


def case_reset(name, seed, wt_entries):
    rng = random.Random(seed)
    setting = Setting(1, 16)
    motion = Motion(rng, (rng.randint(-300, 300), rng.randint(-300, 300), 40),
                    (60, 60, 20))
    case = Case(name, RESET_PURPOSES[name],
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    return case


# The reference entry is taken near the end of its slot, so the first rows
# already carry a large rotation. Yaw and pitch swing from one side to the
# other across the frame, which drives the image clamps on the outer
# stripe edges and the buffer clamps on the inner ones.
def case_edges(wt_entries):
    rng = random.Random(1009)
    setting = Setting(2, 24, origin=7 * SLOT + 0xF000, offsets=(0, 4, 8),
                      span_slots=7.0)
    steps = {1: (2500, -30000, 0), 2: (2000, -24000, 0),
             3: (-1500, 20000, 0), 4: (-2500, 32000, 0), 5: (-2500, 32000, 0),
             6: (-2500, 32000, 0), 7: (-2500, 30000, 0), 8: (-1500, 20000, 0)}
    motion = Motion(rng, (0, 0, 0), (0, 0, 0), steps)
    case = Case("edges", "image, buffer and row clamps at both ends",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    for name in ("image_left", "image_right", "image_top", "image_bottom",
                 "buffer_left", "buffer_right"):
        check(case.events(name) > 0, case, "no %s clamp" % name)
    check(case.status & model.COL_CLAMP, case, "COL_CLAMP not set")

    # Far enough outside the buffer that a column wrapped modulo 256 would
    # read the other side
    least, greatest = column_extent(case)
    check(least <= -16 and greatest >= model.BUFFER_COLUMNS + 16, case,
          "source columns %d to %d stay near the buffer" % (least, greatest))
    return case


# A steady pitch and readout offsets of 0, 40 and 80 lines put exposure 2
# about 27 rows below exposure 0, so the three ranges span more than the
# 28-row window.
def case_ring(wt_entries):
    rng = random.Random(1010)
    setting = Setting(1, 48, offsets=(0, 40, 80), span_slots=12.0)
    motion = Motion(rng, (-4200, 200, 0), (100, 40, 10))
    case = Case("ring", "lane ranges wider than the shared window",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status & model.RING_CLAMP, case, "RING_CLAMP not set")
    check(case.status & model.COL_CLAMP == 0, case, "COL_CLAMP set")
    return case


def saturated_blobs(rng, width, rows):
    blobs = random_blobs(rng, width, rows, 2, 300000)
    blobs.append((width // 2 + rng.randint(-20, 20), rows // 2, 12, 9000000))
    return blobs


# With no rotation, weight only on exposure 2 and GAIN2 = 1.0, every pixel
# is the short exposure's sample at that position, image edges included, so
# the bench checks it against the input as well as against the model.
def case_zero_weight(wt_entries):
    rng = random.Random(1011)
    setting = Setting(1, 16, gains=(0x0100, 0x0800, 0x0100))
    motion = Motion(rng)
    zero_from = 3 * wt_entries // 4
    tables = [[0] * wt_entries, [0] * wt_entries,
              ramp_table(wt_entries, KNEES[2] * 0.85, zero_from)]
    case = Case("zero_weight", "weight sum of zero on saturated input",
                [setting], motion, rng, tables, saturated_blobs).run(wt_entries)
    zero = case.results[0].zero_den
    check(0 < zero < len(case.results[0].pixels), case,
          "%d positions with a zero weight sum" % zero)
    check(case.status == 0, case, "clamp status in normal operation")

    buffers = model.unpack_beats(case.frames[0].beats, setting.stripes,
                                 setting.rows)
    for index, pixel in enumerate(case.results[0].pixels):
        stripe, rest = divmod(index, model.STRIPE_WIDTH * setting.rows)
        y, j = divmod(rest, model.STRIPE_WIDTH)
        check(pixel == buffers[stripe][2][y][j + model.MARGIN], case,
              "pixel %d is not the short exposure's sample" % index)
    return case


# A roll gives each row a vertical slope. The track holds Q1.14 entries, so
# the search steps the row times (TRACK_ORIGIN bits 15:8) and the pitch of
# the first slot until the least and the greatest knot of some rows lie
# within one unit (2^-10 px) of a row boundary.
def knot_hits(setting, motion):
    records = gyro_records(random.Random(0), [setting], motion)[0]
    engine = model.HdrModel()
    for addr, data in setting.writes():
        engine.apb_write(addr, data)
    for word in records:
        engine.gyro(word)
    engine.apb_write(model.CTRL, 0x3)
    result = engine.start_frame()
    config = result.config
    low_hits = high_hits = 0
    for y in range(config.rows):
        for e in range(model.EXPOSURES):
            h = engine.row_homography(config, result, y, e)
            _, kv = model.knots(h, config.cx, config.cy, 0, y)
            inside = 2048 <= min(kv) and max(kv) < (config.rows - 4) << 10
            if inside and (min(kv) + 1) % 1024 <= 1:
                low_hits += 1
            if inside and (max(kv) + 1) % 1024 <= 1:
                high_hits += 1
    return low_hits, high_hits


def knot_search():
    for pitch in range(0, 4096, 256):
        steps = {1: (pitch, 300, 9000)}
        motion = Motion(random.Random(0), (400, 300, 9000), (0, 0, 0), steps)
        for fraction in range(256):
            setting = Setting(1, 16, offsets=(0, 4, 8),
                              origin=5 * SLOT + (fraction << 8))
            low_hits, high_hits = knot_hits(setting, motion)
            if low_hits or high_hits:
                return setting, motion
    raise SystemExit("knot: no setting puts a knot on a row boundary")


def case_knot(wt_entries):
    rng = random.Random(1012)
    setting, motion = knot_search()
    case = Case("knot", "extreme knots within 2^-10 px of a row boundary",
                [setting], motion, rng, default_tables(wt_entries),
                normal_blobs).run(wt_entries)
    check(case.status == 0, case, "clamp status in normal operation")
    return case


def default_tables(wt_entries):
    return [ramp_table(wt_entries, KNEES[e]) for e in range(model.EXPOSURES)]


CASES = {
    "workload":     case_workload,
    "align":        case_align,
    "backpressure": case_backpressure,
    "frames2":      case_frames2,
    "apb":          case_apb,
    "reset_core":   lambda entries: case_reset("reset_core", 1006, entries),
    "reset_apb":    lambda entries: case_reset("reset_apb", 1007, entries),
    "reset_both":   lambda entries: case_reset("reset_both", 1008, entries),
    "edges":        case_edges,
    "ring":         case_ring,
    "zero_weight":  case_zero_weight,
    "knot":         case_knot,
}


# ===========================================================================
# Output
# ===========================================================================

def write_readme(folder, cases, wt_entries):
    lines = [
        ".. " + "=" * 74,
        ".. README.rst     Generated testbench cases",
        ".. " + "=" * 74,
        "",
        "Testbench cases",
        "===============",
        "",
        "The files in this folder are generated by the reference model's case",
        "generator and must not be edited by hand. They are rebuilt with the",
        "following command from the repository root, for ``WT_ENTRIES`` = %d."
        % wt_entries,
        "",
        ".. code-block:: text",
        "",
        "   " + COMMAND,
        "",
        "The file format is given in the block specification, section 9.1.",
        "The writes of frame 0 do not contain the CTRL write that starts the",
        "frame, and the writes of every later frame end with CTRL = 0x3.",
        "",
        "The following table lists the cases.",
        "",
    ]
    header = ("Case", "Frames", "Stripes", "Rows", "Pixels", "STATUS", "Purpose")
    rows = []
    for case in cases:
        rows.append((case.name, str(len(case.frames)),
                     " ".join(str(r.config.stripes) for r in case.results),
                     " ".join(str(r.config.rows) for r in case.results),
                     str(sum(len(r.pixels) for r in case.results)),
                     "0x%x" % case.status, case.purpose))
    widths = [max(len(header[i]), max(len(row[i]) for row in rows))
              for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    lines += ["", "STATUS is the expected value of bits 3:2 after the last "
              "frame."]
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--wt-entries", type=int, default=model.WT_ENTRIES)
    parser.add_argument("--only", nargs="*", choices=sorted(CASES),
                        help="write these cases only, and no README")
    arguments = parser.parse_args()

    names = arguments.only or list(CASES)
    cases = []
    for name in names:
        case = CASES[name](arguments.wt_entries)
        model.write_case(os.path.join(arguments.out, name), case.frames,
                         case.results, case.status)
        events = {event: case.events(event) for event in model.EVENT_NAMES}
        print("%-13s %d frame(s), %6d pixels, STATUS[3:2] 0x%x, clamps %s"
              % (name, len(case.frames),
                 sum(len(r.pixels) for r in case.results), case.status,
                 " ".join("%s=%d" % item for item in events.items() if item[1])
                 or "none"))
        cases.append(case)
    if not arguments.only:
        write_readme(arguments.out, cases, arguments.wt_entries)
    return 0


if __name__ == "__main__":
    sys.exit(main())
