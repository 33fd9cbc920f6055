#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reports.py    CI gate on the reports of check_placed.tcl
# ----------------------------------------------------------------------------
"""Usage: check_reports.py REPORTS_DIR/checks

Every line of every report must be understood, and a missing report fails."""

import re
import sys
from pathlib import Path

KNOWN = {
    "sdc.rpt": [],
    "setup.rpt": [r"spare flops without a clock, inputs on their tie: \d+"],
    "macros.rpt": [r"macro \S+ legal", r"macros \d+"],
    "supply.rpt": [r"net \S+ connected", r"unconnected supply pins 0"],
}
FAULTS = {
    "sdc.rpt": r".*(WARNING|ERROR|Warning|Error).*",
    "setup.rpt": r".+",
    "macros.rpt": r"macro \S+ fault: .*",
    "supply.rpt": r"(net \S+ fault: .*|pin \S+ unconnected|unconnected supply pins [1-9]\d*)",
}


def main(folder):
    faults = 0
    for name, patterns in KNOWN.items():
        path = Path(folder) / name
        if not path.is_file():
            print(f"FAIL {name}: report missing")
            faults += 1
            continue
        lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
        for line in lines:
            if any(re.fullmatch(pattern, line) for pattern in patterns):
                continue
            kind = "fault" if re.fullmatch(FAULTS[name], line) else "unread line"
            print(f"FAIL {name}: {kind}: {line}")
            faults += 1
        if name == "macros.rpt" and not any(line.startswith("macros ") for line in lines):
            print("FAIL macros.rpt: no macro count")
            faults += 1
        if name == "supply.rpt" and not any(line.startswith("net ") for line in lines):
            print("FAIL supply.rpt: no supply net checked")
            faults += 1
    print(f"check_reports: {faults} fault(s) in {folder}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
