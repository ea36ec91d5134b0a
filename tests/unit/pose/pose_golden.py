#!/usr/bin/env python3
# ==========================================================================
# pose_golden.py     Pose unit reference and test vectors
# ==========================================================================

"""Bit-exact pose arithmetic (plan, section 4.2) and the unit test script.

Usage: pose_golden.py OUTDIR [SEED]
"""

import os
import random
import sys

IDENTITY = (1 << 22, 0, 0, 0)


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def wrap24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def signed16(value):
    value &= 0xFFFF
    return value - (1 << 16) if value & 0x8000 else value


def p(a, b):
    return (a * b) >> 22


def integrate(q, record):
    """Return the state after one record and the 64-bit track word."""
    if record["restart"]:
        q = IDENTITY
    else:
        w, x, y, z = q
        dx, dy, dz = record["dx"], record["dy"], record["dz"]
        w1 = wrap24(w - p(x, dx) - p(y, dy) - p(z, dz))
        x1 = wrap24(x + p(w, dx) + p(y, dz) - p(z, dy))
        y1 = wrap24(y + p(w, dy) - p(x, dz) + p(z, dx))
        z1 = wrap24(z + p(w, dz) + p(x, dy) - p(y, dx))
        n = wrap24(p(w1, w1) + p(x1, x1) + p(y1, y1) + p(z1, z1))
        s = wrap24((3 * (1 << 22) - n) >> 1)
        q = tuple(wrap24(p(c, s)) for c in (w1, x1, y1, z1))
    word = 0
    for c in q:
        word = (word << 16) | (((c + 128) >> 8) & 0xFFFF)
    return q, word


def entry(track, index):
    word = track[index]
    return [signed16(word >> shift) for shift in (48, 32, 16, 0)]


def homography(track, cfg, parity, y, e):
    origin = cfg["origin"]
    tau = (origin + (parity << 22) + (y + cfg["offset"][e]) * cfg["step"]) % (1 << 23)
    i = tau >> 16
    i1 = (i + 1) % 128
    f = (tau >> 8) & 255
    ref = ((origin >> 16) + 64 * parity) % 128

    a = entry(track, i)
    b = entry(track, i1)
    tw, tx, ty, tz = [ac * 256 + (bc - ac) * f for ac, bc in zip(a, b)]

    r = [c << 8 for c in entry(track, ref)]
    cw, cx, cy, cz = r[0], -r[1], -r[2], -r[3]
    w = wrap24(p(cw, tw) - p(cx, tx) - p(cy, ty) - p(cz, tz))
    x = wrap24(p(cw, tx) + p(cx, tw) + p(cy, tz) - p(cz, ty))
    y_ = wrap24(p(cw, ty) - p(cx, tz) + p(cy, tw) + p(cz, tx))
    z = wrap24(p(cw, tz) + p(cx, ty) - p(cy, tx) + p(cz, tw))

    ww, xx, yy, zz = p(w, w), p(x, x), p(y_, y_), p(z, z)
    xy, xz, yz = p(x, y_), p(x, z), p(y_, z)
    wx, wy, wz = p(w, x), p(w, y_), p(w, z)
    r00 = wrap24(ww + xx - yy - zz)
    r01 = wrap24(2 * (xy - wz))
    r02 = wrap24(2 * (xz + wy))
    r10 = wrap24(2 * (xy + wz))
    r11 = wrap24(ww - xx + yy - zz)
    r12 = wrap24(2 * (yz - wx))
    r20 = wrap24(2 * (xz - wy))
    r21 = wrap24(2 * (yz + wx))
    r22 = wrap24(ww - xx - yy + zz)

    h = [r00, r01, wrap24(p(r02, cfg["focal"])),
         r10, r11, wrap24(p(r12, cfg["focal"])),
         wrap24(p(r20, cfg["inv_focal"])), wrap24(p(r21, cfg["inv_focal"])), r22]
    packed = 0
    for value in h:
        packed = (packed << 24) | (value & 0xFFFFFF)
    return packed


def slots_read(cfg, parity):
    slots = {((cfg["origin"] >> 16) + 64 * parity) % 128}
    for y in range(cfg["rows"]):
        for e in range(3):
            tau = (cfg["origin"] + (parity << 22) + (y + cfg["offset"][e]) * cfg["step"]) % (1 << 23)
            slots.add(tau >> 16)
            slots.add(((tau >> 16) + 1) % 128)
    return slots


# --------------------------------------------------------------------------
# Test script
# --------------------------------------------------------------------------

OP_END = 0
OP_RESET = 1
OP_GYRO = 2
OP_GYRO_BACKGROUND = 3
OP_FRAME = 4
OP_IDLE = 5
OP_DRAIN = 6

# Output acceptance during a frame
PACE_RANDOM = 0
PACE_ALWAYS = 1
PACE_SLOW = 2


class Script:
    def __init__(self, rng):
        self.rng = rng
        self.q = IDENTITY
        self.track = {}
        self.records = []
        self.frames = []
        self.expected = []
        self.commands = []
        self.slot = 0

    def record(self, restart=False, slot=None, scale=8000):
        if slot is None:
            slot = self.slot
        self.slot = (slot + 1) % 128
        low = -32768 if scale >= 32767 else -scale
        rec = {"restart": int(restart), "slot": slot,
               "dx": self.rng.randint(low, scale),
               "dy": self.rng.randint(low, scale),
               "dz": self.rng.randint(low, scale)}
        self.q, self.track[slot] = integrate(self.q, rec)
        self.records.append(rec)

    def gyro(self, count, restart_at=(), scale=8000):
        for n in range(count):
            self.record(restart=n in restart_at, scale=scale)
        self.commands.append((OP_GYRO, count))
        self.commands.append((OP_IDLE, 100))

    def gyro_background(self, count, avoid):
        start = self.slot
        while any((start + n) % 128 in avoid for n in range(count)):
            start = (start + 1) % 128
        self.slot = start
        for _ in range(count):
            self.record()
        self.commands.append((OP_GYRO_BACKGROUND, count))

    def frame(self, cfg, parity, count=None, pace=PACE_RANDOM):
        total = cfg["stripes"] * cfg["rows"] * 3
        count = total if count is None else count
        sequence = [(y, e) for _ in range(cfg["stripes"])
                    for y in range(cfg["rows"]) for e in range(3)]
        for y, e in sequence[:count]:
            self.expected.append((e, homography(self.track, cfg, parity, y, e)))
        self.frames.append((cfg, parity))
        self.commands.append((OP_FRAME, (pace << 24) | count))

    def reset(self, cycles):
        self.q = IDENTITY
        self.commands.append((OP_RESET, cycles))

    def random_cfg(self, stripes, rows):
        rng = self.rng
        focal = rng.randint(1500, 2500)
        return {"stripes": stripes, "rows": rows,
                "focal": focal << 10,
                "inv_focal": (1 << 32) // focal,
                "origin": rng.randrange(1 << 23),
                "step": rng.randrange(1, 1 << 16),
                "offset": [rng.randrange(0, 64) for _ in range(3)]}

    def write(self, outdir):
        os.makedirs(outdir, exist_ok=True)
        with open(os.path.join(outdir, "script.hex"), "w") as out:
            for op, arg in self.commands + [(OP_END, 0)]:
                out.write("%08x\n" % ((op << 28) | arg))
        with open(os.path.join(outdir, "records.hex"), "w") as out:
            for rec in self.records:
                word = (rec["restart"] << 79) | (rec["slot"] << 72)
                word |= (rec["dx"] & 0xFFFF) << 48
                word |= (rec["dy"] & 0xFFFF) << 32
                word |= (rec["dz"] & 0xFFFF) << 16
                word |= self.rng.randrange(1 << 8) << 64
                word |= self.rng.randrange(1 << 16)
                out.write("%020x\n" % word)
        with open(os.path.join(outdir, "frames.hex"), "w") as out:
            for cfg, parity in self.frames:
                word = parity
                word = (word << 5) | cfg["stripes"]
                word = (word << 12) | cfg["rows"]
                word = (word << 23) | cfg["focal"]
                word = (word << 23) | cfg["inv_focal"]
                word = (word << 23) | cfg["origin"]
                word = (word << 16) | cfg["step"]
                for e in (2, 1, 0):
                    word = (word << 12) | cfg["offset"][e]
                out.write("%040x\n" % word)
        with open(os.path.join(outdir, "expect.hex"), "w") as out:
            for e, packed in self.expected:
                out.write("%056x\n" % ((e << 216) | packed))


def build(seed):
    rng = random.Random(seed)
    s = Script(rng)

    # Whole ring written from identity, wrapping onto slots 0 and 1
    s.reset(40)
    s.gyro(130, restart_at=(0,))

    # Both parities, records written during the frames into unread slots
    cfg = s.random_cfg(2, 8)
    s.gyro_background(6, slots_read(cfg, 0))
    s.frame(cfg, 0)
    s.commands.append((OP_DRAIN, 0))
    cfg = s.random_cfg(3, 8)
    cfg["origin"] |= 1 << 22
    s.gyro_background(4, slots_read(cfg, 1))
    s.frame(cfg, 1)
    s.commands.append((OP_DRAIN, 0))

    # Output always ready, for the homography rate
    s.frame(s.random_cfg(2, 10), 0, pace=PACE_ALWAYS)

    # Records during long output stalls
    cfg = s.random_cfg(2, 8)
    s.gyro_background(12, slots_read(cfg, 1))
    s.frame(cfg, 1, pace=PACE_SLOW)
    s.commands.append((OP_DRAIN, 0))

    # Frame start in mid-frame at every phase of a program, with a record
    # arriving while the program waits for the output register
    cfgs = [s.random_cfg(1, 8) for _ in range(42)]
    for n in range(41):
        s.frame(cfgs[n], n & 1, count=rng.randrange(4, 13))
        if n % 2:
            s.commands.append((OP_IDLE, 40))
            s.gyro_background(1, slots_read(cfgs[n + 1], (n + 1) & 1))
        s.commands.append((OP_IDLE, n))
    s.frame(cfgs[41], 1)
    s.commands.append((OP_DRAIN, 0))

    # A restart record among others
    s.gyro(5, restart_at=(2,))
    s.frame(s.random_cfg(1, 8), 1)

    # Core reset while homographies are pending
    for delay in (0, 9, 21):
        s.frame(s.random_cfg(2, 8), 0, count=rng.randrange(10, 30))
        s.commands.append((OP_IDLE, delay))
        s.reset(32)
        s.gyro(3, restart_at=(0,))
    s.frame(s.random_cfg(2, 8), 1)

    # Large rates and extreme configuration values
    s.gyro(40, scale=32767)
    cfg = {"stripes": 1, "rows": 12, "focal": (1 << 23) - 1,
           "inv_focal": (1 << 23) - 1, "origin": (1 << 23) - 300,
           "step": 0xFFFF, "offset": [4095, 2000, 0]}
    s.frame(cfg, 1)
    cfg = {"stripes": 1, "rows": 8, "focal": 0, "inv_focal": 1,
           "origin": 0, "step": 1, "offset": [0, 1, 4095]}
    s.frame(cfg, 0)
    return s


def main():
    outdir = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    script = build(seed)
    script.write(outdir)
    print("%d records, %d frames, %d homographies" % (
        len(script.records), len(script.frames), len(script.expected)))


if __name__ == "__main__":
    main()
