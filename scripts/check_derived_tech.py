#!/usr/bin/env python3
"""Hold the derived seven-metal platform to its stack: no M8, M9, V7, V8 or V9, and M1 to M7 kept."""

import argparse
import os
import re
import sys
from pathlib import Path

REMOVED = ("M8", "M9", "V7", "V8", "V9")
KEPT = tuple(f"M{index}" for index in range(1, 8))
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
DERIVED = (TECH_LEF, "rcx_patterns.rules", "setRC.tcl", "openRoad/make_tracks.tcl",
           "KLayout/asap7.lyt", "KLayout/asap7.lyp")
# Files that only remove lines, so every line left must stand in the kit's file in the same order
LINE_SUBSETS = (TECH_LEF, "setRC.tcl", "openRoad/make_tracks.tcl", "KLayout/asap7.lyp")


class CheckFailed(Exception):
    pass


def names(text):
    """Layer names as whole words, comments aside."""
    text = re.sub(r"(?m)#.*$", "", text)
    return set(re.findall(r"(?<![\w.])([MV]\d+)(?![\w])", text))


def gds_numbers(kit):
    """GDS layer number of every metal and via, from the kit's own KLayout technology."""
    path = Path(kit) / "KLayout/asap7.lyt"
    numbers = {name: int(layer) for name, layer in re.findall(r"'([MV]\d+) : (\d+)/\d+'", path.read_text())}
    missing = [name for name in REMOVED + KEPT if name not in numbers]
    if missing:
        raise CheckFailed(f"{path} maps no {' '.join(missing)}")
    return numbers


def is_subsequence(lines, reference):
    position = 0
    for line in lines:
        while position < len(reference) and reference[position] != line:
            position += 1
        if position == len(reference):
            return False
        position += 1
    return True


def layers_in(relative, text, numbers):
    """The layers that a derived file still describes."""
    if relative.endswith(".rules"):
        found = {f"M{number}" for line in re.findall(r"(?m)^Metal \d+ .*$", text)
                 for number in re.findall(r"\b(\d+)\b", line)}
        count = re.search(r"(?m)^LayerCount\s+(\d+)", text)
        found |= {f"M{index}" for index in range(1, int(count.group(1)) + 1)} if count else set()
        return found
    if relative.endswith(".lyp"):
        return {name for name, number in numbers.items() if re.search(rf"<source>{number}/\d+@", text)}
    return names(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("platform", help="folder of the derived platform")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    failures = 0
    try:
        if not (Path(arguments.kit) / TECH_LEF).is_file():
            raise CheckFailed(f"{arguments.kit} is not the ASAP7 platform")
        numbers = gds_numbers(arguments.kit)
        for relative in DERIVED:
            path = Path(arguments.platform) / relative
            if not path.is_file():
                raise CheckFailed(f"{path} not found")
            if path.is_symlink():
                raise CheckFailed(f"{path} is a link, not a derived file")
            text = path.read_text()
            found = layers_in(relative, text, numbers)
            faults = [f"still holds {name}" for name in REMOVED if name in found]
            faults += [f"lost {name}" for name in KEPT if name not in found]
            if relative in LINE_SUBSETS:
                reference = (Path(arguments.kit) / relative).read_text().splitlines()
                if not is_subsequence(text.splitlines(), reference):
                    faults.append("holds a line that the kit's file does not have in that order")
            failures += bool(faults)
            print(f"{'FAIL' if faults else 'PASS'}  {relative}: {'; '.join(faults) if faults else 'M1 to M7 only'}")
    except (CheckFailed, OSError, UnicodeDecodeError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("DERIVED TECHNOLOGY CHECK FAILED")
        return 1
    if failures:
        print(f"DERIVED TECHNOLOGY CHECK FAILED: {failures} of {len(DERIVED)} files")
        return 1
    print("DERIVED TECHNOLOGY CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
