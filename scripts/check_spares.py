#!/usr/bin/env python3
"""The spare set of release 1.4 in the routed DEF.

Fails unless
- every spare cell (spare_<group>_<function>_<n>, fillers spare_fill_* aside) has the master of its
  function in eco/spare_mix.txt, and every group holds the whole mix;
- every input of a spare cell is on its group's tie net of the kind that the mix names (the spare
  flop's clock and scan enable thus low), a tie net joins only its group's tie cell and spare
  inputs, and every output of a spare gate or flop is left open;
- no spare flop is in the scan chain list;
- every spare cell stands in a standard-cell row, outside the macros' keep-outs and the placement
  blockages;
- every standard cell of the design has a whole group within the bound: the largest Manhattan
  distance from the cell's centre to the centres of a group's cells.

It prints the number of groups, the cells of each function and the largest distance.

With --taken, the record of a metal fix (take lines with instance, master, gate and centre in um;
connect, cut and route lines as flow/metal_fix.tcl writes them), the cells that the
fix took are listed and held to the record instead: each pin that a connect line names must be on
that net, and every other pin of a taken cell must still be tied or open. A cut pin must be off its
net, and a routed net must be in the DEF. Spare cells left unused are checked as before. The
distance to a whole unused group is reported but not bound, since taken cells leave holes.
"""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")


def fail(message):
    print(f"FAIL  {message}")
    return 1


def read_mix(path):
    mix = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or not fields[2].isdigit() or fields[3] not in ("low", "high", "-"):
            raise SystemExit(f"FAIL  cannot read '{line}' in {path}")
        mix[fields[0]] = (fields[1], int(fields[2]), fields[3])
    if not mix:
        raise SystemExit(f"FAIL  {path} names no function")
    return mix


def read_record(path):
    """Taken cells, connected pins, cut pins and routed nets of a metal fix's record."""
    fields_of = {"take": 6, "connect": 4, "cut": 4, "route": 2}
    taken = {}
    connects = {}
    cuts = []
    routes = []
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise SystemExit(f"FAIL  cannot read the record: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        if line.lstrip().startswith("#") or not line.strip():
            continue
        fields = [field.replace("\\", "") for field in line.split()]
        if fields[0] not in fields_of or len(fields) != fields_of[fields[0]]:
            raise SystemExit(f"FAIL  cannot read line {number} of {path}: '{line}'")
        if fields[0] == "take":
            if fields[1] in taken:
                raise SystemExit(f"FAIL  line {number} of {path} takes {fields[1]} a second time")
            taken[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "connect":
            if connects.get((fields[1], fields[2]), fields[3]) != fields[3]:
                raise SystemExit(f"FAIL  line {number} of {path} connects {fields[1]}/{fields[2]} to a second net")
            connects[(fields[1], fields[2])] = fields[3]
        elif fields[0] == "cut":
            cuts.append(tuple(fields[1:]))
        else:
            routes.append(fields[1])
    if not taken:
        raise SystemExit(f"FAIL  {path} takes no spare cell")
    return taken, connects, cuts, routes


def read_lef(paths):
    """Size, class and signal pins with their direction of each master."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                masters[name] = {"size": None, "class": "", "pins": {}}
            elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                name = None
            elif name and fields[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif name and fields[0] == "SIZE":
                masters[name]["size"] = (float(fields[1]), float(fields[3]))
            elif name and fields[0] == "PIN":
                pin = fields[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif name and pin and fields[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = fields[1]
            elif name and pin and fields[0] == "USE":
                masters[name]["pins"][pin]["use"] = fields[1]
            elif name and pin and fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return masters


def statements(text):
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement[2:]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL  the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit("FAIL  the DEF has no UNITS")
    dbu = int(units.group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    if not rows:
        raise SystemExit("FAIL  the DEF has no rows")
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            fields = statement.split()
            components[fields[0].replace("\\", "")] = (fields[1], None, None, None)
            continue
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)
    pins = {}
    nets = {}
    for statement in statements(section(text, "NETS")):
        head = statement.split("+", 1)[0]
        name = head.split()[0].replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[name] = connections
        for inst, pin in connections:
            if inst != "PIN":
                pins[(inst, pin)] = name
    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if match:
        for box in re.findall(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(1)):
            blockages.append(tuple(int(value) for value in box))
    return dbu, rows, components, nets, pins, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.4")
    parser.add_argument("--chains", required=True, help="scan chain list of the design")
    parser.add_argument("--mix", required=True, help="eco/spare_mix.txt")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--bound-um", type=float, required=True, help="largest distance to a whole group")
    parser.add_argument("--halo-um", type=float, required=True, help="the macros' placement keep-out")
    parser.add_argument("--taken", help="fix_record.txt of a metal fix that took spare cells")
    arguments = parser.parse_args()

    taken, connects, cuts, routes = read_record(arguments.taken) if arguments.taken else ({}, {}, [], [])
    mix = read_mix(arguments.mix)
    masters = read_lef(arguments.lef)
    dbu, rows, components, nets, pins, blockages = read_def(arguments.def_file)
    failures = 0

    groups = {}
    centres = {}
    standard = []
    keepouts = list(blockages)
    halo = round(arguments.halo_um * dbu)
    for name, (master, x, y, orient) in components.items():
        if master not in masters or masters[master]["size"] is None:
            failures += fail(f"{name}: no size for its master {master}")
            continue
        if x is None:
            failures += fail(f"{name}: not placed")
            continue
        width, height = (round(value * dbu) for value in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            keepouts.append((x - halo, y - halo, x + width + halo, y + height + halo))
            continue
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match and not name.startswith("spare_fill_"):
            group, function, _ = match.groups()
            groups.setdefault(int(group), []).append((name, function, master, x, y, width, height))
            centres[name] = centre
        elif name.startswith("spare_") and not name.startswith("spare_fill_"):
            failures += fail(f"{name}: a spare name that is not spare_<group>_<function>_<n>")
        elif kind.startswith("CORE") and kind not in ("CORE SPACER", "CORE WELLTAP"):
            standard.append(centre)
    if not groups:
        return fail("no spare cells in the DEF") or 1

    # The mix of each group
    counts = {function: 0 for function in mix}
    for group, cells in sorted(groups.items()):
        have = {}
        for name, function, master, *_ in cells:
            if function not in mix:
                failures += fail(f"{name}: function {function} is not in the mix")
                continue
            if master != mix[function][0]:
                failures += fail(f"{name}: master {master}, the mix names {mix[function][0]}")
            have[function] = have.get(function, 0) + 1
            counts[function] += 1
        for function, (master, count, tie) in mix.items():
            if have.get(function, 0) != count:
                failures += fail(f"group {group}: {have.get(function, 0)} {function} cells, the mix names {count}")

    # Taken cells against the record
    spares = {name: (group, master) for group, cells in groups.items() for name, _, master, *_ in cells}
    if taken:
        print(f"{'taken':20} {'cell':22} {'group':>5}  label")
    for name, (master, label) in sorted(taken.items()):
        if name not in spares:
            failures += fail(f"{name}: taken by the record, but no spare cell of the DEF")
            continue
        print(f"{name:20} {spares[name][1]:22} {spares[name][0]:5d}  {label}")
        if spares[name][1] != master:
            failures += fail(f"{name}: master {spares[name][1]}, the record takes a {master}")
    for (name, pin), net in sorted(connects.items()):
        if name in spares and name not in taken:
            failures += fail(f"{name}/{pin}: connected by the record, but not taken")
        elif name not in components:
            failures += fail(f"{name}/{pin}: connected by the record, but no instance of the DEF")
        elif pins.get((name, pin)) != net:
            failures += fail(f"{name}/{pin}: on {pins.get((name, pin)) or 'no net'}, the record connects {net}")
    for name, pin, net in cuts:
        if name not in components:
            failures += fail(f"{name}/{pin}: cut by the record, but no instance of the DEF")
        elif pins.get((name, pin)) == net:
            failures += fail(f"{name}/{pin}: still on {net}, which the record cuts")
    for net in routes:
        if net not in nets:
            failures += fail(f"{net}: routed by the record, but no net of the DEF")

    # Ties and open outputs
    for group, cells in sorted(groups.items()):
        members = {name for name, *_ in cells}
        tie_nets = {}
        for name, function, master, *_ in cells:
            if master.startswith("TIELO") or master.startswith("TIEHI"):
                level = "low" if master.startswith("TIELO") else "high"
                for pin, info in masters[master]["pins"].items():
                    if info["use"] not in ("POWER", "GROUND") and info["direction"] == "OUTPUT":
                        tie_nets[level] = pins.get((name, pin))
        for level in ("low", "high"):
            net = tie_nets.get(level)
            if net is None:
                failures += fail(f"group {group}: no tie-{level} net")
                continue
            for inst, pin in nets[net]:
                if connects.get((inst, pin)) == net:
                    continue
                if inst == "PIN" or inst not in members:
                    failures += fail(f"{net}: the tie-{level} net of group {group} reaches {inst}/{pin}")
        for name, function, master, *_ in cells:
            if master.startswith("TIE") or function not in mix:
                continue
            for pin, info in masters[master]["pins"].items():
                if info["use"] in ("POWER", "GROUND") or (name, pin) in connects:
                    continue
                net = pins.get((name, pin))
                if name in taken and net is not None and net != tie_nets.get(mix[function][2]):
                    failures += fail(f"{name}/{pin}: taken, on {net}, which no connect line names")
                elif info["direction"] == "INPUT":
                    wanted = tie_nets.get(mix[function][2])
                    if net is None:
                        failures += fail(f"{name}/{pin}: input left floating")
                    elif net != wanted:
                        failures += fail(f"{name}/{pin}: input on {net}, not on the group's tie-{mix[function][2]} net")
                elif net is not None:
                    failures += fail(f"{name}/{pin}: output on {net}, not open")

    # Scan chains
    chained = set()
    for line in Path(arguments.chains).read_text().splitlines():
        if line.startswith("  "):
            chained.add(line.strip().replace("\\", ""))
    for name in sorted(chained & set(centres)):
        failures += fail(f"{name}: a spare flop in the scan chain list")

    # Rows and keep-outs
    row_spans = {}
    for x1, y, x2 in rows:
        row_spans.setdefault(y, []).append((x1, x2))
    for group, cells in sorted(groups.items()):
        for name, function, master, x, y, width, height in cells:
            if not any(x1 <= x and x + width <= x2 for x1, x2 in row_spans.get(y, [])):
                failures += fail(f"{name}: not in a standard-cell row")
            for x1, y1, x2, y2 in keepouts:
                if x < x2 and x + width > x1 and y < y2 and y + height > y1:
                    failures += fail(f"{name}: inside a macro's keep-out or a placement blockage")
                    break

    # The distance from each standard cell to its nearest whole group
    points = np.array(standard)
    nearest = np.full(len(points), np.inf)
    unused = {group: cells for group, cells in groups.items() if not any(name in taken for name, *_ in cells)}
    if not unused:
        fail("no spare group is left whole")
        print(f"SPARE CHECK FAILED: {failures + 1} failures")
        return 1
    for group, cells in unused.items():
        farthest = np.zeros(len(points))
        for name, *_ in cells:
            cx, cy = centres[name]
            farthest = np.maximum(farthest, np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy))
        nearest = np.minimum(nearest, farthest)
    worst = int(np.argmax(nearest))
    largest = nearest[worst] / dbu
    over = int((nearest > arguments.bound_um * dbu + 1e-6).sum())
    print(f"spare groups: {len(groups)}; cells: " + ", ".join(f"{function} {count}" for function, count in counts.items())
          + f", {sum(counts.values())} in all")
    whole = f"whole unused group ({len(unused)} of {len(groups)} groups)" if taken else "whole group"
    print(f"largest distance from a standard cell to a {whole}: {largest:.2f} um, at the cell centred at"
          f" {points[worst][0] / dbu:.2f} {points[worst][1] / dbu:.2f} um ({len(points)} standard cells)")
    if over and not taken:
        failures += fail(f"{over} standard cells over {arguments.bound_um:g} um from a whole group, the largest {largest:.2f} um")
    if failures:
        print(f"SPARE CHECK FAILED: {failures} failures")
        return 1
    print("SPARE CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
