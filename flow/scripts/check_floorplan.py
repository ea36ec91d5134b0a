#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py     Placed design against floorplan and scan targets
# ==========================================================================

import argparse
import bisect
import collections
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Targets
UTILIZATION      = 0.52
MIN_CHANNEL      = 18.0
MAX_ROW_HALO     = 1.0
ROW              = 0.27
TAP_REACH        = 30.0
CLOCK_PIN_REACH  = 10.0
OUTPUT_PIN_REACH = 40.0
MAX_LAYER        = "M7"
SUPPLY_LAYERS    = {"M8", "M9"}

# Utilization tolerance in points. The outline is computed from the
# synthesized area with the scan growth and taps added, and placement adds
# tie cells, port buffers and repair buffers on top of that. Until the
# outline is frozen from the routed area, a placed figure within these
# points of the target is taken as on target.
UTILIZATION_TOLERANCE = 0.03

# Bank orientation and row by bank index ({s[1], c[3]})
BANKS = {0: ("MY", "bottom", "left"), 1: ("R0", "bottom", "right"),
         2: ("R180", "top", "left"), 3: ("MX", "top", "right")}

# Interfaces and their edges
SOUTH = ["gyro_", "apb_", "dbg_", "scan_", "pclk", "presetn"]


def dump(odb_path, out_path):
    """Run inside openroad -python: the facts the rules need, in um."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]

    record = {"die": box(block.getDieArea()), "rows": [], "cells": [], "taps": [], "macros": [],
              "pins": [], "supply": [], "blockages": [], "obstructions": [], "scan_en": [], "flops": []}
    for row in block.getRows():
        record["rows"].append(box(row.getBBox()))
    for inst in block.getInsts():
        master = inst.getMaster()
        status = inst.getPlacementStatus()
        entry = [inst.getName(), master.getName(), status] + box(inst.getBBox())
        if master.isBlock():
            pins = {}
            for iterm in inst.getITerms():
                name = iterm.getMTerm().getName()
                if name in ("clk", "addr_in[0]", "rd_out[0]"):
                    pins[name] = box(iterm.getBBox())
            record["macros"].append(entry + [inst.getOrient(), pins])
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            record["taps"].append(entry)
        elif master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
            # Filler and decap cells close the rows after routing and hold no logic
            continue
        else:
            record["cells"].append(entry)
        if re.match(r"(SDF|DFF[HL]QN)", master.getName()):
            enable = inst.findITerm("SE")
            net = enable.getNet() if enable else None
            record["flops"].append([inst.getName(), master.getName(), net.getName() if net else None])

    # Nets that carry scan_en from the port, through buffers
    port_net = block.findNet("scan_en")
    frontier, reached = [port_net] if port_net else [], set()
    while frontier:
        net = frontier.pop()
        if net.getName() in reached:
            continue
        reached.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isInputSignal() and re.match(r"BUF", master.getName()):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet():
                        frontier.append(output.getNet())
    record["scan_en"] = sorted(reached)

    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                record["pins"].append([term.getName(), term.getSigType(), shape.getTechLayer().getName()] + box(shape))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    record["supply"].append([net.getName(), shape.getTechLayer().getName()] + box(shape))
    for blockage in block.getBlockages():
        record["blockages"].append(box(blockage.getBBox()))
    for obstruction in block.getObstructions():
        record["obstructions"].append([obstruction.getBBox().getTechLayer().getName()] + box(obstruction.getBBox()))
    routing = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    record["routing_layers"] = routing
    with open(out_path, "w") as handle:
        json.dump(record, handle)


class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, problems, figure=""):
        problems = list(problems)
        status = "FAIL" if problems else "pass"
        print(f"{status} {name:22s} {figure}")
        for problem in problems[:8]:
            print(f"       {problem}")
        if len(problems) > 8:
            print(f"       ... {len(problems) - 8} more")
        if problems:
            self.failed.append(name)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-6):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def area(coords):
    return (coords[2] - coords[0]) * (coords[3] - coords[1])


def check(record, settings, report, legalized):
    x0, y0, x1, y1 = record["die"]
    half_x, half_y = (x0 + x1) / 2, (y0 + y1) / 2
    notch = [half_x, half_y, x1, y1]
    l_area = area(record["die"]) - area(notch)
    placed = [cell for cell in record["cells"] if cell[2] != "NONE"]

    # Utilization over the L
    used = sum(area(cell[3:7]) for cell in placed) + sum(area(tap[3:7]) for tap in record["taps"])
    used += sum(area(macro[3:7]) for macro in record["macros"])
    utilization = used / l_area
    report.rule("utilization", [] if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE else
                [f"{utilization:.1%} of the L, target {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE * 100:.0f} points"],
                f"{utilization:.2%} of {l_area:.0f} um2")

    # Notch keep-out
    # Globally placed cells spread a few microns past the notch floor, and
    # legalization then moves them onto the rows, so only legalized cells
    # are judged here. The rows and the blockage are judged either way.
    fixed = record["taps"] + record["macros"] + (placed if legalized else [])
    problems = [f"cell {cell[0]} at {cell[3:7]}" for cell in fixed if overlaps(cell[3:7], notch)]
    problems += [f"row at {row}" for row in record["rows"] if overlaps(row, notch)]
    problems += [f"pin {pin[0]} at {pin[3:7]}" for pin in record["pins"]
                 if pin[1] not in ("POWER", "GROUND") and overlaps(pin[3:7], notch)]
    if not any(inside(notch, blockage) for blockage in record["blockages"]):
        problems.append("no placement blockage covers the notch")
    covered = {name for name, *coords in record["obstructions"] if inside(notch, coords)}
    problems += [f"no routing blockage on {layer} over the notch" for layer in record["routing_layers"] if layer not in covered]
    problems += [f"{net} {layer} strap at {coords}" for net, layer, *coords in record["supply"] if overlaps(coords, notch)]
    report.rule("notch keep-out", problems)

    # Macro array, orientations and pin edges
    banks = {}
    problems = []
    for name, master, status, *rest in record["macros"]:
        coords, orient, pins = rest[:4], rest[4], rest[5]
        if status not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {status}, not fixed")
        match = re.match(r"u_strip_buffer_(\d)\.u_bank_(\d)\.", name)
        if master == "fakeram_256x128" and match:
            lane, bank = int(match[1]), int(match[2])
            banks[lane, bank] = coords
            want, row, side = BANKS[bank]
            if orient != want:
                problems.append(f"{name} is {orient}, not {want}")
            if row == "bottom" and abs(coords[1] - y0) > 1e-3 or row == "top" and not 0 <= y1 - coords[3] < ROW:
                problems.append(f"{name} is not flush with the {'south' if row == 'bottom' else 'north'} edge")
            # Pins on the channel side, control end towards the corridor
            clock_pin, data_pin = pins.get("clk"), pins.get("rd_out[0]")
            facing = coords[2] if side == "left" else coords[0]
            if clock_pin is None or abs((clock_pin[0] + clock_pin[2]) / 2 - facing) > 0.1:
                problems.append(f"{name} pins do not face the channel")
            elif (clock_pin[1] > data_pin[1]) != (row == "bottom"):
                problems.append(f"{name} control pins do not face the corridor")
        elif master == "fakeram7_128x64":
            if orient != "R0" or coords[0] < half_x or coords[1] > y0 + 1e-3:
                problems.append(f"{name} is not in R0 on the south edge of the compute arm")
        else:
            problems.append(f"{name} ({master}) is no expected macro")
    if len(banks) != 12:
        problems.append(f"{len(banks)} strip-buffer banks found, 12 expected")
    if banks and abs(min(coords[0] for coords in banks.values()) - x0) > 1e-3:
        problems.append("the bank array is not flush with the west edge")
    report.rule("macro orientation", problems, f"{len(record['macros'])} macros")

    # Channels, row halo and taps
    problems, widths = [], []
    for lane in range(3):
        for left, right in ((0, 1), (2, 3)):
            if (lane, left) not in banks or (lane, right) not in banks:
                continue
            gap = [banks[lane, left][2], max(banks[lane, left][1], banks[lane, right][1]),
                   banks[lane, right][0], min(banks[lane, left][3], banks[lane, right][3])]
            width = gap[2] - gap[0]
            widths.append(width)
            if width < MIN_CHANNEL:
                problems.append(f"lane {lane} channel is {width:.2f} um wide")
            rows = [row for row in record["rows"] if overlaps(row, gap)]
            if not rows:
                problems.append(f"lane {lane} channel has no rows")
            halo = max((max(row[0] - gap[0], gap[2] - row[2]) for row in rows), default=0)
            if halo > MAX_ROW_HALO + 1e-6:
                problems.append(f"lane {lane} channel rows keep {halo:.2f} um from the macros")
            untapped = [row for row in rows if not any(tap[4] == row[1] and overlaps(tap[3:7], row) for tap in record["taps"])]
            if untapped:
                problems.append(f"lane {lane} channel has {len(untapped)} rows without a tap")
    report.rule("channels", problems, f"narrowest {min(widths, default=0):.2f} um")

    taps_by_row = collections.defaultdict(list)
    for tap in record["taps"]:
        taps_by_row[round(tap[4], 3)].append((tap[3] + tap[5]) / 2)
    for xs in taps_by_row.values():
        xs.sort()
    height = min((row[3] - row[1] for row in record["rows"]), default=0.27)

    def reach(y, x):
        xs = taps_by_row.get(round(y, 3), [])
        index = bisect.bisect_left(xs, x)
        return min([abs(xs[i] - x) for i in (index - 1, index) if 0 <= i < len(xs)], default=float("inf"))

    problems, worst = [], 0.0

    # Before legalization a cell can sit between rows or over a halo, so the
    # rows themselves are held to the reach: every point of a row must lie
    # within reach of a tap in that row. Legalization then puts cells on rows.
    if not legalized:
        for row in record["rows"]:
            xs = taps_by_row.get(round(row[1], 3), [])
            points = [row[0], row[2]] + [(a + b) / 2 for a, b in zip(xs, xs[1:])]
            distance = max(reach(row[1], x) for x in points)
            worst = max(worst, distance)
            if distance > TAP_REACH:
                problems.append(f"row at y {row[1]:.2f} has a point {distance:.1f} um from a tap")
        placed = []

    for cell in placed:
        # Globally placed cells are not on rows yet, so each is taken to the nearest one
        centre = (cell[3] + cell[5]) / 2
        bottom = y0 + height * round((cell[4] - y0) / height)
        # Each well is shared with the row on that side
        lower = min(reach(bottom, centre), reach(bottom - height, centre))
        upper = min(reach(bottom, centre), reach(bottom + height, centre))
        distance = max(lower, upper)
        worst = max(worst, distance)
        if distance > TAP_REACH:
            problems.append(f"{cell[0]} is {distance:.1f} um from a tap")
    report.rule("tap reach", problems, f"farthest {worst:.1f} um")

    # Pins by interface and edge
    problems = []
    corridor = (y0 + 84.0, y1 - 84.0)
    for name, kind, layer, *coords in record["pins"]:
        if kind in ("POWER", "GROUND"):
            continue
        centre = ((coords[0] + coords[2]) / 2, (coords[1] + coords[3]) / 2)
        on_west = coords[0] <= x0 + 1e-3
        on_south = coords[1] <= y0 + 1e-3
        on_floor = abs(coords[3] - half_y) < 1e-3 and centre[0] > half_x
        if name.startswith("sin_"):
            good = on_west and corridor[0] <= centre[1] <= corridor[1]
        elif name in ("clk", "rst_n"):
            good = on_south and abs(centre[0] - half_x) <= CLOCK_PIN_REACH
        elif any(name.startswith(prefix) for prefix in SOUTH):
            good = on_south and centre[0] > half_x
        elif name.startswith("mout_"):
            good = on_floor and centre[0] - half_x <= OUTPUT_PIN_REACH
        else:
            good = False
        if not good:
            problems.append(f"{name} on {layer} at ({centre[0]:.2f}, {centre[1]:.2f})")
    report.rule("pin sides", problems, f"{sum(1 for pin in record['pins'] if pin[1] not in ('POWER', 'GROUND'))} pins")

    # Routing and supply layers
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != MAX_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {MAX_LAYER}")
    order = record["routing_layers"]
    for name, kind, layer, *coords in record["pins"]:
        if kind not in ("POWER", "GROUND") and order.index(layer) > order.index(MAX_LAYER):
            problems.append(f"signal pin {name} on {layer}")
        if kind in ("POWER", "GROUND") and layer not in SUPPLY_LAYERS:
            problems.append(f"supply pin {name} on {layer}")
    macro_boxes = [macro[3:7] for macro in record["macros"]]
    for net, layer, *coords in record["supply"]:
        length = max(coords[2] - coords[0], coords[3] - coords[1])
        if layer in SUPPLY_LAYERS or layer in ("M1", "M2"):
            continue
        if layer == "M5" and any(inside(coords, [m[0] - 1, m[1] - 1, m[2] + 1, m[3] + 1]) for m in macro_boxes):
            continue
        if length <= 1.0:
            continue
        problems.append(f"{net} strap on {layer} at {coords}")
    if not any(layer in SUPPLY_LAYERS for _, layer, *_ in record["supply"]):
        problems.append("no supply strap on M8 or M9")
    report.rule("routing layers", problems, f"signals to {settings.get('MAX_ROUTING_LAYER')}")

    # Scan flip-flops
    problems = []
    plain = [name for name, master, _ in record["flops"] if master.startswith("DFF")]
    problems += [f"{name} is still a plain flip-flop" for name in plain]
    scan = [flop for flop in record["flops"] if flop[1].startswith("SDF")]
    problems += [f"{name} SE is on {net}" for name, _, net in scan if net not in record["scan_en"]]
    if not scan:
        problems.append("no scan flip-flop")
    report.rule("scan flip-flops", problems, f"{len(scan)} scan flip-flops")

    # Flow settings
    problems = []
    dont_use = settings.get("DONT_USE_CELLS", "")
    for cell in ("DFFHQx4", "DFFLQx4"):
        if cell not in dont_use:
            problems.append(f"{cell} is not in DONT_USE_CELLS")
    report.rule("flow settings", problems)


def read_settings(path):
    """Assignments of a make file, as written."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match[1]] = match[2].strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="the cells are placed globally, not yet legalized")
    parser.add_argument("--dump-to")
    args = parser.parse_args()

    if args.dump_to:
        dump(args.odb, args.dump_to)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        data = Path(folder) / "facts.json"
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__,
                                 "--odb", args.odb, "--config", args.config, "--dump-to", str(data)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not data.exists():
            print(f"FAIL could not read {args.odb}: {result.stderr.strip()[-400:]}")
            return 1
        record = json.loads(data.read_text())

    report = Report()
    check(record, read_settings(args.config), report, not args.global_placement)
    if args.outline and Path(args.outline).exists():
        outline = json.loads(Path(args.outline).read_text())
        print(f"     outline: {outline['width_um']} x {outline['height_um']} um, planned {outline['utilization']:.2%}")
    print("floorplan check: " + (f"FAIL ({', '.join(report.failed)})" if report.failed else "pass"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
