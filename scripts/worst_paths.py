#!/usr/bin/env python3
"""Excerpt of the worst setup and hold path at SS and FF from a sign-off run's timing reports.

    worst_paths.py RUN_FOLDER RUN_NAME > runs/excerpts/RUN_NAME_worst_paths.txt

Each report (timing/func/CORNER/setup.rpt and hold.rpt) holds several paths; the one with the least
slack is written out whole. A report that is missing or holds no path with a slack fails the
script, so that an excerpt is never written from nothing.
"""

import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    """The paths of an OpenSTA report, each from its Startpoint line to its slack line."""
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            match = SLACK.match(line)
            if match:
                yield float(match.group(1)), "\n".join(current)
                current = None


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, run = Path(sys.argv[1]), sys.argv[2]
    for check, corner in (("setup", "SS"), ("hold", "SS"), ("setup", "FF"), ("hold", "FF")):
        report = folder / "timing" / "func" / corner / f"{check}.rpt"
        if not report.is_file():
            sys.exit(f"{report} not found")
        found = list(paths(report.read_text()))
        if not found:
            sys.exit(f"no path with a slack in {report}")
        slack, text = min(found, key=lambda item: item[0])
        print(f"==== {check}, mode func, corner {corner}: worst slack {slack:.4f} ns (sign-off run {run})")
        print(text)
        print()


if __name__ == "__main__":
    main()
