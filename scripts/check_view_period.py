#!/usr/bin/env python3
"""Hold the SDC views to the grade's core period: clk_core's period in functional mode, and every
set_max_delay bound in each mode."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ps", required=True, type=float)
    parser.add_argument("sdc", nargs="+", type=Path)
    args = parser.parse_args()
    failures = 0
    for path in args.sdc:
        if not path.is_file():
            print(f"FAIL  {path} not found")
            failures += 1
            continue
        text = path.read_text().replace("\\\n", " ")
        clocks = re.findall(r"^create_clock -name clk_core -period ([\d.]+)", text, re.M)
        bounds = [float(value) for value in re.findall(r"^set_max_delay\b.*?(?<!\S)([\d.]+)(?:\s|$)", text, re.M)]
        if "func" in path.name:
            if clocks != [f"{args.period_ps:.4f}"] and [float(value) for value in clocks] != [args.period_ps]:
                print(f"FAIL  {path.name}: clk_core at {clocks or 'no'} ps, not {args.period_ps:g}")
                failures += 1
            else:
                print(f"PASS  {path.name}: clk_core at {args.period_ps:g} ps")
        if not bounds:
            print(f"FAIL  {path.name}: no set_max_delay")
            failures += 1
        elif any(bound != args.period_ps for bound in bounds):
            print(f"FAIL  {path.name}: set_max_delay bounds {sorted(set(bounds))}, not {args.period_ps:g}")
            failures += 1
        else:
            print(f"PASS  {path.name}: {len(bounds)} set_max_delay bounds at {args.period_ps:g} ps")
    print(f"check_view_period: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
