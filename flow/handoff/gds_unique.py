#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_unique.py    Top's GDS with every shape written once
# ----------------------------------------------------------------------------
"""Usage: gds_unique.py TOP_GDS PART_GDS OUT_GDS

The flow's merge reads the partition's GDS into a layout that holds the
kit's cells already and adds the partition's copy of every cell to the
kit's copy. Each cell of TOP_GDS that PART_GDS holds as well must therefore
hold exactly one or two copies of the partition's shapes and instances, and
anything else fails. The kit's own cells and the routed cells hold a few
repeated shapes of their own. Every cell is written to OUT_GDS with each of
its distinct shapes once. The written file is read back and must hold the
same cells, instances and distinct shapes as TOP_GDS, and no repeat.

Seen to fail, writing nothing, on a copy of the release 1.0 top GDS with one
shape of INVx1_ASAP7_75t_R moved by 1 nm in one of its two copies.
"""

import os
import sys
from collections import Counter

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def shape_counts(layout, cell):
    """Shapes of each layer by their text, properties included."""
    counts = {}
    for index in layout.layer_indexes():
        found = Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = found
    return counts


def instance_counts(cell):
    """Instances by child name, placement and array steps."""
    return Counter((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                    str(instance.a), str(instance.b)) for instance in cell.each_inst())


def doubled(counts):
    return {key: found + found for key, found in counts.items()}


def distinct(counts):
    return {key: set(found) for key, found in counts.items()}


def repeats(counts):
    return sum(number - 1 for found in counts.values() for number in found.values())


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    top_path, part_path, out_path = sys.argv[1:4]
    top, part = load(top_path), load(part_path)
    if top.dbu != part.dbu:
        sys.exit(f"gds_unique: database units differ, {top.dbu} in {top_path} and {part.dbu} in {part_path}")
    faults = []

    # ========================================================================
    # Cells shared with the partition
    # ========================================================================

    twice = {}
    for cell in top.each_cell():
        source = part.cell(cell.name)
        if source is None:
            continue
        shapes, own_shapes = shape_counts(top, cell), shape_counts(part, source)
        children, own_children = instance_counts(cell), instance_counts(source)
        if (shapes, children) == (own_shapes, own_children):
            continue
        if (shapes, children) == (doubled(own_shapes), own_children + own_children):
            twice[cell.name] = sum(sum(found.values()) for found in own_shapes.values())
            continue
        faults.append(f"cell {cell.name} holds neither one nor two copies of {part_path}'s")

    # ========================================================================
    # Repeated shapes removed
    # ========================================================================

    before = {}
    removed = Counter()
    for cell in top.each_cell():
        before[cell.name] = (distinct(shape_counts(top, cell)), instance_counts(cell))
        if any(number > 1 for number in before[cell.name][1].values()):
            faults.append(f"cell {cell.name} holds a repeated instance")
        for index in top.layer_indexes():
            seen = set()
            extra = []
            for shape in cell.shapes(index).each():
                text = str(shape)
                if text in seen:
                    extra.append(shape)
                seen.add(text)
            for shape in extra:
                cell.shapes(index).erase(shape)
            removed[cell.name] += len(extra)

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"gds_unique: {out_path} not written")
        return 1

    # ========================================================================
    # Written and read back
    # ========================================================================

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.write_context_info = False
    partial = out_path + ".partial"
    top.write(partial, options)

    written = load(partial)
    names = sorted(cell.name for cell in written.each_cell())
    if names != sorted(before):
        faults.append(f"cells of the written file differ from {top_path}'s")
    if [cell.name for cell in written.top_cells()] != [cell.name for cell in top.top_cells()]:
        faults.append("top cells differ")
    kept = 0
    for cell in written.each_cell():
        counts = shape_counts(written, cell)
        kept += sum(sum(found.values()) for found in counts.values())
        if cell.name in before and (distinct(counts), instance_counts(cell)) != before[cell.name]:
            faults.append(f"cell {cell.name} differs from {top_path}'s in its distinct shapes or instances")
        if repeats(counts):
            faults.append(f"cell {cell.name} still holds {repeats(counts)} repeated shapes")
    if faults:
        os.unlink(partial)
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"gds_unique: {out_path} not written")
        return 1
    os.replace(partial, out_path)

    second = sum(twice.values())
    within = sorted(name for name, number in removed.items() if number > twice.get(name, 0))
    print(f"gds_unique: {out_path}, {len(names)} cells, {kept + sum(removed.values())} shapes before and {kept} after, "
          f"{len(twice)} cells merged twice ({second} shapes of the second copy removed), "
          f"{len(within)} cells with shapes repeated within one copy ({sum(removed.values()) - second} removed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
