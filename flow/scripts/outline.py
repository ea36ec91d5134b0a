#!/usr/bin/env python3
# ==========================================================================
# outline.py     L outline from synthesized area and macros
# ==========================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

# Floorplan targets
UTILIZATION   = 0.52
ASPECT        = 1.5
CHANNELS      = 3
MACROS_IN_ROW = 6
MIN_CHANNEL   = 18.0

# Outline fixed at RTL freeze: the L holds run 7's routed area (32,814.4
# um2) at 52%, and the 3:2 box of 355.3 x 236.8 um is snapped to the row
# and site rules below
FROZEN_HEIGHT = 876 * 0.27
FROZEN_WIDTH  = 1.5 * FROZEN_HEIGHT

# Grids in um
ROW_HEIGHT    = 0.27
SITE_WIDTH    = 0.054

# Taps: one TAPCELL of 2 sites for every 25 um of row
TAP_AREA      = 2 * SITE_WIDTH * ROW_HEIGHT
TAP_DISTANCE  = 25.0

# DFFHQN and DFFLQN flip-flops become SDFH and SDFL of the same drive
SCAN_TWINS    = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def lef_sizes(paths):
    """{macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
    return sizes


def synth_cells(report):
    """[(count, cell)] from a Yosys stat report with Liberty areas."""
    return [(int(count), cell) for count, cell in
            re.findall(r"^\s+(\d+)\s+[\d.eE+-]+\s+(\w+_\w+)\s*$", Path(report).read_text(), re.M)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-report", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard-cell LEF of the primary Vt")
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--bank", default="fakeram_256x128")
    parser.add_argument("--out-mk", required=True, type=Path)
    parser.add_argument("--out-json", required=True, type=Path)
    args = parser.parse_args()

    cells = synth_cells(args.synth_report)
    if not cells:
        sys.exit(f"outline: no cells in {args.synth_report}")
    sizes = lef_sizes(args.macro_lef)
    std = lef_sizes([args.cell_lef])

    def std_area(cell):
        base = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_L", cell)
        width, height = std[base]
        return width * height

    # Standard-cell, scan and macro areas
    cell_area = sum(count * std_area(cell) for count, cell in cells if cell not in sizes)
    scan_growth = 0.0
    flops = 0
    for count, cell in cells:
        for plain, scan in SCAN_TWINS.items():
            match = re.match(rf"{plain}x(\d)_ASAP7_75t_\w+$", cell)
            if match:
                twin = f"{scan}x{match[1]}_ASAP7_75t_L"
                scan_growth += count * (std_area(twin) - std_area(cell))
                flops += count
    macro_area = sum(count * sizes[cell][0] * sizes[cell][1] for count, cell in cells if cell in sizes)
    if not macro_area:
        sys.exit("outline: the synthesized netlist has no macro")

    # L area: cells, taps and macros fill UTILIZATION of it, with taps over
    # the rows that macros leave free
    tap_density = TAP_AREA / (TAP_DISTANCE * ROW_HEIGHT)
    l_area = (cell_area + scan_growth + macro_area * (1 - tap_density)) / (UTILIZATION - tap_density)
    height = math.sqrt(l_area / 0.75 / ASPECT)

    # Channel rule across the top row
    bank_width, bank_height = sizes[args.bank]
    # Each bank also moves by up to a site to lie on the site grid
    min_half_width = MACROS_IN_ROW * (bank_width + SITE_WIDTH) + CHANNELS * MIN_CHANNEL
    estimate = (height, ASPECT * height)

    # H is 0.27 k with k = 4 mod 8, so that H/2 lies on a row boundary and
    # the top row of banks, on the row grid 0.24 um below the north edge,
    # has its mirrored M4 pins on the 48 nm M4 tracks. W is a multiple of
    # two sites, so that W/2 lies on a site boundary.
    height = FROZEN_HEIGHT
    width = FROZEN_WIDTH
    if round(height / ROW_HEIGHT) % 8 != 4 or abs(width / (2 * SITE_WIDTH) - round(width / (2 * SITE_WIDTH))) > 1e-6:
        sys.exit(f"outline: {width:.3f} x {height:.3f} um is off the row or site grid")
    if width / 2 < min_half_width:
        sys.exit(f"outline: W/2 = {width / 2:.3f} um leaves no {MIN_CHANNEL} um channels")

    l_area = 0.75 * width * height
    taps = tap_density * (l_area - macro_area)
    channel = (width / 2 - MACROS_IN_ROW * bank_width) / CHANNELS
    corridor = height - 2 * bank_height
    record = {
        "synth_cell_area_um2": round(cell_area, 1),
        "scan_flops": flops,
        "scan_growth_um2": round(scan_growth, 1),
        "tap_estimate_um2": round(taps, 1),
        "macro_area_um2": round(macro_area, 1),
        "width_um": round(width, 3),
        "height_um": round(height, 3),
        "l_area_um2": round(l_area, 1),
        "utilization": round((cell_area + scan_growth + taps + macro_area) / l_area, 4),
        "channel_um": round(channel, 3),
        "corridor_um": round(corridor, 3),
        "estimate_width_um": round(estimate[1], 3),
        "estimate_height_um": round(estimate[0], 3),
    }

    args.out_mk.parent.mkdir(parents=True, exist_ok=True)
    box = f"0 0 {width:.3f} {height:.3f}"
    args.out_mk.write_text(
        "# Outline written by flow/scripts/outline.py\n"
        f"export DIE_AREA  = {box}\n"
        f"export CORE_AREA = {box}\n")
    args.out_json.write_text(json.dumps(record, indent=2) + "\n")
    for key, value in record.items():
        print(f"outline: {key:24s} {value}")


if __name__ == "__main__":
    main()
