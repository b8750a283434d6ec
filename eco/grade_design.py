#!/usr/bin/env python3
"""Give a design file's clock the period and target of a speed grade, in place."""

import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("--clock", required=True, help="the clock's port")
    parser.add_argument("--period-ns", required=True, type=float)
    args = parser.parse_args()
    design = json.loads(args.design.read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {args.design} has {len(clocks)} clocks on port {args.clock}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    args.design.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
