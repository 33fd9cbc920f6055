#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# outline.py    Top outline from the partition's abstract size
# ----------------------------------------------------------------------------
"""Usage: outline.py PARTITION.lef OUTLINE.mk"""

import math
import re
import sys
from pathlib import Path

# From west to east, a column for the key pins, ingress FIFO and descriptor
# memories, two partitions with a plain channel between them, and a column
# for the reorder buffer, action memory and result pins. The spine runs
# between the two rows of partitions. Sizes are in um.
WEST_COLUMN = 28.0
EAST_COLUMN = 46.0
CHANNEL     = 12.0
SPINE       = 30.0
MARGIN      = 1.08
SITE        = 0.054
ROW         = 0.270

lef, target = Path(sys.argv[1]), Path(sys.argv[2])
found = re.search(r"^\s*MACRO\s+acl_part\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S)
if not found:
    sys.exit(f"outline: no SIZE of acl_part in {lef}")
part_width, part_height = map(float, found.groups())

width = WEST_COLUMN + 2 * part_width + CHANNEL + EAST_COLUMN
height = 2 * part_height + SPINE
width = math.ceil(width / SITE - 1e-6) * SITE
height = math.ceil(height / ROW - 1e-6) * ROW
summary = (f"partition {part_width:.3f} x {part_height:.3f} um, core {width:.3f} x {height:.3f} um, "
           f"die {width + 2 * MARGIN:.3f} x {height + 2 * MARGIN:.3f} um")
print(f"outline: {summary}")
target.write_text(
    f"# Written by flow/acl_top/outline.py from {lef.name}: {summary}\n"
    f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n"
    f"export DIE_AREA  = 0 0 {2 * MARGIN + width:.3f} {2 * MARGIN + height:.3f}\n"
    f"export WEST_COLUMN = {WEST_COLUMN}\nexport EAST_COLUMN = {EAST_COLUMN}\n"
    f"export PART_CHANNEL = {CHANNEL}\nexport SPINE = {SPINE}\n")
