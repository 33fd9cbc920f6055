#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_check.py    The top's GDS holds the partition's layout
# ----------------------------------------------------------------------------
"""Usage: gds_check.py TOP_GDS PART_GDS MERGED_GDS COPIES EMPTY_CELL...

Fails unless the top's GDS has the top cell acl_top with COPIES instances of
acl_part, every cell under acl_part in the partition's own GDS stands in the
top's under its name with the same distinct shapes on each layer and the
same instances, and no cell of the top's GDS holds a shape or an instance
twice. MERGED_GDS is the flow's merged GDS from which gds_unique.py wrote
the top's, and it must hold the same cells with the same distinct shapes and
instances. The cells named after the count may be empty (the kit's memories
have no layout), and any other empty cell fails.

The partition's own GDS keeps the repeated shapes of the kit's cells and of
its routing, so cells are compared with it by their distinct shapes.

Seen to fail on the release 1.0 top GDS as the flow merged it, with 154
cells holding repeated shapes, and on a copy of gds_unique.py's output with
one shape of INVx1_ASAP7_75t_R moved by 1 nm.
"""

import sys
from collections import Counter

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def contents(layout, cell):
    """Shapes by layer and instances, each with its number of copies."""
    shapes = {}
    for index in layout.layer_indexes():
        found = Counter(str(shape) for shape in cell.shapes(index).each())
        if found:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = found
    children = Counter((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                        str(instance.a), str(instance.b)) for instance in cell.each_inst())
    return shapes, children


def distinct(shapes, children):
    return {key: set(found) for key, found in shapes.items()}, set(children)


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top_path, part_path, merged_path = sys.argv[1:4]
    copies, empty_allowed = int(sys.argv[4]), set(sys.argv[5:])
    top, part, merged = load(top_path), load(part_path), load(merged_path)
    faults = []

    names = [cell.name for cell in top.top_cells()]
    if names != ["acl_top"]:
        faults.append(f"top cells of {top_path}: {names}")
    placed = sum(1 for instance in top.cell("acl_top").each_inst() if instance.cell.name == "acl_part") \
        if top.cell("acl_top") else 0
    if placed != copies:
        faults.append(f"{top_path}: {placed} instances of acl_part, {copies} expected")

    # ========================================================================
    # Partition's cells
    # ========================================================================

    source = part.cell("acl_part")
    if source is None:
        sys.exit(f"gds_check: {part_path} has no cell acl_part")
    compared = 0
    for index in [source.cell_index()] + list(source.called_cells()):
        cell = part.cell(index)
        copy = top.cell(cell.name)
        if copy is None:
            faults.append(f"{top_path} lacks cell {cell.name}")
            continue
        if distinct(*contents(part, cell)) != distinct(*contents(top, copy)):
            faults.append(f"cell {cell.name} differs between {part_path} and {top_path}")
        compared += 1

    # ========================================================================
    # Repeats and the flow's merged GDS
    # ========================================================================

    own_names = sorted(cell.name for cell in top.each_cell())
    if own_names != sorted(cell.name for cell in merged.each_cell()):
        faults.append(f"{top_path} and {merged_path} hold different cells")
    repeated = 0
    shape_count = 0
    for cell in top.each_cell():
        shapes, children = contents(top, cell)
        shape_count += sum(sum(found.values()) for found in shapes.values())
        twice = sum(number - 1 for found in shapes.values() for number in found.values())
        twice += sum(number - 1 for number in children.values())
        if twice:
            faults.append(f"cell {cell.name} holds {twice} repeated shapes or instances")
            repeated += 1
        original = merged.cell(cell.name)
        if original is not None and distinct(*contents(merged, original)) != distinct(shapes, children):
            faults.append(f"cell {cell.name} differs between {merged_path} and {top_path}")

    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in empty_allowed]
    if unexpected:
        faults.append(f"{top_path}: empty cells {', '.join(unexpected)}")

    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"gds_check: {compared} cells of acl_part compared, {placed} instances, {len(own_names)} cells "
          f"with {shape_count} shapes, {repeated} cells with repeats, empty cells {' '.join(empty) or 'none'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
