#!/usr/bin/env python3
"""Splice a synthesized module of a functional change into a flat netlist, as the reference of
sign-off's equivalence check: its ports join the nets that a connection file names, its nets and
cells get a prefix, and for each "between" line the module goes between a net and its driver or
between a pin and its net."""

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\").strip()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def instances(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        found[name] = (cell, match, {pin.group(1): plain(pin.group(2)) for pin in PIN.finditer(body)})
    return found


def fail(text):
    sys.exit(f"reference fix: {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module", help="the change, synthesized and written by yosys")
    parser.add_argument("connections")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="ref15_")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    if text.count("endmodule") != 1:
        fail(f"{arguments.netlist} is not one flat module")
    cells = instances(text)
    prefix = arguments.prefix

    def net_of(reference):
        if "/" in reference:
            inst, pin = reference.rsplit("/", 1)
            if inst not in cells or pin not in cells[inst][2]:
                fail(f"no pin {reference}")
            return cells[inst][2][pin]
        return reference

    # Ports of the module and the nets they join
    ports = {}
    edits = []
    new_wires = []
    for line in Path(arguments.connections).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "input" and len(fields) == 3:
            ports[fields[1]] = net_of(fields[2])
        elif fields[0] == "between" and len(fields) == 4:
            output, input, target = fields[1:]
            if "/" in target and target.rsplit("/", 1)[1] not in OUTPUTS:
                inst, pin = target.rsplit("/", 1)
                ports[input] = net_of(target)
                ports[output] = prefix + output
                edits.append((inst, pin, ports[output]))
            else:
                drivers = [(name, pin) for name, (cell, match, pins) in cells.items()
                           for pin, net in pins.items() if net == net_of(target) and pin in OUTPUTS]
                if len(drivers) != 1:
                    fail(f"{target} has {len(drivers)} drivers")
                ports[output] = net_of(target)
                ports[input] = prefix + input
                edits.append((*drivers[0], ports[input]))
            new_wires.append(prefix + (output if "/" in target and target.rsplit("/", 1)[1] not in OUTPUTS else input))
        else:
            fail(f"cannot read '{line}' in {arguments.connections}")

    # The module's cells with their nets renamed
    module = Path(arguments.module).read_text()
    declared = {plain(name) for name in re.findall(r"^\s*(?:input|output)\s+(\\\S+ |\w+)\s*;", module, re.M)}
    missing = sorted(declared - set(ports))
    if missing:
        fail(f"ports left unconnected: {missing}")
    body = []
    for name, (cell, match, pins) in instances(module).items():
        connected = []
        for pin, net in pins.items():
            if net in declared:
                target = ports[net]
            else:
                target = prefix + net
                if target not in new_wires:
                    new_wires.append(target)
            connected.append(f".{pin}({escaped(target)})")
        body.append(f" {cell} {escaped(prefix + name)} ({', '.join(connected)});")
    if re.search(r"^\s*assign\s", module, re.M):
        fail("the module has assign statements; write it with -noexpr after opt_clean")

    # Pins moved onto the new nets, from the end of the file so that offsets hold
    for inst, pin, net in sorted(edits, key=lambda edit: -cells[edit[0]][1].start()):
        cell, match, pins = cells[inst]
        block = match.group(0)
        changed, count = re.subn(r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)", lambda _: f".{pin}({escaped(net)})", block)
        if count != 1:
            fail(f"{inst}/{pin} found {count} times")
        text = text[:match.start()] + changed + text[match.end():]
        cells = instances(text)

    wires = "".join(f" wire {escaped(name)};\n" for name in new_wires)
    marker = text.rindex("endmodule")
    text = (text[:marker] + "\n // Generated by eco/reference_fix.py from " + arguments.module + "\n" + wires
            + "\n".join(body) + "\n" + text[marker:])
    Path(arguments.output).write_text(text)
    print(f"reference fix: {len(body)} cells, {len(edits)} pins moved, written to {arguments.output}")


if __name__ == "__main__":
    main()
