#!/usr/bin/env python3
"""The nine gated outputs' reset-leg lead and whole clock-to-output spread per corner, as an RST
table, from the logs of scripts/check_timing_model.py (model_SS.log, model_TT.log, model_FF.log).
With --before, a table of each output's largest lead over both edges and its spread, against the
logs of an earlier release, whose check printed the same figures as INFO lines."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"^(PASS|FAIL)  (\w+) (rise|fall): reset leg earliest ([-+][\d.]+) ps from the flop leg's "
                  r"\(bound -20\); spread ([\d.]+) ps, flop leg alone ([\d.]+) ps, largest among the other "
                  r"outputs ([\d.]+) ps")
EARLIER = re.compile(r"^INFO  (\w+) (rise|fall): spread ([\d.]+) ps, flop leg alone ([\d.]+) ps, reset leg "
                     r"earliest ([-+][\d.]+) ps from the flop leg's$")
OTHERS = re.compile(r"^INFO  other outputs: largest spread ([\d.]+) ps at (\S+), of (\d+) outputs$")


def read_earlier(folder):
    figures = {}
    for corner in CORNERS:
        path = Path(folder) / f"model_{corner}.log"
        if not path.is_file():
            raise SystemExit(f"FAIL  {path} not found")
        for line in path.read_text().splitlines():
            if match := EARLIER.match(line):
                name, edge, whole, _, lead = match.groups()
                figures.setdefault(name, {})[(corner, edge)] = (float(lead), float(whole))
    if len(figures) != 9 or any(len(entry) != 6 for entry in figures.values()):
        raise SystemExit(f"FAIL  {folder}: not every gated output has a leg line at each corner and edge")
    return figures


def worst(entry, corner):
    """The largest lead over both edges and the larger spread, at one corner."""
    rise, fall = entry[(corner, "rise")], entry[(corner, "fall")]
    return max(-rise[0], -fall[0]), max(rise[1], fall[1])


def compare(before, after):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - output")
    print("     - lead SS / TT / FF, before")
    print("     - lead SS / TT / FF, after")
    print("     - spread SS / TT / FF, before")
    print("     - spread SS / TT / FF, after")
    for name, entry in after.items():
        print(f"   * - ``{name}``")
        for figures, index in ((before, 0), (after, 0), (before, 1), (after, 1)):
            values = [worst(figures[name], corner)[index] for corner in CORNERS]
            print("     - " + " / ".join(f"{value:+.1f}" if index == 0 else f"{value:.1f}" for value in values))


def read(folder):
    figures, others = {}, {}
    for corner in CORNERS:
        path = Path(folder) / f"model_{corner}.log"
        if not path.is_file():
            raise SystemExit(f"FAIL  {path} not found")
        for line in path.read_text().splitlines():
            if match := LINE.match(line):
                _, name, edge, lead, whole, _, _ = match.groups()
                figures.setdefault(name, {})[(corner, edge)] = (float(lead), float(whole))
            elif match := OTHERS.match(line):
                others[corner] = (float(match.group(1)), match.group(2))
        if corner not in others:
            raise SystemExit(f"FAIL  {path} has no line on the other outputs")
    if len(figures) != 9 or any(len(entry) != 6 for entry in figures.values()):
        raise SystemExit(f"FAIL  {folder}: not every gated output has a leg line at each corner and edge")
    return figures, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", help="the views' checks folder")
    parser.add_argument("--before", help="the checks folder of an earlier release, to compare with")
    arguments = parser.parse_args()
    figures, others = read(arguments.checks)
    if arguments.before:
        compare(read_earlier(arguments.before), figures)
        return 0
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - output")
    for corner in CORNERS:
        print(f"     - {corner}: lead rise / fall, spread")
    for name, entry in figures.items():
        print(f"   * - ``{name}``")
        for corner in CORNERS:
            rise, fall = entry[(corner, "rise")], entry[(corner, "fall")]
            print(f"     - {-rise[0]:.1f} / {-fall[0]:.1f}, {max(rise[1], fall[1]):.1f}")
    print("   * - largest spread among the other outputs")
    for corner in CORNERS:
        figure, name = others[corner]
        print(f"     - {figure:.1f} (``{name}``)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
