#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_sites.py    Sites of the spare cell groups
# ----------------------------------------------------------------------------
"""Reads the placement that spare_cells.tcl writes and writes one line per
group: its index and the lower-left corner of its rows, in database units."""

import argparse
import sys
from collections import defaultdict


def read_placement(path):
    rows, blocked, cells = [], [], []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], [int(value) for value in fields[1:]]
        if kind == "core":
            core, dbu = values[:4], values[4]
        elif kind == "group":
            group_size = values
        elif kind == "row":
            rows.append(values)
        elif kind == "blocked":
            blocked.append(values)
        elif kind == "cell":
            cells.append(values)
        else:
            sys.exit(f"spare_sites: unparsed line: {line.strip()}")
    return core, dbu, group_size, rows, blocked, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement")
    parser.add_argument("sites")
    parser.add_argument("--radius", type=float, required=True, help="um, Manhattan")
    parser.add_argument("--bin", type=float, required=True, help="um")
    parser.add_argument("--groups", type=int, required=True, help="fewest groups")
    args = parser.parse_args()

    core, dbu, (group_width, group_height, group_rows), rows, blocked, cells = read_placement(args.placement)
    logic = [((c[0] + c[2]) // 2, (c[1] + c[3]) // 2) for c in cells if c[4]]
    if not logic:
        sys.exit("spare_sites: no logic cells")

    # Cell area in 1 um bins
    unit = dbu
    occupied = defaultdict(int)
    for x0, y0, x1, y1, _ in cells:
        for bx in range(x0 // unit, (x1 - 1) // unit + 1):
            for by in range(y0 // unit, (y1 - 1) // unit + 1):
                width = min(x1, (bx + 1) * unit) - max(x0, bx * unit)
                height = min(y1, (by + 1) * unit) - max(y0, by * unit)
                if width > 0 and height > 0:
                    occupied[(bx, by)] += width * height

    row_spans = defaultdict(list)
    for x0, y0, x1, y1 in rows:
        row_spans[y0].append((x0, x1))
    row_ys = sorted(row_spans)
    row_height = group_height // group_rows
    step_x = 4 * int(round(0.054 * dbu))

    def in_rows(x, y):
        for row_y in range(y, y + group_height, row_height):
            if not any(x0 <= x and x + group_width <= x1 for x0, x1 in row_spans.get(row_y, [])):
                return False
        return True

    def clear(x, y, taken):
        box = (x, y, x + group_width, y + group_height)
        for b in blocked + taken:
            if box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3]:
                return False
        return True

    def crowding(x, y):
        total = 0
        for bx in range((x - unit) // unit, (x + group_width + unit) // unit + 1):
            for by in range((y - unit) // unit, (y + group_height + unit) // unit + 1):
                total += occupied.get((bx, by), 0)
        return total

    def sites_near(cx, cy, reach, taken):
        """Legal corners whose group centre lies within reach of (cx, cy)"""
        found = []
        for y in row_ys:
            if abs(y + group_height // 2 - cy) > reach:
                continue
            x = cx - reach - group_width // 2
            x -= (x - core[0]) % step_x
            while x <= cx + reach:
                distance = abs(x + group_width // 2 - cx) + abs(y + group_height // 2 - cy)
                if distance <= reach and in_rows(x, y) and clear(x, y, taken):
                    found.append((distance, x, y))
                x += step_x
        return found

    # Candidate centres: the logic's centroid in each bin of the grid, moved
    # to the nearest legal site where it falls on a macro or outside rows
    size = int(args.bin * dbu)
    members = defaultdict(list)
    for x, y in logic:
        members[((x - core[0]) // size, (y - core[1]) // size)].append((x, y))
    candidates = []
    for points in members.values():
        cx = sum(p[0] for p in points) // len(points)
        cy = sum(p[1] for p in points) // len(points)
        for reach in (1, 3, 6, 12, 24):
            found = sites_near(cx, cy, reach * dbu, [])
            if found:
                _, x, y = min(found)
                candidates.append((x + group_width // 2, y + group_height // 2))
                break

    # Fewest centres that cover every logic cell, chosen greedily
    radius = int(args.radius * dbu)
    while True:
        reach = [set(i for i, (x, y) in enumerate(logic) if abs(x - cx) + abs(y - cy) <= radius)
                 for cx, cy in candidates]
        uncovered = set(range(len(logic)))
        centres = []
        while uncovered:
            best = max(range(len(candidates)), key=lambda k: len(reach[k] & uncovered))
            if not reach[best] & uncovered:
                sys.exit(f"spare_sites: {len(uncovered)} logic cells lie beyond "
                         f"{radius / dbu:.1f} um of every candidate")
            centres.append(candidates[best])
            uncovered -= reach[best]
        if len(centres) >= args.groups:
            break
        radius = int(radius * 0.9)
    print(f"spare_sites: {len(centres)} groups cover {len(logic)} logic cells within "
          f"{radius / dbu:.1f} um")

    # The emptiest site within 1 um of each centre, apart from other groups
    taken = []
    sites = []
    for index, (cx, cy) in enumerate(centres):
        found = sites_near(cx, cy, dbu, taken) or sites_near(cx, cy, 3 * dbu, taken)
        if not found:
            sys.exit(f"spare_sites: no free site within 3 um of centre "
                     f"({cx / dbu:.2f}, {cy / dbu:.2f}) um")
        _, x, y = min(found, key=lambda site: (crowding(site[1], site[2]), site[0]))
        margin = 2 * dbu
        taken.append([x - margin, y - margin, x + group_width + margin, y + group_height + margin])
        sites.append((index, x, y, cx, cy))

    with open(args.sites, "w") as out:
        for index, x, y, cx, cy in sites:
            out.write(f"{index} {x} {y}\n")
            print(f"spare_sites: group {index} at ({x / dbu:.2f}, {y / dbu:.2f}) um, "
                  f"centre of its logic ({cx / dbu:.2f}, {cy / dbu:.2f}) um")


if __name__ == "__main__":
    main()
