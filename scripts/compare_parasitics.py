#!/usr/bin/env python3
"""Wire parasitics of the flow's global-route estimate against sign-off's extraction."""

import argparse
import collections
import gzip
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIB_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
MACRO_LIB_DIR = ROOT / "build/macro_liberty"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SLEW_LIMIT = 320.0
PLATFORM_DIR = ROOT / "build/flow/platform/asap7"


class Failure(Exception):
    pass


def libraries(corner):
    files = []
    for group, release in [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SEQ", "220123"), ("SIMPLE", "211120")]:
        for threshold in ["LVT", "RVT", "SLVT"]:
            found = sorted(LIB_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_{release}.lib*"))
            if len(found) != 1:
                raise Failure(f"expected one {group} {threshold} {corner} library, found {len(found)}")
            files.append(found[0])
    macros = sorted(MACRO_LIB_DIR.glob("*.lib"))
    if len(macros) != 4:
        raise Failure(f"expected 4 SRAM libraries in {MACRO_LIB_DIR}, found {len(macros)}")
    return files + macros


SESSION = r"""
define_corners slow fast
foreach lib {@SLOW@} { read_liberty -corner slow $lib }
foreach lib {@FAST@} { read_liberty -corner fast $lib }
read_db @ODB@
set ::clock_tree_built 1
source @ROOT@/constraints/func.sdc
set out @OUT@

# Parasitics
if {@ESTIMATE@} {
    source @PARASITICS@
    estimate_parasitics -global_routing -spef_file $out/estimate.spef
    report_wire_length -net [get_nets *] -global_route -verbose -file $out/length.csv
} else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER @SPEF@] 1]
    read_spef @SPEF@
    sta::set_path_divider /
}

# Net classes
set block [ord::get_db_block]
set clock_drivers [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
    }
}
set stream [open $out/nets.tsv w]
foreach net [$block getNets] {
    set driver -
    set master -
    set loads 0
    set buffer_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            set master [[$inst getMaster] getName]
        } else {
            incr loads
            if {[dict exists $clock_drivers [$inst getName]]} { incr buffer_loads }
        }
    }
    puts $stream [join [list [$net getName] [$net getSigType] $driver $master $loads $buffer_loads] \t]
}
close $stream

# Slew at SS, hold at FF
set stream [open $out/pins.tsv w]
foreach name [split [string trim [read [open @PINS@]]] \n] {
    set pin [get_pins $name]
    puts $stream [join [list slew $name [expr {[get_property $pin slew_max] * 1.0}]] \t]
}
foreach pin [get_pins -hierarchical u_key_array.gen_way*.u_sram.u_macro/ce_in] {
    set ends [find_timing_paths -to $pin -path_delay min -corner fast]
    if {[llength $ends] != 1} { error "no hold path to [get_full_name $pin]" }
    puts $stream [join [list hold [get_full_name $pin] [expr {[get_property [lindex $ends 0] slack] * 1.0}]] \t]
}

# Every near hold endpoint at FF, every load pin of nets of 16 loads and more at SS
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 60] {
    puts $stream [join [list endpoint [get_full_name [get_property $end endpoint]] [expr {[get_property $end slack] * 1.0}]] \t]
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 17} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            puts $stream [join [list load [get_full_name $pin] [expr {[get_property $pin slew_max] * 1.0}]] \t]
        }
    }
}
close $stream

# Paths
set worst [lindex [split [string trim [read [open @PINS@]]] \n] 0]
report_checks -path_delay max -through [get_pins $worst] -corner slow -fields {slew cap input_pins fanout} -digits 1 > $out/paths.rpt
report_checks -path_delay min -to [get_pins u_key_array.gen_way\[1\].u_sram.u_macro/ce_in] -corner fast -fields {slew cap input_pins fanout} -digits 1 >> $out/paths.rpt
puts "SESSION DONE"
"""


def session(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    pins = out / "slew_pins.txt"
    pins.write_text("\n".join(slew_pins(Path(args.slew_report))) + "\n")
    text = SESSION
    for key, value in {
        "@SLOW@": " ".join(map(str, libraries("SS"))),
        "@FAST@": " ".join(map(str, libraries("FF"))),
        "@ODB@": str(Path(args.odb).resolve()),
        "@ROOT@": str(ROOT),
        "@OUT@": str(out),
        "@ESTIMATE@": "0" if args.spef else "1",
        "@PARASITICS@": str(Path(args.parasitics).resolve()) if args.parasitics else "",
        "@SPEF@": str(Path(args.spef).resolve()) if args.spef else "",
        "@PINS@": str(pins),
    }.items():
        text = text.replace(key, value)
    if args.parasitics:
        (out / "parasitics.tcl").write_text(Path(args.parasitics).read_text())
    script = out / "session.tcl"
    script.write_text(text)
    env = dict(os.environ, PLATFORM_DIR=str(PLATFORM_DIR))
    with open(out / "session.log", "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT, env=env, timeout=3600)
    if result.returncode != 0 or "SESSION DONE" not in (out / "session.log").read_text():
        raise Failure(f"openroad session failed, see {out / 'session.log'}")


def slew_pins(report):
    """The violating pins of sign-off's max slew report, in its second (full) list."""
    sections = report.read_text().split("max slew")
    if len(sections) < 3:
        raise Failure(f"{report}: no full max slew list")
    pins = []
    for line in sections[2].splitlines():
        if "VIOLATED" in line:
            pins.append(line.split()[0])
    if not pins:
        raise Failure(f"{report}: no violating pins")
    return pins


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net of a SPEF file."""
    opener = gzip.open if str(path).endswith(".gz") else open
    names = {}
    nets = {}
    cap_scale = res_scale = None
    net = None
    section = None
    with opener(path, "rt") as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"FF": 1.0, "PF": 1e3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                if cap_scale is None or res_scale is None:
                    raise Failure(f"{path}: net before the units")
                fields = line.split()
                name = names.get(fields[1], unescape(fields[1]))
                net = nets[name] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "net"
            elif line.startswith("*END"):
                section = None
                net = None
            elif section == "res" and line.strip():
                net[1] += float(line.split()[3]) * res_scale
    if cap_scale is None or res_scale is None or not nets:
        raise Failure(f"{path}: no units or no nets")
    return nets


def read_lengths(path):
    """Global-route wire length per layer (um) and via count of each net, from report_wire_length."""
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        expected = ["tool", "net", "total_wl", "#pins", "#vias"] + [f"{layer}_wl" for layer in LAYERS]
        if header != expected:
            raise Failure(f"{path}: unexpected header {header}")
        for line in stream:
            fields = line.split()
            if len(fields) != len(expected):
                raise Failure(f"{path}: unreadable line {line!r}")
            row = dict(zip(LAYERS, map(float, fields[5:])))
            row["vias"] = int(fields[4])
            lengths[unescape(fields[1])] = row
    if not lengths:
        raise Failure(f"{path}: no nets")
    return lengths


def read_nets(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            name, kind, driver, master, loads, buffer_loads = line.rstrip("\n").split("\t")
            nets[unescape(name)] = (kind, unescape(driver), master, int(loads), int(buffer_loads))
    if not nets:
        raise Failure(f"{path}: no nets")
    return nets


def read_pins(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            kind, name, value = line.split("\t")
            figures[(kind, name)] = float(value)
    return figures


def group_of(name, info, lengths):
    kind, driver, master, loads, buffer_loads = info
    if kind == "CLOCK":
        if re.fullmatch(r"clkbuf_sram_\d+_feed", driver):
            return "clock, SRAM feed"
        if re.fullmatch(r"clkbuf_sram_\d+_pin", driver):
            return "clock, SRAM pin"
        return "clock, trunk" if buffer_loads else "clock, leaf"
    if kind in ("POWER", "GROUND"):
        return None
    if loads >= 32:
        return "signal, fanout 32+"
    total = sum(lengths[layer] for layer in LAYERS)
    if total < 5.0:
        return "signal, under 5 um"
    return "signal, " + max(LAYERS, key=lambda layer: lengths[layer])


def ratios(estimate, extracted, names):
    pairs = [(estimate[n], extracted[n]) for n in names]
    cap = [e[0] / x[0] for e, x in pairs if x[0] > 0 and e[0] > 0]
    res = [e[1] / x[1] for e, x in pairs if x[1] > 0 and e[1] > 0]
    total_cap = sum(e[0] for e, _ in pairs) / max(sum(x[0] for _, x in pairs), 1e-30)
    total_res = sum(e[1] for e, _ in pairs) / max(sum(x[1] for _, x in pairs), 1e-30)
    return {
        "nets": len(pairs),
        "cap_sum": total_cap, "cap_median": statistics.median(cap) if cap else math.nan,
        "cap_within5": sum(abs(r - 1) <= 0.05 for r in cap) / len(cap) if cap else math.nan,
        "res_sum": total_res, "res_median": statistics.median(res) if res else math.nan,
        "res_within5": sum(abs(r - 1) <= 0.05 for r in res) / len(res) if res else math.nan,
    }


def layer_values(path, seen=None):
    """set_layer_rc values (kohm/um, fF/um) of a parasitics file and the platform file it sources."""
    values = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["source"]:
            values.update(layer_values(words[1].replace("$::env(PLATFORM_DIR)", str(PLATFORM_DIR))))
        elif words[:3] == ["set_layer_rc", "-layer", words[2] if len(words) > 2 else ""] and "-capacitance" in words:
            values[words[2]] = (float(words[words.index("-resistance") + 1]) * 1e3, float(words[words.index("-capacitance") + 1]))
    return values


def fit(estimate, extracted, names, lengths, current):
    """Per-layer scale of the estimate that brings the log ratio of the nets to zero, robustly."""
    import numpy
    layers = LAYERS[1:]
    result = {}
    for quantity in (0, 1):
        rows = []
        for name in names:
            share = numpy.array([current[layer][1 - quantity] * lengths[name][layer] for layer in layers])
            if share.sum() > 0 and extracted[name][quantity] > 0 and estimate[name][quantity] > 0:
                rows.append(estimate[name][quantity] * share / share.sum() / extracted[name][quantity])
        matrix = numpy.array(rows)
        scale = numpy.ones(len(layers))
        for _ in range(50):
            predicted = matrix @ scale
            residual = numpy.log(predicted)
            weight = numpy.sqrt(numpy.minimum(1.0, 0.05 / numpy.maximum(numpy.abs(residual), 1e-9)))
            jacobian = matrix / predicted[:, None]
            step = numpy.linalg.lstsq(jacobian * weight[:, None], -residual * weight, rcond=None)[0]
            scale = numpy.clip(scale + step, 0.3, 2.0)
        result[quantity] = dict(zip(layers, scale))
    return {layer: (result[0][layer], result[1][layer]) for layer in layers}, len(rows)


def path_resistance(path, net, driver):
    """Resistance (ohm) from the driver pin to each load pin of one net in a SPEF file."""
    names, edges, scale = {}, [], 1.0
    inside = in_map = in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                inside = names.get(key, unescape(key)) == net
            elif inside and line.startswith("*RES"):
                in_res = True
            elif inside and line.startswith("*END"):
                break
            elif inside and in_res and line.strip():
                first, second, value = line.split()[1:4]
                edges.append((first, second, float(value) * scale))

    def full(node):
        parts = node.split(":")
        return ":".join([names.get(parts[0], unescape(parts[0]))] + parts[1:])

    neighbours = collections.defaultdict(list)
    for first, second, value in edges:
        neighbours[full(first)].append((full(second), value))
        neighbours[full(second)].append((full(first), value))
    starts = [node for node in neighbours if node.startswith(driver + ":")]
    if len(starts) != 1:
        raise Failure(f"{path}: no RC tree from {driver} on {net}")
    driver = starts[0]
    distance, waiting = {driver: 0.0}, [driver]
    for node in waiting:
        for other, value in neighbours[node]:
            if other not in distance:
                distance[other] = distance[node] + value
                waiting.append(other)
    return {node: value for node, value in distance.items()
            if node != driver and not node.split(":")[-1].isdigit() and not node.startswith(net + ":")}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def spread(figures, reference):
    """Hold slack gap over the near endpoints and slew ratio over the loads of large nets."""
    lines = []
    ends = [k for k in figures if k[0] == "endpoint" and k in reference]
    if not ends:
        raise Failure("no hold endpoint in both sessions")
    gap = [figures[k] - reference[k] for k in ends]
    missed = [k for k in ends if reference[k] < 0]
    lines.append(f"# hold gap, estimate minus extracted, over {len(ends)} endpoints under 60 ps in both (ps)")
    lines.append(f"hold gap\tmedian {percentile(gap, 0.5):.1f}\t90% {percentile(gap, 0.9):.1f}\t99% {percentile(gap, 0.99):.1f}\tmax {max(gap):.1f}")
    lines.append(f"hold missed on extraction\t{len(missed)}\tsmallest estimate {min((figures[k] for k in missed), default=math.nan):.1f}"
                 f"\tlargest estimate {max((figures[k] for k in missed), default=math.nan):.1f}")
    loads = [k for k in figures if k[0] == "load" and k in reference and reference[k] > 150]
    if not loads:
        raise Failure("no load pin over 150 ps in both sessions")
    ratio = [figures[k] / reference[k] for k in loads]
    over = [figures[k] / reference[k] for k in loads if reference[k] > SLEW_LIMIT]
    lines.append(f"# slew ratio, estimate over extracted, at {len(loads)} loads of nets of 16 loads and more, over 150 ps extracted")
    lines.append(f"slew ratio\tmin {min(ratio):.3f}\t1% {percentile(ratio, 0.01):.3f}\t5% {percentile(ratio, 0.05):.3f}\tmedian {percentile(ratio, 0.5):.3f}")
    lines.append(f"slew ratio over {SLEW_LIMIT:.0f} extracted\t{len(over)}\tmin {min(over, default=math.nan):.3f}\tmax {max(over, default=math.nan):.3f}")
    return lines


def compare(args):
    estimate_dir = Path(args.estimate)
    estimate = read_spef(estimate_dir / "estimate_slow.spef")
    lengths = read_lengths(estimate_dir / "length.csv")
    nets = read_nets(estimate_dir / "nets.tsv")
    extracted = read_spef(Path(args.extracted))
    for other in args.other or []:
        other_nets = read_spef(Path(other))
        differing = sum(1 for n in extracted if other_nets.get(n) != extracted[n])
        print(f"{other}: {len(other_nets)} nets, {differing} differ from {args.extracted}")

    reference_nets = read_nets(Path(args.reference) / "nets.tsv") if args.reference else {}
    matched, skipped = [], collections.Counter()
    for name in nets:
        if name not in extracted:
            skipped["not in extracted"] += 1
        elif name not in estimate:
            skipped["not in estimate"] += 1
        elif name not in lengths:
            skipped["no global route"] += 1
        elif reference_nets and reference_nets.get(name, (None,) * 5)[1:4] != nets[name][1:4]:
            skipped["other driver or load count"] += 1
        elif extracted[name][0] <= 0:
            skipped["no extracted wire"] += 1
        else:
            matched.append(name)
    skipped["extracted only"] = len(set(extracted) - set(nets))
    if len(matched) < 0.9 * len(nets):
        raise Failure(f"only {len(matched)} of {len(nets)} nets matched: {dict(skipped)}")

    groups = collections.defaultdict(list)
    for name in matched:
        group = group_of(name, nets[name], lengths[name])
        if group:
            groups[group].append(name)
    order = [f"signal, {layer}" for layer in LAYERS] + ["signal, under 5 um", "signal, fanout 32+",
                                                         "clock, trunk", "clock, SRAM feed", "clock, SRAM pin", "clock, leaf"]
    lines = [f"# estimate {estimate_dir}, extracted {args.extracted}",
             f"# matched {len(matched)} nets, skipped {dict(skipped)}",
             "group\tnets\tC sum\tC median\tC within 5%\tR sum\tR median\tR within 5%"]
    everything = [n for group in order for n in groups.get(group, [])]
    for group, names in [(g, groups.get(g, [])) for g in order] + [("all", everything)]:
        if not names:
            continue
        r = ratios(estimate, extracted, names)
        lines.append(f"{group}\t{r['nets']}\t{r['cap_sum']:.3f}\t{r['cap_median']:.3f}\t{r['cap_within5']:.0%}\t"
                     f"{r['res_sum']:.3f}\t{r['res_median']:.3f}\t{r['res_within5']:.0%}")
    for name in args.net or []:
        if name not in matched:
            raise Failure(f"net {name} was not matched")
        e, x = estimate[name], extracted[name]
        lines.append(f"net {name}\t1\t{e[0]:.2f}/{x[0]:.2f} fF\t{e[0] / x[0]:.3f}\t\t{e[1]:.0f}/{x[1]:.0f} ohm\t{e[1] / x[1]:.3f}")
        driver = nets[name][1]
        near = path_resistance(estimate_dir / "estimate_slow.spef", name, driver)
        far = path_resistance(Path(args.extracted), name, driver)
        if set(near) != set(far):
            raise Failure(f"net {name}: load pins differ between the SPEF files")
        worst = max(far, key=far.get)
        lines.append(f"net {name} driver to load\t{len(far)}\tworst {worst} {near[worst]:.0f}/{far[worst]:.0f} ohm\t"
                     f"{near[worst] / far[worst]:.3f}\t\tmean {statistics.mean(near.values()):.0f}/{statistics.mean(far.values()):.0f} ohm\t"
                     f"{statistics.mean(near.values()) / statistics.mean(far.values()):.3f}")

    if args.fit:
        current = layer_values(estimate_dir / "parasitics.tcl")
        fitted = [n for n in matched if nets[n][0] in ("SIGNAL", "CLOCK") and sum(lengths[n][l] for l in LAYERS) >= 5.0]
        scales, count = fit(estimate, extracted, fitted, lengths, current)
        lines.append(f"# fit on {count} signal and clock nets of 5 um and more: scale, then set_layer_rc values (kohm/um, fF/um)")
        for layer, (cap_scale, res_scale) in scales.items():
            resistance, capacitance = current[layer]
            lines.append(f"fit {layer}\t\tC x{cap_scale:.3f}\t{capacitance * cap_scale:.5E}\t\tR x{res_scale:.3f}\t{resistance * res_scale / 1e3:.5E}")

    figures = read_pins(estimate_dir / "pins.tsv")
    if args.reference:
        reference = read_pins(Path(args.reference) / "pins.tsv")
        slew = [k for k in figures if k[0] == "slew"]
        hold = sorted(k for k in figures if k[0] == "hold")
        if not slew or len(hold) != 4:
            raise Failure(f"{estimate_dir}: {len(slew)} slew pins and {len(hold)} memory enables read")
        lines.append("# slew at sign-off's violating pins (ps): estimate, extracted")
        lines.append(f"slew worst\t{len(slew)}\t{max(figures[k] for k in slew):.1f}\t{max(reference[k] for k in slew):.1f}")
        lines.append(f"slew over {SLEW_LIMIT:.0f}\t\t{sum(figures[k] > SLEW_LIMIT for k in slew)}\t{sum(reference[k] > SLEW_LIMIT for k in slew)}")
        lines.append("# hold slack at FF (ps): estimate, extracted")
        for key in hold:
            lines.append(f"hold {key[1]}\t\t{figures[key]:.1f}\t{reference[key]:.1f}")
        lines.extend(spread(figures, reference))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.table:
        Path(args.table).write_text(text)


GOOD_SPEF = """*SPEF "IEEE 1481-1998"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 n\\[0\\]
*2 u1
*3 u2

*D_NET *1 0.002
*CONN
*I *2:Y O
*I *3:A I
*CAP
1 *1:1 0.001
2 *1:2 0.001
*RES
1 *2:Y *1:1 10
2 *1:1 *1:2 20
3 *1:2 *3:A 5
*END
"""


def selftest(args):
    """Good input is read right, and every bad input stops the comparison."""
    import tempfile
    folder = Path(tempfile.mkdtemp())
    good = folder / "good.spef"
    good.write_text(GOOD_SPEF)
    nets = read_spef(good)
    if nets != {"n[0]": [2.0, 35.0]}:
        raise Failure(f"self-test: good SPEF read as {nets}")
    if path_resistance(good, "n[0]", "u1") != {"u2:A": 35.0}:
        raise Failure("self-test: wrong path resistance")
    bad = {
        "SPEF without units": ("spef", GOOD_SPEF.replace("*C_UNIT 1 PF", "")),
        "SPEF with a cut RES line": ("spef", GOOD_SPEF.replace("3 *1:2 *3:A 5", "3 *1:2")),
        "SPEF with an unknown unit": ("spef", GOOD_SPEF.replace("1 PF", "1 NF")),
        "wire length with another header": ("length", "tool net total_wl #pins M1_wl\n"),
        "wire length with a short line": ("length", "tool net total_wl #pins #vias M1_wl M2_wl M3_wl M4_wl M5_wl M6_wl M7_wl\ngrt: n 1 2\n"),
        "empty net list": ("nets", ""),
    }
    readers = {"spef": read_spef, "length": read_lengths, "nets": read_nets}
    for label, (kind, text) in bad.items():
        path = folder / f"bad.{kind}"
        path.write_text(text)
        try:
            readers[kind](path)
        except (Failure, ValueError, KeyError, IndexError):
            print(f"self-test: {label} fails as it should")
            continue
        raise Failure(f"self-test: {label} was accepted")
    print("self-test: PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("session", help="estimate (or read a SPEF) in openroad and write net and pin figures")
    run.add_argument("--odb", required=True)
    source = run.add_mutually_exclusive_group(required=True)
    source.add_argument("--parasitics")
    source.add_argument("--spef")
    run.add_argument("--slew-report", required=True)
    run.add_argument("--threads", type=int, default=2)
    run.add_argument("--out", required=True)
    table = commands.add_parser("compare", help="ratio tables of estimate against extraction")
    table.add_argument("--estimate", required=True)
    table.add_argument("--extracted", required=True)
    table.add_argument("--other", action="append")
    table.add_argument("--reference")
    table.add_argument("--net", action="append")
    table.add_argument("--fit", action="store_true")
    table.add_argument("--table")
    commands.add_parser("selftest", help="show that bad input fails")
    args = parser.parse_args()
    try:
        {"session": session, "compare": compare, "selftest": selftest}[args.command](args)
    except (Failure, OSError, ValueError, KeyError, IndexError, TypeError, subprocess.TimeoutExpired) as error:
        print(f"compare_parasitics: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
