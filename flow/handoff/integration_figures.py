#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# integration_figures.py    Measured figures of the integration notes
# ----------------------------------------------------------------------------
"""Usage: integration_figures.py BUILD > figures.tsv

Prints one line a figure, key, value and source, tab-separated. Fails,
after printing every figure that it found, when a source is missing or a
line of it can't be read.
"""

import hashlib
import json
import re
import sys
from pathlib import Path

TOP = "acl_top/results/asap7/acl_top/base"
PART = "acl_part/results/asap7/acl_part/base"
SUPPLY_MV = 630.0
IR_LIMIT_PCT = 3.0
SHIFT_PERIOD_NS = 10.0
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Unreadable(Exception):
    pass


if len(sys.argv) != 2:
    sys.exit(__doc__.strip())
build = Path(sys.argv[1])
if not build.is_dir():
    sys.exit(f"integration_figures: {build} is not a folder")
figures = []


def source(relative):
    return f"build/{relative}"


def lines_of(relative):
    path = build / relative
    if not path.is_file():
        raise Unreadable(f"{source(relative)} is missing")
    return path.read_text().splitlines()


def find(pattern, relative, lines=None):
    lines = lines_of(relative) if lines is None else lines
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match
    raise Unreadable(f"{source(relative)} has no line matching '{pattern}'")


def add(key, value, origin):
    figures.append((key, value, origin))


def span(values, digits):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


# ============================================================================
# Sign-off reports
# ============================================================================

def report(level):
    relative = f"signoff/{level}/report.json"
    path = build / relative
    if not path.is_file():
        raise Unreadable(f"{source(relative)} is missing")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{source(relative)} can't be read: {error}")

    # A build folder may keep reports of an earlier layout, so the report
    # must name the final database that the folder holds now.
    database = f"{PART if level == 'acl_part' else TOP}/6_final.odb"
    recorded = data.get("inputs", {}).get(f"build/{database}")
    if recorded is None:
        raise Unreadable(f"{source(relative)} does not list {source(database)} among its inputs")
    if not (build / database).is_file():
        raise Unreadable(f"{source(database)} is missing")
    if hashlib.sha256((build / database).read_bytes()).hexdigest() != recorded:
        raise Unreadable(f"{source(relative)} was made on another {source(database)}")
    return data, relative


def figure(data, relative, name):
    if name not in data["figures"]:
        raise Unreadable(f"{source(relative)} has no figure {name}")
    return data["figures"][name]


def item(data, relative, check, name):
    for entry in data["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    raise Unreadable(f"{source(relative)} has no item {check}/{name}")


def signoff_figures():
    top, top_source = report("acl_top")
    part, part_source = report("acl_part")
    add("signoff.acl_top.verdict", top["verdict"], f"{source(top_source)} verdict")
    add("signoff.acl_part.verdict", part["verdict"], f"{source(part_source)} verdict")

    # IR drop and power
    part_drop = figure(part, part_source, "ir_drop_pct")
    top_drop = figure(top, top_source, "ir_drop_pct")
    add("ir.partition_pct", f"{part_drop:.2f}", f"{source(part_source)} figures.ir_drop_pct")
    add("ir.top_pct", f"{top_drop:.2f}", f"{source(top_source)} figures.ir_drop_pct")
    # Summed as the notes print them, so that their table adds up
    total = round(part_drop, 2) + round(top_drop, 2)
    unused = IR_LIMIT_PCT - total
    add("ir.total_pct", f"{total:.2f}", "ir.partition_pct + ir.top_pct")
    add("ir.unused_pct", f"{unused:.2f}", f"{IR_LIMIT_PCT:g}% less ir.total_pct")
    add("ir.unused_mv", f"{unused / 100 * SUPPLY_MV:.1f}", f"ir.unused_pct of {SUPPLY_MV:g} mV")
    notes = " ".join(top["checks"].get("ir", {}).get("notes", []))
    for net in ("VDD", "VSS"):
        match = re.search(rf"{net} at the (\d+) points", notes)
        if not match:
            raise Unreadable(f"{source(top_source)} gives no feed points of {net} in checks.ir.notes")
        add(f"ir.feed_points_{net}", match.group(1), f"{source(top_source)} checks.ir.notes")
    add("power.top_mw", f"{figure(top, top_source, 'power_mw'):.1f}", f"{source(top_source)} figures.power_mw")
    add("power.partition_mw", f"{figure(part, part_source, 'power_mw'):.1f}",
        f"{source(part_source)} figures.power_mw")
    add("power.partition_memories_mw", f"{figure(part, part_source, 'macro_power_mw'):.1f}",
        f"{source(part_source)} figures.macro_power_mw")

    # Port skew and clock slew
    skews = []
    for corner in ("SS", "TT", "FF"):
        text = item(top, top_source, "clocks", f"port_skew/func/{corner}/clk")
        match = re.match(r"([\d.]+) ns", text)
        if not match:
            raise Unreadable(f"{source(top_source)} port_skew/func/{corner}/clk reads '{text}'")
        skews.append((float(match.group(1)) * 1000.0, corner))
    worst = max(skews)
    add("clock.port_skew_ps", f"{worst[0]:.2f}", f"{source(top_source)} checks.clocks port_skew/func/*/clk")
    add("clock.port_skew_corner", worst[1], f"{source(top_source)} checks.clocks port_skew/func/*/clk")
    add("clock.slew_ps", f"{figure(top, top_source, 'clock_slew_ps'):.1f}", f"{source(top_source)} figures.clock_slew_ps")
    corners = [entry["name"].split("/")[2] for entry in top["checks"].get("clocks", {}).get("items", [])
               if entry["name"].startswith("slew/func/")]
    if len(corners) != 1:
        raise Unreadable(f"{source(top_source)} has {len(corners)} clock slew items in the func mode, not one")
    add("clock.slew_corner", corners[0], f"{source(top_source)} checks.clocks slew/func/*")


# ============================================================================
# Pins
# ============================================================================

# Rows of the notes' pin tables: key, base names, and a bit range where a
# bus is split between two rows
TOP_GROUPS = [(name, [name], None) for name in (
    "key_valid", "key_data", "key_credit", "ring_in_frame", "ring_in_data", "ring_out_frame",
    "ring_out_data", "res_valid", "res_data", "scan_in", "rst_n", "scan_en", "ring_clk", "clk",
    "ring_rst_n", "test_mode", "scan_out")]
PART_GROUPS = [
    ("req", ["req_valid", "req_slot", "req_start", "req_count"], None),
    ("cfg_control", ["cfg_valid", "cfg_field", "cfg_addr"], None),
    ("cfg_data_low", ["cfg_data"], (0, 31)),
    ("reset_test", ["rst_n", "scan_en", "test_mode"], None),
    ("scan_in", ["scan_in"], None),
    ("clk", ["clk"], None),
    ("scan_out", ["scan_out"], None),
    ("cfg_data_high", ["cfg_data"], (32, 63)),
    ("rsp", ["rsp_valid", "rsp_slot", "rsp_hit", "rsp_rule"], None),
]


def pin_rows(relative):
    rows = []
    for line in lines_of(relative):
        if line.startswith("#") or line.startswith("edge\t"):
            continue
        fields = line.split("\t")
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", fields[2]) if len(fields) == 6 else None
        if not match or not re.fullmatch(r"\d+\.\d+", fields[5]):
            raise Unreadable(f"{source(relative)}: can't read '{line}'")
        bit = int(match.group(2)) if match.group(2) else None
        rows.append({"edge": fields[0], "order": int(fields[1]), "name": match.group(1), "bit": bit,
                     "layer": fields[4], "offset": float(fields[5])})
    if not rows:
        raise Unreadable(f"{source(relative)} has no pins")
    return rows


def pin_groups(prefix, relative, groups):
    rows = pin_rows(relative)
    taken = set()
    for key, names, bits in groups:
        members = [row for row in rows if row["name"] in names
                   and (bits is None or row["bit"] is not None and bits[0] <= row["bit"] <= bits[1])]
        if not members:
            raise Unreadable(f"{source(relative)} has no pin of group {key}")
        places = {(row["edge"], row["layer"]) for row in members}
        orders = sorted(row["order"] for row in members)
        if len(places) != 1 or orders[-1] - orders[0] + 1 != len(orders):
            raise Unreadable(f"{source(relative)}: the pins of group {key} do not stand together on one edge")
        taken.update(id(row) for row in members)
        edge, layer = places.pop()
        add(f"{prefix}.{key}.place", f"{edge} {layer}", source(relative))
        add(f"{prefix}.{key}.count", str(len(members)), source(relative))
        add(f"{prefix}.{key}.offset_um", span([row["offset"] for row in members], 3), source(relative))
    left = [row["name"] for row in rows if id(row) not in taken]
    if left:
        raise Unreadable(f"{source(relative)}: pins in no group of the notes: {' '.join(sorted(set(left)))}")

    # Track grid of 0.012 um plus a multiple of 0.048 um
    off_grid = [row for row in rows if round((row["offset"] - 0.012) * 1000) % 48 != 0]
    add(f"{prefix}.count", str(len(rows)), source(relative))
    add(f"{prefix}.off_track_grid", str(len(off_grid)), source(relative))
    return rows


def pin_figures():
    rows = pin_groups("top_pins", "handoff/pins/acl_top_pins.tsv", TOP_GROUPS)
    for edge in ("west", "north", "east", "south"):
        layers = sorted({row["layer"] for row in rows if row["edge"] == edge})
        add(f"top_pins.{edge}.layers", " ".join(layers), source("handoff/pins/acl_top_pins.tsv"))
    ring = [row["offset"] for row in rows if row["name"].startswith("ring_") and row["edge"] == "north"]
    add("top_pins.ring_north_span_um", f"{max(ring) - min(ring):.3f}", source("handoff/pins/acl_top_pins.tsv"))
    pin_groups("part_pins", "handoff/pins/acl_part_pins.tsv", PART_GROUPS)


# ============================================================================
# Final layout
# ============================================================================

def read_def(relative, sections):
    lines = lines_of(relative)
    units = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;", relative, lines[:50]).group(1))
    die = find(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", relative, lines[:50])
    content = {"units": units, "die": (int(die.group(1)) / units, int(die.group(2)) / units)}
    if "COMPONENTS" in sections:
        content["components"] = {}
        for line in lines:
            match = re.match(r"\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", line)
            if match:
                content["components"][match.group(1)] = (
                    int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    if "SPECIALNETS" in sections:
        content["stripes"] = {}
        net = None
        for line in lines:
            start = re.match(r"\s+- (\w+) ", line)
            if start:
                net = start.group(1)
            match = re.search(r"(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
            if match and net:
                layer, width = match.group(1), int(match.group(2)) / units
                centre = match.group(3) if layer == "M9" else match.group(4)
                content["stripes"].setdefault((layer, net), set()).add((int(centre) / units, width))
    return content


def layout_figures():
    top_def = f"{TOP}/6_final.def"
    top = read_def(top_def, {"COMPONENTS", "SPECIALNETS"})
    part = read_def(f"{PART}/6_final.def", set())
    width, height = top["die"]
    add("outline.die_um", f"{width:.3f} x {height:.3f}", f"{source(top_def)} DIEAREA")
    add("outline.die_area_um2", f"{width * height:,.1f}", f"{source(top_def)} DIEAREA")
    core = find(r"^export CORE_AREA\s*=\s*([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)$", "acl_top/outline.mk")
    add("outline.core_x_um", f"{float(core.group(1)):.3f} to {float(core.group(3)):.3f}",
        f"{source('acl_top/outline.mk')} CORE_AREA")
    add("outline.core_y_um", f"{float(core.group(2)):.3f} to {float(core.group(4)):.3f}",
        f"{source('acl_top/outline.mk')} CORE_AREA")
    part_width, part_height = part["die"]
    add("partition.die_um", f"{part_width:.3f} x {part_height:.3f}", f"{source(PART + '/6_final.def')} DIEAREA")

    # Supply straps on M8 and M9
    pitches = {}
    for layer, edge in (("M9", "west"), ("M8", "south")):
        centres = {}
        for net in ("VDD", "VSS"):
            stripes = top["stripes"].get((layer, net))
            if not stripes:
                raise Unreadable(f"{source(top_def)} has no {net} stripe on {layer}")
            widths = {stripe_width for _, stripe_width in stripes}
            if len(widths) != 1:
                raise Unreadable(f"{source(top_def)}: {net} stripes on {layer} of widths {sorted(widths)}")
            centres[net] = sorted({centre for centre, _ in stripes})
            strap_width = widths.pop()
            add(f"straps.{layer}.{net}.width_um", f"{strap_width:g}", f"{source(top_def)} SPECIALNETS")
            first = centres[net][0]
            add(f"straps.{layer}.{net}.first_um", f"{first:.2f} ({first - strap_width / 2:.2f} to "
                f"{first + strap_width / 2:.2f}) from the {edge} edge", f"{source(top_def)} SPECIALNETS")
        steps = {round(b - a, 3) for net in centres for a, b in zip(centres[net], centres[net][1:])}
        if len(steps) != 1:
            raise Unreadable(f"{source(top_def)}: straps on {layer} at pitches {sorted(steps)}")
        pitches[layer] = steps.pop()
        add(f"straps.{layer}.pair_pitch_um", f"{pitches[layer]:g}", f"{source(top_def)} SPECIALNETS")
        pairs = {len(centres[net]) for net in centres}
        add(f"straps.{layer}.pairs", " / ".join(str(len(centres[net])) for net in ("VDD", "VSS"))
            if len(pairs) > 1 else str(pairs.pop()), f"{source(top_def)} SPECIALNETS, VDD / VSS")
        within = centres["VSS"][0] - centres["VDD"][0] - strap_width
        add(f"straps.{layer}.gap_within_pair_um", f"{within:g}", f"{source(top_def)} SPECIALNETS")
        add(f"straps.{layer}.gap_between_pairs_um", f"{pitches[layer] - 2 * strap_width - within:g}",
            f"{source(top_def)} SPECIALNETS")

    # Partitions and memories
    placed = {}
    for name in ("u_part0", "u_part1", "u_part2", "u_part3", "u_desc0", "u_desc1", "u_desc2", "u_desc3",
                 "u_action"):
        instance = name if name.startswith("u_part") else f"{name}.u_macro"
        if instance not in top["components"]:
            raise Unreadable(f"{source(top_def)} has no component {instance}")
        x, y, orientation = top["components"][instance]
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"{source(top_def)}: {instance} in orientation {orientation}")
        placed[name] = (x, y)
        add(f"instance.{name}.corner_um", f"({x:.3f}, {y:.3f})", f"{source(top_def)} COMPONENTS {instance}")
        add(f"instance.{name}.orientation", ORIENTATIONS[orientation], f"{source(top_def)} COMPONENTS {instance}")
    channels = {placed[east][0] - placed[west][0] - part_width
                for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3"))}
    spines = {placed[north][1] - placed[south][1] - part_height
              for south, north in (("u_part2", "u_part0"), ("u_part3", "u_part1"))}
    add("instance.channel_um", span(channels, 3), "instance corners and partition.die_um")
    add("instance.spine_um", span(spines, 3), "instance corners and partition.die_um")


# ============================================================================
# Clock arrivals
# ============================================================================

def flat_figures():
    for corner, name in (("slow", "SS"), ("fast", "FF")):
        relative = f"checks/flat/flat_func_{corner}.rpt"
        lines = lines_of(relative)
        find(rf"^FLAT mode func corner {corner} period ", relative, lines)
        clock = find(r"^FLAT clock pins \d+ unclocked \d+ insertion ([\d.]+) skew ([\d.]+)$", relative, lines)
        owners = {}
        for line in lines:
            match = re.match(r"FLAT clock_owner (\S+) pins \d+ mean ([\d.]+) low ([\d.]+) high ([\d.]+)$", line)
            if match:
                owners[match.group(1)] = [float(value) for value in match.group(2, 3, 4)]
        wanted = ["top", "u_part0", "u_part1", "u_part2", "u_part3"]
        if sorted(owners) != wanted:
            raise Unreadable(f"{source(relative)} gives clock owners {' '.join(sorted(owners)) or 'none'}, "
                             f"not {' '.join(wanted)}")
        add(f"flat.{name}.top_mean_ps", f"{owners['top'][0]:.1f}", f"{source(relative)} FLAT clock_owner top")
        add(f"flat.{name}.partition_mean_ps", span([owners[part][0] for part in wanted[1:]], 1),
            f"{source(relative)} FLAT clock_owner u_part*")
        add(f"flat.{name}.mean_range_ps", f"{min(low for _, low, _ in owners.values()):.1f} to "
            f"{max(high for _, _, high in owners.values()):.1f}", f"{source(relative)} FLAT clock_owner low, high")
        add(f"flat.{name}.insertion_ps", clock.group(1), f"{source(relative)} FLAT clock pins")
        add(f"flat.{name}.skew_ps", clock.group(2), f"{source(relative)} FLAT clock pins")


def ring_clock_figures():
    relative = "acl_top/reports/asap7/acl_top/base/6_final_timing.rpt"
    lines = lines_of(relative)

    # The report holds the slow corner's latencies and then the fast
    # corner's, with no corner named in them
    found = []
    for index, line in enumerate(lines):
        if line.strip() == "Clock ring_clk" and index + 1 < len(lines) and lines[index + 1].strip() == "rise -> rise":
            for following in lines[index + 2:index + 10]:
                match = re.match(r"\s+([\d.]+)\s+([\d.]+) latency$", following)
                if match:
                    found.append((match.group(1), match.group(2)))
                    break
            else:
                raise Unreadable(f"{source(relative)}: no latency line below line {index + 1}")
    if len(found) != 2:
        raise Unreadable(f"{source(relative)} has {len(found)} ring_clk rise latencies, not two")
    for (low, high), name in zip(found, ("SS", "FF")):
        add(f"ring_clock.{name}.latency_ps", f"{low} to {high}", f"{source(relative)} report_clock_latency")


def partition_clock_figures():
    relative = "handoff/budgets/partition_budgets_func.tsv"
    match = find(r"([\d.]+) ps at slow, ([\d.]+) ps at typical, ([\d.]+) ps at fast", relative)
    for value, name in zip(match.groups(), ("SS", "TT", "FF")):
        add(f"partition_clock.{name}.mean_ps", value, f"{source(relative)} header")


# ============================================================================
# Scan chains
# ============================================================================

def scan_figures():
    relative = "checks/scan/acl_top/scan_lengths.svh"
    lines = lines_of(relative)
    chains = int(find(r"localparam int CHAINS = (\d+);", relative, lines).group(1))
    lengths = {}
    for line in lines:
        match = re.match(r"\s+(\d+): return (\d+);", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if chains != 20 or sorted(lengths) != list(range(chains)):
        raise Unreadable(f"{source(relative)} gives {len(lengths)} chain lengths of {chains} chains, not 20")
    for key, numbers in (("ring", [0]), ("core", [1, 2, 3]), ("partition", list(range(4, 20)))):
        flops = [lengths[number] for number in numbers]
        add(f"scan.{key}.flops", span(flops, 0), source(relative))
        add(f"scan.{key}.load_us", span([count * SHIFT_PERIOD_NS / 1000 for count in flops], 2),
            f"scan.{key}.flops at {SHIFT_PERIOD_NS:g} ns")
        outputs = {"inverted" if count % 2 else "true" for count in flops}
        add(f"scan.{key}.output", " and ".join(sorted(outputs)), f"scan.{key}.flops, each stage inverting")


# ============================================================================
# Hand-off run
# ============================================================================

def manifest_figures():
    relative = "handoff/MANIFEST.tsv"
    rows = [line for line in lines_of(relative) if line and not line.startswith("#")]
    if not rows or not rows[0].startswith("file\t"):
        raise Unreadable(f"{source(relative)} has no header line")
    add("handoff.manifest_files", str(len(rows) - 1), source(relative))


def gds_figures():
    relative = "handoff/check/gds_check.txt"
    match = find(r"gds_check: (\d+) cells of acl_part compared, (\d+) instances", relative)
    add("handoff.gds_cells_compared", match.group(1), source(relative))
    add("handoff.gds_instances", match.group(2), source(relative))


def readback_figures():
    relative = "handoff/check/sdc_readback_func.tsv"
    lines = lines_of(relative)
    for check in ("setup", "hold"):
        value = find(rf"^{check}\t(-?[\d.]+)$", relative, lines).group(1)
        add(f"handoff.sdc_readback.{check}_ps", f"{float(value):+.1f}", source(relative))


def port_check_figures():
    relative = "handoff/check/port_comparison.tsv"
    lines = lines_of(relative)
    rows = [line.split("\t") for line in lines if line and not line.startswith(("#", "level\t"))]
    add("port_check.rows", str(len(rows)), source(relative))
    for kind in ("input", "output"):
        for check in ("setup", "hold"):
            match = find(rf"^# {kind} {check}: model less sign-off at most ([-+][\d.]+) ps .*"
                         rf"most pessimistic ([-+][\d.]+) ps", relative, lines)
            add(f"port_check.{kind}_{check}.highest_ps", match.group(1), source(relative))
            add(f"port_check.{kind}_{check}.most_pessimistic_ps", match.group(2), source(relative))
    add("port_check.verdict", find(r"^# port_check: (PASS|FAIL)", relative, lines).group(1), source(relative))


# ============================================================================
# Report
# ============================================================================

# Seen to fail on a build folder without checks/flat, on a copy of the
# slow flat report without its clock line, on a folder whose top results
# are of another layout than its sign-off, and on the build of commit
# 0848448, whose handoff folder holds only the pins and budgets.
faults = []
for collect in (signoff_figures, pin_figures, layout_figures, flat_figures, ring_clock_figures,
                partition_clock_figures, scan_figures, manifest_figures, gds_figures, readback_figures,
                port_check_figures):
    try:
        collect()
    except Unreadable as fault:
        faults.append(str(fault))

print("key\tvalue\tsource")
for row in figures:
    print("\t".join(row))
for fault in faults:
    print(f"integration_figures: {fault}", file=sys.stderr)
sys.exit(1 if faults else 0)
