#!/usr/bin/env python3
# ==========================================================================
# layout_image.py     Placement picture, cells coloured by unit
# ==========================================================================

import argparse
import json
import os
import subprocess
import sys
import tempfile

# First-level units and their colours
UNITS = [
    ("u_strip_buffer", "#e6194b"),
    ("u_bilinear",     "#f58231"),
    ("u_stripe_writer", "#ffe119"),
    ("u_frame_ctrl",   "#bfef45"),
    ("u_warp_gen",     "#3cb44b"),
    ("u_recip",        "#42d4f4"),
    ("u_merge",        "#4363d8"),
    ("u_pose_unit",    "#911eb4"),
    ("u_apb_regs",     "#f032e6"),
]
OTHER = "#a9a9a9"


def dump(odb_path, out_path):
    """Run inside openroad -python: die, rows, instances and pins to JSON."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]

    record = {"die": box(block.getDieArea()), "insts": [], "pins": []}
    for inst in block.getInsts():
        if inst.getPlacementStatus() == "NONE" or inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        record["insts"].append([inst.getName(), inst.getMaster().isBlock()] + box(inst.getBBox()))
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            record["pins"].append(box(pin.getBBox()))
    with open(out_path, "w") as handle:
        json.dump(record, handle)


def render(record, out_path, width, highlight=(), window=None):
    import klayout.db as kdb
    import klayout.lay as klay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    colours = {}

    def layer(name, colour):
        index = layout.layer(len(colours) + 1, 0, name)
        colours[index] = colour
        return index

    die_layer = layer("die", "#ffffff")
    macro_layer = layer("macros", "#707070")
    pin_layer = layer("pins", "#ffff00")
    unit_layers = [(prefix, layer(prefix, colour)) for prefix, colour in UNITS]
    other_layer = layer("other", OTHER)
    highlight_layer = layer("highlight", "#ffffff")

    def rect(index, coords):
        top.shapes(index).insert(kdb.DBox(*coords))

    x0, y0, x1, y1 = record["die"]
    half_x, half_y = (x0 + x1) / 2, (y0 + y1) / 2
    top.shapes(die_layer).insert(kdb.DPolygon([kdb.DPoint(x0, y0), kdb.DPoint(x1, y0), kdb.DPoint(x1, half_y),
                                               kdb.DPoint(half_x, half_y), kdb.DPoint(half_x, y1), kdb.DPoint(x0, y1)]))
    for name, is_macro, *coords in record["insts"]:
        if is_macro:
            rect(macro_layer, coords)
            continue
        index = next((index for prefix, index in unit_layers if name.startswith(prefix)), other_layer)
        rect(highlight_layer if name in highlight else index, coords)
    for coords in record["pins"]:
        rect(pin_layer, [coords[0] - 0.4, coords[1] - 0.4, coords[2] + 0.4, coords[3] + 0.4])

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    cellview = view.cellview(view.create_layout(False))
    cellview.layout().assign(layout)
    cellview.cell_name = "placed"
    for index, colour in colours.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{layout.get_info(index).layer}/0@1"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1 if index == die_layer else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    if window:
        x0, y0, x1, y1 = window
        margin = 0.0
    else:
        margin = 5.0
    view.zoom_box(kdb.DBox(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    height = int(width * (y1 - y0 + 2 * margin) / (x1 - x0 + 2 * margin))
    view.save_image(out_path, width, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1500)
    parser.add_argument("--dump-to")
    parser.add_argument("--highlight", help="file of instance names drawn in white")
    parser.add_argument("--window", help="x0,y0,x1,y1 in um; default the whole die")
    args = parser.parse_args()

    if args.dump_to:
        dump(args.odb, args.dump_to)
        return

    with tempfile.TemporaryDirectory() as folder:
        data = os.path.join(folder, "placed.json")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__,
                        "--odb", args.odb, "--out", args.out, "--dump-to", data], check=True,
                       stdout=subprocess.DEVNULL)
        with open(data) as handle:
            record = json.load(handle)
    highlight = set()
    if args.highlight:
        with open(args.highlight) as handle:
            highlight = set(handle.read().split())
    window = [float(value) for value in args.window.split(",")] if args.window else None
    render(record, args.out, args.width, highlight, window)
    print(f"layout_image: {args.out}")


if __name__ == "__main__":
    sys.exit(main())
