#!/usr/bin/env python3
"""Hold the Tamarack-SAC abstract to its pins, power entry and layers."""

import argparse
import re
import sys
from pathlib import Path

METALS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 7)]
SIGNAL_LAYER = "M5"
SUPPLY_LAYER = "M7"
# A supply pin on the east or west edge is a full-height M7 strap this close to the edge.
SIDE_REACH_UM = 10.0
# The crypto cluster's pin order along the south edge, west to east
SOUTH_GROUPS = [("AR", r"axi_ar"), ("R", r"axi_r"), ("lookup", r"lookup_"), ("context", r"context_"),
                ("release", r"release_"), ("AW", r"axi_aw"), ("W", r"axi_w"), ("B", r"axi_b")]
NORTH = r"^(ahb_|clk_|rst_|scan_|test_mode)"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class CheckFailed(Exception):
    pass


def read_lef(path):
    """The macro's size, its pins with their shapes, and its obstruction layers."""
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != ["tamarack_sac"]:
        raise CheckFailed(f"{path} holds the macros {macros}, not tamarack_sac alone")
    body = text[text.index("MACRO tamarack_sac"):text.index("END tamarack_sac")]
    kind = re.search(r"^\s*CLASS\s+(\S+)\s*;", body, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not kind or not size:
        raise CheckFailed(f"{path} gives no CLASS or SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        pins[name] = {"use": use.group(1) if use else None, "shapes": shapes(pin_body)}
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.M | re.S)
    return {"class": kind.group(1), "width": float(size.group(1)), "height": float(size.group(2)),
            "pins": pins, "obstructions": shapes(obstruction.group(1)) if obstruction else []}


def shapes(text):
    """(layer, x0, y0, x1, y1) for each RECT, under the LAYER line before it."""
    found, layer = [], None
    for line in text.splitlines():
        if match := re.match(r"^\s*LAYER\s+(\S+)\s*;", line):
            layer = match.group(1)
        elif match := re.match(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line):
            if layer is None:
                raise CheckFailed(f"RECT before any LAYER: {line.strip()}")
            found.append((layer, *map(float, match.groups())))
        elif line.strip() and not re.match(r"^\s*(PORT|END|DIRECTION|USE|SHAPE|CLASS)\b", line):
            raise CheckFailed(f"cannot read '{line.strip()}'")
    return found


def read_ports(path):
    """Every port bit of the netlist's top module."""
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    text = Path(path).read_text()
    start = text.find("module tamarack_sac")
    if start < 0:
        raise CheckFailed(f"{path} has no module tamarack_sac")
    body = text[start:text.index("endmodule", start)]
    ports = set()
    for _, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                ports |= {f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
            else:
                ports.add(name)
    if not ports:
        raise CheckFailed(f"{path} declares no ports")
    return ports


def bus_and_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def south_group(name):
    for index, (_, prefix) in enumerate(SOUTH_GROUPS):
        if name.startswith(prefix):
            return index
    return None


def check(abstract, ports):
    failures = []
    width, height = abstract["width"], abstract["height"]
    if abstract["class"] != "BLOCK":
        failures.append(f"class {abstract['class']}, not BLOCK")
    if abs(width / height - 2) > 0.01:
        failures.append(f"outline {width} x {height} um is not 2:1")
    print(f"INFO  outline {width} x {height} um, class {abstract['class']}")

    # Layers: nothing above M7 anywhere
    allowed = set(METALS) | set(CUTS)
    for name, pin in abstract["pins"].items():
        for layer, *_ in pin["shapes"]:
            if layer not in allowed:
                failures.append(f"pin {name} has a shape on {layer}")
    obstruction_layers = sorted({layer for layer, *_ in abstract["obstructions"]})
    for layer in obstruction_layers:
        if layer not in METALS:
            failures.append(f"obstruction on {layer}")
    if set(obstruction_layers) != set(METALS):
        failures.append(f"obstructions on {' '.join(obstruction_layers)}, not on each of M1 to M7")

    # Signal pins: one to one with the netlist, each on M5 at its own edge
    signals = {name: pin for name, pin in abstract["pins"].items() if name not in SUPPLIES}
    for name in sorted(ports - set(signals) - set(SUPPLIES)):
        failures.append(f"port {name} has no pin")
    for name in sorted(set(signals) - ports):
        failures.append(f"pin {name} is no port of the netlist")
    south, north = [], []
    for name, pin in sorted(signals.items()):
        if len(pin["shapes"]) != 1 or pin["shapes"][0][0] != SIGNAL_LAYER:
            failures.append(f"pin {name} is not one {SIGNAL_LAYER} shape: {pin['shapes']}")
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        edge = "south" if y0 == 0 else "north" if y1 == height else "inside"
        wanted = "north" if re.match(NORTH, name) else "south" if south_group(name) is not None else "none"
        if edge != wanted:
            failures.append(f"pin {name} is on the {edge} edge, not the {wanted} edge")
            continue
        (south if edge == "south" else north).append(((x0 + x1) / 2, name))
    print(f"INFO  {len(south)} pins on the south edge and {len(north)} on the north edge")

    # South order: the cluster's groups west to east, every bus from bit 0 up
    south.sort()
    for (west_x, west), (east_x, east) in zip(south, south[1:]):
        if south_group(east) < south_group(west):
            failures.append(f"pin {east} ({SOUTH_GROUPS[south_group(east)][0]}) at x={east_x:.3f} follows "
                            f"{west} ({SOUTH_GROUPS[south_group(west)][0]}) at x={west_x:.3f}, against the cluster's order")
    for side, placed in (("south", south), ("north", sorted(north))):
        bits = {}
        for x, name in placed:
            bus, bit = bus_and_bit(name)
            if bit is not None:
                bits.setdefault(bus, []).append(bit)
        for bus, order in sorted(bits.items()):
            if order != sorted(order):
                failures.append(f"bus {bus} on the {side} edge does not run from bit 0 up, west to east")

    # Supplies: on M7 only, at all four edges
    for name, use in SUPPLIES.items():
        pin = abstract["pins"].get(name)
        if pin is None or pin["use"] != use:
            failures.append(f"no {use} pin {name}")
            continue
        sides = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                failures.append(f"{name} has a pin shape on {layer}")
                continue
            sides |= {"south"} if y0 == 0 else set()
            sides |= {"north"} if y1 == height else set()
            if y0 == 0 and y1 == height:
                sides |= {"west"} if x0 <= SIDE_REACH_UM else set()
                sides |= {"east"} if x1 >= width - SIDE_REACH_UM else set()
        for side in ("north", "south", "east", "west"):
            if side not in sides:
                failures.append(f"no {name} pin on {SUPPLY_LAYER} at the {side} edge")
        print(f"INFO  {name}: {len(pin['shapes'])} shapes on {SUPPLY_LAYER}, at the {' '.join(sorted(sides))} edges")
    return failures


def corrupt(source, target, mode):
    """A bad copy of the abstract for the self-test."""
    text = Path(source).read_text()
    if mode == "order":
        first = re.search(r"PIN lookup_valid\n.*?\n\s*(RECT\s[^;]*;)", text, re.S)
        second = re.search(r"PIN axi_bready\n.*?\n\s*(RECT\s[^;]*;)", text, re.S)
        if not first or not second:
            raise CheckFailed("no lookup_valid or axi_bready pin to swap")
        spans = sorted([(first.start(1), first.end(1), second.group(1)), (second.start(1), second.end(1), first.group(1))])
        for start, end, value in reversed(spans):
            text = text[:start] + value + text[end:]
    elif mode == "power":
        height = re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1)
        pattern = r"(PIN VSS\n.*?END VSS)"
        block = re.search(pattern, text, re.S).group(1)
        kept = re.sub(r"\s*PORT\s*\n\s*LAYER M7 ;\s*\n\s*RECT\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+" + re.escape(height) + r"\s*;\s*\n\s*END",
                      "", block)
        text = text.replace(block, kept)
    elif mode == "layer":
        text = re.sub(r"(\n\s*OBS\s*\n)", r"\1    LAYER M8 ;\n     RECT  0 0 10 10 ;\n", text, count=1)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"wrote {target}: {mode} broken")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="the netlist whose ports the abstract must carry")
    parser.add_argument("--corrupt", choices=["order", "power", "layer"], help="write a bad copy to --out and stop")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        if arguments.corrupt:
            corrupt(arguments.lef, arguments.out, arguments.corrupt)
            return 0
        failures = check(read_lef(arguments.lef), read_ports(arguments.netlist))
    except (CheckFailed, OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("ABSTRACT CHECK FAILED")
        return 1
    for failure in failures[:40]:
        print(f"FAIL  {failure}")
    if failures:
        print(f"ABSTRACT CHECK FAILED: {len(failures)} faults")
        return 1
    print("ABSTRACT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
