# ----------------------------------------------------------------------------
# doctor_regions.py    Faulty top database for the region items
# ----------------------------------------------------------------------------
"""Usage: openroad -python -no_init -exit scripts/doctor_regions.py PLACED.odb OUT.odb

Writes a copy of the placed top with one status counter register moved
into the spine and one configuration register moved into the spine's east
half, which check_floorplan.py must report. OUT belongs under build/checks/.
"""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
north_west = block.findInst("u_part0").getBBox()
south_east = block.findInst("u_part3").getBBox()
spine_y = (north_west.yMin() + south_east.yMax()) // 2

moves = {"u_status.counter\\[5\\]$_SDFF_PN0_": (north_west.xMin() + 20000, spine_y),
         "u_config.step\\[1\\]$_SDFFE_PP0P_": (south_east.xMin() + 20000, spine_y)}
for name, (x, y) in moves.items():
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"doctor_regions: no cell {name}")
    inst.setLocation(x, y)
    print(f"doctor_regions: {name} moved to ({x / 1000:.1f}, {y / 1000:.1f}) um")

odb.write_db(db, target)
