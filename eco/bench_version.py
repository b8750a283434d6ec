#!/usr/bin/env python3
"""Add the block version that the bench expects, and the release's own runs, to a design.json."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--version", type=int, required=True)
parser.add_argument("--run", action="append", default=[], help="a bench run to add")
args = parser.parse_args()

design = json.load(sys.stdin)
runs = design["bench"]["plusargs"] + args.run
design["bench"]["plusargs"] = [f"{run} +version={args.version}" for run in runs]
print(json.dumps(design, indent=2))
