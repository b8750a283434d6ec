#!/usr/bin/env python3
"""Table of the worst setup and hold slack through each spare cell that the fix took, by corner and
mode, from the files of scripts/fix_paths.tcl. Fails on a missing or unreadable file."""

import sys
from pathlib import Path

work = Path(sys.argv[1])
corners = ["SS", "TT", "FF"]
modes = ["func", "shift"]
cells = {}
for corner in corners:
    for mode in modes:
        path = work / f"{corner}_{mode}.txt"
        if not path.is_file():
            sys.exit(f"FAIL  {path} not found")
        lines = path.read_text().splitlines()
        if not lines:
            sys.exit(f"FAIL  {path} is empty")
        for line in lines:
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"FAIL  {path}: cannot read '{line}'")
            name, gate, setup, hold = fields[:4]
            cells.setdefault((name, gate), {})[(corner, mode)] = (setup, hold)

print("cell gate " + " ".join(f"setup_{c}_{m} hold_{c}_{m}" for c in corners for m in modes))
worst = {}
for (name, gate), figures in cells.items():
    row = []
    for corner in corners:
        for mode in modes:
            setup, hold = figures.get((corner, mode), ("?", "?"))
            row += [setup, hold]
            for kind, value in (("setup", setup), ("hold", hold)):
                if value not in ("-", "?"):
                    key = (kind, corner, mode)
                    worst[key] = min(worst.get(key, float(value)), float(value))
    print(name, gate, " ".join(row))
for (kind, corner, mode), value in sorted(worst.items()):
    print(f"worst {kind} {corner} {mode} {value:.1f} ps")
