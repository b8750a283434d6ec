#!/usr/bin/env python3
"""Write a copy of a gate netlist with one scan chain broken (a bad input for scan_flush.py)."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_chains  # noqa: E402


def netlist_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def scan_input(text, flop):
    """Span of the net on the SI pin of one flop instance."""
    start = text.find(" " + netlist_name(flop) + " (")
    if start < 0 or text.find(" " + netlist_name(flop) + " (", start + 1) >= 0:
        sys.exit(f"{flop} is not exactly once in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end + 2)
    if not match:
        sys.exit(f"{flop} has no SI connection")
    return match.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("swap", "move"), default="swap",
                        help="swap: two adjacent flops trade their SI nets; move: one flop takes its SI from another chain")
    arguments = parser.parse_args()

    chains = {chain["index"]: chain for chain in read_chains(arguments.chains)}
    flops = chains[arguments.chain]["flops"]
    middle = len(flops) // 2
    text = Path(arguments.netlist).read_text()

    if arguments.mode == "swap":
        first, second = scan_input(text, flops[middle]), scan_input(text, flops[middle + 1])
        first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
        text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:] \
            if first < second else text[:second[0]] + first_net + text[second[1]:first[0]] + second_net + text[first[1]:]
        print(f"chain {arguments.chain}: {flops[middle]} and {flops[middle + 1]} trade SI nets")
    else:
        donor = chains[(arguments.chain + 1) % len(chains)]["flops"]
        source = scan_input(text, donor[min(middle, len(donor) - 1)])
        source_net = text[source[0]:source[1]]
        target = scan_input(text, flops[middle])
        text = text[:target[0]] + source_net + text[target[1]:]
        print(f"chain {arguments.chain}: {flops[middle]} takes SI from {source_net.strip()}")

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
