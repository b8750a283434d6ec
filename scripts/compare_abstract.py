#!/usr/bin/env python3
"""Compare a block abstract with a released one: the outline, and every signal pin's layer and
shapes. A speed grade that the chip swaps in without replanning must match in both. The supply
pins are reported, moved or not, and do not fail the comparison."""

import argparse
import sys

from check_abstract import CheckFailed, read_lef

SUPPLIES = {"VDD", "VSS"}


def compare(new, released):
    """Lines of the comparison, and the number of differences that fail it."""
    lines, failures = [], 0
    outline = (new["width"], new["height"]) == (released["width"], released["height"])
    lines.append(f"{'PASS' if outline else 'FAIL'}  outline {new['width']} x {new['height']} um, "
                 f"released {released['width']} x {released['height']} um")
    failures += not outline
    signals = sorted(set(new["pins"]) | set(released["pins"]) - SUPPLIES)
    signals = [name for name in signals if name not in SUPPLIES]
    same = 0
    for name in signals:
        if name not in new["pins"] or name not in released["pins"]:
            lines.append(f"FAIL  {name}: {'missing' if name not in new['pins'] else 'not in the released abstract'}")
            failures += 1
        elif sorted(new["pins"][name]["shapes"]) != sorted(released["pins"][name]["shapes"]):
            lines.append(f"FAIL  {name}: {sorted(new['pins'][name]['shapes'])} against "
                         f"{sorted(released['pins'][name]['shapes'])} released")
            failures += 1
        else:
            same += 1
    lines.append(f"{'PASS' if same == len(signals) else 'FAIL'}  signal pins: {same} of {len(signals)} "
                 f"on the same layer and shapes")
    for name in sorted(SUPPLIES):
        if name not in new["pins"] or name not in released["pins"]:
            lines.append(f"FAIL  supply pin {name} missing")
            failures += 1
            continue
        new_shapes = sorted(new["pins"][name]["shapes"])
        old_shapes = sorted(released["pins"][name]["shapes"])
        layers = sorted({shape[0] for shape in new_shapes})
        moved = len(set(new_shapes) ^ set(old_shapes)) // 2 if len(new_shapes) == len(old_shapes) else None
        status = ("unmoved" if new_shapes == old_shapes else
                  f"{len(new_shapes)} shapes against {len(old_shapes)} released" if moved is None else
                  f"{moved} of {len(new_shapes)} shapes moved")
        lines.append(f"NOTE  supply pin {name}: {len(new_shapes)} shapes on {', '.join(layers)}, {status}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the new abstract")
    parser.add_argument("--released", required=True, help="the released abstract")
    args = parser.parse_args()
    try:
        lines, failures = compare(read_lef(args.lef), read_lef(args.released))
    except CheckFailed as error:
        print(f"FAIL  {error}")
        sys.exit(1)
    print("\n".join(lines))
    print(f"compare_abstract: {'PASS' if failures == 0 else f'FAIL, {failures} differences'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
