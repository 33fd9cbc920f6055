# ----------------------------------------------------------------------------
# doctor_spares.py    Faulty spare groups for check_floorplan.py
# ----------------------------------------------------------------------------
"""Usage: openroad -python -no_init -exit scripts/doctor_spares.py LEVEL PLACED.odb FOLDER

Writes two copies of a database with spare groups into FOLDER:
removed.odb lacks the group whose loss leaves a logic cell farthest from
the rest, and untied.odb has input A of spare_0_nand_0 off its tie.
"""

import re
import sys

import odb

NOT_LOGIC = re.compile(r"(BUF|HB|TIE|ICG|TAP|FILL|DECAP)")


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


level, source, folder = sys.argv[1:4]

# Group whose loss leaves a logic cell farthest from the others
db, block = read(source)
groups = {}
for inst in block.getInsts():
    found = re.fullmatch(r"spare_(\d+)_[a-z]+_\d+", inst.getName())
    if found:
        groups.setdefault(int(found[1]), []).append(inst)
if len(groups) < 2:
    sys.exit(f"doctor_spares: {len(groups)} spare groups in {source}")
centres = {}
for group, cells in groups.items():
    points = [centre(inst) for inst in cells]
    centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
logic = [centre(inst) for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not NOT_LOGIC.match(inst.getMaster().getName())
         and not inst.getName().startswith(("clkload", "spare"))]
worst = {}
for group in groups:
    others = [point for other, point in centres.items() if other != group]
    worst[group] = max(min(abs(x - cx) + abs(y - cy) for cx, cy in others) for x, y in logic)
victim = max(worst, key=worst.get)
net = block.findNet(f"spare_{victim}_low")
net.setDoNotTouch(False)
for inst in groups[victim]:
    inst.setDoNotTouch(False)
    odb.dbInst.destroy(inst)
odb.dbNet.destroy(net)
odb.write_db(db, f"{folder}/removed.odb")
print(f"doctor_spares: group {victim} removed, leaving a logic cell {worst[victim] / 1000:.1f} um from a group")

# One input off its tie
db, block = read(source)
inst = block.findInst("spare_0_nand_0")
net = block.findNet("spare_0_low")
inst.setDoNotTouch(False)
net.setDoNotTouch(False)
inst.findITerm("A").disconnect()
inst.setDoNotTouch(True)
net.setDoNotTouch(True)
odb.write_db(db, f"{folder}/untied.odb")
print("doctor_spares: spare_0_nand_0/A untied")
