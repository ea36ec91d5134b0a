#!/usr/bin/env python3
# ==========================================================================
# design_files.py     RTL file list of design.json, absolute paths
# ==========================================================================

import json
import sys
from pathlib import Path

root = Path(sys.argv[1])
try:
    design = json.loads((root / "design.json").read_text())
except FileNotFoundError:
    sys.exit("design_files: no design.json in " + str(root))
print(" ".join(str(root / name) for name in design["files"]))
