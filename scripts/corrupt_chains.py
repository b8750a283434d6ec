#!/usr/bin/env python3
"""Write a copy of a scan chain list with one flop moved to the next chain (a bad input for check_floorplan.py)."""

import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: corrupt_chains.py CHAINS_IN CHAINS_OUT")
lines = Path(sys.argv[1]).read_text().splitlines()
headers = [number for number, line in enumerate(lines) if line.startswith("chain ")]
if len(headers) < 2:
    sys.exit(f"{sys.argv[1]}: fewer than two chains")

# Last flop of the first chain goes to the head of the second
moved = lines.pop(headers[1] - 1)
if not moved.startswith("  "):
    sys.exit(f"{sys.argv[1]}: the first chain has no flop")
lines.insert(headers[1], moved)
Path(sys.argv[2]).parent.mkdir(parents=True, exist_ok=True)
Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
