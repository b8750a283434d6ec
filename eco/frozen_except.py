#!/usr/bin/env python3
"""The [frozen] except list of the integration ECO (release 1.1 to 1.3), of the spare cells
(release 1.4) or of the metal-only fix (release 1.5), from the cells and nets that its run wrote,
and the check that a configuration carries exactly that list."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

# New cells and nets of each run all match one of its patterns.
PATTERNS = {
    "integration": ["int_*", "u_lookup_ready_rst.*", "u_release_ready_rst.*", "u_context_valid_rst.*", "gen_axi_rst*"],
    "spare": ["spare_*"],
}


def covered(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


# The metal-only fix names each net that it routed. The spare cells that it took keep their masters
# and places, and sign-off's frozen check refuses a name that matches no change.
def taken_and_routed(results):
    path = Path(results) / "fix_record.txt"
    if not path.is_file():
        raise SystemExit(f"FAIL  {path} not found")
    names = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] not in ("take", "cut", "connect", "route"):
            raise SystemExit(f"FAIL  {path}: cannot read '{line}'")
        if fields[0] == "route":
            names.append(fields[1].replace("\\", ""))
    return names


def expected(results, record):
    if record == "fix":
        return taken_and_routed(results)
    patterns = PATTERNS[record]
    names = list(patterns)
    cells = Path(results) / f"{record}_cells.txt"
    nets = Path(results) / f"{record}_nets.txt"
    for path in (cells, nets):
        if not path.is_file():
            raise SystemExit(f"FAIL  {path} not found")
    for line in cells.read_text().splitlines():
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("added", "removed", "rewired"):
            raise SystemExit(f"FAIL  {cells}: cannot read '{line}'")
        name = fields[1].replace("\\", "")
        if fields[0] == "added" and not covered(name, patterns):
            raise SystemExit(f"FAIL  new cell {name} matches no pattern of the ECO")
        # Sign-off's placement item leaves fillers out, and the logic item is not kept for a
        # functional ECO, so fillers under new cells and rewired gates are recorded only.
        if fields[0] == "removed" and not name.startswith(("FILLER_", "int_fill_", "spare_fill_")):
            names.append(name)
    for line in nets.read_text().splitlines():
        name = line.strip().replace("\\", "")
        if name and not covered(name, patterns):
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("results", help="results folder of the integration ECO or of the spare cells")
    parser.add_argument("--record", choices=sorted(PATTERNS) + ["fix"], default="integration",
                        help="whose record: <record>_cells.txt and <record>_nets.txt, or fix_record.txt")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except must equal the list")
    parser.add_argument("--without", help="leave this name out of the configuration's list, for the self-test")
    arguments = parser.parse_args()
    names = expected(arguments.results, arguments.record)
    if not arguments.config:
        print("except = [" + ",\n          ".join(f'"{name}"' for name in names) + "]")
        return 0
    listed = tomllib.loads(Path(arguments.config).read_text()).get("frozen", {}).get("except", [])
    listed = [name for name in listed if name != arguments.without]
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    for name in missing:
        print(f"FAIL  {name}: changed by the ECO, not under except")
    for name in extra:
        print(f"FAIL  {name}: under except, not changed by the ECO")
    if missing or extra:
        print("FROZEN EXCEPT CHECK FAILED")
        return 1
    print(f"FROZEN EXCEPT CHECK PASSED: {len(names)} names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
