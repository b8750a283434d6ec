#!/usr/bin/env python3
"""Add the block version that the bench expects, and the release's own runs, to a design.json."""

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--version", type=int, required=True)
parser.add_argument("--run", action="append", default=[], help="a bench run to add")
parser.add_argument("--with", dest="extend", action="append", default=[],
                    help="TEST=PLUSARG: a plusarg added to the run of +test=TEST")
args = parser.parse_args()

design = json.load(sys.stdin)
runs = design["bench"]["plusargs"] + args.run
for extension in args.extend:
    test, plusarg = extension.split("=", 1)
    matches = [index for index, run in enumerate(runs) if f"+test={test}" in run.split()]
    if len(matches) != 1:
        sys.exit(f"bench_version.py: {len(matches)} runs of +test={test}, one expected")
    runs[matches[0]] += f" {plusarg}"
design["bench"]["plusargs"] = [f"{run} +version={args.version}" for run in runs]
print(json.dumps(design, indent=2))
