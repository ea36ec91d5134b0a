#!/usr/bin/env python3
# ==========================================================================
# design_json.py     Design file of the patched copy, for sign-off
# ==========================================================================

# Sign-off reads every path from the project's root, so the copy's RTL and
# bench are named under the copy's folder. The specification, model and
# test cases stay the project's own.

import json
import sys
from pathlib import Path

copy = Path(sys.argv[1])
out = Path(sys.argv[2])
design = json.loads((copy / "design.json").read_text())
prefix = copy.as_posix().rstrip("/") + "/"

design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
for macro in design["macros"]:
    macro["model"] = prefix + macro["model"]

out.write_text(json.dumps(design, indent=2) + "\n")
