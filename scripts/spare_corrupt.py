#!/usr/bin/env python3
"""Bad inputs for the self-test of scripts/check_spares.py, each a copy of the routed DEF (and of
the scan chain list) with one fault in the spare set:
- floating: an input of spare_0_inv_0 taken off its tie net;
- output:   the output of spare_0_inv_0 joined to a net of the design;
- clock:    the clock pin of spare_0_sdff_0 moved from its tie net to a clock net of the design;
- chain:    spare_0_sdff_0 added to the first scan chain of the chain list;
- group:    the cells and tie nets of group 0 removed.
"""

import argparse
import re
import sys
from pathlib import Path


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        raise SystemExit(f"spare_corrupt: {what}: '{old}' not found")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("out", help="folder for the bad copies")
    arguments = parser.parse_args()
    text = Path(arguments.def_file).read_text()
    chains = Path(arguments.chains).read_text()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # floating
    Path(out / "floating.def").write_text(replace_once(text, "( spare_0_inv_0 A )", "", "floating"))

    # output: joined to the first net of the design after NETS
    nets_at = text.index("\nNETS ")
    design = re.compile(r"\n    - (?!spare_)(\S+) \( ").search(text, nets_at)
    bad = text[:design.end()] + "spare_0_inv_0 Y ) ( " + text[design.end():]
    Path(out / "output.def").write_text(bad)

    # clock: off its tie net, onto the first clock net
    bad = replace_once(text, "( spare_0_sdff_0 CLK )", "", "clock")
    clock = re.compile(r"\n    - (clknet_\S+) \( ").search(bad, bad.index("\nNETS "))
    if not clock:
        raise SystemExit("spare_corrupt: no clock net")
    bad = bad[:clock.end()] + "spare_0_sdff_0 CLK ) ( " + bad[clock.end():]
    Path(out / "clock.def").write_text(bad)

    # chain
    first = re.search(r"^chain .*\n", chains, re.M)
    if not first:
        raise SystemExit("spare_corrupt: no chain in the chain list")
    Path(out / "chain.txt").write_text(chains[:first.end()] + "  spare_0_sdff_0\n" + chains[first.end():])

    # group: its components and its tie nets
    lines = []
    skip = False
    for line in text.splitlines(keepends=True):
        if re.match(r"    - spare_0_\S+ ", line):
            skip = True
        if not skip:
            lines.append(line)
        if skip and line.rstrip().endswith(";"):
            skip = False
    Path(out / "group.def").write_text("".join(lines))
    print(f"spare_corrupt: five bad inputs in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
