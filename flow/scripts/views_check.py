#!/usr/bin/env python3
# ==========================================================================
# views_check.py     Model wrapper, model against netlist, GDS read-back
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


# ==========================================================================
# Wrapper that instantiates the Liberty model with the block's ports
# ==========================================================================

def ports_of(netlist):
    """Name and port declarations of the netlist's first module, in order."""
    name, declarations, in_header = None, [], False
    with open(netlist) as handle:
        for line in handle:
            if name is None:
                match = re.match(r"\s*module\s+([\w$]+)", line)
                if match:
                    name, in_header = match.group(1), ");" not in line
                continue
            if in_header:
                in_header = ");" not in line
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", line)
            if match:
                declarations.append(match.groups(""))
            elif line.strip():
                break
    if not declarations:
        sys.exit(f"views_check: no port declarations in {netlist}")
    return name, declarations


def wrapper(netlist, out):
    name, declarations = ports_of(netlist)
    names = [port for _, _, port in declarations]
    lines = [f"module {name}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{port};" for direction, width, port in declarations]
    connections = ",\n    ".join(f".{port}({port})" for port in names)
    lines += [f"  {name} u_block (\n    {connections}\n  );", "endmodule", ""]
    Path(out).write_text("\n".join(lines))
    print(f"views_check: wrapper of {name} with {len(names)} ports in {out}")


# ==========================================================================
# Liberty model against the netlist with its SPEF
# ==========================================================================

def figures(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, direction, setup, hold = line.split()
        found[name] = (direction, setup, hold)
    return found


def compare(block_path, model_path, tolerance, early):
    """Inputs: worst setup and hold slack. Outputs: the latest arrival for a
    late model and the earliest for an early one, which is what its
    clock-to-output arcs hold. The other end is only measured."""
    block = figures(block_path)
    model = figures(model_path)
    kind = "early" if early else "late"
    problems = []
    worst = (0.0, "")
    spread = (0.0, "")
    compared = 0
    if not block:
        problems.append(f"no port in {block_path}")
    for name in sorted(set(block) - set(model)):
        problems.append(f"{name}: missing from the model")
    for name in sorted(set(model) - set(block)):
        problems.append(f"{name}: in the model only")
    for name in sorted(set(block) & set(model)):
        if block[name][0] != "output":
            checks = ((1, "setup"), (2, "hold"))
            measured = None
        elif early:
            checks = ((2, "early arrival"),)
            measured = 1
        else:
            checks = ((1, "arrival"),)
            measured = 2
        for index, check in checks:
            netlist_value, model_value = block[name][index], model[name][index]
            if netlist_value == "INF" or model_value == "INF":
                if netlist_value != model_value:
                    problems.append(f"{name} {check}: netlist {netlist_value}, model {model_value}")
                continue
            difference = float(model_value) - float(netlist_value)
            compared += 1
            if abs(difference) > worst[0]:
                worst = (abs(difference), f"{name} {check}")
            if abs(difference) > tolerance:
                problems.append(f"{name} {check}: netlist {float(netlist_value):.2f} ps, "
                                f"model {float(model_value):.2f} ps")
        if measured is not None and "INF" not in (block[name][measured], model[name][measured]):
            difference = float(model[name][measured]) - float(block[name][measured])
            if early:
                difference = -difference
            if difference > spread[0]:
                spread = (difference, name)
    print(f"views_check: {kind} model, {compared} port figures compared, worst difference "
          f"{worst[0]:.3f} ps ({worst[1] or 'none'}), tolerance {tolerance} ps")
    if early:
        print(f"views_check: latest output arrival up to {spread[0]:.2f} ps after the early model's "
              f"({spread[1] or 'none'})")
    else:
        print(f"views_check: earliest output arrival up to {spread[0]:.2f} ps before the late model's "
              f"({spread[1] or 'none'})")
    if compared == 0:
        problems.append("nothing compared")
    for problem in problems[:12]:
        print(f"FAIL {problem}")
    if len(problems) > 12:
        print(f"FAIL ... {len(problems) - 12} more")
    print(f"views_check: {kind} model {model_path} " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


# ==========================================================================
# GDS read-back
# ==========================================================================

def check_gds(gds, lef, top, macros, withdrawn):
    import klayout.db as kdb

    problems = []
    text = Path(lef).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # The layout may reach beyond the outline only as far as the LEF's shapes do
    left = bottom = right = top_edge = 0.0
    for x0, y0, x1, y1 in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text):
        left, bottom = min(left, float(x0)), min(bottom, float(y0))
        right, top_edge = max(right, float(x1) - width), max(top_edge, float(y1) - height)

    layout = kdb.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        problems.append(f"top cells {tops}, expected {top} alone")
    cell = layout.cell(top)
    if cell is None:
        return report_gds(gds, problems + [f"no cell {top}"])
    box = cell.dbbox()
    print(f"views_check: {top} spans {box.left:.3f} {box.bottom:.3f} to {box.right:.3f} {box.top:.3f} um, "
          f"the LEF {width} x {height} um")
    if (box.left < left - 1e-4 or box.bottom < bottom - 1e-4 or box.right > width + right + 1e-4
            or box.top > height + top_edge + 1e-4):
        problems.append("layout reaches beyond the LEF's outline and shapes")

    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    for name, expected in macros.items():
        found = counts.get(name, 0)
        macro = layout.cell(name)
        shapes = 0 if macro is None else sum(macro.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"views_check: {found} x {name} placed, cell {'with ' + str(shapes) + ' shapes' if shapes else 'empty'}")
        if found != expected:
            problems.append(f"{found} {name} instances, expected {expected}")
    for name in withdrawn:
        if layout.cell(name) is not None:
            problems.append(f"{name} is in the GDS")
    return report_gds(gds, problems)


def report_gds(gds, problems):
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"views_check: GDS {gds} " + ("FAIL" if problems else "pass"))
    return 1 if problems else 0


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--block", required=True)
    command.add_argument("--model", required=True)
    command.add_argument("--tolerance", type=float, required=True, help="ps")
    command.add_argument("--early", action="store_true", help="the model is the early one")
    command = commands.add_parser("gds")
    command.add_argument("--gds", required=True)
    command.add_argument("--lef", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--macro", action="append", default=[], help="NAME=COUNT")
    command.add_argument("--withdrawn", action="append", default=[])
    args = parser.parse_args()

    if args.command == "wrapper":
        wrapper(args.netlist, args.out)
        return 0
    if args.command == "compare":
        return compare(args.block, args.model, args.tolerance, args.early)
    macros = {name: int(count) for name, count in (item.split("=") for item in args.macro)}
    return check_gds(args.gds, args.lef, args.top, macros, args.withdrawn)


if __name__ == "__main__":
    sys.exit(main())
