#!/usr/bin/env python3
# ==========================================================================
# check_withdrawn_shape.py     No withdrawn macro shape in any view
# ==========================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

WITHDRAWN = ["fakeram7_256x256"]


def odb_masters(path):
    """Run inside openroad -python: every library master and instance master."""
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    names = {master.getName() for lib in db.getLibs() for master in lib.getMasters()}
    names |= {inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()}
    print("\n".join(sorted(names)))


def names_in(path):
    """Text to search for the shape names, by the kind of file."""
    if path.suffix == ".odb":
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-python", __file__,
                                 "--list-masters", str(path)], capture_output=True, text=True)
        if result.returncode != 0 or not result.stdout.strip():
            raise RuntimeError(f"openroad could not read {path}: {result.stderr.strip()[-300:]}")
        return result.stdout
    if path.suffix in (".gds", ".gds2", ".oas"):
        import klayout.db as kdb
        layout = kdb.Layout()
        layout.read(str(path))
        return "\n".join(cell.name for cell in layout.each_cell())
    return path.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--withdrawn", action="append", help="a withdrawn shape; may be repeated")
    parser.add_argument("--list-masters", metavar="ODB")
    parser.add_argument("files", nargs="*", type=Path,
                        help="macro lists, netlists, DEF, odb or GDS files")
    args = parser.parse_args()

    withdrawn = args.withdrawn or WITHDRAWN
    if args.list_masters:
        odb_masters(args.list_masters)
        return 0
    if not args.files:
        parser.error("no file to check")

    failed = False
    for path in args.files:
        if not path.exists():
            print(f"FAIL {path}: missing, so it cannot be checked")
            failed = True
            continue
        try:
            text = names_in(path)
        except Exception as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        found = [name for name in withdrawn if re.search(rf"\b{re.escape(name)}\b", text)]
        if found:
            print(f"FAIL {path}: names {', '.join(found)}")
            failed = True
        else:
            print(f"pass {path}")
    print("withdrawn shape: " + ("FOUND" if failed else "absent"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
