#!/usr/bin/env python3
"""Hold the placed Tamarack-SAC database and the flow settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
HALO_UM = 2.0
TOP_LAYER = "M7"
REMOVED_LAYERS = {"M8", "M9", "V7", "V8", "V9", "Pad"}
CHAINS = {"clk_core": 15, "clk_fabric": 1}
M6_TRACK_CAP = 0.12
M7_TRACK_CAP = 0.20
WIDE_SPACING_UM = 0.072
SIGNAL_WIDTH_UM = {"M6": 0.032, "M7": 0.032}
TIMEOUT_S = 900

SLVT_CAP_PCT = 32.0

SOUTH_ORDER = """
axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos
axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
lookup_valid lookup_ready lookup_data
context_valid context_ready context_data
release_valid release_ready release_data
axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos
axi_wvalid axi_wready axi_wdata axi_wstrb axi_wlast
axi_bvalid axi_bready axi_bid axi_bresp
""".split()
SOUTH_PINS = 1088
NORTH_PINS = 124

# Orientation of each memory, and the side its pins must face
MEMORIES = {
    ("fakeram7_64x256", 0): ("MY", "E"), ("fakeram7_64x256", 1): ("R0", "W"),
    ("fakeram7_64x256", 2): ("MY", "E"), ("fakeram7_64x256", 3): ("R0", "W"),
    ("fakeram7_128x64", 0): ("MY", "E"), ("fakeram7_128x64", 1): ("R0", "W"),
    ("fakeram7_128x64", 2): ("MY", "E"), ("fakeram7_128x64", 3): ("R0", "W"),
    ("fakeregfile_128x64", 0): ("MY", "E"), ("fakeregfile_128x64", 1): ("R0", "W"),
    ("fakeregfile_128x64", 2): ("MY", "E"), ("fakeregfile_128x64", 3): ("R0", "W"),
    ("fakeregfile_64x64", None): ("R0", "W"),
}
MIN_CHANNEL_UM = 6.0

DUMP_TCL = r"""
proc um {value} { return [format %.4f [expr {$value / double($::dbu)}]] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
proc repeater {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }
proc input_of {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return NULL
}
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
        }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return "none" }
        set inst [$driver getInst]
        if {[repeater $inst]} { set net [[input_of $inst] getNet]; continue }
        if {[string match ICG* [[$inst getMaster] getName]]} { set net [[$inst findITerm CLK] getNet]; continue }
        return "inst:[$inst getName]"
    }
    return "none"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_DUMP) w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach layer [[ord::get_db_tech] getLayers] {
    puts $out "layer [$layer getName] [$layer getType]"
}
foreach grid [$block getTrackGrids] {
    set name [[$grid getTechLayer] getName]
    if {$name ni {M6 M7}} continue
    puts $out "track $name x [lmap value [$grid getGridX] { um $value }]"
    puts $out "track $name y [lmap value [$grid getGridY] { um $value }]"
}
foreach row [$block getRows] {
    puts $out "row [box [$row getBBox]]"
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box [$blockage getBBox]]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set sides {}
        set b [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set p [$iterm getBBox]
            set cx [expr {([$p xMin] + [$p xMax]) / 2}]
            set cy [expr {([$p yMin] + [$p yMax]) / 2}]
            set distances [list W [expr {$cx - [$b xMin]}] E [expr {[$b xMax] - $cx}] \
                                S [expr {$cy - [$b yMin]}] N [expr {[$b yMax] - $cy}]]
            set best [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
            dict incr sides $best
        }
        puts $out "macro {[$inst getName]} [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box $b] $sides"
    } else {
        puts $out "cell [$master getType] [$inst getPlacementStatus] [box [$inst getBBox]] [$master getName] [$inst getName]"
    }
    if {[string match SDFH* [$master getName]]} {
        puts $out "scan {[$inst getName]} {[source_of [[$inst findITerm SI] getNet]]} {[source_of [[$inst findITerm CLK] getNet]]}"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach b [$pin getBoxes] {
            puts $out "pin {[$bterm getName]} [[$bterm getNet] getSigType] [$bterm getIoType] [[$b getTechLayer] getName] [box $b]"
        }
    }
    if {[string match scan_out* [$bterm getName]]} {
        puts $out "scan_out {[$bterm getName]} {[source_of [$bterm getNet]]}"
    }
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach b [$swire getWires] {
            if {[$b isVia]} continue
            puts $out "strap $net_name [[$b getTechLayer] getName] [box $b]"
        }
    }
}
puts $out "end"
close $out
"""


class CheckFailed(Exception):
    pass


def braced(text):
    """Split a dump line into words, keeping {braced} names whole, with odb's escapes removed."""
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    return [(first if first or second == "" else second).replace("\\[", "[").replace("\\]", "]") for first, second in words]


def dump(odb):
    openroad = shutil.which("openroad")
    if not openroad:
        raise CheckFailed("openroad not found")
    if not Path(odb).is_file():
        raise CheckFailed(f"{odb} not found")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        script.write_text(DUMP_TCL)
        result_file = Path(folder) / "dump.txt"
        environment = dict(os.environ, CHECK_ODB=str(odb), CHECK_DUMP=str(result_file))
        try:
            run = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", str(script)], env=environment,
                                 capture_output=True, text=True, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"openroad took over {TIMEOUT_S} s on {odb}")
        if run.returncode != 0 or not result_file.is_file():
            raise CheckFailed(f"openroad failed on {odb}: {(run.stdout + run.stderr).strip()[-800:]}")
        lines = result_file.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckFailed(f"the dump of {odb} is cut short")

    facts = defaultdict(list)
    for line in lines[:-1]:
        kind, _, rest = line.partition(" ")
        if kind in ("die", "core"):
            facts[kind] = [float(value) for value in rest.split()]
        elif kind == "layer":
            facts[kind].append(rest.split())
        elif kind == "track":
            layer, axis, *values = rest.split()
            facts[kind].append((layer, axis, [float(value) for value in values]))
        elif kind == "row":
            facts[kind].append([float(value) for value in rest.split()])
        elif kind == "blockage":
            soft, *box = rest.split()
            facts[kind].append((soft, [float(value) for value in box]))
        elif kind == "macro":
            name, master, orient, status, *rest_words = braced(rest)
            box = [float(value) for value in rest_words[:4]]
            sides = dict(zip(rest_words[4::2], (int(count) for count in rest_words[5::2])))
            facts[kind].append(dict(name=name, master=master, orient=orient, status=status, box=box, sides=sides))
        elif kind == "cell":
            master_type, status, *box, master, name = rest.split()
            facts[kind].append((master_type, status, [float(value) for value in box]))
            facts["master"].append((master_type, master, name))
        elif kind == "scan":
            name, source, clock = braced(rest)
            facts[kind].append((name, source, clock))
        elif kind == "pin":
            name, sig_type, io_type, layer, *box = braced(rest)
            facts[kind].append(dict(name=name, sig_type=sig_type, io=io_type, layer=layer, box=[float(v) for v in box]))
        elif kind == "scan_out":
            name, source = braced(rest)
            facts[kind].append((name, source))
        elif kind == "strap":
            net, layer, *box = rest.split()
            facts[kind].append((net, layer, [float(value) for value in box]))
        else:
            raise CheckFailed(f"unparsed line in the dump: {line[:120]}")
    return facts


def read_config(path):
    settings = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$", line)
        if header:
            chains.append(dict(index=int(header.group(1)), clock=header.group(2), scan_in=header.group(3),
                               scan_out=header.group(4), length=int(header.group(5)), flops=[]))
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise CheckFailed(f"unparsed line in {path}: {line[:120]}")
    return chains


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures.append(name)


def check_settings(report, settings):
    report.check("settings/utilization", settings.get("FLOORPLAN_UTILIZATION") == str(int(UTILIZATION_PCT)),
                 f"FLOORPLAN_UTILIZATION = {settings.get('FLOORPLAN_UTILIZATION')}")
    report.check("settings/aspect", settings.get("FLOORPLAN_ASPECT") == str(int(ASPECT)),
                 f"FLOORPLAN_ASPECT = {settings.get('FLOORPLAN_ASPECT')}")
    report.check("settings/routing_layers",
                 settings.get("MAX_ROUTING_LAYER") == TOP_LAYER and settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 f"MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    halos = [settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")]
    report.check("settings/halo", all(value is not None and float(value) >= HALO_UM for value in halos),
                 f"MACRO_ROWS_HALO_X/Y = {halos}")


def check_outline(report, floorplan):
    die, core = floorplan["die"], floorplan["core"]
    for name, box in (("die", die), ("core", core)):
        aspect = (box[2] - box[0]) / (box[3] - box[1])
        report.check(f"outline/{name}_aspect", abs(aspect - ASPECT) <= 0.005 * ASPECT,
                     f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {aspect:.3f}:1")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum((box[2] - box[0]) * (box[3] - box[1]) for kind, _, box in floorplan["cell"]
                if kind not in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") and not kind.startswith("ENDCAP"))
    macros = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in floorplan["macro"])
    utilization = 100 * (cells + macros) / core_area
    report.check("outline/starting_utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of {core_area:.0f} um2 (cells {cells:.0f}, macros {macros:.0f} um2)")


def check_threshold_voltages(report, placed):
    logic = [master for kind, master, _ in placed["master"] if kind == "CORE"]
    slvt = sum(master.endswith("_SL") for master in logic)
    share = 100 * slvt / max(len(logic), 1)
    report.check("cells/slvt", logic and share <= SLVT_CAP_PCT, f"{slvt} of {len(logic)} cells are SLVT, {share:.1f}% (cap {SLVT_CAP_PCT:.0f}%)")


def check_layers(report, placed):
    names = {name for name, _ in placed["layer"]}
    routing = [name for name, kind in placed["layer"] if kind == "ROUTING"]
    report.check("layers/stack", not names & REMOVED_LAYERS and routing and routing[-1] == TOP_LAYER,
                 f"routing layers {' '.join(routing)}")
    high = [pin["name"] for pin in placed["pin"] if pin["layer"] not in routing[:routing.index(TOP_LAYER) + 1]]
    report.check("layers/pins", not high, f"{len(high)} pin shapes above {TOP_LAYER}")


def check_macros(report, placed):
    core = placed["core"]
    macros = placed["macro"]
    found = {}
    for macro in macros:
        way = re.search(r"gen_way\\?\[(\d+)\\?\]", macro["name"])
        key = (macro["master"], int(way.group(1)) if way else None)
        if key in found:
            report.check("macros/unique", False, f"{key} twice: {found[key]['name']}, {macro['name']}")
        found[key] = macro
    report.check("macros/count", set(found) == set(MEMORIES) and len(macros) == len(MEMORIES),
                 f"{len(macros)} macros, missing {sorted(set(MEMORIES) - set(found), key=str)}")

    for key, (orient, side) in MEMORIES.items():
        macro = found.get(key)
        if not macro:
            continue
        label = f"{key[0]}/{'replay' if key[1] is None else f'way{key[1]}'}"
        sides = macro["sides"]
        report.check(f"macros/{label}/orientation", macro["orient"] == orient and macro["status"] in ("FIRM", "LOCKED", "COVER"),
                     f"{macro['orient']} {macro['status']}, expected {orient}")
        report.check(f"macros/{label}/pin_side", set(sides) == {side}, f"signal pins on {sides}, expected all {side}")
        box = macro["box"]
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.check(f"macros/{label}/inside", inside, f"at {box}")

        # The pin side must face a channel: no other macro closer than the channel's width.
        front = list(box)
        if side == "W":
            front = [box[0] - MIN_CHANNEL_UM, box[1], box[0], box[3]]
        else:
            front = [box[2], box[1], box[2] + MIN_CHANNEL_UM, box[3]]
        blocked = [other["name"] for other in macros if other is not macro and overlaps(front, other["box"])]
        report.check(f"macros/{label}/channel", not blocked and core[0] <= front[0] and front[2] <= core[2],
                     f"{MIN_CHANNEL_UM} um in front of the pins {'free' if not blocked else 'holds ' + ', '.join(blocked)}")

    clashes = [(a["name"], b["name"]) for i, a in enumerate(macros) for b in macros[i + 1:] if overlaps(a["box"], b["box"])]
    report.check("macros/overlap", not clashes, f"{len(clashes)} overlapping pairs")


def check_keepouts(report, placed, legal):
    halos = [grow(macro["box"], HALO_UM - 0.01) for macro in placed["macro"]]
    rows = [row for row in placed["row"] if any(overlaps(row, halo) for halo in halos)]
    report.check("keepout/rows", not rows, f"{len(rows)} rows inside a {HALO_UM} um macro halo")
    # Global placement may still overlap the halos; legal placement may not.
    if legal:
        cells = [box for kind, status, box in placed["cell"] if status != "NONE" and any(overlaps(box, halo) for halo in halos)]
        report.check("keepout/cells", not cells, f"{len(cells)} cells inside a {HALO_UM} um macro halo")
    soft = [box for kind, box in placed["blockage"] if kind == "soft"]
    report.check("keepout/channel_mouths", len(soft) >= 2, f"{len(soft)} soft blockages")


def check_pins(report, placed):
    die = placed["die"]
    signal = [pin for pin in placed["pin"] if pin["sig_type"] not in ("POWER", "GROUND")]
    edges = defaultdict(list)
    for pin in signal:
        box = pin["box"]
        edge = ("S" if abs(box[1] - die[1]) < 1e-3 else "N" if abs(box[3] - die[3]) < 1e-3 else
                "W" if abs(box[0] - die[0]) < 1e-3 else "E" if abs(box[2] - die[2]) < 1e-3 else "inside")
        edges[edge].append(pin)
    report.check("pins/sides", len(edges["S"]) == SOUTH_PINS and len(edges["N"]) == NORTH_PINS and set(edges) <= {"S", "N"},
                 ", ".join(f"{edge} {len(pins)}" for edge, pins in sorted(edges.items())))

    def base(name):
        return re.sub(r"\[\d+\]$", "", name)

    def bit(name):
        match = re.search(r"\[(\d+)\]$", name)
        return int(match.group(1)) if match else -1

    south = sorted(edges["S"], key=lambda pin: pin["box"][0])
    names = [pin["name"] for pin in south]
    expected = sorted(names, key=lambda name: (SOUTH_ORDER.index(base(name)) if base(name) in SOUTH_ORDER else 1e9, bit(name)))
    wrong = next((index for index, (got, want) in enumerate(zip(names, expected)) if got != want), None)
    unknown = [name for name in names if base(name) not in SOUTH_ORDER]
    report.check("pins/south_order", wrong is None and not unknown and len(names) == SOUTH_PINS,
                 "west to east as the crypto cluster's order" if wrong is None and not unknown
                 else f"first difference at {wrong}: {names[wrong] if wrong is not None else unknown[:3]}")

    supply = [pin for pin in placed["pin"] if pin["sig_type"] in ("POWER", "GROUND")]
    not_m7 = [pin for pin in supply if pin["layer"] != TOP_LAYER]
    report.check("pins/supply_layer", supply and not not_m7, f"{len(supply)} supply pin shapes, {len(not_m7)} off {TOP_LAYER}")
    core = placed["core"]
    middle = [pin for pin in supply if not (abs(pin["box"][1] - die[1]) < 1e-3 or abs(pin["box"][3] - die[3]) < 1e-3)
              and pin["box"][3] - pin["box"][1] < 0.9 * (core[3] - core[1])]
    report.check("pins/supply_edges", not middle, f"{len(middle)} supply pins away from the edges")


def blocked_share(straps, tracks, core, layer, axis):
    """Fraction of the layer's tracks across the core that a strap blocks (width plus spacing)."""
    positions = [value for name, along, values in tracks if name == layer and along == axis for value in values]
    low, high = (core[0], core[2]) if axis == "x" else (core[1], core[3])
    positions = [value for value in positions if low <= value <= high]
    if not positions:
        raise CheckFailed(f"no {layer} tracks in the core")
    reach = WIDE_SPACING_UM + SIGNAL_WIDTH_UM[layer] / 2
    blocked = set()
    for _, strap_layer, box in straps:
        if strap_layer != layer:
            continue
        start, end = (box[0], box[2]) if axis == "x" else (box[1], box[3])
        blocked.update(value for value in positions if start - reach < value < end + reach)
    return len(blocked) / len(positions), len(blocked), len(positions)


def check_grid(report, placed):
    straps = placed["strap"]
    layers = {layer for _, layer, _ in straps}
    report.check("grid/layers", {"M1", "M2", "M5", "M6", "M7"} <= layers and not layers & REMOVED_LAYERS,
                 f"supply wires on {' '.join(sorted(layers))}")
    for layer, axis, cap in (("M6", "y", M6_TRACK_CAP), ("M7", "x", M7_TRACK_CAP)):
        share, blocked, total = blocked_share(straps, placed["track"], placed["core"], layer, axis)
        report.check(f"grid/{layer}_tracks", share <= cap, f"{blocked} of {total} tracks, {100 * share:.1f}% (cap {100 * cap:.0f}%)")


def check_scan(report, placed, chains):
    # Spare flops (release 1.4) are on no chain by design; scripts/check_spares.py holds them to that.
    scan = {name: (source, clock) for name, source, clock in placed["scan"] if not is_spare(name)}
    report.check("scan/count", len(chains) == sum(CHAINS.values()) and [chain["index"] for chain in chains] == list(range(len(chains))),
                 f"{len(chains)} chains")
    by_clock = defaultdict(list)
    for chain in chains:
        by_clock[chain["clock"]].append(chain)
    report.check("scan/domains", {clock: len(found) for clock, found in by_clock.items()} == CHAINS,
                 ", ".join(f"{clock} {len(found)}" for clock, found in sorted(by_clock.items())))
    for clock, found in by_clock.items():
        lengths = [len(chain["flops"]) for chain in found]
        report.check(f"scan/balance/{clock}", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")

    listed = Counter(flop for chain in chains for flop in chain["flops"])
    twice = [flop for flop, count in listed.items() if count > 1]
    missing = sorted(set(scan) - set(listed))
    unknown = sorted(set(listed) - set(scan))
    report.check("scan/coverage", not twice and not missing and not unknown,
                 f"{len(listed)} of {len(scan)} scan flops in chains; twice {len(twice)}, left out {len(missing)}, not scan flops {len(unknown)} {unknown[:2]}")

    scan_outs = dict(placed["scan_out"])
    wrong = []
    for chain in chains:
        previous = f"port:scan_in[{chain['index']}]"
        if chain["length"] != len(chain["flops"]):
            wrong.append(f"chain {chain['index']} length {chain['length']} but {len(chain['flops'])} flops")
        for flop in chain["flops"]:
            source, clock = scan.get(flop, (None, None))
            if source != previous:
                wrong.append(f"{flop} takes SI from {source}, expected {previous}")
            if clock != f"port:{chain['clock']}":
                wrong.append(f"{flop} on {clock} in a {chain['clock']} chain")
            previous = f"inst:{flop}"
        if scan_outs.get(chain["scan_out"]) != previous:
            wrong.append(f"{chain['scan_out']} comes from {scan_outs.get(chain['scan_out'])}, expected {previous}")
    report.check("scan/stitching", not wrong, f"{len(wrong)} faults {wrong[:3]}")


def is_spare(name):
    """A cell of the spare set of release 1.4 (spare_<group>_<function>_<n>); the fillers beside
    them (spare_fill_*) are fillers like the others."""
    return re.match(r"spare_\d+_", name) is not None


def read_planned_size(path):
    text = Path(path).read_text()
    section = re.search(r"^Size\n-{4,}\n(.*?)(?=^[^\n]+\n-{4,}\n|\Z)", text, re.M | re.S)
    if not section:
        raise CheckFailed(f"{path} has no section Size")
    found = re.findall(r"planned size is ([\d,]+) placed instances, within ([\d.]+)%", " ".join(section.group(1).split()))
    if len(found) != 1:
        raise CheckFailed(f"the section Size of {path} gives the planned size {len(found)} times instead of once")
    count, tolerance = int(found[0][0].replace(",", "")), float(found[0][1])
    if count <= 0:
        raise CheckFailed(f"the section Size of {path} gives a planned size of {count}")
    return count, tolerance


def read_planned_spares(path, heading="Spare cells"):
    """The spare set's planned count, from the section of that heading, or None without it."""
    text = Path(path).read_text()
    section = re.search(rf"^{re.escape(heading)}\n-{{4,}}\n(.*?)(?=^[^\n]+\n-{{4,}}\n|\Z)", text, re.M | re.S)
    if not section:
        return None
    found = re.findall(r"planned spare set is ([\d,]+) cells", " ".join(section.group(1).split()))
    if len(found) != 1:
        raise CheckFailed(f"the section {heading} of {path} gives the planned spare set {len(found)} times instead of once")
    return int(found[0].replace(",", ""))


def check_size(report, placed, plan, spare_section="Spare cells"):
    planned, tolerance = read_planned_size(plan)
    instances = sum(kind == "CORE" and not is_spare(name) for kind, _, name in placed["master"])
    deviation = 100 * (instances - planned) / planned
    report.check("size/placed_instances", abs(deviation) <= tolerance,
                 f"{instances} standard cells, {deviation:+.1f}% from the planned {planned} (tolerance {tolerance:g}%, {plan})")
    # The spare set is held to its own planned count, exactly; a database without spare cells
    # (releases 1.0 to 1.3) has none to hold.
    spares = sum(is_spare(name) for _, _, name in placed["master"])
    if spares:
        planned_spares = read_planned_spares(plan, spare_section)
        if planned_spares is None:
            raise CheckFailed(f"{spares} spare cells, and {plan} has no section {spare_section}")
        report.check("size/spare_cells", spares == planned_spares,
                     f"{spares} spare cells, the plan's spare set is {planned_spares} ({plan})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--placed", default="3_3_place_gp.odb", help="placed database in the results folder")
    parser.add_argument("--floorplan", default="2_floorplan.odb", help="floorplan database in the results folder")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", default=None, help="scan chain list (default: scan_chains.txt in the results folder)")
    parser.add_argument("--plan", default=None, help="document whose section Size gives the planned size (routed database)")
    parser.add_argument("--spare-section", default="Spare cells",
                        help="the plan's section that gives the planned spare set (Speed grades for release 2.0)")
    parser.add_argument("--size-only", action="store_true", help="hold only the size, to the document of --plan")
    arguments = parser.parse_args()
    if arguments.size_only and not arguments.plan:
        parser.error("--size-only needs --plan")

    results = Path(arguments.results)
    report = Report()
    try:
        if not arguments.size_only:
            check_settings(report, read_config(arguments.config))
            chains = read_chains(arguments.chains or results / "scan_chains.txt")
            floorplan = dump(results / arguments.floorplan)
        placed = dump(results / arguments.placed)
        if not arguments.size_only:
            check_outline(report, floorplan)
            check_layers(report, placed)
            check_threshold_voltages(report, placed)
            check_macros(report, placed)
            check_keepouts(report, placed, not arguments.placed.startswith(("3_1", "3_2", "3_3", "3_4")))
            check_pins(report, placed)
            check_grid(report, placed)
            check_scan(report, placed, chains)
        if arguments.plan:
            check_size(report, placed, arguments.plan, arguments.spare_section)
    except (CheckFailed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        return 1
    if report.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(report.failures)} items")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
