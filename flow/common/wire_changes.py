# ----------------------------------------------------------------------------
# wire_changes.py    Nets whose routing differs between two DEF files
# ----------------------------------------------------------------------------
# Usage: wire_changes.py BEFORE.def AFTER.def TOUCHED.txt [--strict]
# Each net's routing is compared as the set of its wiring statements (the
# pieces between NEW), so a writer that orders them differently counts as
# no change. Fails when a file has no NETS section, when the two files
# differ in their nets or in anything outside NETS, and with --strict when
# a net that TOUCHED.txt does not list has changed. Without it, such nets
# are listed, since the router's repair passes may rip up a neighbour of a
# violation. Seen to fail, with --strict, on the release's 6_final.def
# against a copy with one M3 segment of net3511 moved by one track, and on a
# copy cut short inside its NETS section.

import re
import sys


def read_def(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end()) if start else -1
    if end < 0:
        sys.exit(f"wire_changes: {path} has no complete NETS section")
    nets = {}
    for entry in text[start.end():end].split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            sys.exit(f"wire_changes: {path}: cannot parse net entry '{entry[:60]}'")
        name = entry.split()[1]
        wiring = entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""
        wiring = re.split(r"\+ (?:USE|WEIGHT|SOURCE|PROPERTY)\b", wiring)[0]
        pieces = (" ".join(piece.split()) for piece in re.split(r"\bNEW\b", wiring))
        nets[name] = frozenset(piece for piece in pieces if piece)
    return text[:start.start()] + text[end:], nets


def main():
    strict = "--strict" in sys.argv[4:]
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and not strict):
        sys.exit("usage: wire_changes.py BEFORE.def AFTER.def TOUCHED.txt [--strict]")
    rest_before, before = read_def(sys.argv[1])
    rest_after, after = read_def(sys.argv[2])
    touched = set(open(sys.argv[3]).read().split())
    if rest_before != rest_after:
        sys.exit("wire_changes: the files differ outside NETS")
    if before.keys() != after.keys():
        sys.exit("wire_changes: the files hold different nets")
    unknown = touched - before.keys()
    if unknown:
        sys.exit(f"wire_changes: touched nets not in the design: {sorted(unknown)[:5]}")

    changed = sorted(name for name in before if before[name] != after[name])
    untouched = [name for name in changed if name not in touched]
    print(f"wire_changes: {len(before)} nets, {len(changed)} changed, "
          f"{len(changed) - len(untouched)} of {len(touched)} touched nets changed, "
          f"{len(untouched)} untouched nets changed")
    for name in untouched:
        print(f"  {name}")
    if untouched and strict:
        sys.exit(1)


if __name__ == "__main__":
    main()
