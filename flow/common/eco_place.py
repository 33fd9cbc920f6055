#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_place.py    Adds an ECO's mapped logic to a routed top
# ----------------------------------------------------------------------------
r"""Usage: openroad -python -no_init -no_splash -threads 1 -exit eco_place.py
              DESCRIPTION START_ODB LOGIC_JSON CHAINS OUT_ODB OUT_CHAINS REPORT TOUCHED

Reads a routed database, the ECO's added logic as mapped by
flow/common/eco_logic.tcl (Yosys JSON) and the scan record, and writes a
database with the new cells placed and connected but not routed, the scan
record with the new flops, a report and the list of nets whose pins
changed, which flow/common/eco_route.tcl routes again.

Each new cell is placed where fillers stood, beside the released cell it is
tied to: a new flop beside its twin (a released register of the same kind),
a gate at the centre of its pins. Released cells are locked, and no new
cell stands under a released M2 wire. A new flop's clock pin joins the
nearest leaf of its twin's clock root, its scan enable the twin's enable
through one buffer per enable net, and its scan pins a chain. Hops between
clock roots in a chain take a hold buffer.

The description is a JSON file with these keys:

  prefix    name prefix of new cells and nets ("eco1_")
  module    the added logic's module
  taps      input bit of the logic -> {"register", "pin"} of the released
            net it reads. Inputs that reach only the CLK, SE and SI pins of
            new flops need none.
  outputs   output bit of the logic -> {"register", "pin"} whose net it
            replaces
  flops     flop cell of the logic -> {"name", "twin"}: its instance name
            in the top, and the released register it stands beside
  scan      list of {"cells", "chains"}: the flops whose logic name matches
            the regular expression are shared among the chains, so that
            those chains stay within one flop of each other
  limits    optional: leaf_reach_um, window_um, tap_fanout, legalisations
  masters   optional: buffer, hold, scan (the scan flop's name prefix)

Release 1.1's key-drop counter (counter 6) was described as follows, the
file listing every bit of the entries in the table below.

  {"prefix": "eco1_",
   "module": "acl_top_eco1_logic",
   "taps": {"core_reset_n": {"register": "u_status.event_seen[5]", "pin": "D"},
            "pop_next":     {"register": "u_dispatch.allocate_valid", "pin": "D"},
            "port_valid_n": {"register": "u_ingress.port_valid", "pin": "QN"},
            "held_valid_n": {"register": "u_ingress.held_valid", "pin": "QN"},
            "forward_next": {"register": "u_ring.ring_out_frame", "pin": "D"},
            "frame_read_n": {"register": "u_ring.frame_read", "pin": "QN"},
            "fill_n[0]":    {"register": "u_ingress.fill[0]", "pin": "QN"}, ...},
   "outputs": {"data_next_eco[0]": {"register": "u_ring.ring_out_data[0]", "pin": "D"}, ...},
   "flops": {"u_event": {"name": "u_status.event_seen[6]$_SDFF_PN0_",
                         "twin": "u_status.event_seen[0]"},
             "g_bit[0].u_counter": {"name": "u_status.counter[192]$_SDFF_PN0_",
                                    "twin": "u_status.counter[160]"}, ...},
   "scan": [{"cells": "u_event|g_bit\\[\\d+\\]\\.u_(counter|snapshot)", "chains": [1, 2, 3]},
            {"cells": "g_bit\\[\\d+\\]\\.u_shadow", "chains": [0]}],
   "limits": {"leaf_reach_um": 40.0, "window_um": 6.0, "tap_fanout": 4, "legalisations": 15}}

  entry                      i        register and pin, or name and twin
  taps fill_n[i]             0 to 3   u_ingress.fill[i] QN
  taps position_n[i]         0 to 2   u_ring.position[i] QN
  taps status_index_n[i]     0 to 2   u_ring.status_index[i] QN
  taps data_next[i]          0 to 15  u_ring.ring_out_data[i] D
  outputs data_next_eco[i]   0 to 15  u_ring.ring_out_data[i] D
  flops g_bit[i].u_counter   0 to 31  u_status.counter[192+i]$_SDFF_PN0_, u_status.counter[160+i]
  flops g_bit[i].u_snapshot  0 to 31  u_status.snapshot[192+i]$_DFF_P_, u_status.snapshot[160+i]
  flops g_bit[i].u_shadow    0 to 31  u_ring.shadow[6][i]$_DFF_P_, u_ring.shadow[5][i]

A later ECO on the top runs it after the top's final stage, with its
own work folder seeded from the top's results, as release 1.1 did:

  ECO_RESULTS = build/acl_top_eco2/flow/results/asap7/acl_top/base
  ECO_REPORTS = build/acl_top_eco2/flow/reports/asap7/acl_top/base
  cp $(acl_top_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco.sdc
  cp $(acl_top_RESULTS)/5_route.sdc $(acl_top_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
  ECO_LOGIC_SOURCE=flow/acl_top_eco2/eco_logic.v ECO_LOGIC_TOP=acl_top_eco2_logic ECO_LIBS="$(ECO_LIBS)" \
    ABC_CLOCK_PERIOD_IN_PS=941 FLOW_HOME=$(FLOW_HOME) ECO_OUT=build/acl_top_eco2/logic/eco_logic.json \
    yosys -q -c flow/common/eco_logic.tcl -l build/acl_top_eco2/logic/yosys.log
  openroad -python -no_init -no_splash -threads 1 -exit flow/common/eco_place.py \
    flow/acl_top_eco2/eco.json $(acl_top_RESULTS)/6_final.odb build/acl_top_eco2/logic/eco_logic.json \
    $(acl_top_RESULTS)/scan_chains.txt $(ECO_RESULTS)/6_eco_placed.odb $(ECO_RESULTS)/scan_chains.txt \
    $(ECO_REPORTS)/6_eco_place.rpt $(ECO_RESULTS)/6_eco_touched.txt

flow/common/eco_route.tcl then routes the touched nets, and the top's
timing ECOs (eco_setup.tcl, eco_hold.tcl, eco_apply.tcl) and reports
follow as in its final stage.

Fails on a description key it does not know, a logic input with neither
tap nor flop pin, a released register that is missing, a scan record that
does not match the netlist and a new pin left open. Seen to fail on release
1.1's description with the tap of fill_n[2] removed ("input fill_n[2] of
the added logic has no tap").
"""

import json
import re
import sys
from collections import Counter, defaultdict
from itertools import permutations

import odb
from openroad import Design, Tech

if len(sys.argv) != 9:
    sys.exit("usage: eco_place.py DESCRIPTION START_ODB LOGIC_JSON CHAINS OUT_ODB OUT_CHAINS REPORT TOUCHED")
(description_path, start_path, logic_path, chains_path, out_path, out_chains_path,
 report_path, touched_path) = sys.argv[1:9]

lines = []


def note(text):
    print(f"eco_place: {text}")
    lines.append(text)


def fail(text):
    print(f"eco_place: ERROR {text}")
    sys.exit(1)


# ============================================================================
# Description
# ============================================================================

description = json.load(open(description_path))
unknown = set(description) - {"prefix", "module", "taps", "outputs", "flops", "scan", "limits", "masters"}
if unknown:
    fail(f"unknown keys in {description_path}: {' '.join(sorted(unknown))}")
for key in ("prefix", "module", "taps", "flops"):
    if key not in description:
        fail(f"{description_path} has no {key}")

# A tap that feeds more than tap_fanout new pins does so through a buffer
# of its own: without, u_ring.position[0]'s QN drove 91 new pins with
# 419.9 ps of slew at SS (limit 320) in the first build of release 1.1.
limits = {"leaf_reach_um": 40.0, "window_um": 6.0, "tap_fanout": 4, "legalisations": 15}
masters = {"buffer": "BUFx4_ASAP7_75t_R", "hold": "HB4xp67_ASAP7_75t_R", "scan": "SDFH"}
for key, table in (("limits", limits), ("masters", masters)):
    given = description.get(key, {})
    if set(given) - set(table):
        fail(f"unknown {key} in {description_path}: {' '.join(sorted(set(given) - set(table)))}")
    table.update(given)

PREFIX = description["prefix"]
taps = {port: (entry["register"], entry["pin"]) for port, entry in description["taps"].items()}
outputs = {port: (entry["register"], entry["pin"]) for port, entry in description.get("outputs", {}).items()}
flop_names = {cell: (entry["name"], entry["twin"]) for cell, entry in description["flops"].items()}
scan_groups = description.get("scan", [])
JOINED_PINS = ("CLK", "SE", "SI")

tech   = Tech()
design = Design(tech)
design.readDb(start_path)
block  = design.getBlock()
db     = tech.getDB()
units  = block.getDbUnitsPerMicron()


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


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no master {name}")
    return found


# ============================================================================
# Released registers by name
# ============================================================================

registers = {}
for inst in block.getInsts():
    if inst.getMaster().isSequential() and not inst.getMaster().isBlock():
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


start_places = {inst.getName(): inst.getLocation() for inst in block.getInsts()}

# ============================================================================
# Added logic
# ============================================================================

modules = json.load(open(logic_path))["modules"]
if description["module"] not in modules:
    fail(f"no module {description['module']} in {logic_path}")
module = modules[description["module"]]
port_bits = {}
port_direction = {}
for port, entry in module["ports"].items():
    width = len(entry["bits"])
    for index, bit in enumerate(entry["bits"]):
        port_bits[bit] = port if width == 1 else f"{port}[{index}]"
        port_direction[bit] = entry["direction"]

for cell_name in flop_names:
    if cell_name not in module["cells"]:
        fail(f"flop {cell_name} is not in the added logic")
for cell_name, cell in module["cells"].items():
    if master(cell["type"]).isSequential() and cell_name not in flop_names:
        fail(f"sequential cell {cell_name} has no entry under flops")
for port in list(taps) + list(outputs):
    if port not in port_bits.values():
        fail(f"{port} is no port bit of the added logic")

# New nets take the logic's own names where it has them
bit_names = {}
for name, entry in sorted(module["netnames"].items()):
    if "$" in name:
        continue
    width = len(entry["bits"])
    for index, bit in enumerate(entry["bits"]):
        if isinstance(bit, int) and bit not in bit_names:
            bit_names[bit] = name if width == 1 else f"{name}_{index}"

# Inputs that only reach the pins joined below need no tap
joined_bits = set()
other_bits = set()
for cell_name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        if cell_name in flop_names and pin in JOINED_PINS:
            if port_direction.get(bits[0]) != "input" or port_bits[bits[0]] in taps:
                fail(f"{cell_name}/{pin} is not tied to an untapped input of the added logic")
            joined_bits.add(bits[0])
        else:
            other_bits.add(bits[0])
if joined_bits & other_bits:
    fail("inputs " + " ".join(sorted(port_bits[bit] for bit in joined_bits & other_bits))
         + " reach both flop clock or scan pins and logic")

# ============================================================================
# Taps into the released nets
# ============================================================================

nets = {}
touched = set()
sinks = Counter(bits[0] for cell in module["cells"].values() for bits in cell["connections"].values())
tap_buffers = []
for bit, port in port_bits.items():
    if port_direction[bit] == "output":
        if port not in outputs:
            fail(f"output {port} of the added logic has no entry under outputs")
        continue
    if bit in joined_bits or not sinks[bit]:
        continue
    if port not in taps:
        fail(f"input {port} of the added logic has no tap")
    source, pin = taps[port]
    tapped = pin_net(register(source), pin)
    if sinks[bit] <= limits["tap_fanout"]:
        nets[bit] = tapped
        continue
    buffer = odb.dbInst_create(block, master(masters["buffer"]), f"{PREFIX}tap_{len(tap_buffers) + 1}")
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


# ============================================================================
# New cells
# ============================================================================

new_insts = list(tap_buffers)
flops = {}
gate_number = 0
for cell_name, cell in module["cells"].items():
    if cell_name in flop_names:
        inst_name = escaped(flop_names[cell_name][0])
    else:
        gate_number += 1
        inst_name = f"{PREFIX}{gate_number}"
    inst = odb.dbInst_create(block, master(cell["type"]), inst_name)
    if inst is None:
        fail(f"cannot create {inst_name}")
    new_insts.append(inst)
    if cell_name in flop_names:
        flops[cell_name] = inst
    for pin, bits in cell["connections"].items():
        if len(bits) != 1:
            fail(f"{cell_name}/{pin} has {len(bits)} bits")
        if cell_name in flop_names and pin in JOINED_PINS:
            continue
        net = net_of(bits[0])
        inst.findITerm(pin).connect(net)
        touched.add(net.getName())

# Outputs onto the released pins they replace
for bit, port in port_bits.items():
    if port_direction[bit] != "output":
        continue
    if bit not in nets:
        fail(f"output {port} of the added logic has no driver")
    source, pin = outputs[port]
    term = register(source).findITerm(pin)
    if term is None:
        fail(f"{source} has no pin {pin}")
    term.disconnect()
    term.connect(nets[bit])
    touched.add(nets[bit].getName())
for port, (source, pin) in taps.items():
    touched.add(pin_net(register(source), pin).getName())
note(f"{len(new_insts)} cells added ({len(flops)} flops, {len(tap_buffers)} tap buffers), {len(nets)} nets used")
note("cells by master: " + ", ".join(f"{name} {count}" for name, count in
                                      sorted(Counter(i.getMaster().getName() for i in new_insts).items())))

# ============================================================================
# Places: flops beside their twins, gates between their pins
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


# The first driver above a buffer chain that is no buffer (a clock gate, or
# the port's net when none)
def clock_root(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not is_buffer(driver.getInst()):
            return net.getName()
        net = input_net(driver.getInst())
    return ""


twin_root = {inst.getName(): clock_root(pin_net(register(flop_names[name][1]), "CLK"))
             for name, inst in flops.items()}

# ============================================================================
# Scan enables
# ============================================================================

# Each new flop takes the scan enable of its twin, whose net runs nearby,
# so that no long enable net is routed again, through one buffer for the
# new flops of each such net: taken straight, the added loads raised 59
# enable pins to 340.1 ps of slew at SS (limit 320) in flat timing.
enable_groups = defaultdict(list)
for name, inst in flops.items():
    enable_groups[pin_net(register(flop_names[name][1]), "SE").getName()].append(inst)
twin_enable = {}
for number, (net_name, members) in enumerate(sorted(enable_groups.items()), start=1):
    buffer = odb.dbInst_create(block, master(masters["buffer"]), f"{PREFIX}enable_{number}")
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
if enable_groups:
    note(f"{len(enable_groups)} enable buffers ({masters['buffer']}) for the new flops")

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
    if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
        fail(f"cannot parse scan record line '{line}'")
    chains.append([int(fields[0]), fields[1], int(fields[2]), fields[3], fields[4]])
if not header or not chains:
    fail(f"{chains_path} has no header or no chain")
record = {chain[0]: chain for chain in chains}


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
            if term.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith(masters["scan"]):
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


# A hop between flops of different clock roots (the plain clock and a gated
# one) takes a hold buffer, placed with the new cells. In the first build of
# release 1.1, hops from snapshot flops into counter flops missed hold by up
# to 42.2 ps at FF.
hold_buffers = []


def root_of(inst):
    if inst.getName() in twin_root:
        return twin_root[inst.getName()]
    return clock_root(pin_net(inst, "CLK"))


def hop(source_net, launch, capture):
    """The net to drive capture's SI from, with a hold buffer across roots"""
    if root_of(launch) == root_of(capture):
        return source_net
    buffer = odb.dbInst_create(block, master(masters["hold"]), f"{PREFIX}hold_{len(hold_buffers) + 1}")
    hold_buffers.append(buffer)
    new_insts.append(buffer)
    output = odb.dbNet_create(block, f"{PREFIX}hold_net_{len(hold_buffers)}")
    buffer.findITerm("A").connect(source_net)
    buffer.findITerm("Y").connect(output)
    touched.add(output.getName())
    targets[buffer.getName()] = where(capture)
    return output


def insert(order, position, segment):
    after = order[position]
    si_term = after.findITerm("SI")
    si_net = si_term.getNet()
    si_term.disconnect()
    previous = si_net
    launch = order[position - 1]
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
    order[position:position] = segment


# Flops of each group by the description's expression
grouped = {}
for index, group in enumerate(scan_groups):
    if set(group) != {"cells", "chains"} or not group["chains"]:
        fail(f"scan group {index} needs cells and chains")
    for number in group["chains"]:
        if number not in record:
            fail(f"scan group {index} names chain {number}, which the record has not")
    for cell_name in flops:
        if re.fullmatch(group["cells"], cell_name):
            if cell_name in grouped:
                fail(f"flop {cell_name} is in scan groups {grouped[cell_name]} and {index}")
            grouped[cell_name] = index
for cell_name in flops:
    if cell_name not in grouped:
        fail(f"flop {cell_name} is in no scan group")

orders = {}
for group in scan_groups:
    for number in group["chains"]:
        if number not in orders:
            chain = record[number]
            orders[number] = chain_order(chain[3].replace("\\\\", "\\"), chain[4].replace("\\\\", "\\"), chain[2])

# Each group's flops in one tour, cut into one segment per chain, so
# that the chains end within one flop of each other. The arrangement of
# segments on chains with the least added wire is kept.
for index, group in enumerate(scan_groups):
    members = [inst for name, inst in flops.items() if grouped[name] == index]
    if not members:
        fail(f"scan group {index} matches no flop")
    path = tour(members)
    numbers = group["chains"]
    base, extra = divmod(sum(record[number][2] for number in numbers) + len(path), len(numbers))
    best_plan = None
    for arrangement in permutations(numbers):
        sizes = [base + (1 if place < extra else 0) - record[number][2] for place, number in enumerate(arrangement)]
        if min(sizes) < 0:
            continue
        plan = []
        start = 0
        for number, size in zip(arrangement, sizes):
            if size:
                plan.append((number,) + best_insertion(orders[number], path[start:start + size]))
            start += size
        total = sum(entry[1] for entry in plan)
        if best_plan is None or total < best_plan[0]:
            best_plan = (total, plan)
    if best_plan is None:
        fail(f"chains {numbers} cannot be evened out by {len(path)} flops")
    for number, cost, position, way in best_plan[1]:
        before = orders[number][position - 1].getName()
        after = orders[number][position].getName()
        insert(orders[number], position, way)
        record[number][2] += len(way)
        note(f"chain {number}: {len(way)} flops between {before} and {after}, {microns(cost):.1f} um of added wire")
    lengths = [record[number][2] for number in numbers]
    if max(lengths) - min(lengths) > 1:
        fail(f"chains {numbers} are {lengths} flops long")
note(f"{len(hold_buffers)} hold buffers ({masters['hold']}) on hops between clock roots")

with open(out_chains_path, "w") as out:
    out.write(header[0] + ", extended by flow/common/eco_place.py\n")
    for line in header[1:]:
        out.write(line + "\n")
    for number in sorted(record):
        out.write(" ".join(str(field) for field in record[number]) + "\n")

# ============================================================================
# Fillers out around the targets, released cells locked, legalisation
# ============================================================================

window = int(limits["window_um"] * units)
is_filler = lambda inst: inst.getMaster().getName().startswith(("FILLER", "DECAP"))
removed = []
boxes = [(x - window, y - window, x + window, y + window) for x, y in targets.values()]
for inst in [inst for inst in block.getInsts() if is_filler(inst)]:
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
# keep-outs in the first build of release 1.1), so such a flop's place is
# blocked and the new cells are legalised again.
m2 = db.getTech().findLayer("M2")


def m2_shapes(inst):
    cell = inst.getMaster()
    shapes = [box for box in cell.getObstructions() if box.getTechLayer() == m2]
    for mterm in cell.getMTerms():
        for mpin in mterm.getMPins():
            shapes += [box for box in mpin.getGeometry() if box.getTechLayer() == m2]
    placed = inst.getBBox()
    width, height = cell.getWidth(), cell.getHeight()
    orient = inst.getOrient()
    rects = []
    for box in shapes:
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = width - x1, width - x0
        if orient in ("MX", "R180"):
            y0, y1 = height - y1, height - y0
        rects.append(odb.Rect(placed.xMin() + x0, placed.yMin() + y0, placed.xMin() + x1, placed.yMin() + y1))
    return rects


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
for attempt in range(limits["legalisations"]):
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
    fail(f"flops still under released M2 wires after {limits['legalisations']} legalisations")
for blockage in blockages:
    odb.dbBlockage_destroy(blockage)

for inst in locked:
    inst.setPlacementStatus("PLACED")
moved = []
for inst in block.getInsts():
    name = inst.getName()
    if name in start_places and not is_filler(inst) and inst.getLocation() != start_places[name]:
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
    filler = master(master_name)
    x1, y1 = x + filler.getWidth(), y + filler.getHeight()
    if any(box.xMax() > x and box.xMin() < x1 and box.yMax() > y and box.yMin() < y1 for box in new_boxes):
        dropped.append(name)
        continue
    inst = odb.dbInst_create(block, filler, name)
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

reach = int(limits["leaf_reach_um"] * units)
farthest = 0
leaf_use = Counter()
for cell_name, inst in sorted(flops.items()):
    root = twin_root[inst.getName()]
    if not leaves[root]:
        fail(f"clock root {root} of {inst.getName()}'s twin has no leaf buffer")
    here = centre(inst)
    place, net, buffer = min(leaves[root], key=lambda leaf: distance(leaf[0], here))
    gap = distance(place, here)
    if gap > reach:
        fail(f"{inst.getName()} stands {microns(gap):.1f} um from the nearest leaf of {root}")
    farthest = max(farthest, gap)
    inst.findITerm("CLK").connect(net)
    touched.add(net.getName())
    leaf_use[net.getName()] += 1
if flops:
    note(f"new sinks on {len(leaf_use)} leaves: "
         + ", ".join(f"{name} {count}" for name, count in sorted(leaf_use.items())))
    note(f"farthest new sink {microns(farthest):.1f} um from its leaf buffer (limit {limits['leaf_reach_um']:.0f})")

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
