#!/usr/bin/env python3
# ==========================================================================
# views_lef.py     Abstract LEF of the block, and its read-back
# ==========================================================================

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS   = ["VDD", "VSS"]


# ==========================================================================
# Facts from the database or the LEF, inside openroad -python
# ==========================================================================

def dump_odb(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    die = block.getDieArea()

    def box(shape):
        return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]

    record = {"name": block.getName(), "dbu": block.getDbUnitsPerMicron(), "die": box(die),
              "layers": {}, "pins": [], "supply": [], "obstructions": []}
    for layer in db.getTech().getLayers():
        if layer.getType() == "ROUTING":
            record["layers"][layer.getName()] = {"spacing": layer.getSpacing(), "direction": layer.getDirection()}
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                record["pins"].append([term.getName(), term.getIoType(), term.getSigType(),
                                       shape.getTechLayer().getName()] + box(shape))
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in SUPPLY_LAYERS:
                    record["supply"].append([name, shape.getTechLayer().getName()] + box(shape))
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        record["obstructions"].append([shape.getTechLayer().getName()] + box(shape))
    Path(out_path).write_text(json.dumps(record))


def dump_lef(tech_lef, lef_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    library = odb.read_lef(db, lef_path)
    masters = list(library.getMasters()) if library else []
    record = {"masters": [master.getName() for master in masters]}
    if len(masters) == 1:
        master = masters[0]

        def box(shape):
            return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]

        record.update({"name": master.getName(), "class": master.getType(),
                       "size": [master.getWidth(), master.getHeight()], "pins": [], "obstructions": []})
        for mterm in master.getMTerms():
            for pin in mterm.getMPins():
                for shape in pin.getGeometry():
                    record["pins"].append([mterm.getName(), mterm.getIoType(), mterm.getSigType(),
                                           shape.getTechLayer().getName()] + box(shape))
        for shape in master.getObstructions():
            record["obstructions"].append([shape.getTechLayer().getName()] + box(shape))
        record["dbu"] = db.getTech().getDbUnitsPerMicron()
    Path(out_path).write_text(json.dumps(record))


def run_dump(arguments):
    with tempfile.TemporaryDirectory() as folder:
        data = Path(folder) / "facts.json"
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__]
                                + arguments + ["--dump-to", str(data)], capture_output=True, text=True)
        if result.returncode != 0 or not data.exists():
            sys.exit(f"views_lef: openroad could not read {arguments}: {result.stderr.strip()[-400:]}")
        return json.loads(data.read_text())


# ==========================================================================
# Outline, notch and pin sides
# ==========================================================================

def notch_of(record):
    """The top-right quarter, checked against the floorplan's routing obstructions."""
    x0, y0, x1, y1 = record["die"]
    notch = [(x0 + x1) // 2, (y0 + y1) // 2, x1, y1]
    for layer, *shape in record["obstructions"]:
        if layer in SIGNAL_LAYERS and shape != notch:
            sys.exit(f"views_lef: obstruction {shape} on {layer} is not the notch {notch}")
    return notch


def side_of(shape, die, notch):
    x0, y0, x1, y1 = shape
    if x0 == die[0]:
        return "west"
    if y0 == die[1]:
        return "south"
    if x1 == die[2]:
        return "east"
    if y1 == die[3]:
        return "north"
    if y1 == notch[1] and x0 >= notch[0]:
        return "notch floor"
    if x1 == notch[0] and y0 >= notch[1]:
        return "notch wall"
    return "inside"


def in_notch(shape, notch):
    return shape[0] < notch[2] and shape[2] > notch[0] and shape[1] < notch[3] and shape[3] > notch[1]


# ==========================================================================
# Writer
# ==========================================================================

def obstructions(record, notch, signal_pins):
    """Per layer, the L less a pocket round each pin on that layer: the pin
    widened along its edge by the layer's spacing, to its own depth."""
    import klayout.db as kdb

    die = record["die"]
    outline = kdb.Region(kdb.Box(*die)) - kdb.Region(kdb.Box(*notch))
    shapes = {}
    for layer in SIGNAL_LAYERS:
        spacing = record["layers"][layer]["spacing"]
        pockets = kdb.Region()
        for name, _, _, pin_layer, *shape in signal_pins:
            if pin_layer != layer:
                continue
            x0, y0, x1, y1 = shape
            if side_of(shape, die, notch) in ("west", "east", "notch wall"):
                pockets.insert(kdb.Box(x0, y0 - spacing, x1, y1 + spacing))
            else:
                pockets.insert(kdb.Box(x0 - spacing, y0, x1 + spacing, y1))
        shapes[layer] = rectangles(outline - pockets, "HORIZONTAL")
    return shapes


def rectangles(region, direction):
    """A Manhattan region as rectangles, long along the direction."""
    import klayout.db as kdb

    mode = kdb.Polygon.TD_htrapezoids if direction == "HORIZONTAL" else kdb.Polygon.TD_vtrapezoids
    pieces = region.merged().decompose_trapezoids_to_region(mode)
    return sorted([box.left, box.bottom, box.right, box.top] for box in (piece.bbox() for piece in pieces.each()))


def strips(shapes, direction):
    import klayout.db as kdb

    region = kdb.Region()
    for shape in shapes:
        region.insert(kdb.Box(*shape))
    return rectangles(region, direction)


def write_lef(record, out_path, clocks):
    dbu = record["dbu"]
    die = record["die"]
    notch = notch_of(record)

    def um(value):
        return f"{value / dbu:.4f}".rstrip("0").rstrip(".")

    def rect(shape):
        return "RECT " + " ".join(um(value) for value in shape) + " ;"

    signal_pins = [pin for pin in record["pins"] if pin[2] not in ("POWER", "GROUND")]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {record['name']}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {record['name']} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;"]

    # Signal pins, in the database's order
    order = []
    for name, *_ in signal_pins:
        if name not in order:
            order.append(name)
    for name in order:
        shapes = [pin for pin in signal_pins if pin[0] == name]
        use = "CLOCK" if name in clocks else shapes[0][2]
        lines += [f"  PIN {name}", f"    DIRECTION {shapes[0][1]} ;", f"    USE {use} ;", "    PORT"]
        for _, _, _, layer, *shape in shapes:
            lines += [f"      LAYER {layer} ;", f"        {rect(shape)}"]
        lines += ["    END", f"  END {name}"]

    # Supply pins: every shape of the net on the mesh layers, merged into
    # strips along each layer's direction
    for name in SUPPLY_NETS:
        shapes = [[pin[3]] + pin[4:] for pin in record["pins"] if pin[0] == name]
        shapes += [[layer] + shape for net, layer, *shape in record["supply"] if net == name]
        if not shapes:
            sys.exit(f"views_lef: no supply shape of {name}")
        use = "POWER" if name == "VDD" else "GROUND"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in SUPPLY_LAYERS:
            chosen = strips([shape[1:] for shape in shapes if shape[0] == layer],
                            record["layers"][layer]["direction"])
            if chosen:
                lines.append(f"      LAYER {layer} ;")
                lines += [f"        {rect(shape)}" for shape in chosen]
        lines += ["    END", f"  END {name}"]

    lines.append("  OBS")
    for layer, shapes in obstructions(record, notch, signal_pins).items():
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(shape)}" for shape in shapes]
    lines += ["  END", f"END {record['name']}", "", "END LIBRARY", ""]
    Path(out_path).write_text("\n".join(lines))
    print(f"views_lef: {out_path}: {len(order)} signal pins, {um(die[2] - die[0])} x {um(die[3] - die[1])} um, "
          f"notch {um(notch[0])} {um(notch[1])} to {um(notch[2])} {um(notch[3])} um left open")


# ==========================================================================
# Read-back against the database
# ==========================================================================

def check_lef(database, lef):
    failures = []
    die = database["die"]
    notch = notch_of(database)
    scale = lef.get("dbu", 0) / database["dbu"] if lef.get("dbu") else 0

    def fail(text):
        failures.append(text)

    if len(lef["masters"]) != 1 or lef.get("name") != database["name"]:
        return [f"expected one macro {database['name']}, read {lef['masters']}"]
    if scale != 1:
        fail(f"LEF units {lef['dbu']} per um against the database's {database['dbu']}")
    if lef["class"] != "BLOCK":
        fail(f"class {lef['class']}")
    size = [die[2] - die[0], die[3] - die[1]]
    if lef["size"] != size:
        fail(f"size {lef['size']} against the die's {size}")

    # Signal pins: same shapes, layers and directions as in the database
    expected = sorted(tuple(pin) for pin in database["pins"] if pin[2] not in ("POWER", "GROUND"))
    read = sorted(tuple(pin) for pin in lef["pins"] if pin[2] not in ("POWER", "GROUND"))
    read_plain = sorted(pin[:2] + ("SIGNAL",) + pin[3:] for pin in read)
    expected_plain = sorted(pin[:2] + ("SIGNAL",) + pin[3:] for pin in expected)
    if read_plain != expected_plain:
        missing = set(expected_plain) - set(read_plain)
        extra = set(read_plain) - set(expected_plain)
        fail(f"signal pins differ: {len(missing)} missing, {len(extra)} extra, "
             f"such as {sorted(missing or extra)[:2]}")

    # Supply pins on the mesh layers only, none in the notch
    for name in SUPPLY_NETS:
        shapes = [pin for pin in lef["pins"] if pin[0] == name]
        layers = sorted({pin[3] for pin in shapes})
        if not shapes or set(layers) - set(SUPPLY_LAYERS):
            fail(f"{name} pins on {layers}")
        inside = [pin[4:] for pin in shapes if in_notch(pin[4:], notch)]
        if inside:
            fail(f"{len(inside)} {name} shapes enter the notch, such as {inside[0]}")

    # Metal beyond the outline, which the top must keep clear of
    beyond = max([max(die[0] - pin[4], die[1] - pin[5], pin[6] - die[2], pin[7] - die[3], 0)
                  for pin in lef["pins"]] + [0])
    print(f"views_lef: pin shapes reach {beyond / database['dbu']:.3f} um beyond the outline")
    for name, _, sig_type, layer, *shape in lef["pins"]:
        if sig_type not in ("POWER", "GROUND") and (shape[0] < die[0] or shape[1] < die[1]
                                                   or shape[2] > die[2] or shape[3] > die[3]):
            fail(f"signal pin {name} extends beyond the outline")

    # Obstructions: each signal layer covered over the L, nothing in the notch
    l_area = (die[2] - die[0]) * (die[3] - die[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    for layer in SIGNAL_LAYERS:
        shapes = [shape[1:] for shape in lef["obstructions"] if shape[0] == layer]
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in shapes)
        if area < 0.999 * l_area:
            fail(f"{layer} obstructions cover {area / l_area:.4%} of the L")
        if any(in_notch(shape, notch) for shape in shapes):
            fail(f"{layer} obstruction in the notch")
    for shape in lef["obstructions"]:
        if shape[0] not in SIGNAL_LAYERS:
            fail(f"obstruction on {shape[0]}")
            break

    # Pins by side and layer
    sides = {}
    for name, _, sig_type, layer, *shape in lef["pins"]:
        if sig_type in ("POWER", "GROUND"):
            continue
        sides.setdefault((side_of(shape, die, notch), layer), set()).add(name)
    for (side, layer), names in sorted(sides.items()):
        print(f"views_lef: {side:12s} {layer}  {len(names):4d} pins")
        if side in ("north", "east", "notch wall", "inside"):
            fail(f"{len(names)} pins on the {side}")
    return failures


# ==========================================================================
# Command line
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef")
    parser.add_argument("--clocks", nargs="*", default=[])
    parser.add_argument("--dump-to")
    parser.add_argument("--read-lef", action="store_true")
    args = parser.parse_args()

    if args.dump_to:
        if args.read_lef:
            dump_lef(args.tech_lef, args.lef, args.dump_to)
        else:
            dump_odb(args.odb, args.dump_to)
        return 0

    database = run_dump([args.action, "--odb", args.odb, "--lef", args.lef])
    if args.action == "write":
        write_lef(database, args.lef, set(args.clocks))
        return 0

    lef = run_dump(["check", "--odb", args.odb, "--lef", args.lef, "--tech-lef", args.tech_lef, "--read-lef"])
    failures = check_lef(database, lef)
    for failure in failures:
        print(f"FAIL {failure}")
    print("views_lef: LEF " + ("FAIL" if failures else "pass") + f" against {args.odb}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
