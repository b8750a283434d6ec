#!/usr/bin/env python3
"""Hold a Tamarack-SAC GDS to the seven-metal stack: shapes on M1 to M7, none on M8, M9, V7, V8 or V9."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from derive_tech import GDS_NUMBERS  # noqa: E402

METALS = [f"M{index}" for index in range(1, 8)]
FORBIDDEN = ("M8", "M9", "V7", "V8", "V9")
LAYER_MAP = ROOT / "build/flow/platform/asap7/KLayout/asap7.lyt"


class CheckFailed(Exception):
    pass


def metal_numbers(layer_map):
    """GDS layer and datatype of each metal's drawing, from the platform's KLayout technology."""
    text = Path(layer_map).read_text()
    numbers = {name: (int(layer), int(datatype))
               for name, layer, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", text)}
    missing = [name for name in METALS if name not in numbers]
    if missing:
        raise CheckFailed(f"{layer_map} maps no {' '.join(missing)}")
    return {name: numbers[name] for name in METALS}


def write_sample(path, metals, top):
    """A GDS that is right but for one square on M8, for the self-test."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    for position, (layer, datatype) in enumerate(list(metals.values()) + [(GDS_NUMBERS["M8"], 0)]):
        cell.shapes(layout.layer(layer, datatype)).insert(db.Box(position * 1000, 0, position * 1000 + 500, 500))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(path))
    print(f"wrote {path}: one box on each of M1 to M7 and one on layer {GDS_NUMBERS['M8']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="tamarack_sac")
    parser.add_argument("--layer-map", default=str(LAYER_MAP))
    parser.add_argument("--write-sample", action="store_true", help="write the self-test's bad GDS to the path and stop")
    arguments = parser.parse_args()

    try:
        import klayout.db as db

        metals = metal_numbers(arguments.layer_map)
        if arguments.write_sample:
            write_sample(arguments.gds, metals, arguments.top)
            return 0
        if not Path(arguments.gds).is_file():
            raise CheckFailed(f"{arguments.gds} not found")
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CheckFailed(f"KLayout cannot read {arguments.gds}: {error}")
        top = layout.cell(arguments.top)
        if top is None:
            raise CheckFailed(f"no cell {arguments.top} in {arguments.gds}")
        under_top = {top.cell_index()} | set(top.called_cells())
    except (CheckFailed, ImportError, OSError) as error:
        print(f"FAIL  {type(error).__name__}: {error}")
        print("GDS LAYER CHECK FAILED")
        return 1

    failures = 0
    for name, (layer, datatype) in metals.items():
        index = layout.find_layer(layer, datatype)
        cells = [] if index is None else [cell for cell in under_top if not layout.cell(cell).shapes(index).is_empty()]
        shapes = sum(layout.cell(cell).shapes(index).size() for cell in cells)
        passed = shapes > 0
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name} {layer}/{datatype}: {shapes} shapes drawn in {len(cells)} cells")

    # Any datatype counts on the removed layers, and so does a cell outside the top's tree.
    for name in FORBIDDEN:
        number = GDS_NUMBERS[name]
        found = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer != number:
                continue
            for cell in layout.each_cell():
                count = cell.shapes(index).size()
                if count:
                    found[cell.name] = found.get(cell.name, 0) + count
        passed = not found
        failures += not passed
        total = sum(found.values())
        detail = "no shape" if passed else f"{total} shape{'s' * (total > 1)} in {', '.join(sorted(found)[:5])}"
        print(f"{'PASS' if passed else 'FAIL'}  {name} {number}/*: {detail}")

    if failures:
        print(f"GDS LAYER CHECK FAILED: {failures} layers")
        return 1
    print("GDS LAYER CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
