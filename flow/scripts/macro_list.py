#!/usr/bin/env python3
# ==========================================================================
# macro_list.py     Flow macro list from the kit's fakeram views
# ==========================================================================

import argparse
import re
import sys
from pathlib import Path


def kit_views(platform):
    """{shape: (lef, lib)} for every fakeram that has both views in the kit."""
    views = {}
    for lef in sorted((platform / "lef").glob("fake*.lef")):
        for name in re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.M):
            lib = platform / "lib" / "NLDM" / f"{name}.lib"
            if lib.exists():
                views[name] = (lef, lib)
    return views


def instantiated(sources, names):
    """Shapes among names that the sources instantiate."""
    used = set()
    for source in sources:
        text = re.sub(r"/\*.*?\*/", "", Path(source).read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for name in names:
            if re.search(rf"^\s*{re.escape(name)}\s+(#\s*\(|\w+\s*\()", text, re.M):
                used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--withdrawn", action="append", required=True, help="a withdrawn shape; may be repeated")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Kit list less the withdrawn shapes
    views = kit_views(args.platform)
    if not views:
        sys.exit(f"macro_list: no fakeram views under {args.platform}")
    released = {name: pair for name, pair in views.items() if name not in args.withdrawn}

    # Shapes that the RTL uses
    withdrawn_used = sorted(instantiated(args.sources, args.withdrawn))
    if withdrawn_used:
        sys.exit(f"macro_list: the RTL instantiates withdrawn {', '.join(withdrawn_used)}")
    used = sorted(instantiated(args.sources, released))
    if not used:
        sys.exit("macro_list: the RTL instantiates no kit macro")

    # Make fragment for the flow
    lines = [
        "# Macro views for the flow, written by flow/scripts/macro_list.py",
        f"MACRO_NAMES = {' '.join(used)}",
        f"MACRO_LEFS  = {' '.join(str(released[name][0]) for name in used)}",
        f"MACRO_LIBS  = {' '.join(str(released[name][1]) for name in used)}",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"macro_list: {', '.join(used)} -> {args.out}")


if __name__ == "__main__":
    main()
