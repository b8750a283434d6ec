#!/usr/bin/env python3
"""Hold a metal fix's GDS to the GDS it started from: every layer below M1 must be unchanged."""

import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

# M1 to M9 and V1 to V9 of the ASAP7 kit's layer map, with every datatype (drawing, pin, label, net,
# blockage). A metal fix may change these.
BACK_END = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

# The kit's layers below M1, held equal. Any other layer that turns up, such as the placement
# blockages that the DEF reader puts on a free number, is held equal as well.
FRONT_END = {
    1: "well",
    2: "fin",
    3: "substrate pin",
    7: "gate",
    8: "dummy gate",
    10: "gate cut",
    11: "active",
    12: "n select",
    13: "p select",
    16: "local interconnect to gate (LIG)",
    17: "local interconnect to source and drain (LISD)",
    18: "V0",
    88: "single diffusion break (SDT)",
    97: "SLVT implant",
    98: "LVT implant",
    99: "SRAM rule marker",
    100: "cell boundary",
    101: "text",
    110: "SRAM threshold",
    235: "die area",
}

KIT_KLAYOUT = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/KLayout"


class CheckFailed(Exception):
    pass


def layer_names(folder):
    """Names of layer/datatype pairs from the kit's KLayout layer properties, then its layer map."""
    names = {}
    try:
        properties = (Path(folder) / "asap7.lyp").read_text()
        technology = (Path(folder) / "asap7.lyt").read_text()
    except OSError as error:
        raise CheckFailed(f"cannot read the kit's layer names: {error}")
    for block in re.findall(r"<properties>(.*?)</properties>", properties, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", block)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CheckFailed(f"no layer names in {folder}")
    return names


def pair_text(pair):
    return f"{pair[0]}/{pair[1]}"


def read_gds(db, path):
    if not Path(path).is_file():
        raise CheckFailed(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckFailed(f"KLayout cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckFailed(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), not one")
    return layout, tops[0]


def drawn_layers(layout, top):
    """Layer/datatype pairs with at least one shape in the top cell or below it."""
    under_top = [layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())]
    layers = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in under_top):
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def flat_texts(db, layout, top, index):
    """Every text under the top cell as (string, x, y) in the layout's database units."""
    texts = Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def xor_layers(db, reference, revised, pairs, tile_um, threads):
    """XOR of each layer's polygons, flattened tile by tile, as one Region per layer."""
    processor = db.TilingProcessor()
    processor.dbu = reference[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    results = []
    script = []
    for number, (index_a, index_b) in enumerate(pairs):
        layout_a, top_a = reference
        layout_b, top_b = revised
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        region = db.Region()
        processor.output(f"x{number}", region)
        results.append(region)
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="GDS of the release that the fix starts from")
    parser.add_argument("revised", help="GDS of the metal fix")
    parser.add_argument("--kit-klayout", default=str(KIT_KLAYOUT), help="the kit's folder with asap7.lyp and asap7.lyt")
    parser.add_argument("--tile-um", type=float, default=25.0)
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    start = time.time()

    try:
        import klayout.db as db

        names = layer_names(arguments.kit_klayout)
        reference = read_gds(db, arguments.reference)
        revised = read_gds(db, arguments.revised)
    except (CheckFailed, ImportError, OSError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("GDS DIFF FAILED")
        return 1
    read_seconds = time.time() - start

    failures = []
    for label, path, (layout, top) in (("reference", arguments.reference, reference), ("revised", arguments.revised, revised)):
        print(f"{label}: {path}, top cell {top.name}, {top.dbbox()} um, database unit {layout.dbu:g} um")
    if reference[1].name != revised[1].name:
        failures.append(f"top cell {reference[1].name} against {revised[1].name}")
    if reference[0].dbu != revised[0].dbu:
        failures.append(f"database unit {reference[0].dbu:g} against {revised[0].dbu:g} um")
    if reference[1].dbbox() != revised[1].dbbox():
        failures.append(f"bounding box {reference[1].dbbox()} against {revised[1].dbbox()} um")

    layers_a = drawn_layers(*reference)
    layers_b = drawn_layers(*revised)
    common = sorted(set(layers_a) & set(layers_b))
    regions = xor_layers(db, reference, revised, [(layers_a[pair], layers_b[pair]) for pair in common],
                         arguments.tile_um, arguments.threads)
    xor = dict(zip(common, regions))
    dbu = reference[0].dbu

    # Labels are compared as strings at their places, since the XOR sees polygons only
    print(f"\n{'layer':8} {'name':18} {'level':10} {'XOR um2':>10} {'polygons':>9} {'texts':>7}")
    differing = []
    changes = []
    for pair in sorted(set(layers_a) | set(layers_b)):
        name = names.get(pair, "unnamed")
        level = "M1 and up" if pair[0] in BACK_END else "below M1" if pair[0] in FRONT_END else "unmapped"
        if pair not in xor:
            where = "reference" if pair in layers_a else "revised"
            print(f"{pair_text(pair):8} {name[:18]:18} {level:10} {'-':>10} {'-':>9} {'-':>7}  in the {where} GDS only")
            failures.append(f"{pair_text(pair)} {name}: drawn in the {where} GDS only")
            continue
        merged = xor[pair].merged()
        area = merged.area() * dbu * dbu
        polygons = merged.count()
        texts_a = flat_texts(db, reference[0], reference[1], layers_a[pair])
        texts_b = flat_texts(db, revised[0], revised[1], layers_b[pair])
        texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        print(f"{pair_text(pair):8} {name[:18]:18} {level:10} {area:10.4f} {polygons:9d} {texts:7d}")
        if polygons or texts:
            differing.append(f"{name} {pair_text(pair)}")
            detail = f"XOR {area:.4f} um2 in {polygons} polygons, {texts} texts"
            if level == "M1 and up":
                changes.append(f"{pair_text(pair)} {name}: {detail}")
            else:
                failures.append(f"{pair_text(pair)} {name}: {level} and changed, {detail}")

    print()
    for change in changes:
        print(f"DIFF  {change}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(common)} layers compared in {time.time() - start:.0f} s ({read_seconds:.0f} s to read)")
    changed = ", ".join(differing) or "none"
    if failures:
        print(f"GDS DIFF FAILED: {len(failures)} failures; layers that differ: {changed}")
        return 1
    print(f"GDS DIFF PASSED: no layer below M1 differs; layers that differ: {changed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("GDS DIFF FAILED")
        raise
