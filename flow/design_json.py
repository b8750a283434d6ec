#!/usr/bin/env python3
"""Print one entry of design.json for make: files, inc, defines or resets."""

import json
import sys

if len(sys.argv) != 3 or sys.argv[2] not in ("files", "inc", "defines", "resets"):
    sys.exit("usage: design_json.py DESIGN_JSON files|inc|defines|resets")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
if sys.argv[2] == "resets":
    resets = [design.get("reset")] + (design.get("more_resets") or [])
    value = [reset["port"] for reset in resets if reset]
else:
    value = design.get(sys.argv[2]) or []
if sys.argv[2] == "files" and not value:
    sys.exit(f"{sys.argv[1]} lists no RTL files")
if isinstance(value, dict):
    value = [f"{name}={setting}" if setting is not None else name for name, setting in value.items()]
if sys.argv[2] == "defines":
    value = [f"-D{entry}" for entry in value]
print(" ".join(value))
