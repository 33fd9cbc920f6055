#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# signoff_match.py    Hand-off netlists and parasitics equal sign-off's
# ----------------------------------------------------------------------------
"""Usage: signoff_match.py SIGNOFF_DIR HANDOFF_DIR LEVEL[=CONFIGURATION]...

Sign-off writes each level's netlist (OUT/layout/final.v) and extracts its
parasitics at SS, TT and FF (OUT/parasitics/CORNER.spef). The kit has one
set of extraction rules, so the three are alike, and each equals the flow's
6_final.spef but for its date line. A level given as LEVEL=CONFIGURATION
is looked up in that configuration's sign-off folder. Fails on any other difference, or a missing file.
"""

import sys
from itertools import zip_longest
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def lines(path):
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                yield line


def same(first, second):
    for path in (first, second):
        if not Path(path).is_file():
            sys.exit(f"signoff_match: {path} is missing")
    return all(a == b for a, b in zip_longest(lines(first), lines(second)))


def main():
    signoff, handoff, levels = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3:]
    faults = 0
    for entry in levels:
        level, _, configuration = entry.partition("=")
        judged_dir = signoff / (configuration or level)
        pairs = [(handoff / level / f"{level}.v", judged_dir / "layout" / "final.v")]
        pairs += [(handoff / level / f"{level}.spef", judged_dir / "parasitics" / f"{corner}.spef")
                  for corner in CORNERS]
        for built, judged in pairs:
            verdict = "same" if same(built, judged) else "DIFFERENT"
            faults += verdict != "same"
            print(f"{verdict:9s} {built}  {judged}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
