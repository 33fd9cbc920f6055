# ----------------------------------------------------------------------------
# overview_shapes.py    Block, cell and pin outlines of either level
# ----------------------------------------------------------------------------
"""Usage: openroad -python overview_shapes.py TOP_ODB PART_ODB TSV
       openroad -python overview_shapes.py PART_ODB TSV

Writes one line per shape, in microns: the die, each partition, each
memory (those inside the partitions placed by their instance) and each
standard cell. Fillers, decaps and well taps are left out, since they
fill every row and would hide where the logic sits. Given the partition
alone, it writes the partition's die, memories, standard cells and signal
pins.
"""

import re
import sys

import odb

if len(sys.argv) == 4:
    top_path, part_path, tsv_path = sys.argv[1:4]
elif len(sys.argv) == 3:
    top_path, (part_path, tsv_path) = None, sys.argv[1:3]
else:
    sys.exit(__doc__)


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None:
        sys.exit(f"overview_shapes: no design in {path}")
    return chip.getBlock()


def corners(rect):
    return rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# Placed box of a point of the master, in DEF's terms: the master is turned,
# then moved so that its lower left corner sits on the instance's location
TURNS = {
    "R0":    lambda x, y, w, h: (x, y),
    "R90":   lambda x, y, w, h: (h - y, x),
    "R180":  lambda x, y, w, h: (w - x, h - y),
    "R270":  lambda x, y, w, h: (y, w - x),
    "MX":    lambda x, y, w, h: (x, h - y),
    "MY":    lambda x, y, w, h: (w - x, y),
    "MXR90": lambda x, y, w, h: (y, x),
    "MYR90": lambda x, y, w, h: (h - y, w - x),
}


def placed(box, inst):
    turn = TURNS[inst.getOrient()]
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    left, bottom = inst.getLocation()
    x0, y0 = turn(box[0], box[1], width, height)
    x1, y1 = turn(box[2], box[3], width, height)
    return (left + min(x0, x1), bottom + min(y0, y1), left + max(x0, x1), bottom + max(y0, y1))


# Spare groups (flow/common/spare_cells.tcl): the box around each group's
# cells, grown to 3 um at least so that it shows
def spare_groups(block):
    groups = {}
    for inst in block.getInsts():
        found = re.fullmatch(r"spare_(\d+)_[a-z]+_\d+", inst.getName())
        if found:
            box = corners(inst.getBBox())
            old = groups.get(found[1], box)
            groups[found[1]] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    shown = {}
    for group, (x0, y0, x1, y1) in groups.items():
        grow_x = max(0, 3 * units - (x1 - x0)) // 2
        grow_y = max(0, 3 * units - (y1 - y0)) // 2
        shown[f"spare_{group}"] = (x0 - grow_x, y0 - grow_y, x1 + grow_x, y1 + grow_y)
    return shown


part = read_block(part_path)
units = part.getDbUnitsPerMicron()
part_spares = spare_groups(part)
part_memories = [(inst.getName(), corners(inst.getBBox())) for inst in part.getInsts() if inst.getMaster().isBlock()]
if not part_memories:
    sys.exit(f"overview_shapes: no memory in {part_path}")
left_out = {"CORE_SPACER", "CORE_WELLTAP"}

# ============================================================================
# Shapes of the top
# ============================================================================

if top_path:
    top = read_block(top_path)
    if top.getDbUnitsPerMicron() != units:
        sys.exit("overview_shapes: the partition and the top differ in database units")
    source = top_path
    kinds = ("partition", "memory", "cell", "spare")
    shapes = [("die", top.getName(), corners(top.getDieArea()))]
    shapes += [("spare", name, box) for name, box in spare_groups(top).items()]
    for inst in top.getInsts():
        master = inst.getMaster()
        box = corners(inst.getBBox())
        if master.getName() == part.getName():
            shapes.append(("partition", inst.getName(), box))
            for name, memory in part_memories:
                shapes.append(("part_memory", f"{inst.getName()}/{name}", placed(memory, inst)))
            for name, box in part_spares.items():
                shapes.append(("spare", f"{inst.getName()}/{name}", placed(box, inst)))
        elif master.isBlock():
            shapes.append(("memory", inst.getName(), box))
        elif master.getType() not in left_out:
            shapes.append(("cell", master.getName(), box))

# ============================================================================
# Shapes of the partition alone
# ============================================================================

if not top_path:
    source = part_path
    kinds = ("part_memory", "cell", "pin", "spare")
    shapes = [("die", part.getName(), corners(part.getDieArea()))]
    shapes += [("part_memory", name, memory) for name, memory in part_memories]
    shapes += [("spare", name, box) for name, box in part_spares.items()]
    for inst in part.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() not in left_out:
            shapes.append(("cell", master.getName(), corners(inst.getBBox())))
    for bterm in part.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            shapes += [("pin", bterm.getName(), corners(box)) for box in bpin.getBoxes()]

counts = {kind: sum(1 for shape in shapes if shape[0] == kind) for kind in kinds}
if not all(counts.values()):
    sys.exit(f"overview_shapes: missing shapes in {source}: {counts}")

with open(tsv_path, "w") as out:
    out.write(f"# Generated by flow/common/overview_shapes.py from {source}\n")
    for kind, name, box in shapes:
        microns = "\t".join(f"{value / units:.3f}" for value in box)
        out.write(f"{kind}\t{name}\t{microns}\n")
print(f"overview_shapes: {tsv_path}, shapes " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
