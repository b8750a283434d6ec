#!/usr/bin/env python3
"""Print design.json with its RTL files taken from the patched copy."""

import json
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: patched_design.py DESIGN_JSON PATCHED_RTL_DIR")
design = json.loads(Path(sys.argv[1]).read_text())
patched = Path(sys.argv[2])
files = []
for name in design["files"]:
    path = Path(name)
    if path.parts[0] != "rtl" or not (patched / Path(*path.parts[1:])).is_file():
        sys.exit(f"{name} is not in {patched}")
    files.append(str(patched / Path(*path.parts[1:])))
design["files"] = files
print(json.dumps(design, indent=2))
