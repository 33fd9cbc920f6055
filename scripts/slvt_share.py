#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py    Share of SLVT standard cells in a netlist
# ----------------------------------------------------------------------------
"""Usage: slvt_share.py [--limit PERCENT] NETLIST.v
   openroad -python -no_init -exit slvt_share.py [--limit PERCENT] DESIGN.odb

Counts the standard cells of a netlist or database by threshold voltage.
Macros, taps, fillers and decaps are left out. Exits 1 when the SLVT share
is above the limit (25% unless given), and when the input cannot be read or
holds a kit cell of no known flavour.

Seen to fail on copies of the partition's 1_2_yosys.v under build/checks/:
with every RVT cell renamed to SLVT (67.5%), and with the flavour left off
one cell's name.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"\w+_ASAP7_75t_(\w+)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def netlist_cells(path):
    text = path.read_text()
    if not re.search(r"^\s*module\s", text, re.M):
        raise RuntimeError("no module")

    # Instances: a cell name, an instance name, an open bracket
    masters = []
    macros = 0
    for master in re.findall(r"^[ \t]*([A-Za-z_]\w*)[ \t]+\S+[ \t]*\(", text, re.M):
        if master == "module":
            continue
        if "_ASAP7_" in master:
            masters.append(master)
        else:
            macros += 1
    return masters, f" and {macros} other instances"


def database_cells(path):
    try:
        import odb
    except ImportError:
        raise RuntimeError("a database is read under 'openroad -python', which provides odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    masters = []
    macros = 0
    for inst in db.getChip().getBlock().getInsts():
        if inst.getMaster().isBlock():
            macros += 1
        else:
            masters.append(inst.getMaster().getName())
    return masters, f" and {macros} macros"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the standard cells")
    options = parser.parse_args()

    path = Path(options.design)
    try:
        if not path.is_file():
            raise RuntimeError(f"no file {path}")
        masters, others = database_cells(path) if path.suffix == ".odb" else netlist_cells(path)
    except Exception as error:
        print(f"FAIL  read {path}: {error}")
        print("0 passed, 1 failed")
        return 1

    counts = Counter()
    unknown = Counter()
    physical = 0
    for master in masters:
        if PHYSICAL.fullmatch(master):
            physical += 1
            continue
        found = CELL.fullmatch(master)
        if found and found.group(1) in FLAVOURS:
            counts[FLAVOURS[found.group(1)]] += 1
        else:
            unknown[master] += 1
    total = sum(counts.values()) + sum(unknown.values())

    print(f"slvt_share: {path}")
    print(f"cells {total}, without {physical} taps, fillers and decaps{others}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = 100.0 * counts[flavour] / total if total else 0.0
        print(f"{flavour:<5} {counts[flavour]:>7}  {share:5.1f} %")

    flavours_ok = total > 0 and not unknown
    strays = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:10])
    print(f"{'PASS' if flavours_ok else 'FAIL'}  every cell LVT, RVT or SLVT: "
          f"{sum(counts.values())} of {total}{', not ' + strays if strays else ''}")
    share = 100.0 * counts["SLVT"] / total if total else 100.0
    share_ok = total > 0 and share <= options.limit
    print(f"{'PASS' if share_ok else 'FAIL'}  SLVT share {share:.1f} % (at most {options.limit:g} %)")
    failed = [flavours_ok, share_ok].count(False)
    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
