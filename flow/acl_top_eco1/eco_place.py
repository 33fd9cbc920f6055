#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_place.py    Adds the change's cells to the released top
# ----------------------------------------------------------------------------
"""Usage: openroad -python eco_place.py START_ODB LOGIC_JSON CHAINS OUT_ODB
                                        OUT_CHAINS REPORT TOUCHED

Reads the released top's routed database and the mapped added logic
(eco_logic.tcl), and writes a database with the new cells placed and
connected but not routed, the scan record with the new flops, a report and
the list of nets whose pins changed, for the route step.
"""

import json
import re
import sys
from collections import Counter, defaultdict
from itertools import permutations

import odb
from openroad import Design, Tech

(start_path, logic_path, chains_path, out_path, out_chains_path,
 report_path, touched_path) = sys.argv[1:8]

LEAF_REACH_UM = 40.0
WINDOW_UM     = 6.0
PREFIX        = "eco1_"
SCAN_MASTER   = "SDFH"
HOLD_BUFFER   = "HB4xp67_ASAP7_75t_R"
TAP_BUFFER    = "BUFx4_ASAP7_75t_R"

tech   = Tech()
design = Design(tech)
design.readDb(start_path)
block  = design.getBlock()
db     = tech.getDB()
units  = block.getDbUnitsPerMicron()
lines  = []


def note(text):
    print(f"eco_place: {text}")
    lines.append(text)


def fail(text):
    print(f"eco_place: ERROR {text}")
    sys.exit(1)


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def microns(value):
    return value / units


# ============================================================================
# Released registers by name
# ============================================================================

registers = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isSequential() and not master.isBlock():
        registers[plain(inst.getName()).split("$")[0]] = inst


def register(name):
    inst = registers.get(name)
    if inst is None:
        fail(f"no register {name} in the released top")
    return inst


def pin_net(inst, pin):
    term = inst.findITerm(pin)
    if term is None or term.getNet() is None:
        fail(f"{inst.getName()}/{pin} has no net")
    return term.getNet()


start_places = {inst.getName(): (inst.getLocation(), inst.getMaster().getName())
                for inst in block.getInsts()}

# ============================================================================
# Nets of the released layout that the added logic reads
# ============================================================================

taps = {
    "core_reset_n": ("u_status.event_seen[5]", "D"),
    "pop_next":     ("u_dispatch.allocate_valid", "D"),
    "port_valid_n": ("u_ingress.port_valid", "QN"),
    "held_valid_n": ("u_ingress.held_valid", "QN"),
    "forward_next": ("u_ring.ring_out_frame", "D"),
    "frame_read_n": ("u_ring.frame_read", "QN"),
}
for index in range(4):
    taps[f"fill_n[{index}]"] = (f"u_ingress.fill[{index}]", "QN")
for index in range(3):
    taps[f"position_n[{index}]"] = (f"u_ring.position[{index}]", "QN")
    taps[f"status_index_n[{index}]"] = (f"u_ring.status_index[{index}]", "QN")
for index in range(16):
    taps[f"data_next[{index}]"] = (f"u_ring.ring_out_data[{index}]", "D")

# Each new flop, its name and the released flop it stands beside
flop_names = {"u_event": ("u_status.event_seen[6]$_SDFF_PN0_", "u_status.event_seen[0]")}
for index in range(32):
    flop_names[f"g_bit[{index}].u_counter"] = (f"u_status.counter[{192 + index}]$_SDFF_PN0_",
                                              f"u_status.counter[{160 + index}]")
    flop_names[f"g_bit[{index}].u_snapshot"] = (f"u_status.snapshot[{192 + index}]$_DFF_P_",
                                               f"u_status.snapshot[{160 + index}]")
    flop_names[f"g_bit[{index}].u_shadow"] = (f"u_ring.shadow[6][{index}]$_DFF_P_",
                                             f"u_ring.shadow[5][{index}]")

# ============================================================================
# Added logic
# ============================================================================

module = json.load(open(logic_path))["modules"]["acl_top_eco1_logic"]
port_bits = {}
for port, entry in module["ports"].items():
    width = len(entry["bits"])
    for index, bit in enumerate(entry["bits"]):
        port_bits[bit] = port if width == 1 else f"{port}[{index}]"

# Bits that need a new net, named after the logic's own names where it has them
bit_names = {}
for name, entry in sorted(module["netnames"].items()):
    if "$" in name:
        continue
    width = len(entry["bits"])
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int) and bit not in bit_names:
            bit_names[bit] = name if width == 1 else f"{name}_{index}"

special = {"clk", "snapshot_clk", "shadow_clk", "scan_enable", "scan_input"}
nets = {}
touched = set()
# A tap that feeds more than a few of the new cells does so through a
# buffer of its own: without, u_ring.position[0]'s QN drove 91 new pins with
# 419.9 ps of slew at SS (limit 320) in the first build of the change.
TAP_FANOUT = 4
sinks = Counter(bits[0] for cell in module["cells"].values() for bits in cell["connections"].values())
tap_buffers = []
for bit, port in port_bits.items():
    if port in special or port.startswith("data_next_eco"):
        continue
    if port not in taps:
        fail(f"input {port} of the added logic has no tap")
    source, pin = taps[port]
    tapped = pin_net(register(source), pin)
    if sinks[bit] <= TAP_FANOUT:
        nets[bit] = tapped
        continue
    buffer = odb.dbInst_create(block, db.findMaster(TAP_BUFFER), f"{PREFIX}tap_{len(tap_buffers) + 1}")
    buffered = odb.dbNet_create(block, PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", port) + "_buffered")
    buffer.findITerm("A").connect(tapped)
    buffer.findITerm("Y").connect(buffered)
    tap_buffers.append(buffer)
    nets[bit] = buffered
    touched.add(buffered.getName())


def net_of(bit):
    if isinstance(bit, str):
        fail(f"constant {bit} in the added logic")
    if bit not in nets:
        label = bit_names.get(bit, f"n{bit}")
        name = PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", label)
        net = odb.dbNet_create(block, name)
        if net is None:
            fail(f"cannot create net {name}")
        nets[bit] = net
    return nets[bit]


new_insts = list(tap_buffers)
flops = {}
gate_number = 0
for cell_name, cell in module["cells"].items():
    master = db.findMaster(cell["type"])
    if master is None:
        fail(f"no master {cell['type']}")
    if cell_name in flop_names:
        inst_name = escaped(flop_names[cell_name][0])
    else:
        gate_number += 1
        inst_name = f"{PREFIX}{gate_number}"
    inst = odb.dbInst_create(block, master, inst_name)
    if inst is None:
        fail(f"cannot create {inst_name}")
    new_insts.append(inst)
    if cell_name in flop_names:
        flops[cell_name] = inst
    for pin, bits in cell["connections"].items():
        if len(bits) != 1:
            fail(f"{cell_name}/{pin} has {len(bits)} bits")
        if port_bits.get(bits[0]) in special:
            continue
        term = inst.findITerm(pin)
        net = net_of(bits[0])
        term.connect(net)
        touched.add(net.getName())
if len(flops) != len(flop_names):
    fail(f"{len(flops)} flops in the added logic, {len(flop_names)} expected")

# The new read word at the ring's output flops
for index in range(16):
    flop = register(f"u_ring.ring_out_data[{index}]")
    bit = module["ports"]["data_next_eco"]["bits"][index]
    term = flop.findITerm("D")
    term.disconnect()
    term.connect(nets[bit])
    touched.add(nets[bit].getName())
for port, (source, pin) in taps.items():
    touched.add(pin_net(register(source), pin).getName())
note(f"{len(new_insts)} cells added ({len(flops)} flops, {len(tap_buffers)} tap buffers), {len(nets)} nets used")
note("cells by master: " + ", ".join(f"{name} {count}" for name, count in
                                      sorted(Counter(i.getMaster().getName() for i in new_insts).items())))

# ============================================================================
# Places: flops beside their released twins, gates between their pins
# ============================================================================

targets = {}
for cell_name, inst in flops.items():
    targets[inst.getName()] = centre(register(flop_names[cell_name][1]))


def pin_place(term):
    inst = term.getInst()
    if inst.getName() in targets:
        return targets[inst.getName()]
    return centre(inst)


gates = [inst for inst in new_insts if inst.getName() not in targets]
for inst in gates:
    targets[inst.getName()] = None
for _ in range(40):
    for inst in gates:
        points = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            for other in net.getITerms():
                if other.getInst() == inst:
                    continue
                place = pin_place(other)
                if place is not None:
                    points.append(place)
        if points:
            targets[inst.getName()] = (sum(p[0] for p in points) // len(points),
                                       sum(p[1] for p in points) // len(points))
for inst in gates:
    if targets[inst.getName()] is None:
        fail(f"{inst.getName()} has no placed neighbour")

# ============================================================================
# Clock roots
# ============================================================================

def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term.getNet()
    return None


def clock_root(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return net.getName()
        net = input_net(driver.getInst())
    return ""


# ============================================================================
# Scan chains
# ============================================================================

chains = []
header = []
for line in open(chains_path).read().splitlines():
    if line.startswith("#") or not line.strip():
        header.append(line)
        continue
    fields = line.split()
    chains.append([int(fields[0]), fields[1], int(fields[2]), fields[3], fields[4]])


def scan_successor(flop):
    """The next flop of the chain and the net at its SI pin"""
    frontier = [pin_net(flop, "QN")]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for term in net.getITerms():
            inst = term.getInst()
            if term.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith(SCAN_MASTER):
                return inst, net
            if not term.isOutputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        frontier.append(out.getNet())
    return None, None


def chain_order(first_name, last_name, length):
    flop = block.findInst(first_name)
    if flop is None:
        fail(f"no first flop {first_name}")
    order = [flop]
    while flop.getName() != last_name:
        flop, _ = scan_successor(flop)
        if flop is None or len(order) > length:
            fail(f"chain from {first_name} does not reach {last_name} in {length} flops")
        order.append(flop)
    if len(order) != length:
        fail(f"chain from {first_name} has {len(order)} flops, the record {length}")
    return order


def where(inst):
    """A new cell's target, a released cell's centre"""
    return targets.get(inst.getName()) or centre(inst)


twin_root = {inst.getName(): clock_root(pin_net(register(flop_names[name][1]), "CLK"))
             for name, inst in flops.items()}


def tour(group):
    """Nearest-neighbour order from the westmost flop"""
    rest = sorted(group, key=lambda inst: where(inst))
    path = [rest.pop(0)]
    while rest:
        here = where(path[-1])
        best = min(rest, key=lambda inst: distance(where(inst), here))
        rest.remove(best)
        path.append(best)
    return path


def best_insertion(order, segment):
    """The flop before which the segment goes, the segment's direction and the added length"""
    best = None
    for position in range(1, len(order)):
        before, after = where(order[position - 1]), where(order[position])
        for way in (segment, segment[::-1]):
            cost = (distance(before, where(way[0])) + distance(where(way[-1]), after)
                    - distance(before, after))
            if best is None or cost < best[0]:
                best = (cost, position, way)
    return best


# Each new flop takes the scan enable of its released twin, whose net runs
# nearby, so that no long enable net is routed again, through one buffer for
# the new flops of each such net: taken straight, the added loads raised 59
# enable pins to 340.1 ps of slew at SS (limit 320) in flat timing.
enable_groups = defaultdict(list)
for name, inst in flops.items():
    enable_groups[pin_net(register(flop_names[name][1]), "SE").getName()].append(inst)
twin_enable = {}
for number, (net_name, members) in enumerate(sorted(enable_groups.items()), start=1):
    buffer = odb.dbInst_create(block, db.findMaster(TAP_BUFFER), f"{PREFIX}enable_{number}")
    buffered = odb.dbNet_create(block, f"{PREFIX}enable_net_{number}")
    buffer.findITerm("A").connect(block.findNet(net_name))
    buffer.findITerm("Y").connect(buffered)
    new_insts.append(buffer)
    touched.add(net_name)
    touched.add(buffered.getName())
    places = [targets[inst.getName()] for inst in members]
    targets[buffer.getName()] = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
    for inst in members:
        twin_enable[inst.getName()] = buffered
note(f"{len(enable_groups)} enable buffers ({TAP_BUFFER}) for the new flops")


# A hop between flops of different clock roots (the plain clock and a gated
# one) takes a hold buffer, placed with the new cells. In the first build of
# the change, hops from snapshot flops into counter flops missed hold by up
# to 42.2 ps at FF.
hold_master = db.findMaster(HOLD_BUFFER)
hold_buffers = []


def root_of(inst):
    if inst.getName() in twin_root:
        return twin_root[inst.getName()]
    return clock_root(pin_net(inst, "CLK"))


def hop(source_net, launch, capture):
    """The net to drive capture's SI from, with a hold buffer across roots"""
    if root_of(launch) == root_of(capture):
        return source_net
    buffer = odb.dbInst_create(block, hold_master, f"{PREFIX}hold_{len(hold_buffers) + 1}")
    hold_buffers.append(buffer)
    new_insts.append(buffer)
    output = odb.dbNet_create(block, f"{PREFIX}hold_net_{len(hold_buffers)}")
    buffer.findITerm("A").connect(source_net)
    buffer.findITerm("Y").connect(output)
    touched.add(output.getName())
    targets[buffer.getName()] = where(capture)
    return output


def insert(order, position, segment):
    before = order[position - 1]
    after = order[position]
    si_term = after.findITerm("SI")
    si_net = si_term.getNet()
    si_term.disconnect()
    previous = si_net
    launch = before
    for flop in segment:
        enable = twin_enable[flop.getName()]
        source = hop(previous, launch, flop)
        flop.findITerm("SI").connect(source)
        flop.findITerm("SE").connect(enable)
        touched.add(previous.getName())
        touched.add(source.getName())
        touched.add(enable.getName())
        previous = pin_net(flop, "QN")
        launch = flop
    source = hop(previous, launch, after)
    si_term.connect(source)
    touched.add(previous.getName())
    touched.add(source.getName())


record = {chain[0]: chain for chain in chains}
orders = {number: chain_order(record[number][3].replace("\\\\", "\\"), record[number][4].replace("\\\\", "\\"),
                              record[number][2]) for number in (0, 1, 2, 3)}
core_flops = tour([inst for name, inst in flops.items() if "u_shadow" not in name])
shadow_flops = tour([inst for name, inst in flops.items() if "u_shadow" in name])
sizes = [len(core_flops) // 3 + (1 if index < len(core_flops) % 3 else 0) for index in range(3)]
segments = []
start = 0
for size in sizes:
    segments.append(core_flops[start:start + size])
    start += size

best_plan = None
for chain_numbers in permutations((1, 2, 3)):
    plan = [(number, segment) + tuple(best_insertion(orders[number], segment)[:3])
            for number, segment in zip(chain_numbers, segments)]
    total = sum(entry[2] for entry in plan)
    if best_plan is None or total < best_plan[0]:
        best_plan = (total, plan)
plan = [(number, cost, position, way) for number, segment, cost, position, way in best_plan[1]]
shadow_cost, shadow_position, shadow_way = best_insertion(orders[0], shadow_flops)
plan.append((0, shadow_cost, shadow_position, shadow_way))
for number, cost, position, way in plan:
    before = orders[number][position - 1].getName()
    after = orders[number][position].getName()
    insert(orders[number], position, way)
    record[number][2] += len(way)
    note(f"chain {number}: {len(way)} flops between {before} and {after}, {microns(cost):.1f} um of added wire")
note(f"{len(hold_buffers)} hold buffers ({HOLD_BUFFER}) on hops between clock roots")
lengths = [record[number][2] for number in (1, 2, 3)]
if max(lengths) - min(lengths) > 1:
    fail(f"chains 1 to 3 are {lengths} flops long")

with open(out_chains_path, "w") as out:
    out.write(header[0] + ", extended by flow/acl_top_eco1/eco_place.py\n")
    for line in header[1:]:
        out.write(line + "\n")
    for number in sorted(record):
        out.write(" ".join(str(field) for field in record[number]) + "\n")

# ============================================================================
# Fillers out around the targets, released cells locked, legalisation
# ============================================================================

window = int(WINDOW_UM * units)
is_filler = lambda inst: inst.getMaster().getName().startswith(("FILLER", "DECAP"))
fillers = [inst for inst in block.getInsts() if is_filler(inst)]
removed = []
boxes = [(x - window, y - window, x + window, y + window) for x, y in targets.values()]
for inst in fillers:
    box = inst.getBBox()
    for x0, y0, x1, y1 in boxes:
        if box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1:
            location = inst.getLocation()
            removed.append((inst.getName(), inst.getMaster().getName(), location[0], location[1],
                            inst.getOrient(), inst.getPlacementStatus()))
            odb.dbInst_destroy(inst)
            break
note(f"{len(removed)} fillers lifted around the targets")

new_names = {inst.getName() for inst in new_insts}
locked = []
for inst in block.getInsts():
    if inst.getName() in new_names:
        continue
    if inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
for inst in new_insts:
    x, y = targets[inst.getName()]
    inst.setLocation(x - inst.getMaster().getWidth() // 2, y - inst.getMaster().getHeight() // 2)
    inst.setPlacementStatus("PLACED")

design.evalTclString("set_placement_padding -global -left 1 -right 1")
design.evalTclString("detailed_placement")

# The scan flop has M2 shapes, and the released M2 wires run over fillers.
# A flop under a wire of a net that is not routed again would short with
# it, and the router cannot move that wire (6 M2 shorts and 3 end-of-line
# keep-outs in the first build of the change), so such a flop's place is
# blocked and the new cells are legalised again.
m2 = tech.getDB().getTech().findLayer("M2")


def m2_shapes(inst):
    master = inst.getMaster()
    boxes = [box for box in master.getObstructions() if box.getTechLayer() == m2]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += [box for box in mpin.getGeometry() if box.getTechLayer() == m2]
    placed = inst.getBBox()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    shapes = []
    for box in boxes:
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        shapes.append(odb.Rect(placed.xMin() + x0, placed.yMin() + y0, placed.xMin() + x1, placed.yMin() + y1))
    return shapes


area = [min(x for x, _ in targets.values()) - 3 * window, min(y for _, y in targets.values()) - 3 * window,
        max(x for x, _ in targets.values()) + 3 * window, max(y for _, y in targets.values()) + 3 * window]
kept_wires = []
path_iterator = odb.dbWirePathItr()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or net.getName() in touched:
        continue
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    while path_iterator.getNextPath(path):
        piece = odb.dbWirePathShape()
        while path_iterator.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or piece.layer != m2:
                continue
            rect = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if rect.xMax() > area[0] and rect.xMin() < area[2] and rect.yMax() > area[1] and rect.yMin() < area[3]:
                kept_wires.append((rect, net.getName()))
note(f"{len(kept_wires)} released M2 wire pieces near the new cells")


def under_wire(inst):
    for shape in m2_shapes(inst):
        for rect, name in kept_wires:
            if (rect.xMax() > shape.xMin() and rect.xMin() < shape.xMax()
                    and rect.yMax() > shape.yMin() and rect.yMin() < shape.yMax()):
                return name
    return None


blockages = []
for attempt in range(15):
    clashes = [(inst, under_wire(inst)) for inst in new_insts]
    clashes = [(inst, name) for inst, name in clashes if name]
    note(f"legalisation {attempt + 1}: {len(clashes)} flops under a released M2 wire")
    if not clashes:
        break
    for inst, name in clashes:
        box = inst.getBBox()
        blockages.append(odb.dbBlockage_create(block, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    design.evalTclString("detailed_placement")
else:
    fail("flops still under released M2 wires after 15 legalisations")
for blockage in blockages:
    odb.dbBlockage_destroy(blockage)

for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = []
for inst in block.getInsts():
    name = inst.getName()
    if name in start_places and not is_filler(inst):
        if inst.getLocation() != start_places[name][0]:
            moved.append(name)
note(f"{len(moved)} released cells moved")
shifts = [distance(centre(inst), targets[inst.getName()]) for inst in new_insts]
note(f"legalisation moved the new cells {microns(sum(shifts)) / len(shifts):.1f} um on average, "
     f"{microns(max(shifts)):.1f} um at most")

# Fillers back wherever no new cell stands
new_boxes = [inst.getBBox() for inst in new_insts]
restored = 0
dropped = []
for name, master_name, x, y, orient, status in removed:
    master = db.findMaster(master_name)
    x1, y1 = x + master.getWidth(), y + master.getHeight()
    clash = any(box.xMax() > x and box.xMin() < x1 and box.yMax() > y and box.yMin() < y1 for box in new_boxes)
    if clash:
        dropped.append(name)
        continue
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    restored += 1
note(f"{restored} fillers put back, {len(dropped)} removed where new cells stand")

# ============================================================================
# Clock leaves
# ============================================================================


leaves = defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    driver = net.getFirstOutput()
    if driver is None or not is_buffer(driver.getInst()):
        continue
    if any(not t.isOutputSignal() and t.getInst().getMaster().isSequential() for t in net.getITerms()):
        leaves[clock_root(net)].append((centre(driver.getInst()), net, driver.getInst().getName()))

reach = int(LEAF_REACH_UM * units)
farthest = 0
leaf_use = Counter()
for cell_name, inst in sorted(flops.items()):
    twin_net = pin_net(register(flop_names[cell_name][1]), "CLK")
    root = clock_root(twin_net)
    here = centre(inst)
    place, net, buffer = min(leaves[root], key=lambda leaf: distance(leaf[0], here))
    gap = distance(place, here)
    if gap > reach:
        fail(f"{inst.getName()} stands {microns(gap):.1f} um from the nearest leaf of {root}")
    farthest = max(farthest, gap)
    inst.findITerm("CLK").connect(net)
    touched.add(net.getName())
    leaf_use[net.getName()] += 1
note(f"new sinks on {len(leaf_use)} leaves: " + ", ".join(f"{name} {count}" for name, count in sorted(leaf_use.items())))
note(f"farthest new sink {microns(farthest):.1f} um from its leaf buffer (limit {LEAF_REACH_UM:.0f})")
# ============================================================================
# Supplies and results
# ============================================================================

design.evalTclString("global_connect")
for inst in new_insts:
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND") and term.getNet() is None:
            fail(f"{inst.getName()}/{term.getMTerm().getName()} has no supply")
        if term.getSigType() not in ("POWER", "GROUND") and term.getNet() is None:
            fail(f"{inst.getName()}/{term.getMTerm().getName()} is unconnected")

note(f"{len(touched)} nets to route")
with open(touched_path, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(touched)))
with open(report_path, "w") as out:
    out.write("".join(f"{line}\n" for line in lines))
    out.write("removed fillers:\n" + "".join(f"  {name}\n" for name in dropped))
    out.write("added cells:\n" + "".join(f"  {inst.getName()} {inst.getMaster().getName()}\n" for inst in new_insts))
if moved:
    fail(f"released cells moved: {' '.join(moved[:10])}")
design.writeDb(out_path)
