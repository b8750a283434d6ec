#!/usr/bin/env python3
"""Copy a GDS with one placed instance of the top cell shifted along its row, a bad input for check_gds_diff.py."""

import argparse
import sys

# Placement site of the ASAP7 standard cells
SITE_UM = 0.054


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--instance", default="spare_0_inv_0", help="instance name as the DEF reader stored it")
    parser.add_argument("--sites", type=int, default=3)
    arguments = parser.parse_args()

    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # The flow's GDS keeps each instance's DEF name as user property 1
    found = [inst for inst in top.each_inst()
             if inst.prop_id and dict(layout.properties(inst.prop_id)).get(1) == arguments.instance]
    if len(found) != 1:
        raise SystemExit(f"gds_move_cell: {len(found)} instances named {arguments.instance} in {arguments.gds}")
    inst = found[0]
    before = inst.trans
    shift = round(arguments.sites * SITE_UM / layout.dbu)
    inst.transform(db.Trans(shift, 0))

    layout.write(arguments.out)
    print(f"gds_move_cell: {arguments.instance} ({inst.cell.name}) moved by {arguments.sites} sites,"
          f" from {before} to {inst.trans}, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
