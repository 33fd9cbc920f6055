# ----------------------------------------------------------------------------
# doctor_floorplan.py    Faulty partition database for check_floorplan.py
# ----------------------------------------------------------------------------
"""Usage: openroad -python -no_init -exit scripts/doctor_floorplan.py PLACED.odb OUT.odb

Writes a copy of a placed partition with four faults, which
check_floorplan.py must report. OUT belongs under build/checks/.
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# Code memory turned and moved into the next column
memory = block.findInst("u_bank_f1.u_codes_hi.u_macro")
x, y = memory.getLocation()
memory.setPlacementStatus("PLACED")
memory.setOrient("MY")
memory.setLocation(x + 12000, y)
memory.setPlacementStatus("LOCKED")

# Request pin moved to the north edge
die = block.getDieArea()
pin = block.findBTerm("req_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
left, width, height = box.xMin(), box.getDX(), box.getDY()
odb.dbBox.destroy(box)
odb.dbBox.create(pin, layer, left, die.yMax() - height, left + width, die.yMax())

# Scan flop swapped back to a plain flop
flop = next(inst for inst in block.getInsts() if inst.getMaster().getName() == "SDFHx1_ASAP7_75t_L")
name = flop.getName()
nets = {terminal: flop.findITerm(terminal).getNet() for terminal in ("CLK", "D", "QN")}
location = flop.getLocation()
odb.dbInst.destroy(flop)
plain = odb.dbInst.create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), name)
for terminal, net in nets.items():
    plain.findITerm(terminal).connect(net)
plain.setLocation(*location)
plain.setPlacementStatus("PLACED")

# Buffer moved into the halo west of a memory
buffer = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("BUFx2"))
anchor = block.findInst("u_bank_f3.u_codes_lo.u_macro").getBBox()
buffer.setLocation(anchor.xMin() - 500, anchor.yMin() + 10000)

odb.write_db(db, target)
print(f"doctor_floorplan: wrote {target}")
