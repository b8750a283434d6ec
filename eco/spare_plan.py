#!/usr/bin/env python3
"""Places the spare groups of release 1.4 on the free sites of release 1.3's routed database.

flow/spare_cells.tcl writes what it reads from the database into a folder (sites.txt) and runs
this script, which writes the plan (plan.txt): one line for each spare cell, with its group,
function, master, lower-left corner and row. A group's distance from a standard cell is the
largest Manhattan distance from that cell's centre to the centres of the group's cells, so a cell
at most BOUND from a group has the whole group within BOUND.

Groups start on a rotated square lattice whose points lie LATTICE apart in Manhattan distance,
more groups then go where some standard cell is still over the bound (beside macros and
blockages), and groups that no cell needs for the bound are dropped. Each cell of a group takes
the free site nearest the group's target that
- lies inside a run of filler sites, clear of signal wires and vias on M1 and of the
  macros' keep-outs and the placement blockages,
- keeps GAP sites from placed cells, wires and other spare cells in its own row and the two
  beside it (the integration ECO's rule for new cells), and
- has the router's pin-access pattern of a placed cell of its master, orientation and offset, and
  no held shape on M2 at the pads of its connected pins' access points or within the spacing of the
  cell's own shapes on M2 (the scan flop has pins on M2).
"""

import argparse
import bisect
import sys
from pathlib import Path

import numpy as np


# Half the extent of a via's pad on M2 about its access point plus the spacing to another shape on
# M2, in nm: a shape on the next M2 track (36 nm away) is clear of it.
PAD_X = 60
PAD_Y = 27
# Clearance on M2 between a held shape and a spare cell's own shapes on M2, in nm, from the kit's M2
# rules: along the track (x) at least the end-to-end spacing of 31 nm, and across it the spacing of
# 18 nm, so that a wire on the next track passes; shapes apart in both directions keep the corner
# spacing of 20 nm.
END_GAP = 40
SIDE_GAP = 18
CORNER_GAP = 25


def read_sites(path):
    """The database's figures, as flow/spare_cells.tcl wrote them."""
    data = {"row": {}, "cell": [], "fill": [], "blocked": [], "keepout": [], "access": {}, "m2": [], "master": [],
            "shape": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        try:
            if kind == "site":
                data["site"], data["row_height"], data["gap"] = (int(value) for value in values)
            elif kind == "row":
                data["row"][int(values[0])] = (values[1], int(values[2]), int(values[3]))
            elif kind == "cell":
                data["cell"].append((int(values[0]), int(values[1])))
            elif kind == "fill":
                data["fill"].append((int(values[0]), int(values[1]), int(values[2])))
            elif kind == "blocked":
                data["blocked"].append((int(values[0]), int(values[1]), int(values[2])))
            elif kind == "keepout":
                data["keepout"].append(tuple(int(value) for value in values))
            elif kind == "access":
                key = (values[0], values[1], int(values[2]), int(values[3]))
                data["access"].setdefault(key, []).append((int(values[5]), int(values[6])))
            elif kind == "shape":
                data["shape"].setdefault(values[0], []).append(tuple(int(value) for value in values[1:]))
            elif kind == "m2":
                if values[5] not in ("clock", "signal"):
                    raise ValueError(values[5])
                data["m2"].append((*(int(value) for value in values[:4]), values[4], values[5] == "clock"))
            elif kind == "master":
                data["master"].append((values[0], values[1], int(values[2]), int(values[3])))
            else:
                raise ValueError(kind)
        except ValueError:
            raise SystemExit(f"spare_plan: cannot read line {number} of {path}: '{line}'")
    for key in ("site", "row", "cell", "fill", "master", "access"):
        if not data.get(key):
            raise SystemExit(f"spare_plan: {path} has no {key} lines")
    return data


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def subtract(runs, cuts):
    """Runs less the cut intervals, both sorted lists of [low, high]."""
    result = []
    for low, high in runs:
        start = low
        for cut_low, cut_high in cuts:
            if cut_high <= start or cut_low >= high:
                continue
            if cut_low > start:
                result.append([start, cut_low])
            start = max(start, cut_high)
        if start < high:
            result.append([start, high])
    return result


class Sites:
    """Free runs of each row, which the spare cells use up as they are placed."""

    def __init__(self, data):
        self.site = data["site"]
        self.height = data["row_height"]
        self.gap = data["gap"] * self.site
        self.rows = data["row"]
        self.access = data["access"]
        self.shapes = data["shape"]
        # Shapes on M2 by row and micron, for the access points' landing pads
        self.m2 = {}
        for box in data["m2"]:
            for row in range((box[1] - PAD_Y) // self.height, (box[3] + PAD_Y) // self.height + 1):
                for column in range((box[0] - PAD_X) // 1000, (box[2] + PAD_X) // 1000 + 1):
                    self.m2.setdefault((row, column), []).append(box)
        fills, blocked = {}, {}
        for y, low, high in data["fill"]:
            fills.setdefault(y, []).append((low, high))
        for y, low, high in data["blocked"]:
            blocked.setdefault(y, []).append((low, high))
        self.runs = {}
        for y, (orient, row_low, row_high) in self.rows.items():
            runs = merge(fills.get(y, []))
            cuts = merge(blocked.get(y, []))
            for x1, y1, x2, y2 in data["keepout"]:
                if y1 < y + self.height and y2 > y:
                    cuts.append([x1, x2])
            runs = subtract(runs, merge(cuts))
            if runs:
                self.runs[y] = runs
        self.highs = {y: [high for _, high in runs] for y, runs in self.runs.items()}
        self.new = {}  # row -> list of (low, high) of spare cells placed

    def m2_conflicts(self, master, orient, x, y, points):
        """Held nets, each with whether it is a clock net, with a shape on M2 at the pad of one of the
        access points' vias, or within the clearance of the master's own shapes on M2."""
        nets = set()
        for dx, dy in points:
            ax, ay = x + dx, y + dy
            for x1, y1, x2, y2, net, clock in self.m2.get((ay // self.height, ax // 1000), []):
                if x1 < ax + PAD_X and x2 > ax - PAD_X and y1 < ay + PAD_Y and y2 > ay - PAD_Y:
                    nets.add((net, clock))
        for x1, y1, x2, y2 in self.shapes.get(master, []):
            if orient == "MX":
                y1, y2 = self.height - y2, self.height - y1
            elif orient != "R0":
                raise SystemExit(f"spare_plan: rows of orientation {orient} are not handled")
            x1, x2, y1, y2 = x + x1, x + x2, y + y1, y + y2
            for row in range((y1 - CORNER_GAP) // self.height, (y2 + CORNER_GAP) // self.height + 1):
                for column in range((x1 - END_GAP) // 1000, (x2 + END_GAP) // 1000 + 1):
                    for box in self.m2.get((row, column), []):
                        gap_x = max(box[0] - x2, x1 - box[2], 0)
                        gap_y = max(box[1] - y2, y1 - box[3], 0)
                        if (gap_y < SIDE_GAP and gap_x < END_GAP) or (gap_x > 0 and gap_y > 0 and max(gap_x, gap_y) < CORNER_GAP):
                            nets.add((box[4], box[5]))
        return nets

    def near_new(self, y, low, high):
        for row in (y - self.height, y, y + self.height):
            for new_low, new_high in self.new.get(row, []):
                if new_high + self.gap > low and new_low - self.gap < high:
                    return True
        return False

    def best_site(self, master, width, target_x, target_y, reach, rerouted=False):
        """The free site nearest the target for a cell's centre, within reach, as (cost, x, y, nets),
        or None. Without rerouted, no held net may have a shape on M2 in the cell's way; with it,
        the site with the fewest such nets, which the route then takes up, comes first."""
        best = None
        centre_dy = self.height // 2
        for y in sorted(self.runs, key=lambda row: abs(row + centre_dy - target_y)):
            dy = abs(y + centre_dy - target_y)
            if dy > reach:
                break
            if best and not rerouted and dy >= best[0]:
                continue
            orient = self.rows[y][0]
            runs = self.runs[y]
            start = max(0, bisect.bisect_left(self.highs[y], target_x - reach - width))
            for low, high in runs[start:]:
                if low > target_x + reach:
                    break
                first = low + self.gap
                last = high - self.gap - width
                if last < first:
                    continue
                ideal = target_x - width // 2
                for x in self._candidates(first, last, ideal):
                    key = (master, orient, x % 108, y % 540)
                    if key not in self.access or self.near_new(y, x, x + width):
                        continue
                    cost = abs(x + width // 2 - target_x) + dy
                    if cost > reach:
                        continue
                    nets = self.m2_conflicts(master, orient, x, y, self.access[key])
                    # A clock net is never routed again.
                    if nets and (not rerouted or any(clock for _, clock in nets)):
                        continue
                    nets = {net for net, _ in nets}
                    rank = (len(nets), cost) if rerouted else (0, cost)
                    if best is None or rank < best[4]:
                        best = (cost, x, y, sorted(nets), rank)
                    if not rerouted:
                        break
        return best[:4] if best else None

    def _candidates(self, first, last, ideal):
        """Sites of a run from the one nearest the ideal outwards, a few of each parity."""
        if ideal <= first:
            start = first
        elif ideal >= last:
            start = last
        else:
            start = first + round((ideal - first) / self.site) * self.site
        seen = 0
        for step in range(0, (last - first) // self.site + 1):
            for x in ((start - step * self.site, start + step * self.site) if step else (start,)):
                if first <= x <= last:
                    seen += 1
                    yield x
            if seen > 40:
                return

    def take(self, y, low, high):
        self.new.setdefault(y, []).append((low, high))

    def release(self, y, low, high):
        self.new[y].remove((low, high))


def place_group(sites, masters, target, reach, first_reach, rerouted=False):
    """Cells of one group, widest first: the widest (the flop) within first_reach of the target,
    since free sites for it are rarer, and the others within the reach of the widest. None if one
    finds no site."""
    cells = []
    for function, master, width, count in sorted(masters, key=lambda entry: -entry[2]):
        for index in range(count):
            found = sites.best_site(master, width, target[0], target[1], reach if cells else first_reach)
            if found is None and not cells and rerouted:
                found = sites.best_site(master, width, target[0], target[1], reach, rerouted=True)
            if found is None:
                for cell in cells:
                    sites.release(cell[5], cell[4], cell[4] + cell[3])
                return None
            cost, x, y, nets = found
            sites.take(y, x, x + width)
            if not cells:
                target = (x + width // 2, y + sites.height // 2)
            cells.append((function, index, master, width, x, y, nets))
    return cells


def centres(cells, height):
    return np.array([(x + width / 2, y + height / 2) for _, _, _, width, x, y, _ in cells])


def distance(points, group_centres):
    """Largest Manhattan distance from each point to the cells of one group."""
    result = np.zeros(len(points))
    for cx, cy in group_centres:
        result = np.maximum(result, np.abs(points[:, 0] - cx) + np.abs(points[:, 1] - cy))
    return result


def plan(data, bound, lattice, reach, first_reach):
    sites = Sites(data)
    masters = data["master"]
    height = sites.height
    points = np.array(data["cell"], dtype=float)
    groups = []
    distances = []

    def add(target, rerouted=False):
        cells = place_group(sites, masters, target, reach, first_reach, rerouted)
        if cells is None:
            return False
        groups.append(cells)
        distances.append(distance(points, centres(cells, height)))
        return True

    # Rotated lattice: points (i, j) * lattice with i + j even cover the plane at Manhattan radius
    # lattice; only points with a standard cell within that radius get a group.
    low = points.min(axis=0)
    high = points.max(axis=0)
    columns = int((high[0] - low[0]) / lattice) + 2
    rows = int((high[1] - low[1]) / lattice) + 2
    for j in range(rows):
        for i in range(columns):
            if (i + j) % 2:
                continue
            target = (low[0] + i * lattice, low[1] + j * lattice)
            near = np.abs(points[:, 0] - target[0]) + np.abs(points[:, 1] - target[1]) <= lattice
            if near.any():
                add(target)
    lattice_groups = len(groups)

    # More groups where a standard cell is still over the bound: at the mean of the cells over the
    # bound within the bound of the first such cell, or at that cell if none fits there.
    for _ in range(2000):
        best = np.min(np.array(distances), axis=0) if distances else np.full(len(points), np.inf)
        over = np.nonzero(best > bound)[0]
        if len(over) == 0:
            break
        first = points[over[0]]
        close = over[np.abs(points[over, 0] - first[0]) + np.abs(points[over, 1] - first[1]) <= bound]
        target = points[close].mean(axis=0)
        # A flop site under held wires on M2, whose nets are then routed again, only where no clear
        # site lies within reach.
        if not any(add(*attempt) for attempt in ((tuple(target),), (tuple(first),), (tuple(first), True))):
            raise SystemExit(f"spare_plan: no room for a group near {first / 1000} um")
    else:
        raise SystemExit("spare_plan: standard cells still over the bound after 2,000 added groups")
    added_groups = len(groups) - lattice_groups

    # Groups that no cell needs: dropped one at a time, the one with the fewest cells for which it is
    # within the bound first.
    table = np.array(distances) <= bound
    keep = np.ones(len(groups), dtype=bool)
    while True:
        counts = table[keep].sum(axis=0)
        candidates = []
        for index in np.nonzero(keep)[0]:
            mine = table[index]
            if mine.any() and counts[mine].min() >= 2:
                candidates.append((mine.sum(), index))
            elif not mine.any():
                candidates.append((0, index))
        if not candidates:
            break
        _, index = min(candidates)
        keep[index] = False
    kept = [groups[index] for index in np.nonzero(keep)[0]]
    worst = np.min(np.array([distances[index] for index in np.nonzero(keep)[0]]), axis=0).max()
    return kept, lattice_groups, added_groups, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sites", help="sites.txt from flow/spare_cells.tcl")
    parser.add_argument("plan", help="the plan to write")
    parser.add_argument("--bound-um", type=float, default=25.0, help="largest distance to a whole group")
    parser.add_argument("--lattice-um", type=float, default=20.0, help="Manhattan radius of the lattice")
    parser.add_argument("--reach-um", type=float, default=6.0, help="farthest a group's cell lies from its widest cell")
    parser.add_argument("--first-reach-um", type=float, default=20.0,
                        help="farthest the widest cell (the flop) lies from the group's target")
    arguments = parser.parse_args()
    data = read_sites(arguments.sites)
    groups, lattice_groups, added_groups, worst = plan(
        data, arguments.bound_um * 1000, arguments.lattice_um * 1000, round(arguments.reach_um * 1000),
        round(arguments.first_reach_um * 1000))
    height = data["row_height"]
    groups.sort(key=lambda cells: (round(centres(cells, height)[:, 1].mean() / 1000), centres(cells, height)[:, 0].mean()))
    rerouted = sorted({net for cells in groups for cell in cells for net in cell[6]})
    with open(arguments.plan, "w") as handle:
        handle.write(f"# spare plan: {len(groups)} groups ({lattice_groups} on the lattice, {added_groups} added for the"
                     f" bound, {lattice_groups + added_groups - len(groups)} dropped), largest distance from a"
                     f" standard cell to a whole group {worst / 1000:.2f} um, {len(rerouted)} held nets routed again\n")
        handle.write("# group function index master x y, then the held nets that the cell sends back to the router\n")
        for number, cells in enumerate(groups):
            for function, index, master, width, x, y, nets in sorted(cells, key=lambda cell: (cell[0], cell[1])):
                handle.write(" ".join([str(number), function, str(index), master, str(x), str(y), *nets]) + "\n")
    print(f"spare_plan: {len(groups)} groups, {sum(len(cells) for cells in groups)} cells, largest distance"
          f" {worst / 1000:.2f} um ({lattice_groups} on the lattice, {added_groups} added,"
          f" {lattice_groups + added_groups - len(groups)} dropped), {len(rerouted)} held nets routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
