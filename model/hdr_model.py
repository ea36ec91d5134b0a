#!/usr/bin/env python3
# ===========================================================================
# hdr_model.py     Bit-exact reference model of hdr_engine
# ===========================================================================

import argparse
import os
import sys

# ===========================================================================
# Constants
# ===========================================================================

WT_ENTRIES     = 32
EXPOSURES      = 3
STRIPE_WIDTH   = 192
MARGIN         = 32
BUFFER_COLUMNS = 256
WORDS_PER_ROW  = 32
BEATS_PER_ROW  = 192
POSITIONS      = 196
KNOTS          = 8
RING_ROWS      = 32
WINDOW_ROWS    = 28
TRACK_ENTRIES  = 128
ONE            = 1 << 22

# Register addresses
ID           = 0x000
BRIDGE       = 0x004
CTRL         = 0x010
STATUS       = 0x014
IRQ_ENABLE   = 0x018
FRAME_COUNT  = 0x01C
GEOMETRY     = 0x020
CENTER       = 0x024
FOCAL        = 0x028
INV_FOCAL    = 0x02C
TRACK_ORIGIN = 0x030
LINE_STEP    = 0x034
ROW_OFFSET0  = 0x038
ROW_OFFSET1  = 0x03C
ROW_OFFSET2  = 0x040
GAIN0        = 0x044
GAIN1        = 0x048
GAIN2        = 0x04C
DEBUG        = 0x050
WT0          = 0x400
WT_STRIDE    = 0x200

ID_VALUE = 0x48445231

# Staged registers: address, writable mask, reset value
STAGED_REGISTERS = {
    GEOMETRY:     (0x0FFF001F, (2160 << 16) | 20),
    CENTER:       (0x0FFF0FFF, (1080 << 16) | 1920),
    FOCAL:        (0x007FFFFF, 0x1F4000),
    INV_FOCAL:    (0x007FFFFF, 0x20C49B),
    TRACK_ORIGIN: (0x007FFFFF, 0),
    LINE_STEP:    (0x0000FFFF, 1864),
    ROW_OFFSET0:  (0x00000FFF, 0),
    ROW_OFFSET1:  (0x00000FFF, 16),
    ROW_OFFSET2:  (0x00000FFF, 32),
    GAIN0:        (0x0000FFFF, 0x0100),
    GAIN1:        (0x0000FFFF, 0x0800),
    GAIN2:        (0x0000FFFF, 0x4000),
}

# CTRL bits
ENABLE = 1 << 0
COMMIT = 1 << 1
HOLD   = 1 << 2

# STATUS bits
BUSY       = 1 << 0
FRAME_DONE = 1 << 1
RING_CLAMP = 1 << 2
COL_CLAMP  = 1 << 3

# Clamp events of one position
IMAGE_LEFT   = 1 << 0
IMAGE_RIGHT  = 1 << 1
IMAGE_TOP    = 1 << 2
IMAGE_BOTTOM = 1 << 3
BUFFER_LEFT  = 1 << 4
BUFFER_RIGHT = 1 << 5
WINDOW_LOW   = 1 << 6
WINDOW_HIGH  = 1 << 7

EVENT_NAMES = ("image_left", "image_right", "image_top", "image_bottom",
               "buffer_left", "buffer_right", "window_low", "window_high")


class ModelError(Exception):
    pass


# ===========================================================================
# Fixed-point helpers
# ===========================================================================

def wrap24(value):
    return ((value + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def p(a, b):
    return (a * b) >> 22


# ===========================================================================
# Pose unit
# ===========================================================================

def integrate(q, dx, dy, dz):
    w, x, y, z = q
    w1 = wrap24(w - p(x, dx) - p(y, dy) - p(z, dz))
    x1 = wrap24(x + p(w, dx) + p(y, dz) - p(z, dy))
    y1 = wrap24(y + p(w, dy) - p(x, dz) + p(z, dx))
    z1 = wrap24(z + p(w, dz) + p(x, dy) - p(y, dx))

    # one Newton step towards unit norm
    n = wrap24(p(w1, w1) + p(x1, x1) + p(y1, y1) + p(z1, z1))
    s = wrap24((3 * ONE - n) >> 1)
    return (wrap24(p(w1, s)), wrap24(p(x1, s)), wrap24(p(y1, s)),
            wrap24(p(z1, s)))


def track_word(q):
    word = 0
    for component in q:
        word = (word << 16) | (((component + 128) >> 8) & 0xFFFF)
    return word


def track_entry(word):
    return tuple(signed(word >> shift, 16) for shift in (48, 32, 16, 0))


def row_time(origin, line_step, offset, parity, y):
    tau = (origin + (parity << 22) + (y + offset) * line_step) % (1 << 23)
    index = tau >> 16
    return index, (index + 1) % TRACK_ENTRIES, (tau >> 8) & 255


def reference_slot(origin, parity):
    return ((origin >> 16) + 64 * parity) % TRACK_ENTRIES


def interpolate(a, b, f):
    return tuple(wrap24(ai * 256 + (bi - ai) * f) for ai, bi in zip(a, b))


def relative_rotation(reference, qt):
    cw = reference[0] << 8
    cx = -(reference[1] << 8)
    cy = -(reference[2] << 8)
    cz = -(reference[3] << 8)
    tw, tx, ty, tz = qt
    w = p(cw, tw) - p(cx, tx) - p(cy, ty) - p(cz, tz)
    x = p(cw, tx) + p(cx, tw) + p(cy, tz) - p(cz, ty)
    y = p(cw, ty) - p(cx, tz) + p(cy, tw) + p(cz, tx)
    z = p(cw, tz) + p(cx, ty) - p(cy, tx) + p(cz, tw)
    return (wrap24(w), wrap24(x), wrap24(y), wrap24(z))


def rotation_matrix(q):
    w, x, y, z = q
    ww, xx, yy, zz = p(w, w), p(x, x), p(y, y), p(z, z)
    xy, xz, yz = p(x, y), p(x, z), p(y, z)
    wx, wy, wz = p(w, x), p(w, y), p(w, z)
    matrix = (
        ww + xx - yy - zz, 2 * (xy - wz), 2 * (xz + wy),
        2 * (xy + wz), ww - xx + yy - zz, 2 * (yz - wx),
        2 * (xz - wy), 2 * (yz + wx), ww - xx - yy + zz,
    )
    return tuple(wrap24(entry) for entry in matrix)


def homography(matrix, focal, inv_focal):
    r00, r01, r02, r10, r11, r12, r20, r21, r22 = matrix
    entries = (r00, r01, p(r02, focal),
               r10, r11, p(r12, focal),
               p(r20, inv_focal), p(r21, inv_focal), r22)
    return tuple(wrap24(entry) for entry in entries)


def pack_homography(h):
    word = 0
    for entry in h:
        word = (word << 24) | (entry & 0xFFFFFF)
    return word


# ===========================================================================
# Warp generator
# ===========================================================================

def reciprocal(w):
    clamped = min(max(w, 1 << 21), (1 << 23) - 1)
    return ((1 << 45) - 1) // clamped


def knots(h, cx, cy, stripe, y):
    h00, h01, h02, h10, h11, h12, h20, h21, h22 = h
    y_centred = y - cy
    ku = []
    kv = []
    for n in range(KNOTS):
        x_centred = STRIPE_WIDTH * stripe - 2 + 32 * n - cx
        u = h00 * x_centred + h01 * y_centred + (h02 << 12)
        v = h10 * x_centred + h11 * y_centred + (h12 << 12)
        w = ((h20 * x_centred + h21 * y_centred) >> 10) + h22
        r = reciprocal(w)
        ku.append(wrap24((cx << 10) + (((u >> 12) * r + (1 << 22)) >> 23)))
        kv.append(wrap24((cy << 10) + (((v >> 12) * r + (1 << 22)) >> 23)))
    return ku, kv


def linear_step(k0, k1, m):
    return wrap24(k0 + (((k1 - k0) * m) >> 5))


def row_range(kv, rows):
    lo = min(max((min(kv) >> 10) - 1, 0), rows - 4)
    hi = min(max((max(kv) >> 10) + 2, 3), rows - 1)
    return lo, hi


def shared_window(lows, highs, previous_low):
    win_lo = max(min(lows), previous_low)
    win_hi = max(min(max(highs), win_lo + WINDOW_ROWS - 1), win_lo + 3)
    return win_lo, win_hi


def source_coordinate(u, v, x, y, stripe, stripes, rows, win_lo, win_hi):
    px = x & 1
    py = y & 1
    u1 = u - (px << 10)
    v1 = v - (py << 10)
    i = u1 >> 11
    fx = (u1 >> 3) & 255
    iv = v1 >> 11
    fy = (v1 >> 3) & 255
    events = 0

    # image clamp in the Bayer plane
    imax = (STRIPE_WIDTH * stripes - 4) // 2
    vmaxi = (rows - 4) // 2
    if i < 0:
        i, fx = 0, 0
        events |= IMAGE_LEFT
    elif i > imax:
        i, fx = imax, 256
        events |= IMAGE_RIGHT
    if iv < 0:
        iv, fy = 0, 0
        events |= IMAGE_TOP
    elif iv > vmaxi:
        iv, fy = vmaxi, 256
        events |= IMAGE_BOTTOM
    column = 2 * i + px
    r0 = 2 * iv + py
    image_row = r0

    # buffer clamp
    c = column - (STRIPE_WIDTH * stripe - MARGIN)
    if c < 0:
        c, fx = px, 0
        events |= BUFFER_LEFT
    elif c > 252 + px:
        c, fx = 252 + px, 256
        events |= BUFFER_RIGHT

    # window clamp
    if r0 + 2 > win_hi:
        r0 = win_hi - 2 - ((win_hi - py) & 1)
        fy = 256
        events |= WINDOW_HIGH
    if r0 < win_lo:
        r0 = win_lo + ((win_lo ^ py) & 1)
        fy = 0
        events |= WINDOW_LOW
    return image_row, r0, c, fx, fy, events


# ===========================================================================
# Strip buffer bank map
# ===========================================================================

def bank(slot, column):
    return (((slot >> 1) & 1) << 1) | ((column >> 3) & 1)


def bank_address(slot, column):
    return (((slot >> 2) & 7) << 5) | ((slot & 1) << 4) | ((column >> 4) & 15)


def bank_lane(column):
    return column & 7


def write_location(row, word):
    location_bank = (((row >> 1) & 1) << 1) | (word & 1)
    address = (((row >> 2) & 7) << 5) | ((row & 1) << 4) | ((word >> 1) & 15)
    return location_bank, address


def old_location(slot, column):
    # 256x256 map: one macro per s[1], word bit offset of the sample
    offset = 128 * ((column >> 3) & 1) + 16 * (column & 7)
    return (slot >> 1) & 1, bank_address(slot, column), offset


def window_corners(slot, column):
    lower = (slot + 2) % RING_ROWS
    return ((slot, column), (slot, column + 2),
            (lower, column), (lower, column + 2))


def window_reads(slot, column):
    reads = {}
    for corner_slot, corner_column in window_corners(slot, column):
        key = bank(corner_slot, corner_column)
        reads.setdefault(key, set()).add(bank_address(corner_slot,
                                                      corner_column))
    return reads


# ===========================================================================
# Bilinear interpolation and merge
# ===========================================================================

# Fractions run from 0 to 256, where 256 selects the far corner exactly
def bilinear(a, b, c, d, fx, fy):
    top = a * (256 - fx) + b * fx
    bottom = c * (256 - fx) + d * fx
    return (top * (256 - fy) + bottom * fy + 32768) >> 16


def smooth(weights, j):
    acc = (68 * weights[j] + 36 * (weights[j - 1] + weights[j + 1])
           - 6 * (weights[j - 2] + weights[j + 2]))
    return min(max((acc + 64) >> 7, 0), 255)


def merge_pixel(smoothed, normalized):
    den = smoothed[0] + smoothed[1] + smoothed[2]
    if den == 0:
        return normalized[2]
    num = (smoothed[0] * normalized[0] + smoothed[1] * normalized[1]
           + smoothed[2] * normalized[2])
    return num // den


def merge_row(samples, gains, tables, wt_entries):
    normalized = []
    weights = []
    for e in range(EXPOSURES):
        normalized.append([(s * gains[e]) >> 8 for s in samples[e]])
        weights.append([tables[e][(s * wt_entries) >> 16] for s in samples[e]])

    pixels = []
    zero_den = 0
    for j in range(2, POSITIONS - 2):
        smoothed = [smooth(weights[e], j) for e in range(EXPOSURES)]
        if sum(smoothed) == 0:
            zero_den += 1
        pixels.append(merge_pixel(smoothed,
                                  [normalized[e][j] for e in range(EXPOSURES)]))
    return pixels, zero_den


# ===========================================================================
# Stripe input beats
# ===========================================================================

def pack_beats(images, stripes, rows, filler):
    width = STRIPE_WIDTH * stripes
    beats = []
    for stripe in range(stripes):
        first = STRIPE_WIDTH * stripe - MARGIN
        for row in range(rows):
            for word in range(WORDS_PER_ROW):
                for e in range(EXPOSURES):
                    for half in range(2):
                        beat = 0
                        for lane in range(4):
                            column = first + 8 * word + 4 * half + lane
                            if 0 <= column < width:
                                sample = images[e][row][column]
                            else:
                                sample = filler()
                            beat |= (sample & 0xFFFF) << (16 * lane)
                        beats.append(beat)
    return beats


def unpack_beats(beats, stripes, rows):
    if len(beats) != stripes * rows * BEATS_PER_ROW:
        raise ModelError("frame has %d beats, geometry needs %d"
                         % (len(beats), stripes * rows * BEATS_PER_ROW))
    buffers = []
    index = 0
    for stripe in range(stripes):
        lanes = [[[0] * BUFFER_COLUMNS for _ in range(rows)]
                 for _ in range(EXPOSURES)]
        for row in range(rows):
            for word in range(WORDS_PER_ROW):
                for e in range(EXPOSURES):
                    for half in range(2):
                        beat = beats[index]
                        index += 1
                        base = 8 * word + 4 * half
                        for lane in range(4):
                            lanes[e][row][base + lane] = (beat >> (16 * lane)) & 0xFFFF
        buffers.append(lanes)
    return buffers


# ===========================================================================
# Configuration
# ===========================================================================

class Config:
    def __init__(self, words):
        geometry = words[GEOMETRY]
        center = words[CENTER]
        self.stripes = geometry & 0x1F
        self.rows = (geometry >> 16) & 0xFFF
        self.cx = center & 0xFFF
        self.cy = (center >> 16) & 0xFFF
        self.focal = words[FOCAL]
        self.inv_focal = words[INV_FOCAL]
        self.track_origin = words[TRACK_ORIGIN]
        self.line_step = words[LINE_STEP]
        self.row_offsets = [words[ROW_OFFSET0 + 4 * e] for e in range(EXPOSURES)]
        self.gains = [words[GAIN0 + 4 * e] for e in range(EXPOSURES)]

    def check(self):
        if not 1 <= self.stripes <= 20:
            raise ModelError("STRIPES %d outside 1 to 20" % self.stripes)
        if self.rows % 2 or not 8 <= self.rows <= 2160:
            raise ModelError("ROWS %d not even in 8 to 2160" % self.rows)


class FrameResult:
    def __init__(self, index, parity, config):
        self.index = index
        self.parity = parity
        self.config = config
        self.pixels = []
        self.slots_read = set()
        self.events = [0] * len(EVENT_NAMES)
        self.output_events = [0] * len(EVENT_NAMES)
        self.zero_den = 0
        self.alignments = [set() for _ in range(EXPOSURES)]

    @property
    def ring_clamp(self):
        return self.event_count("window_low") + self.event_count("window_high") > 0

    @property
    def col_clamp(self):
        return self.event_count("buffer_left") + self.event_count("buffer_right") > 0

    def event_count(self, name):
        return self.events[EVENT_NAMES.index(name)]


# ===========================================================================
# Engine
# ===========================================================================

class HdrModel:
    def __init__(self, wt_entries=WT_ENTRIES):
        if not 32 <= wt_entries <= 128:
            raise ModelError("WT_ENTRIES %d outside 32 to 128" % wt_entries)
        self.wt_entries = wt_entries
        self.reset()

    # Core reset. The track macro is not cleared, so its entries are
    # marked unknown until a record writes them again.
    def reset(self):
        self.staged = {addr: reset for addr, (_, reset) in STAGED_REGISTERS.items()}
        self.active = dict(self.staged)
        self.enable = 0
        self.hold = 0
        self.commit_pending = 0
        self.status = 0
        self.irq_enable = 0
        self.frame_count = 0
        self.debug = 3
        self.tables = [[0] * self.wt_entries for _ in range(EXPOSURES)]
        self.busy = False
        self.q = (ONE, 0, 0, 0)
        self.track = [None] * TRACK_ENTRIES
        self.frame = None

    # -----------------------------------------------------------------------
    # Register interface
    # -----------------------------------------------------------------------

    def table_slot(self, addr):
        if WT0 <= addr < WT0 + EXPOSURES * WT_STRIDE:
            return (addr - WT0) // WT_STRIDE, ((addr - WT0) % WT_STRIDE) >> 2
        return None

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= 0xFFFFFFFF
        if addr in STAGED_REGISTERS:
            if self.commit_pending:
                return True
            self.staged[addr] = data & STAGED_REGISTERS[addr][0]
        elif addr == CTRL:
            self.enable = data & ENABLE
            self.hold = (data & HOLD) >> 2
            if data & COMMIT:
                self.commit_pending = 1
        elif addr == STATUS:
            self.status &= ~(data & (FRAME_DONE | RING_CLAMP | COL_CLAMP))
        elif addr == IRQ_ENABLE:
            self.irq_enable = data & 0xE
        elif addr == DEBUG:
            self.debug = data & 3
        elif addr in (ID, BRIDGE, FRAME_COUNT):
            pass
        else:
            table = self.table_slot(addr)
            if table is None or table[1] >= self.wt_entries or self.busy:
                return True
            self.tables[table[0]][table[1]] = data & 0xFF
        return False

    def apb_read(self, addr):
        addr &= 0xFFC
        if addr == ID:
            return ID_VALUE, False
        if addr == BRIDGE:
            return 0, False
        if addr in STAGED_REGISTERS:
            return self.staged[addr], False
        if addr == CTRL:
            return (self.enable | (self.commit_pending << 1)
                    | (self.hold << 2)), False
        if addr == STATUS:
            return self.status | (BUSY if self.busy else 0), False
        if addr == IRQ_ENABLE:
            return self.irq_enable, False
        if addr == FRAME_COUNT:
            return self.frame_count & 0xFFFF, False
        if addr == DEBUG:
            return self.debug, False
        table = self.table_slot(addr)
        if table is None or table[1] >= self.wt_entries or self.busy:
            return 0, True
        return self.tables[table[0]][table[1]], False

    # -----------------------------------------------------------------------
    # Gyro records
    # -----------------------------------------------------------------------

    def gyro(self, record):
        slot = (record >> 72) & 0x7F
        if (record >> 79) & 1:
            self.q = (ONE, 0, 0, 0)
        else:
            dx = signed(record >> 48, 16)
            dy = signed(record >> 32, 16)
            dz = signed(record >> 16, 16)
            self.q = integrate(self.q, dx, dy, dz)
        self.track[slot] = track_word(self.q)
        return slot

    def read_track(self, slot, result):
        word = self.track[slot]
        if word is None:
            raise ModelError("frame %d reads track entry %d, which no record "
                             "has written" % (result.index, slot))
        result.slots_read.add(slot)
        return track_entry(word)

    def row_homography(self, config, result, y, e):
        origin = config.track_origin
        index, next_index, f = row_time(origin, config.line_step,
                                        config.row_offsets[e], result.parity, y)
        a = self.read_track(index, result)
        b = self.read_track(next_index, result)
        reference = self.read_track(reference_slot(origin, result.parity),
                                    result)
        qr = relative_rotation(reference, interpolate(a, b, f))
        return homography(rotation_matrix(qr), config.focal, config.inv_focal)

    # -----------------------------------------------------------------------
    # Frames
    # -----------------------------------------------------------------------

    def start_frame(self):
        if self.hold:
            raise ModelError("frame start while CTRL.HOLD is 1")
        if self.commit_pending:
            self.active = dict(self.staged)
            self.commit_pending = 0
        config = Config(self.active)
        config.check()
        self.busy = True
        self.frame = FrameResult(self.frame_count, self.frame_count & 1, config)
        return self.frame

    def run_frame(self, beats):
        result = self.frame
        config = result.config
        buffers = unpack_beats(beats, config.stripes, config.rows)
        homographies = [[self.row_homography(config, result, y, e)
                         for e in range(EXPOSURES)]
                        for y in range(config.rows)]

        for stripe in range(config.stripes):
            previous_low = 0
            for y in range(config.rows):
                lanes = []
                for e in range(EXPOSURES):
                    ku, kv = knots(homographies[y][e], config.cx, config.cy,
                                   stripe, y)
                    lanes.append((ku, kv) + row_range(kv, config.rows))

                win_lo, win_hi = shared_window([lane[2] for lane in lanes],
                                               [lane[3] for lane in lanes],
                                               previous_low)
                previous_low = win_lo

                samples = [self.lane_row(result, buffers[stripe][e], lanes[e],
                                         e, stripe, y, win_lo, win_hi)
                           for e in range(EXPOSURES)]
                pixels, zero_den = merge_row(samples, config.gains,
                                             self.tables, self.wt_entries)
                result.pixels.extend(pixels)
                result.zero_den += zero_den
        return result

    def lane_row(self, result, buffer, lane, e, stripe, y, win_lo, win_hi):
        config = result.config
        ku, kv, lo, hi = lane
        width = STRIPE_WIDTH * config.stripes
        first = STRIPE_WIDTH * stripe - MARGIN
        alignments = result.alignments[e]
        samples = []
        for j in range(POSITIONS):
            n, m = j >> 5, j & 31
            u = linear_step(ku[n], ku[n + 1], m)
            v = linear_step(kv[n], kv[n + 1], m)
            x = STRIPE_WIDTH * stripe - 2 + j
            image_row, r0, c, fx, fy, events = source_coordinate(
                u, v, x, y, stripe, config.stripes, config.rows, win_lo, win_hi)

            # The row range must hold every window row before the window clamp
            if image_row < lo or image_row + 2 > hi:
                raise ModelError("frame %d stripe %d row %d exposure %d: window "
                                 "row %d outside range %d to %d"
                                 % (result.index, stripe, y, e, image_row, lo, hi))
            if first + c < 0 or first + c + 2 >= width:
                raise ModelError("frame %d stripe %d row %d exposure %d reads "
                                 "column %d outside the image"
                                 % (result.index, stripe, y, e, first + c))

            if events:
                output = 2 <= j < POSITIONS - 2
                for bit in range(len(EVENT_NAMES)):
                    if events >> bit & 1:
                        result.events[bit] += 1
                        result.output_events[bit] += output
            slot = r0 % RING_ROWS
            alignments.add((c & 7, (c >> 3) & 1, (slot >> 1) & 1,
                            slot >= RING_ROWS - 2))

            top = buffer[r0]
            bottom = buffer[r0 + 2]
            samples.append(bilinear(top[c], top[c + 2], bottom[c],
                                    bottom[c + 2], fx, fy))
        return samples

    def end_frame(self):
        result = self.frame
        self.status |= FRAME_DONE
        if result.ring_clamp:
            self.status |= RING_CLAMP
        if result.col_clamp:
            self.status |= COL_CLAMP
        self.frame_count += 1
        self.busy = False
        self.frame = None


# ===========================================================================
# Cases
# ===========================================================================

class Frame:
    def __init__(self, writes, records, beats):
        self.writes = writes
        self.records = records
        self.beats = beats


def is_table(addr):
    return WT0 <= (addr & 0xFFC) < WT0 + EXPOSURES * WT_STRIDE


# Frame 0's writes and records are applied after reset and the frame is
# started with CTRL = 0x3. The writes and records of frame f > 0 are
# applied while frame f - 1 runs, so frame f - 1 is computed after them.
def run_case(frames, wt_entries=WT_ENTRIES):
    model = HdrModel(wt_entries)
    if not frames[0].records or not (frames[0].records[0] >> 79) & 1:
        raise ModelError("the first record of a case must have RESTART = 1")
    for index, frame in enumerate(frames[1:], 1):
        if not frame.writes or frame.writes[-1] != (CTRL, 0x3):
            raise ModelError("writes of frame %d do not end with CTRL = 0x3"
                             % index)
        if any(is_table(addr) for addr, _ in frame.writes):
            raise ModelError("frame %d writes a weight table" % index)

    for addr, data in frames[0].writes:
        if model.apb_write(addr, data):
            raise ModelError("write 0x%03x of frame 0 is refused" % addr)
    for record in frames[0].records:
        model.gyro(record)
    model.apb_write(CTRL, 0x3)

    results = []
    for index, frame in enumerate(frames):
        model.start_frame()
        written = set()
        if index + 1 < len(frames):
            following = frames[index + 1]
            for addr, data in following.writes:
                if model.apb_write(addr, data):
                    raise ModelError("write 0x%03x of frame %d is refused"
                                     % (addr, index + 1))
            for record in following.records:
                written.add(model.gyro(record))
        result = model.run_frame(frame.beats)
        overlap = written & result.slots_read
        if overlap:
            raise ModelError("records of frame %d write track entries %s that "
                             "frame %d reads" % (index + 1, sorted(overlap), index))
        model.end_frame()
        results.append(result)
    return results, model.status & (RING_CLAMP | COL_CLAMP)


# ===========================================================================
# Case files
# ===========================================================================

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def load_case(folder):
    meta = read_hex(os.path.join(folder, "meta.hex"))
    regs = read_hex(os.path.join(folder, "regs.hex"))
    gyro = read_hex(os.path.join(folder, "gyro.hex"))
    beats = read_hex(os.path.join(folder, "sin.hex"))
    expected = read_hex(os.path.join(folder, "mout.hex"))
    frame_count = meta[0]
    if len(meta) != 2 + 4 * frame_count:
        raise ModelError("meta.hex of %s has %d words for %d frames"
                         % (folder, len(meta), frame_count))

    frames = []
    pixels = []
    offsets = [0, 0, 0, 0]
    for index in range(frame_count):
        counts = meta[1 + 4 * index:5 + 4 * index]
        sections = []
        for field, (source, count) in enumerate(zip((regs, gyro, beats, expected),
                                                    counts)):
            sections.append(source[offsets[field]:offsets[field] + count])
            offsets[field] += count
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in sections[0]]
        frames.append(Frame(writes, sections[1], sections[2]))
        pixels.append(sections[3])
    for field, source in enumerate((regs, gyro, beats, expected)):
        if offsets[field] != len(source):
            raise ModelError("%s: file %d holds %d words, meta.hex counts %d"
                             % (folder, field, len(source), offsets[field]))
    return frames, pixels, meta[-1]


def write_case(folder, frames, results, status):
    os.makedirs(folder, exist_ok=True)
    meta = [len(frames)]
    for frame, result in zip(frames, results):
        meta += [len(frame.writes), len(frame.records), len(frame.beats),
                 len(result.pixels)]
    meta.append(status)
    write_hex(os.path.join(folder, "meta.hex"), meta, 8)
    write_hex(os.path.join(folder, "regs.hex"),
              [(addr << 32) | data for frame in frames
               for addr, data in frame.writes], 11)
    write_hex(os.path.join(folder, "gyro.hex"),
              [record for frame in frames for record in frame.records], 20)
    write_hex(os.path.join(folder, "sin.hex"),
              [beat for frame in frames for beat in frame.beats], 16)
    write_hex(os.path.join(folder, "mout.hex"),
              [pixel for result in results for pixel in result.pixels], 6)


# ===========================================================================
# Command line
# ===========================================================================

def check_case(folder, wt_entries):
    frames, expected, expected_status = load_case(folder)
    results, status = run_case(frames, wt_entries)
    name = os.path.basename(os.path.normpath(folder))
    total = 0
    for result, pixels in zip(results, expected):
        if len(result.pixels) != len(pixels):
            print("%s: frame %d has %d pixels, expected %d"
                  % (name, result.index, len(result.pixels), len(pixels)))
            return False
        for position, (got, want) in enumerate(zip(result.pixels, pixels)):
            if got != want:
                stripe, rest = divmod(position, STRIPE_WIDTH * result.config.rows)
                row, column = divmod(rest, STRIPE_WIDTH)
                print("%s: frame %d stripe %d row %d column %d: model 0x%06x, "
                      "file 0x%06x" % (name, result.index, stripe, row,
                                       STRIPE_WIDTH * stripe + column, got, want))
                return False
        total += len(pixels)
    if status != expected_status:
        print("%s: STATUS[3:2] 0x%x, expected 0x%x"
              % (name, status, expected_status))
        return False
    print("%s: %d frames, %d pixels match, STATUS[3:2] = 0x%x"
          % (name, len(results), total, status))
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Run test cases through the reference model and compare "
                    "with their expected output.")
    parser.add_argument("cases", nargs="+", help="case folders")
    parser.add_argument("--wt-entries", type=int, default=WT_ENTRIES)
    arguments = parser.parse_args()

    passed = True
    for folder in arguments.cases:
        try:
            passed &= check_case(folder, arguments.wt_entries)
        except ModelError as error:
            print("%s: %s" % (folder, error))
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
