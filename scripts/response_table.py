#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# response_table.py    Response register slack, flat against the top alone
# ----------------------------------------------------------------------------
# Usage: response_table.py FLAT_SLOW FLAT_FAST TOP_SLOW TOP_FAST [--output FILE]
#
# Reads the RESPONSE lines of scripts/response_timing.tcl and prints each
# register's worst slack at its D pins in both sessions of a corner. Nothing
# is judged against a bound. It fails on a missing or unparsed report, a
# report of another level or corner, registers or pin counts that differ
# between the two levels, and an untimed pin.

import argparse
import re
import sys
from pathlib import Path

REPORTS = [("flat", "slow"), ("flat", "fast"), ("top", "slow"), ("top", "fast")]
CHECKS = {"slow": "setup", "fast": "hold"}
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
NUMBER = r"(-?[0-9.]+)"

HEADER = re.compile(rf"^RESPONSE level (\S+) corner (\S+) mode func period {NUMBER} check (setup|hold)$")
REGISTER = re.compile(rf"^RESPONSE register (\S+) pins (\d+) untimed (\d+) slack (?:none|{NUMBER} at (\S+) from (\S+))$")


class ReportError(Exception):
    pass


def read(path, level, corner):
    """Registers of one report: name to (pins, untimed, slack, pin, start)."""
    if not Path(path).is_file():
        raise ReportError(f"{path}: no report")
    header = None
    registers = {}
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        if not text.startswith("RESPONSE"):
            continue
        if match := HEADER.match(text):
            if header:
                raise ReportError(f"{path}:{number}: a second header")
            header = match.groups()
        elif match := REGISTER.match(text):
            name, pins, untimed, slack, pin, start = match.groups()
            if name in registers:
                raise ReportError(f"{path}:{number}: {name} given twice")
            registers[name] = (int(pins), int(untimed), None if slack is None else float(slack), pin, start)
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {text}")
    if not header:
        raise ReportError(f"{path}: no RESPONSE header")
    if header[0] != level or header[1] != corner or header[3] != CHECKS[corner]:
        raise ReportError(f"{path}: {header[0]} {header[1]} {header[3]} given, {level} {corner} "
                          f"{CHECKS[corner]} expected")
    if "all" not in registers or len(registers) < 2:
        raise ReportError(f"{path}: no response register")
    for name, (pins, untimed, slack, _, _) in registers.items():
        if not pins:
            raise ReportError(f"{path}: {name} has no pin")
        if untimed or slack is None:
            raise ReportError(f"{path}: {name} has {untimed} of {pins} D pins untimed")
    return registers


def launched_in(start):
    """Partition instance of a path's start, or top."""
    match = re.match(r"(u_part\d+)/", start)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs=4, metavar="REPORT")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        found = {key: read(path, *key) for key, path in zip(REPORTS, args.reports)}
        rows = []
        for corner in ("slow", "fast"):
            flat = found[("flat", corner)]
            top = found[("top", corner)]
            if flat.keys() != top.keys():
                raise ReportError(f"{corner}: registers differ, flat {sorted(flat)}, top {sorted(top)}")
            for name in sorted(name for name in flat if name != "all") + ["all"]:
                if flat[name][0] != top[name][0]:
                    raise ReportError(f"{corner}: {name} has {flat[name][0]} D pins flat, {top[name][0]} top")
                flat_slack = round(flat[name][2], 1)
                top_slack = round(top[name][2], 1)
                starts = [launched_in(flat[name][4]), launched_in(top[name][4])]
                rows.append([name, str(flat[name][0]), CORNER_NAMES[corner], CHECKS[corner],
                             " / ".join(dict.fromkeys(starts)), f"{flat_slack:.1f}", f"{top_slack:.1f}",
                             f"{top_slack - flat_slack:.1f}", "yes" if round(top_slack - flat_slack, 1) <= 0 else "no"])
                if name == "all":
                    rows[-1].append(f"flat {flat[name][3]} from {flat[name][4]}, top {top[name][3]} from {top[name][4]}")
    except ReportError as error:
        print(f"report-response: FAIL: {error}")
        return 1

    heads = ["Registers", "Pins", "Corner", "Check", "Launched in", "Flat", "Top", "Top less flat",
             "Top at or below flat"]
    widths = [max(len(row[column]) for row in rows + [heads]) for column in range(len(heads))]
    right = {1, 5, 6, 7}
    out = ["Worst slack at the D pins of the response registers, func mode, in ps", ""]
    for row in [heads] + rows:
        cells = [text.rjust(width) if column in right else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        out.append("  ".join(cells).rstrip())
    out.append("")
    for row in rows:
        if len(row) > len(heads):
            out.append(f"Worst {row[3]} at {row[2]}: {row[-1]}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.output:
        Path(args.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
