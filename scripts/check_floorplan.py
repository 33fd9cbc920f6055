# ----------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of one level
# ----------------------------------------------------------------------------
"""Usage: openroad -python -no_init -exit scripts/check_floorplan.py acl_part PLACED.odb FLOORPLAN.odb
                 --spares FINAL.odb --sites SITES
       openroad -python -no_init -exit scripts/check_floorplan.py acl_top PLACED.odb --spares FINAL.odb --sites SITES
       (--spares-only judges the spare groups alone)

PLACED must be legalized (3_place.odb), since global placement leaves cells
in the macro halos. The partition's utilization is judged on FLOORPLAN
(2_floorplan.odb), before repair. The flow's settings are read through ORFS
(print-VARIABLE with flow/LEVEL/config.mk), so they are the values that the
flow itself uses. Exits 1 on any failed item, and on a file, object or
setting that cannot be read.

Seen to fail on the copy of the partition's 3_place.odb that
scripts/doctor_floorplan.py writes: 7 of 23 items failed (rows and cells in
a halo, request pins, orientation, pins facing west, columns, non-scan
flops), with exit status 1. The top's region items failed on the copy
that scripts/doctor_regions.py writes, with a status counter register in
the spine and a configuration register in the spine's east half. The chain
trace failed on a copy of the
stitched partition with one SI pin disconnected (chain 1 broken after 295
flops, 128 scan flops on no chain).
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    sys.exit("check_floorplan: run under 'openroad -python', which provides odb")

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Plan targets
UTILIZATION    = (49.0, 55.0)     # percent, partition at the floorplan
ASPECT         = (1.2, 1.4)       # partition height over width
CHANNEL_MAX    = 12.0             # um between partitions
PART_ORIGINS   = {"u_part0": (29.088, 166.86), "u_part1": (145.872, 166.86),
                  "u_part2": (29.088, 1.08), "u_part3": (145.872, 1.08)}
SPINE          = (25.0, 35.0)     # um between the rows of partitions
# um on the pin side of a memory column: the plan's 6 um at least, widened
# to share the core's free width (design review, finding B6), and no wider
# than a channel between partitions
MEMORY_CHANNEL = (5.9, CHANNEL_MAX)
CENTRED        = 1.0              # um, memories centred on the spine
LAYERS = {
    #            min   max   supply pins
    "acl_part": ("M2", "M5", "M5"),
    "acl_top":  ("M2", "M7", "M9"),
}
SETTINGS = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
LEVEL_SETTINGS = {"acl_part": [], "acl_top": ["CHANNEL_UNITS", "NORTH_WEST_UNITS", "SPINE_WEST_UNITS"]}

# Spare groups: kind, master and count, the fewest groups, and the
# greatest distance from a logic cell to a group's centre (um, Manhattan)
SPARE_KINDS = {"inv": ("INVx2_ASAP7_75t_L", 2), "nand": ("NAND2x1_ASAP7_75t_L", 2),
               "nor": ("NOR2x1_ASAP7_75t_L", 2), "aoi": ("AOI22x1_ASAP7_75t_L", 1),
               "oai": ("OAI22x1_ASAP7_75t_L", 1), "xor": ("XOR2x1_ASAP7_75t_L", 1),
               "buf": ("BUFx4_ASAP7_75t_L", 1), "flop": ("SDFHx1_ASAP7_75t_L", 2),
               "tie": ("TIELOx1_ASAP7_75t_L", 1)}
SPARES      = {"acl_part": (12, 20.0), "acl_top": (24, 30.0)}
SPARE_SHARE = (1.0, 3.0)          # percent of the level's placed cells
SPARE_NAME  = re.compile(r"spare_(\d+)_([a-z]+)_(\d+)")
PHYSICAL    = re.compile(r"(TAP|FILL|DECAP)")
# Logic cells are the synthesized function's: buffers, ties and clock gates
# are left out, since the tree stage moves clock gates to their registers
NOT_LOGIC   = re.compile(r"(BUF|HB|TIE|ICG|TAP|FILL|DECAP)")

# The flops of a reset synchronizer keep their asynchronous clear
RESET_SYNC = "acl_reset_sync"
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+")
FIRST_STAGE = re.compile(r"sync[^/]*[./]stage1\b")


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, measured, faults=()):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<46} {measured}")
        for line in list(faults)[:10]:
            print(f"        {line}")
        if len(faults) > 10:
            print(f"        and {len(faults) - 10} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def um(value):
    return value / 1000.0


def read_block(path):
    if not Path(path).is_file():
        raise RuntimeError(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"no block in {path}")
    return db.getChip().getBlock()


def flow_settings(level):
    command = ["make", "--no-print-directory", "-C", FLOW_HOME,
               f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"WORK_HOME={ROOT / 'build' / level}"] + [f"print-{name}" for name in SETTINGS + LEVEL_SETTINGS[level]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    values = {}
    for line in result.stdout.splitlines():
        found = re.fullmatch(r"(\w+): (.*)", line.strip())
        if found and found.group(1) in SETTINGS + LEVEL_SETTINGS[level]:
            values[found.group(1)] = found.group(2).strip()
    missing = [name for name in SETTINGS + LEVEL_SETTINGS[level] if not values.get(name)]
    if result.returncode or missing:
        raise RuntimeError(f"flow settings {' '.join(missing)} not read (make exit {result.returncode})")
    return values


def side_of(box, outline):
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    distances = {"west": x - outline.xMin(), "east": outline.xMax() - x,
                 "south": y - outline.yMin(), "north": outline.yMax() - y}
    return min(distances, key=distances.get)


def pin_sides(inst):
    box = inst.getBBox()
    return {side_of(iterm.getBBox(), box) for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()}


def macros_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master),
                  key=lambda inst: inst.getName())


def reset_syncs(level):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    names = set()
    for name in design["files"]:
        names.update(re.findall(rf"^\s*{RESET_SYNC}\s+(\w+)\s*\(", (ROOT / name).read_text(), re.M))
    return names


# ============================================================================
# Items of both levels
# ============================================================================

def check_keepouts(report, block, settings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        raise RuntimeError("no macros")
    outside = [inst.getName() for inst in macros
               if inst.getBBox().xMin() < core.xMin() or inst.getBBox().yMin() < core.yMin()
               or inst.getBBox().xMax() > core.xMax() or inst.getBBox().yMax() > core.yMax()]
    report.item("macros inside the core", not outside, f"{len(macros) - len(outside)} of {len(macros)}",
                [f"{name} outside the core" for name in outside])

    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * 1000)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * 1000)
    zones = [(inst.getName(), inst.getBBox().xMin() - halo_x, inst.getBBox().yMin() - halo_y,
              inst.getBBox().xMax() + halo_x, inst.getBBox().yMax() + halo_y) for inst in macros]

    def intruders(objects):
        found = []
        for name, box in objects:
            for macro, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    found.append(f"{name} within the halo of {macro}")
        return found

    halo = f"halo {um(halo_x):.2f} x {um(halo_y):.2f} um"
    rows = intruders((row.getName(), row.getBBox()) for row in block.getRows())
    report.item("keep-out: no row in a macro halo", not rows, f"{len(rows)} rows, {halo}", rows)
    cells = intruders((inst.getName(), inst.getBBox()) for inst in block.getInsts()
                      if not inst.getMaster().isBlock())
    report.item("keep-out: no cell in a macro halo", not cells, f"{len(cells)} cells, {halo}", cells)


def check_pins(report, block, label, pattern, side, span=None):
    # span limits the position along the edge, in dbu from the die's corner
    die = block.getDieArea()
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    if not found:
        raise RuntimeError(f"no port matches {pattern}")
    along_x = side in ("south", "north")
    faults = []
    positions = []
    for bterm in found:
        box = bterm.getBBox()
        edge = side_of(box, die)
        at = ((box.xMin() + box.xMax()) // 2 - die.xMin() if along_x
              else (box.yMin() + box.yMax()) // 2 - die.yMin())
        if edge != side:
            faults.append(f"{bterm.getName()} on the {edge} edge")
        elif span and not span[0] <= at <= span[1]:
            faults.append(f"{bterm.getName()} at {um(at):.3f} um, outside {um(span[0]):.3f} to {um(span[1]):.3f}")
        positions.append(at)
    length = die.dx() if along_x else die.dy()
    report.item(label, not faults,
                f"{len(found)} pins, {'x' if along_x else 'y'} {um(min(positions)):.1f} to "
                f"{um(max(positions)):.1f} of {um(length):.1f} um", faults)


def check_scan(report, block, level, chains, groups, passed=None):
    enable = block.findBTerm("scan_en")
    if enable is None or enable.getNet() is None:
        raise RuntimeError("no scan_en port or net")
    origin = enable.getNet().getId()
    known = {}

    # Back from an enable pin through buffers to the port
    def from_enable(net):
        start = net.getId() if net else None
        if start in known:
            return known[start]
        result = False
        for _ in range(100):
            if net is None:
                break
            if net.getId() == origin:
                result = True
                break
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1 or not BUFFER.fullmatch(drivers[0].getInst().getMaster().getName()):
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        known[start] = result
        return result

    def enabled(inst):
        pin = inst.findITerm("SE")
        return pin is not None and from_enable(pin.getNet())

    exempt = reset_syncs(level)
    # Spare flops whose inputs are all on their group's tie stay off the chains
    tied = tied_spares(block)
    flops = []
    plain = []
    kept = 0
    spare = 0
    gates = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if inst.getName() in tied:
            spare += master.startswith("SDF")
        elif master.startswith("ICG"):
            gates.append(inst)
        elif master.startswith("SDF"):
            flops.append(inst)
        elif master.startswith("DFF"):
            if inst.getName().split(".")[0] in exempt:
                kept += 1
            else:
                plain.append(f"{inst.getName()} ({master})")

    report.item("scan: every flop a scan flop", not plain,
                f"{len(flops)} scan, {len(plain)} non-scan, {kept} in reset synchronizers, "
                f"{spare} tied spares left out", plain)
    loose = [f"{inst.getName()} SE not from scan_en" for inst in flops if not enabled(inst)]
    report.item("scan: SE of scan flops on scan_en", bool(flops) and not loose,
                f"{len(flops) - len(loose)} of {len(flops)}", loose)
    loose = [f"{inst.getName()} SE not from scan_en" for inst in gates if not enabled(inst)]
    report.item("scan: SE of clock gates on scan_en", not loose, f"{len(gates) - len(loose)} of {len(gates)}",
                loose)

    missing = []
    for owner, count in chains:
        for name in [f"{port}[{bit}]" for port in ("scan_in", "scan_out") for bit in range(count)]:
            inst = block.findInst(owner) if owner else None
            if (inst.findITerm(name) if inst else block.findBTerm(name)) is None:
                missing.append(f"{owner or 'port'} {name} missing")
    owners = ", ".join(f"{owner or 'ports'} {count}" for owner, count in chains)
    report.item("scan: chain pins, in and out", not missing, owners, missing)
    check_chains(report, block, flops, groups, passed or {})


# Back from a net through buffers to its source, a port or an output pin
def source_of(net):
    for _ in range(100):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if not BUFFER.fullmatch(inst.getMaster().getName()):
            return drivers[0]
        net = inst.findITerm("A").getNet()
    return None


def is_port(source, name):
    return isinstance(source, odb.dbBTerm) and source.getName() == name


def check_chains(report, block, flops, groups, passed):
    """Traces each own chain from scan_out back to scan_in"""
    lengths = {}
    faults = []
    seen = set()
    for group in groups:
        for chain in group:
            port = block.findBTerm(f"scan_out[{chain}]")
            source = source_of(port.getNet() if port else None)
            length = 0
            last = source.getInst().getName() if source and not isinstance(source, odb.dbBTerm) else None
            while source is not None and not isinstance(source, odb.dbBTerm):
                inst = source.getInst()
                if not inst.getMaster().getName().startswith("SDF") or source.getMTerm().getName() != "QN" \
                        or inst.getId() in seen:
                    break
                seen.add(inst.getId())
                length += 1
                source = source_of(inst.findITerm("SI").getNet())
            if not is_port(source, f"scan_in[{chain}]"):
                faults.append(f"chain {chain} broken after {length} flops from scan_out")
            elif last and FIRST_STAGE.search(last):
                faults.append(f"chain {chain} ends on {last}")
            lengths[chain] = length
        sizes = [lengths[chain] for chain in group]
        if max(sizes) - min(sizes) > 1:
            faults.append(f"chains {group[0]} to {group[-1]} unbalanced: {sizes}")
    if len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} scan flops on no chain")
    report.item("scan: chains stitched and balanced", not faults,
                " ".join(str(lengths[chain]) for chain in sorted(lengths)) + " flops", faults)

    # Partitions' chains on the top's ports
    faults = []
    for chain, (owner, pin) in passed.items():
        inst = block.findInst(owner)
        inside = source_of(inst.findITerm(f"scan_in[{pin}]").getNet())
        outside = source_of(block.findBTerm(f"scan_out[{chain}]").getNet())
        if not is_port(inside, f"scan_in[{chain}]"):
            faults.append(f"{owner} scan_in[{pin}] not from port scan_in[{chain}]")
        if outside is None or isinstance(outside, odb.dbBTerm) or outside.getInst().getName() != owner \
                or outside.getMTerm().getName() != f"scan_out[{pin}]":
            faults.append(f"port scan_out[{chain}] not from {owner} scan_out[{pin}]")
    if passed:
        report.item("scan: partitions' chains on the top's ports", not faults, f"{len(passed)} chains", faults)


def tied_spares(block):
    """Spare cells whose every input is on their own group's tie"""
    tied = set()
    for inst in block.getInsts():
        found = SPARE_NAME.fullmatch(inst.getName())
        if not found or found[2] == "tie":
            continue
        tie = block.findInst(f"spare_{found[1]}_tie_0")
        low = tie.findITerm("L").getNet() if tie else None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if low and inputs and all(iterm.getNet() and iterm.getNet().getId() == low.getId() for iterm in inputs):
            tied.add(inst.getName())
    return tied


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def check_spares(report, block, level, sites_path):
    """Spare groups of the final layout against the placement's record"""
    fewest, reach = SPARES[level]
    recorded = set()
    for line in Path(sites_path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not all(field.lstrip("-").isdigit() for field in fields):
            raise RuntimeError(f"unparsed line in {sites_path}: {line}")
        recorded.add(int(fields[0]))
    if not recorded:
        raise RuntimeError(f"no spare group in {sites_path}")

    groups = {}
    faults = []
    placed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL.match(master.getName()):
            continue
        placed += 1
        if not inst.getName().startswith("spare"):
            continue
        found = SPARE_NAME.fullmatch(inst.getName())
        if not found or found[2] not in SPARE_KINDS:
            faults.append(f"{inst.getName()} is not a spare cell's name")
            continue
        groups.setdefault(int(found[1]), []).append(inst)
    wanted = sorted((kind, master, index) for kind, (master, count) in SPARE_KINDS.items() for index in range(count))
    for group in sorted(recorded | set(groups)):
        if group not in recorded:
            faults.append(f"group {group} is not in the placement's record")
        cells = sorted((SPARE_NAME.fullmatch(inst.getName())[2], inst.getMaster().getName(),
                        int(SPARE_NAME.fullmatch(inst.getName())[3])) for inst in groups.get(group, []))
        if not cells:
            faults.append(f"group {group} has no cell")
        elif cells != wanted:
            missing = [" ".join(map(str, cell)) for cell in wanted if cell not in cells]
            extra = [" ".join(map(str, cell)) for cell in cells if cell not in wanted]
            faults.append(f"group {group}: " + "; ".join(
                ([f"lacks {', '.join(missing)}"] if missing else []) + ([f"adds {', '.join(extra)}"] if extra else [])))
    count = sum(len(cells) for cells in groups.values())
    share = 100.0 * count / placed if placed else 0.0
    if len(groups) < fewest:
        faults.append(f"{len(groups)} groups, {fewest} at least")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        faults.append(f"spares are {share:.2f} % of the placed cells, 1 to 3 % wanted")
    report.item("spares: every recorded group, 13 cells each", not faults,
                f"{len(groups)} groups of {len(recorded)} recorded, {count} cells, {share:.2f} % of {placed}", faults)

    # Every input on the group's tie, outputs open, the tie for its group alone
    faults = []
    inputs = 0
    untied = 0
    for group, cells in sorted(groups.items()):
        tie = block.findInst(f"spare_{group}_tie_0")
        low = tie.findITerm("L").getNet() if tie else None
        for inst in cells:
            if inst.getName().endswith("_tie_0"):
                low = inst.findITerm("L").getNet()
                strangers = [] if low is None else [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                                    for iterm in low.getITerms() if iterm.getInst() not in cells]
                if low is None or strangers or low.getBTerms():
                    faults.append(f"{inst.getName()} drives {'nothing' if low is None else 'outside its group'} "
                                  + " ".join(strangers[:3]))
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal():
                    inputs += 1
                    if low is None or iterm.getNet() is None or iterm.getNet().getId() != low.getId():
                        untied += 1
                        faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on "
                                      f"{iterm.getNet().getName() if iterm.getNet() else 'no net'}")
                elif iterm.isOutputSignal() and iterm.getNet() is not None:
                    faults.append(f"{inst.getName()}/{iterm.getMTerm().getName()} drives {iterm.getNet().getName()}")
    report.item("spares: every input on its tie, outputs open", bool(groups) and not faults,
                f"{inputs - untied} of {inputs} inputs tied", faults)

    # Distance from each logic cell to the nearest group's centre
    centres = []
    for cells in groups.values():
        points = [centre(inst) for inst in cells]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    worst, farthest = 0.0, None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_LOGIC.match(master.getName()) or inst.getName().startswith(("clkload", "spare")):
            continue
        x, y = centre(inst)
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > worst:
            worst, farthest = distance, inst
    faults = [f"{farthest.getName()} at ({um(centre(farthest)[0]):.1f}, {um(centre(farthest)[1]):.1f}) um"] \
        if farthest is not None and um(worst) > reach else []
    report.item(f"spares: a group within {reach:.0f} um of each logic cell", bool(centres) and not faults,
                f"{um(worst):.1f} um at most", faults)


def check_layers(report, block, level, settings):
    low, high, supply = LAYERS[level]
    report.item("routing: MIN_ROUTING_LAYER", settings["MIN_ROUTING_LAYER"] == low,
                f"{settings['MIN_ROUTING_LAYER']} (plan {low})")
    report.item("routing: MAX_ROUTING_LAYER", settings["MAX_ROUTING_LAYER"] == high,
                f"{settings['MAX_ROUTING_LAYER']} (plan {high})")
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers.setdefault(box.getTechLayer().getName(), set()).add(bterm.getName())
    nets = set().union(*layers.values()) if layers else set()
    found = ", ".join(f"{layer} ({' '.join(sorted(names))})" for layer, names in sorted(layers.items()))
    report.item("routing: supply pins", set(layers) == {supply} and nets == {"VDD", "VSS"},
                f"{found or 'none'} (plan {supply})")


# ============================================================================
# Partition
# ============================================================================

def check_part(report, placed, floorplan, settings):
    outline = floorplan.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts())
    utilization = 100.0 * used / (outline.dx() * outline.dy())
    report.item("utilization at the floorplan", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                f"{utilization:.1f} % (plan 52 +- 3)")
    die = placed.getDieArea()
    core = placed.getCoreArea()
    aspect = die.dy() / die.dx()
    report.item("aspect, height over width", ASPECT[0] <= aspect <= ASPECT[1],
                f"{aspect:.3f}, {um(die.dx()):.3f} x {um(die.dy()):.3f} um (plan 1.2 to 1.4)")

    check_keepouts(report, placed, settings)

    # Pins along the south edge
    width = die.dx()
    check_pins(report, placed, "pins: requests south, west half", r"req_.*", "south", (0, width / 2))
    check_pins(report, placed, "pins: responses south, east half", r"rsp_.*", "south", (width / 2, width))
    check_pins(report, placed, "pins: configuration south, middle half", r"cfg_.*", "south",
               (width / 4, 3 * width / 4))
    check_pins(report, placed, "pins: clk south, centre", r"clk", "south", (0.45 * width, 0.55 * width))
    check_pins(report, placed, "pins: reset, test and scan south", r"rst_n|scan_.*|test_mode", "south")

    # Code memories
    memories = macros_of(placed, "fakeram_256x64")
    report.item("memories: count", len(memories) == 8, f"{len(memories)} (plan 8)")
    if not memories:
        raise RuntimeError("no code memories")
    turned = [f"{inst.getName()} {inst.getOrient()}" for inst in memories if inst.getOrient() != "R0"]
    report.item("memories: orientation R0 as in macros.tcl", not turned,
                f"{len(memories) - len(turned)} of {len(memories)}", turned)
    facing = [f"{inst.getName()} pins face {' '.join(sorted(pin_sides(inst)))}" for inst in memories
              if pin_sides(inst) != {"west"}]
    report.item("memories: pins face west", not facing, f"{len(memories) - len(facing)} of {len(memories)}",
                facing)

    highest = max(inst.getBBox().yMax() for inst in memories)
    upper = [inst for inst in memories if inst.getBBox().yMax() == highest]
    lower = [inst for inst in memories if inst.getBBox().yMax() != highest]
    floor = min(inst.getBBox().yMin() for inst in upper)
    lower_tops = {inst.getBBox().yMax() for inst in lower}
    rows_ok = (len(upper) == 4 and len(lower) == 4 and len(lower_tops) == 1
               and max(lower_tops) <= floor and core.yMax() - highest <= 270)
    report.item("memories: two rows of four at the north edge", rows_ok,
                f"{len(upper)} + {len(lower)}, top {um(core.yMax() - highest):.3f} um below the core edge")

    columns = {}
    halves = set()
    for inst in memories:
        found = re.match(r"u_bank_f(\d)\..*_(lo|hi)\b", inst.getName())
        if not found:
            raise RuntimeError(f"no field and half in {inst.getName()}")
        columns.setdefault(int(found.group(1)), set()).add(inst.getBBox().xMin())
        halves.add(f"{found.group(2)} {'upper' if inst in upper else 'lower'}")
    faults = [f"field {field} at x {' and '.join(f'{um(x):.3f}' for x in sorted(xs))}"
              for field, xs in sorted(columns.items()) if len(xs) != 1]
    order = [min(columns[field]) for field in sorted(columns)]
    if sorted(columns) != [0, 1, 2, 3] or order != sorted(order):
        faults.append(f"fields {sorted(columns)} not in order from the west")
    report.item("memories: one column per field, 0 at the west", not faults,
                f"x {' '.join(f'{um(x):.3f}' for x in order)} um ({', '.join(sorted(halves))})", faults)

    # Channel west of each column, to the core edge or the column before
    edges = sorted(order)
    channels = [edges[0] - core.xMin()] + [
        edges[index] - max(inst.getBBox().xMax() for inst in memories if inst.getBBox().xMin() == edges[index - 1])
        for index in range(1, len(edges))]
    channels_ok = (um(channels[0]) >= MEMORY_CHANNEL[0]
                   and all(MEMORY_CHANNEL[0] <= um(gap) <= MEMORY_CHANNEL[1] for gap in channels[1:]))
    report.item("memories: channel on the pin side", channels_ok,
                f"{' '.join(f'{um(gap):.3f}' for gap in channels)} um "
                f"({MEMORY_CHANNEL[0]:g} to {MEMORY_CHANNEL[1]:g})")

    check_scan(report, placed, "acl_part", [(None, 4)], [[0, 1, 2, 3]])
    check_layers(report, placed, "acl_part", settings)


# ============================================================================
# Top
# ============================================================================

def registers_of(block, patterns, skip):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if not master.isSequential() or master.isBlock() or master.getName().startswith("ICG"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) and not \
                any(fnmatch.fnmatchcase(name, pattern) for pattern in skip):
            found.append(inst)
    return found


def check_regions(report, placed, box, spine_low, spine_high, settings):
    # Each register's centre is judged, as global placement holds it
    # Units moved north: the counters, their snapshot and the ring's shadow
    # in the west column above the descriptor memories, the rest of the
    # ring stop in the channel between the north partitions
    memory_top = max(inst.getBBox().yMax() for inst in macros_of(placed, "fakeram7_256x32"))
    core = placed.getCoreArea()
    north_west = settings["NORTH_WEST_UNITS"].split()
    areas = [("counters, snapshot and shadow north of the descriptor memories", north_west, [],
              (core.xMin(), memory_top, box["u_part0"].xMin(), core.yMax())),
             ("ring stop in the north channel", settings["CHANNEL_UNITS"].split(), north_west,
              (box["u_part0"].xMax(), spine_high, box["u_part1"].xMin(), core.yMax()))]
    for title, patterns, skip, (left, bottom, right, top) in areas:
        moved = registers_of(placed, patterns, ["u_status.event_*"] + skip)
        if not moved:
            raise RuntimeError(f"no register matches {' '.join(patterns)}")
        outside = []
        for inst in moved:
            cell = inst.getBBox()
            x, y = (cell.xMin() + cell.xMax()) / 2, (cell.yMin() + cell.yMax()) / 2
            if not (left <= x <= right and bottom <= y <= top):
                outside.append(f"{inst.getName()} at ({um(cell.xMin()):.1f}, {um(cell.yMin()):.1f}) um")
        report.item(f"regions: {title}", not outside, f"{len(moved) - len(outside)} of {len(moved)} registers",
                    outside)

    # Units kept in the spine's west half, for their one-cycle paths into it
    middle = (box["u_part0"].xMax() + box["u_part1"].xMin()) / 2
    kept = registers_of(placed, settings["SPINE_WEST_UNITS"].split(), [])
    if not kept:
        raise RuntimeError(f"no register matches {settings['SPINE_WEST_UNITS']}")
    outside = []
    for inst in kept:
        cell = inst.getBBox()
        x, y = (cell.xMin() + cell.xMax()) / 2, (cell.yMin() + cell.yMax()) / 2
        if x > middle or not spine_low <= y <= spine_high:
            outside.append(f"{inst.getName()} at ({um(cell.xMin()):.1f}, {um(cell.yMin()):.1f}) um")
    report.item("regions: configuration and status events in the spine's west half", not outside,
                f"{len(kept) - len(outside)} of {len(kept)} registers", outside)


def check_top(report, placed, settings):
    check_keepouts(report, placed, settings)

    # Partitions
    wanted = {"u_part0": "R0", "u_part1": "R0", "u_part2": "MX", "u_part3": "MX"}
    parts = {inst.getName(): inst for inst in macros_of(placed, "acl_part")}
    if sorted(parts) != sorted(wanted):
        raise RuntimeError(f"partitions {' '.join(sorted(parts))}, u_part0 to u_part3 expected")
    turned = [f"{name} {parts[name].getOrient()}" for name in wanted if parts[name].getOrient() != wanted[name]]
    report.item("partitions: u_part0 and 1 R0, u_part2 and 3 MX", not turned,
                " ".join(f"{name} {parts[name].getOrient()}" for name in sorted(parts)), turned)
    box = {name: inst.getBBox() for name, inst in parts.items()}
    arranged = (box["u_part0"].yMin() >= box["u_part2"].yMax()
                and box["u_part1"].yMin() >= box["u_part3"].yMax()
                and box["u_part0"].xMax() <= box["u_part1"].xMin()
                and box["u_part2"].xMax() <= box["u_part3"].xMin())
    report.item("partitions: 0 north-west, 1 north-east", arranged,
                " ".join(f"{name} ({um(box[name].xMin()):.1f}, {um(box[name].yMin()):.1f})" for name in sorted(box)))
    # The chip places the top 32 times, so every partition stays where
    # release 1.0 put it (lower-left corner, um)
    moved = [f"{name} at ({um(box[name].xMin()):.3f}, {um(box[name].yMin()):.3f})" for name in sorted(box)
             if (round(um(box[name].xMin()), 3), round(um(box[name].yMin()), 3)) != PART_ORIGINS[name]]
    report.item("partitions: released positions", not moved,
                " ".join(f"{name} ({um(box[name].xMin()):.3f}, {um(box[name].yMin()):.3f})" for name in sorted(box)),
                moved)
    facing = [f"{name} pins face {' '.join(sorted(pin_sides(inst)))}" for name, inst in sorted(parts.items())
              if pin_sides(inst) != {"south" if wanted[name] == "R0" else "north"}]
    report.item("partitions: pins face the spine", not facing, f"{4 - len(facing)} of 4", facing)

    north_channel = box["u_part1"].xMin() - box["u_part0"].xMax()
    south_channel = box["u_part3"].xMin() - box["u_part2"].xMax()
    report.item("channels between partitions", um(max(north_channel, south_channel)) <= CHANNEL_MAX,
                f"north {um(north_channel):.3f}, south {um(south_channel):.3f} um (at most {CHANNEL_MAX:g})")
    spine_low = max(box["u_part2"].yMax(), box["u_part3"].yMax())
    spine_high = min(box["u_part0"].yMin(), box["u_part1"].yMin())
    report.item("spine height", SPINE[0] <= um(spine_high - spine_low) <= SPINE[1],
                f"{um(spine_high - spine_low):.3f} um (plan about 30)")
    spine_middle = (spine_low + spine_high) / 2

    # Descriptor memories, west column
    west = min(box["u_part0"].xMin(), box["u_part2"].xMin())
    descriptors = macros_of(placed, "fakeram7_256x32")
    report.item("descriptor memories: count", len(descriptors) == 4, f"{len(descriptors)} (plan 4)")
    if not descriptors:
        raise RuntimeError("no descriptor memories")
    right = max(inst.getBBox().xMax() for inst in descriptors)
    report.item("descriptor memories: west column", right <= west,
                f"east side at {um(right):.3f} um, partitions from {um(west):.3f}")
    turned = [f"{inst.getName()} {inst.getOrient()}, pins face {' '.join(sorted(pin_sides(inst)))}"
              for inst in descriptors if inst.getOrient() != "MY" or pin_sides(inst) != {"east"}]
    report.item("descriptor memories: MY, pins face east", not turned,
                f"{len(descriptors) - len(turned)} of {len(descriptors)}", turned)
    low = min(inst.getBBox().yMin() for inst in descriptors)
    high = max(inst.getBBox().yMax() for inst in descriptors)
    middle = (low + high) / 2
    report.item("descriptor memories: centred on the spine", abs(um(middle - spine_middle)) <= CENTRED,
                f"{um(middle - spine_middle):+.3f} um")

    # Action memory, east column
    east = max(box["u_part1"].xMax(), box["u_part3"].xMax())
    actions = macros_of(placed, "fakeram7_2048x39")
    report.item("action memory: count", len(actions) == 1, f"{len(actions)} (plan 1)")
    if len(actions) != 1:
        raise RuntimeError("no single action memory")
    action = actions[0].getBBox()
    report.item("action memory: east column", action.xMin() >= east,
                f"west side at {um(action.xMin()):.3f} um, partitions to {um(east):.3f}")
    report.item("action memory: R0, pins face west",
                actions[0].getOrient() == "R0" and pin_sides(actions[0]) == {"west"},
                f"{actions[0].getOrient()}, pins face {' '.join(sorted(pin_sides(actions[0])))}")
    middle = (action.yMin() + action.yMax()) / 2
    report.item("action memory: centred on the spine", abs(um(middle - spine_middle)) <= CENTRED,
                f"{um(middle - spine_middle):+.3f} um")

    # Pins by edge, ring and south pins over the channels
    die = placed.getDieArea()
    north = (box["u_part0"].xMax() - die.xMin(), box["u_part1"].xMin() - die.xMin())
    south = (box["u_part2"].xMax() - die.xMin(), box["u_part3"].xMin() - die.xMin())
    check_pins(report, placed, "pins: keys and credit west", r"key_.*", "west")
    check_pins(report, placed, "pins: results east", r"res_.*", "east")
    check_pins(report, placed, "pins: ring north, over the channel", r"ring_(in|out)_.*", "north", north)
    check_pins(report, placed, "pins: clocks, resets, test south, channel",
               r"clk|ring_clk|rst_n|ring_rst_n|scan_.*|test_mode", "south", south)
    check_pins(report, placed, "pins: clk south, centre", r"clk", "south", (0.45 * die.dx(), 0.55 * die.dx()))

    check_regions(report, placed, box, spine_low, spine_high, settings)

    passed = {4 + 4 * index + pin: (name, pin) for index, name in enumerate(sorted(parts)) for pin in range(4)}
    check_scan(report, placed, "acl_top", [(None, 20)] + [(name, 4) for name in sorted(parts)], [[0], [1, 2, 3]],
               passed)
    check_layers(report, placed, "acl_top", settings)


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("level", choices=sorted(LAYERS))
    parser.add_argument("placed")
    parser.add_argument("floorplan", nargs="?")
    parser.add_argument("--spares", help="database whose spare groups are judged")
    parser.add_argument("--sites", help="the placement's record of spare groups")
    parser.add_argument("--spares-only", action="store_true")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: {args.level} on {args.placed}")
    try:
        if not args.spares_only:
            settings = flow_settings(args.level)
            placed = read_block(args.placed)
            if args.level == "acl_part":
                if args.floorplan is None:
                    raise RuntimeError("the partition needs its floorplan database")
                check_part(report, placed, read_block(args.floorplan), settings)
            else:
                if args.floorplan is not None:
                    raise RuntimeError("the top has no target at the floorplan")
                check_top(report, placed, settings)
        if args.spares is None or args.sites is None:
            raise RuntimeError("the spare items need --spares and --sites")
        print(f"check_floorplan: spare groups on {args.spares}")
        check_spares(report, read_block(args.spares), args.level, args.sites)
    except Exception as error:
        report.item("read the level", False, f"{type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
