#!/usr/bin/env python3
"""Hold a Tamarack-SAC timing model to the flat timing of the routed block at the same corner."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Setup, hold and the insertion delay are held to 2 ps. The model reads an output net as a lumped
# load and misses its resistance, so clock to output gets 5 ps at the named ports and 15 ps at the
# others, where long nets such as the scan outputs come out about 10 ps early.
CHECK_TOLERANCE_PS = 2.0
NAMED_OUTPUT_TOLERANCE_PS = 5.0
OUTPUT_TOLERANCE_PS = 15.0
# The model keeps the longest path of each arc, so an output whose paths differ changes earlier
# than the model says; that difference is noted only. The nine valid and ready outputs are gated
# with a synchronized reset, whose leg once reached the gate 200 ps ahead of the output flop's leg.
# Their reset leg's earliest arrival at the output must be no more than 20 ps ahead of the output
# flop leg's earliest arrival, at each edge. Their whole spread (latest against earliest clock to
# output) is printed beside the largest whole spread among the other outputs, with no bound: it
# holds the output flop leg's own early-against-late spread, which every output has (the Liberty's
# early and late pin capacitances and slews, up to 47 ps at SS among the other outputs).
RESET_LEAD_PS = 20.0
GATED_OUTPUTS = ("lookup_ready", "release_ready", "context_valid", "axi_arvalid", "axi_rready", "axi_awvalid",
                 "axi_wvalid", "axi_bready", "ahb_hreadyout")
# The asynchronous resets get their arcs from the SDC's delay bound, which the flat run does not carry.
RESETS = ("rst_core_n", "rst_fabric_n")
SUPPLIES = ("VDD", "VSS")
SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
RESET_LEG = re.compile(r"(_rst|reset_sync\w*)\.second_stage")


class CheckFailed(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    words = []
    position = 0
    pattern = re.compile(r'\s+|"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise CheckFailed(f"cannot read the Liberty text at offset {position}")
        position = match.end()
        if not match.group().isspace():
            words.append(match.group().strip('"'))
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise CheckFailed("the Liberty text ends inside a group")
        self.at += 1
        return self.words[self.at - 1]

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None


def parse_group(reader, head):
    """A group as (kind, arguments, attributes, groups); reader sits after the group's '{'."""
    kind, arguments = head
    attributes, groups = {}, []
    while True:
        word = reader.next()
        if word == "}":
            return kind, arguments, attributes, groups
        following = reader.next()
        if following == ":":
            # The writer leaves the ';' off some simple attributes, such as the cell's area.
            attributes[word] = reader.next()
            if reader.peek() == ";":
                reader.next()
        elif following == "(":
            values = []
            while (item := reader.next()) != ")":
                if item != ",":
                    values.append(item)
            after = reader.next()
            if after == "{":
                groups.append(parse_group(reader, (word, values)))
            elif after == ";":
                attributes[word] = values
            else:
                raise CheckFailed(f"unexpected '{after}' after {word}(...)")
        else:
            raise CheckFailed(f"unexpected '{following}' after {word}")


def read_model(path):
    """Each pin of the model's one cell: its capacitance and its timing groups."""
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    reader = Reader(tokens(Path(path).read_text()))
    if reader.next() != "library" or reader.next() != "(":
        raise CheckFailed(f"{path} does not start with a library group")
    name = reader.next()
    if reader.next() != ")" or reader.next() != "{":
        raise CheckFailed(f"{path} has no library body")
    library = parse_group(reader, ("library", [name]))
    if reader.peek() is not None:
        raise CheckFailed(f"{path} goes on after its library group")
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckFailed(f"{path} holds {len(cells)} cells, not one")
    pins = {}

    def collect(groups):
        for kind, arguments, attributes, children in groups:
            if kind == "bus":
                collect(children)
            elif kind == "pin":
                timings = [(child[2], {grand[0]: grand for grand in child[3]}) for child in children
                           if child[0] == "timing"]
                pins[arguments[0]] = {"capacitance": float(attributes.get("capacitance", "nan")),
                                      "direction": attributes.get("direction"), "timings": timings}

    collect(cells[0][3])
    if not pins:
        raise CheckFailed(f"{path} has no pins")
    return pins


def numbers(attribute):
    return [float(word) for value in attribute for word in value.split(",") if word.strip()]


def table_value(group, load):
    """A scalar, or a table over total output capacitance read at load, straight between points."""
    attributes = group[2]
    values = numbers(attributes["values"])
    if "index_1" not in attributes:
        if len(values) != 1:
            raise CheckFailed(f"{group[0]} has {len(values)} values and no index")
        return values[0]
    index = numbers(attributes["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise CheckFailed(f"{group[0]} has {len(index)} index points for {len(values)} values")
    low = 0 if load <= index[0] else min(len(index) - 2, sum(point < load for point in index) - 1)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


def model_figure(pin, word, edge, load):
    """What the model says for one row of the flat table, or None where it has no such arc."""
    kinds = {"setup": SETUP, "hold": HOLD, "late": CLOCK_TO_OUTPUT, "early": CLOCK_TO_OUTPUT}[word]
    names = {"setup": "constraint", "hold": "constraint", "late": "cell", "early": "cell"}[word]
    edges = ["rise", "fall"] if edge == "either" else [edge]
    figures = []
    for attributes, groups in pin["timings"]:
        if attributes.get("timing_type") not in kinds:
            continue
        for direction in edges:
            name = f"{direction}_{names}" if names == "constraint" else f"cell_{direction}"
            if name in groups:
                figures.append(table_value(groups[name], pin["capacitance"] + load))
    if not figures:
        return None
    return min(figures) if word == "early" else max(figures)


def read_table(path):
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    rows, legs, load = [], [], None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "load" and len(fields) == 2:
            load = float(fields[1])
        elif fields[0] == "leg" and len(fields) == 6 and fields[2] in ("rise", "fall") and fields[3] in ("max", "min"):
            legs.append((fields[1], fields[2], fields[3], float(fields[4]), fields[5]))
        elif fields[0] in ("setup", "hold", "late", "early") and len(fields) in (4, 8):
            figure = None if fields[3] == "none" else float(fields[3])
            if figure is not None and len(fields) == 8 and fields[4] != fields[5] and fields[1] not in RESETS:
                raise CheckFailed(f"{path}:{number}: {fields[1]} runs from {fields[4]} to {fields[5]}")
            rows.append((fields[0], fields[1], fields[2], figure))
        else:
            raise CheckFailed(f"{path}:{number}: cannot read '{line}'")
    if load is None or not rows:
        raise CheckFailed(f"{path} has no load line or no rows")
    return load, rows, legs


def leg_spreads(legs):
    """For each gated output and edge: the output flop leg's own spread, the reset leg's earliest
    arrival against the flop leg's, and the whole spread, in ps. The reset leg starts at a
    synchronizer's second stage."""
    found = {}
    for name, edge, side, figure, start in legs:
        leg = "reset" if RESET_LEG.search(start) else "flop"
        entry = found.setdefault((name, edge), {})
        key = (leg, side)
        entry[key] = max(entry.get(key, figure), figure) if side == "max" else min(entry.get(key, figure), figure)
    result = {}
    for (name, edge), entry in found.items():
        if len(entry) != 4:
            raise CheckFailed(f"{name} {edge}: the flat run does not show both the flop and the reset leg")
        flop = entry[("flop", "max")] - entry[("flop", "min")]
        offset = entry[("reset", "min")] - entry[("flop", "min")]
        whole = max(entry[("flop", "max")], entry[("reset", "max")]) - min(entry[("flop", "min")], entry[("reset", "min")])
        result[(name, edge)] = (flop, offset, whole)
    return result


def other_spreads(rows):
    """Latest against earliest flat clock to output of each output outside the gated nine, in ps."""
    latest, earliest = {}, {}
    for word, name, _, flat in rows:
        if flat is None or name in GATED_OUTPUTS or name in RESETS:
            continue
        if word == "late":
            latest[name] = max(latest.get(name, flat), flat)
        elif word == "early":
            earliest[name] = min(earliest.get(name, flat), flat)
    return {name: latest[name] - earliest[name] for name in latest if name in earliest}


def corrupt_leg(source, target, shift):
    """A copy of the flat table with every reset leg's earliest arrival moved by shift ps, for the
    self-test."""
    if not Path(source).is_file():
        raise CheckFailed(f"{source} not found")
    lines, moved = [], 0
    for line in Path(source).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "leg" and len(fields) == 6 and fields[3] == "min" and RESET_LEG.search(fields[5]):
            fields[4] = f"{float(fields[4]) + shift:.3f}"
            moved += 1
        lines.append("\t".join(fields))
    if not moved:
        raise CheckFailed(f"{source} has no reset leg rows")
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"wrote {target}: {moved} reset leg rows moved by {shift} ps")


def read_latency(path):
    """{(clock, edge): (earliest, latest)} from report_clock_latency."""
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    found, clock, edge = {}, None, None
    for line in Path(path).read_text().splitlines():
        if match := re.match(r"^Clock (\S+)$", line):
            clock = match.group(1)
        elif match := re.match(r"^(rise|fall) -> (rise|fall)$", line):
            edge = match.group(1) if match.group(1) == match.group(2) else None
        elif match := re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", line):
            if clock and edge:
                found[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise CheckFailed(f"{path} holds no clock latency")
    return found


def check_parasitics(run, database):
    """The SPEF must come from sign-off's extraction of this very database."""
    report = Path(run) / "report.json"
    if not report.is_file():
        raise CheckFailed(f"{report} not found")
    inputs = json.loads(report.read_text()).get("inputs", {})
    listed = [digest for name, digest in inputs.items() if name.endswith("/6_final.odb")]
    if len(listed) != 1:
        raise CheckFailed(f"{report} names {len(listed)} final databases")
    digest = hashlib.sha256(Path(database).read_bytes()).hexdigest()
    if listed[0] != digest:
        raise CheckFailed(f"{report} extracted another database than {database}")
    status = json.loads(report.read_text()).get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        raise CheckFailed(f"sign-off's parasitics check in {run} reads '{status}'")


def corrupt(source, target, port, shift):
    """A copy of the model with the rise setup of an input, or the rise clock to output of an
    output, moved, for the self-test."""
    text = Path(source).read_text()
    pin = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{(?:(?!pin\().)*?timing_type : setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-\d.]+)"\)',
                    text, re.S)
    if not pin:
        pin = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{\s*direction : output;(?:(?!pin\().)*?timing_type : rising_edge;\s*'
                        r'cell_rise\(\w+\)\s*\{\s*index_1\("[^"]*"\);\s*values\("([-\d.,\s]+)"\)', text, re.S)
    if not pin:
        raise CheckFailed(f"{source} has no rise setup or rise clock to output at {port}")
    value = ",".join(f"{float(entry) + shift:.5f}" for entry in pin.group(1).split(","))
    text = text[:pin.start(1)] + value + text[pin.end(1):]
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    print(f"wrote {target}: {port} moved by {shift} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the model")
    parser.add_argument("--table", required=True, help="flat timing from scripts/check_timing_model.tcl")
    parser.add_argument("--parasitics-run", help="sign-off run whose SPEF both sides read")
    parser.add_argument("--database", help="final database that the SPEF must come from")
    parser.add_argument("--named", default="", help="ports whose rise and fall are compared apart")
    parser.add_argument("--corrupt", metavar="PORT", help="write the model with PORT's rise setup moved to --out and stop")
    parser.add_argument("--corrupt-leg", action="store_true",
                        help="write the flat table with every reset leg's earliest arrival 25 ps earlier to --out and stop")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.parasitics_run and not arguments.database:
        parser.error("--parasitics-run needs --database")

    if arguments.corrupt_leg:
        try:
            corrupt_leg(arguments.table, arguments.out, -25.0)
            if Path(arguments.table + ".latency").is_file():
                Path(arguments.out + ".latency").write_text(Path(arguments.table + ".latency").read_text())
        except (CheckFailed, OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        return 0
    if arguments.corrupt:
        try:
            corrupt(arguments.lib, arguments.out, arguments.corrupt, 25.0)
        except (CheckFailed, OSError) as error:
            print(f"FAIL  {error}")
            return 1
        return 0

    failures, waived, noted = [], [], []
    try:
        if arguments.parasitics_run:
            check_parasitics(arguments.parasitics_run, arguments.database)
        pins = read_model(arguments.lib)
        load, rows, legs = read_table(arguments.table)
        latency = read_latency(arguments.table + ".latency")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("TIMING MODEL CHECK FAILED")
        return 1

    # Ports on both sides
    flat_ports = {name for _, name, _, _ in rows}
    clocks = {name for name, pin in pins.items()
              if any(attributes.get("timing_type", "").endswith("clock_tree_path") for attributes, _ in pin["timings"])}
    for name in sorted(set(pins) - flat_ports - clocks - set(SUPPLIES)):
        failures.append(f"{name}: in the model, not in the flat run")
    for name in sorted(flat_ports - set(pins)):
        failures.append(f"{name}: in the flat run, not in the model")

    named = set(arguments.named.split())
    missing = named - flat_ports
    if missing:
        failures.append(f"named ports not in the flat run: {' '.join(sorted(missing))}")
    compared = 0
    worst = {}
    for word, name, edge, flat in rows:
        if name not in pins:
            continue
        model = model_figure(pins[name], word, edge, load)
        if (flat is None) != (model is None) and (name not in RESETS or word == "setup"):
            failures.append(f"{name} {word} {edge}: flat {flat}, model {model}")
        if flat is None or model is None or name in RESETS:
            continue
        compared += 1
        difference = model - flat
        if word == "early":
            if name in GATED_OUTPUTS and name not in named:
                failures.append(f"{name}: a gated output, but its rise and fall are not compared apart")
            elif difference > CHECK_TOLERANCE_PS:
                waived.append((difference, name, edge, flat, model))
            continue
        if abs(difference) > abs(worst.get(word, (0,))[0]):
            worst[word] = (difference, name, edge)
        if word != "late":
            limit = CHECK_TOLERANCE_PS
        else:
            limit = NAMED_OUTPUT_TOLERANCE_PS if name in named else OUTPUT_TOLERANCE_PS
        if abs(difference) > limit:
            failures.append(f"{name} {word} {edge}: model {model:.1f} ps, flat {flat:.1f} ps, over {limit} ps")
        elif name in named:
            print(f"PASS  {name} {word} {edge}: model {model:.1f} ps, flat {flat:.1f} ps")
        elif abs(difference) > CHECK_TOLERANCE_PS:
            noted.append((abs(difference), name, difference))

    for word in ("setup", "hold", "late"):
        if word not in worst:
            failures.append(f"no {word} figure was compared")
            continue
        difference, name, edge = worst[word]
        print(f"INFO  {word}: largest difference {difference:+.2f} ps at {name} {edge}")
    if noted:
        noted.sort(reverse=True)
        print(f"NOTE  clock to output of {len(noted)} outputs differs by more than {CHECK_TOLERANCE_PS} ps, "
              f"worst {noted[0][1]} by {noted[0][2]:+.1f} ps: the model reads an output net as a lumped load")

    # Insertion delay
    for clock in sorted(clocks):
        if not any(key[0] == clock for key in latency):
            failures.append(f"{clock}: no insertion delay in the flat run")
    for (clock, edge), (earliest, latest) in sorted(latency.items()):
        for kind, flat in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
            model = None
            for attributes, groups in pins.get(clock, {"timings": []})["timings"]:
                if attributes.get("timing_type") == kind and f"cell_{edge}" in groups:
                    model = table_value(groups[f"cell_{edge}"], 0)
            if model is None or abs(model - flat) > CHECK_TOLERANCE_PS:
                failures.append(f"{clock} {kind} {edge}: model {model}, flat {flat}")
            else:
                print(f"PASS  {clock} {kind} {edge}: model {model:.1f} ps, flat {flat:.1f} ps")

    if waived:
        waived.sort(reverse=True)
        difference, name, edge, flat, model = waived[0]
        outputs = len({entry[1] for entry in waived})
        print(f"NOTE  shortest clock to output: the model keeps the longest path of each arc, so "
              f"{outputs} outputs can change earlier than it says, worst {name} {edge} by {difference:.1f} ps "
              f"(flat {flat:.1f}, model {model:.1f})")

    # The gated outputs: the reset leg's lead on the output flop's leg, bound, and the whole spread
    # beside the largest among the other outputs, noted
    try:
        spreads = leg_spreads(legs)
    except CheckFailed as error:
        spreads = {}
        failures.append(str(error))
    others = other_spreads(rows)
    if not others:
        failures.append("no other output has both a latest and an earliest clock to output in the flat run")
    else:
        widest = max(others, key=others.get)
        print(f"INFO  other outputs: largest spread {others[widest]:.1f} ps at {widest}, of {len(others)} outputs")
    for name in GATED_OUTPUTS:
        for edge in ("rise", "fall"):
            if (name, edge) not in spreads:
                failures.append(f"{name} {edge}: no leg rows in the flat run")
                continue
            flop, offset, whole = spreads[(name, edge)]
            line = (f"{name} {edge}: reset leg earliest {offset:+.1f} ps from the flop leg's (bound "
                    f"-{RESET_LEAD_PS:.0f}); spread {whole:.1f} ps, flop leg alone {flop:.1f} ps")
            if others:
                line += f", largest among the other outputs {others[widest]:.1f} ps"
            if offset < -RESET_LEAD_PS:
                failures.append(f"{line}: the reset leg leads by more than {RESET_LEAD_PS:.0f} ps")
            else:
                print(f"PASS  {line}")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"TIMING MODEL CHECK FAILED: {len(failures)} of {compared} figures and port checks")
        return 1
    print(f"TIMING MODEL CHECK PASSED: {compared} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
