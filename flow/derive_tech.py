#!/usr/bin/env python3
"""Derive the seven-metal ASAP7 platform from the installed kit."""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# Everything above M7 goes. V9 and Pad would otherwise land directly on M7.
REMOVED_ROUTING = ["M8", "M9", "Pad"]
REMOVED_CUTS = ["V7", "V8", "V9"]
REMOVED = REMOVED_ROUTING + REMOVED_CUTS
GDS_NUMBERS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}
TOP_METAL_INDEX = 7

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
REWRITTEN = {
    TECH_LEF,
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "setRC.tcl",
    "rcx_patterns.rules",
    "openRoad/make_tracks.tcl",
}
# OpenLane's settings are not used by the flow and still name M8 and M9.
SKIPPED = {"openlane"}
# Kept as the kit has them: the rule deck checks the removed layers and finds nothing.
UNCHANGED_MENTIONS = {"drc/asap7.lydrc", "README.md"}


class DeriveError(Exception):
    pass


def names_pattern(names):
    return re.compile(r"(?<![\w.])(" + "|".join(re.escape(name) for name in names) + r")(?![\w.])")


def strip_tech_lef(text):
    found = set()
    output = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if match and not line.strip().endswith(";"):
            kind, name = match.groups()
            end = index + 1
            while end < len(lines) and not re.match(r"^\s*END\s+" + re.escape(name) + r"\s*$", lines[end]):
                end += 1
            if end == len(lines):
                raise DeriveError(f"{kind} {name} has no END")
            block = lines[index:end + 1]
            body_layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block[1:]), re.M))
            if kind == "LAYER" and name in REMOVED:
                found.add(name)
            elif kind != "LAYER" and body_layers & set(REMOVED):
                pass
            else:
                output.extend(block)
            index = end + 1
            continue
        output.append(line)
        index += 1
    missing = set(REMOVED) - found
    if missing:
        raise DeriveError(f"technology LEF has no layer {', '.join(sorted(missing))}")
    result = "".join(output)
    leftover = names_pattern(REMOVED).findall(re.sub(r"#.*", "", result))
    if leftover:
        raise DeriveError(f"technology LEF still names {sorted(set(leftover))}")
    return result


def strip_rcx_rules(text):
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not count or int(count.group(1)) != 10:
        raise DeriveError("extraction rules do not start with LayerCount 10")
    text = text[:count.start()] + f"LayerCount {TOP_METAL_INDEX}" + text[count.end():]

    # Sections start at "Metal N ..." lines; the density model trailer closes the file.
    parts = re.split(r"(?m)^(?=Metal \d+ )", text)
    head, sections = parts[0], parts[1:]
    trailer = ""
    if sections:
        last = sections[-1]
        tail = re.search(r"(?m)^END DensityModel.*$", last)
        if not tail:
            raise DeriveError("extraction rules have no END DensityModel")
        sections[-1], trailer = last[:tail.start()], last[tail.start():]

    kept = []
    seen_metals = set()
    for section in sections:
        header = section.splitlines()[0].split()
        metal = int(header[1])
        seen_metals.add(metal)
        kind = header[2]
        numbers = [int(word) for word in header[3:] if word.isdigit()]
        if metal > TOP_METAL_INDEX:
            continue
        if kind in ("UNDER", "DIAGUNDER") and numbers and numbers[0] > TOP_METAL_INDEX:
            continue
        if kind == "OVER" and "UNDER" in header and numbers[-1] > TOP_METAL_INDEX:
            continue
        if metal == TOP_METAL_INDEX and len(header) == 3 and kind in ("UNDER", "DIAGUNDER"):
            section = f"Metal {metal} {kind}\nWIDTH Table 0 entries: \n\n"
        if metal == TOP_METAL_INDEX and len(header) == 3 and kind == "OVERUNDER":
            continue
        kept.append(section)
    if seen_metals != set(range(1, 11)):
        raise DeriveError(f"extraction rules cover metals {sorted(seen_metals)}, expected 1 to 10")
    result = head + "".join(kept) + trailer
    for line in result.splitlines():
        if line.startswith("Metal "):
            if any(int(word) > TOP_METAL_INDEX for word in line.split()[1:] if word.isdigit()):
                raise DeriveError(f"extraction rules still hold '{line}'")
    return result


def strip_lines(text, what):
    pattern = names_pattern(REMOVED)
    kept = [line for line in text.splitlines(keepends=True) if not pattern.search(line)]
    if len(kept) == len(text.splitlines()):
        raise DeriveError(f"{what} names none of the removed layers")
    return "".join(kept)


def strip_lyt(text):
    layer_map = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", text[text.find("<lefdef>"):], re.S)
    if not layer_map:
        raise DeriveError("KLayout technology has no LEF/DEF layer map")
    entries = re.findall(r"'([^']*)'", layer_map.group(1))
    kept = [entry for entry in entries if entry.split(":")[0].strip().split(".")[0] not in REMOVED]
    if len(entries) - len(kept) < 2 * len(REMOVED_ROUTING) - 1:
        raise DeriveError("KLayout layer map lacks entries for the removed layers")
    new_map = "layer_map(" + ";".join(f"'{entry}'" for entry in kept) + ")"
    offset = text.find("<lefdef>")
    text = text[:offset] + text[offset:].replace(f"layer_map({layer_map.group(1)})", new_map, 1)

    pattern = names_pattern(REMOVED)
    lines = []
    dropped = 0
    for line in text.splitlines(keepends=True):
        if re.search(r"<(connection|symbols)>", line) and pattern.search(line):
            dropped += 1
            continue
        lines.append(line)
    if dropped == 0:
        raise DeriveError("KLayout connectivity names none of the removed layers")
    return "".join(lines)


def strip_lyp(text):
    blocks = re.split(r"(?= <properties>)", text)
    kept = []
    dropped = 0
    for block in blocks:
        source = re.search(r"<source>(\d+)/\d+@\d+</source>", block)
        if block.startswith(" <properties>") and source and int(source.group(1)) in GDS_NUMBERS.values():
            dropped += 1
            if "</layer-properties>" in block:
                kept.append(block[block.index("</layer-properties>"):])
            continue
        kept.append(block)
    if dropped == 0:
        raise DeriveError("KLayout layer properties show none of the removed layers")
    return "".join(kept)


def mirror(root, source, target):
    """Link every file of the kit that stays as it is."""
    for entry in sorted(source.iterdir()):
        relative = str(entry.relative_to(root))
        if relative in SKIPPED:
            continue
        destination = target / entry.name
        if entry.is_dir():
            destination.mkdir(exist_ok=True)
            mirror(root, entry, destination)
        elif relative not in REWRITTEN:
            destination.symlink_to(entry)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="folder of the derived platform (PLATFORM_DIR)")
    arguments = parser.parse_args()

    source_root = Path(arguments.kit).resolve()
    target = Path(arguments.out)
    if not (source_root / TECH_LEF).is_file():
        raise DeriveError(f"{source_root} is not the ASAP7 platform")
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    mirror(source_root, source_root, target)

    def rewrite(name, function):
        text = (source_root / name).read_text()
        (target / name).write_text(function(text))

    rewrite(TECH_LEF, strip_tech_lef)
    rewrite("rcx_patterns.rules", strip_rcx_rules)
    rewrite("setRC.tcl", lambda text: strip_lines(text, "setRC.tcl"))
    rewrite("openRoad/make_tracks.tcl", lambda text: strip_lines(text, "make_tracks.tcl"))
    rewrite("KLayout/asap7.lyt", strip_lyt)
    rewrite("KLayout/asap7.lyp", strip_lyp)

    # Every text file that the flow reads must now be free of the removed layers.
    pattern = names_pattern(REMOVED)
    for path in sorted(target.rglob("*")):
        relative = str(path.relative_to(target))
        if path.is_dir() or relative in UNCHANGED_MENTIONS:
            continue
        if path.suffix not in (".lef", ".tcl", ".lyt", ".lyp", ".rules", ".mk", ".cfg"):
            continue
        text = path.read_text(errors="replace")
        if path.suffix == ".lef" and "LAYER " in text:
            used = re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M)
            hits = sorted(set(used) & set(REMOVED))
        else:
            hits = sorted(set(pattern.findall(re.sub(r"#.*", "", text))))
        if hits:
            raise DeriveError(f"{relative} still names {hits}")

    print(f"derived {target}: removed {' '.join(REMOVED)}")


if __name__ == "__main__":
    try:
        main()
    except DeriveError as error:
        sys.exit(f"derive_tech: {error}")
