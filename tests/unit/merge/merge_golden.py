#!/usr/bin/env python3
# ==========================================================================
# merge_golden.py     Merge unit vectors and expected pixels
# ==========================================================================

import argparse
import os
import random
import sys

POSITIONS = 196
GUARD = 2
EXPOSURES = 3


# ==========================================================================
# Merge arithmetic
# ==========================================================================

def smooth(weights, j):
    acc = (68 * weights[j] + 36 * (weights[j - 1] + weights[j + 1])
           - 6 * (weights[j - 2] + weights[j + 2]))
    return min(max((acc + 64) >> 7, 0), 255), acc


def merge_row(samples, gains, tables, wt_entries, stats):
    normalized = [[(s * gains[e]) >> 8 for s in samples[e]]
                  for e in range(EXPOSURES)]
    weights = [[tables[e][(s * wt_entries) >> 16] for s in samples[e]]
               for e in range(EXPOSURES)]

    pixels = []
    for j in range(GUARD, POSITIONS - GUARD):
        smoothed = []
        for e in range(EXPOSURES):
            value, acc = smooth(weights[e], j)
            if (acc + 64) >> 7 > 255:
                stats["saturated_high"][e] += 1
            if (acc + 64) >> 7 < 0:
                stats["saturated_low"][e] += 1
            smoothed.append(value)
        den = sum(smoothed)
        num = sum(smoothed[e] * normalized[e][j] for e in range(EXPOSURES))
        if den == 0:
            stats["zero_sum"] += 1
            pixels.append(normalized[2][j])
        else:
            pixels.append(num // den)
    return pixels


# ==========================================================================
# Stimulus
# ==========================================================================

def random_table(rng, wt_entries):
    return [rng.choice([0, 255, rng.randrange(256)]) if rng.random() < 0.2
            else rng.randrange(256) for _ in range(wt_entries)]


def knee_table(rng, wt_entries, knee):
    # Rising noise weight up to the saturation knee, 0 above it
    table = []
    for index in range(wt_entries):
        if index >= knee:
            table.append(0)
        else:
            table.append(min(255, 8 + (index * 248) // max(1, knee - 1)
                             + rng.randrange(-4, 5)))
    return table


def sample_for_entry(rng, index, wt_entries):
    # Any sample s with (s * wt_entries) >> 16 == index
    low = -(-(index << 16) // wt_entries)
    high = (((index + 1) << 16) - 1) // wt_entries
    return rng.randint(low, min(high, 0xFFFF))


def random_rows(rng, rows):
    data = []
    for _ in range(rows):
        row = []
        for e in range(EXPOSURES):
            choice = rng.random()
            if choice < 0.05:
                row.append([rng.choice([0, 0xFFFF]) for _ in range(POSITIONS)])
            else:
                row.append([rng.randrange(0x10000) for _ in range(POSITIONS)])
        data.append(row)
    return data


def knee_rows(rng, rows, tables, wt_entries):
    # Long and medium exposures mostly saturated, stretches with all three
    # above their knees so that the weight sum is 0
    data = []
    for _ in range(rows):
        row = [[], [], []]
        all_saturated = False
        for j in range(POSITIONS):
            if j % 24 == 0:
                all_saturated = rng.random() < 0.5
            for e in range(EXPOSURES):
                zero_entries = [i for i in range(wt_entries) if tables[e][i] == 0]
                if all_saturated or (e < 2 and rng.random() < 0.6):
                    index = rng.choice(zero_entries)
                    row[e].append(sample_for_entry(rng, index, wt_entries))
                else:
                    row[e].append(rng.randrange(0x10000))
        data.append(row)
    return data


def extreme_rows(rng, rows, tables, wt_entries):
    # Weight runs 0,255,255,255,0 and 255,0,0,0,255 drive the smoother
    # past both ends
    patterns = [[0, 255, 255, 255, 0], [255, 0, 0, 0, 255],
                [255, 255, 255, 255, 255], [0, 0, 0, 0, 0]]
    data = []
    for _ in range(rows):
        row = []
        for e in range(EXPOSURES):
            zero_entries = [i for i in range(wt_entries) if tables[e][i] == 0]
            full_entries = [i for i in range(wt_entries) if tables[e][i] == 255]
            levels = []
            while len(levels) < POSITIONS:
                if rng.random() < 0.8:
                    levels.extend(rng.choice(patterns))
                else:
                    levels.append(rng.choice([0, 255]))
            lane = []
            for level in levels[:POSITIONS]:
                entries = zero_entries if level == 0 else full_entries
                lane.append(sample_for_entry(rng, rng.choice(entries), wt_entries))
            row.append(lane)
        data.append(row)
    return data


def extreme_table(rng, wt_entries):
    table = [rng.choice([0, 255]) for _ in range(wt_entries)]
    table[0] = 0
    table[wt_entries - 1] = 255
    return table


def random_gains(rng):
    return [rng.choice([0x0100, 0x0800, 0x4000, 0xFFFF, 0x0000,
                        rng.randrange(0x10000)]) for _ in range(EXPOSURES)]


# ==========================================================================
# Cases
# ==========================================================================

def build_case(kind, wt_entries, seed):
    rng = random.Random(seed)
    frames = []
    if kind == "random":
        tables = [random_table(rng, wt_entries) for _ in range(EXPOSURES)]
        for _ in range(3):
            frames.append((random_gains(rng), random_rows(rng, 3)))
    elif kind == "knee":
        tables = [knee_table(rng, wt_entries, wt_entries * (5 + e) // 8)
                  for e in range(EXPOSURES)]
        for _ in range(2):
            frames.append(([0x0100, 0x0800, 0x4000], knee_rows(rng, 3, tables, wt_entries)))
    elif kind == "extreme":
        tables = [extreme_table(rng, wt_entries) for _ in range(EXPOSURES)]
        for _ in range(2):
            frames.append((random_gains(rng), extreme_rows(rng, 3, tables, wt_entries)))
    else:
        raise SystemExit("unknown case kind %s" % kind)
    return tables, frames


def write_hex(path, width, values):
    digits = (width + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True)
    parser.add_argument("--wt-entries", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not 32 <= args.wt_entries <= 128:
        raise SystemExit("WT_ENTRIES must lie in 32 to 128")

    tables, frames = build_case(args.kind, args.wt_entries, args.seed)
    stats = {"saturated_high": [0] * EXPOSURES, "saturated_low": [0] * EXPOSURES,
             "zero_sum": 0}

    meta = [args.wt_entries, len(frames)]
    samples = []
    expected = []
    for gains, rows in frames:
        meta.extend([len(rows)] + gains)
        for row in rows:
            for j in range(POSITIONS):
                samples.append(row[0][j] | (row[1][j] << 16) | (row[2][j] << 32))
            expected.extend(merge_row(row, gains, tables, args.wt_entries, stats))

    # A case must reach what it is named for
    if args.kind == "knee" and stats["zero_sum"] < 50:
        raise SystemExit("knee case has only %d zero weight sums" % stats["zero_sum"])
    if args.kind == "extreme":
        for e in range(EXPOSURES):
            if stats["saturated_high"][e] == 0 or stats["saturated_low"][e] == 0:
                raise SystemExit("extreme case misses a saturation in exposure %d" % e)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "meta.hex"), 32, meta)
    write_hex(os.path.join(args.out, "tables.hex"), 8, [v for t in tables for v in t])
    write_hex(os.path.join(args.out, "samples.hex"), 48, samples)
    write_hex(os.path.join(args.out, "expected.hex"), 24, expected)

    print("%s: %d frames, %d pixels, zero sums %d, high %s, low %s"
          % (args.out, len(frames), len(expected), stats["zero_sum"],
             stats["saturated_high"], stats["saturated_low"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
