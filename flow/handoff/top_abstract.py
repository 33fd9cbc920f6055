# ----------------------------------------------------------------------------
# top_abstract.py    Abstract LEF of the routed top for the chip
# ----------------------------------------------------------------------------
"""Usage: openroad -python top_abstract.py ODB LEF

The chip may route over the block on M8 and M9 only outside its outermost
straps, and nowhere on M1 to M7. The supply pins are the M9 straps and the
M8 straps below them. From the first strap of each layer to the last, the
layer is obstructed but for the straps. The kit's spacing table keeps a wire
that runs more than 1.8 um beside a strap of 1 um or wider at 1.0 um from
it, so no gap between the straps holds a wire, and the script fails if one
does. It also fails if any wire but the supplies reaches M8 or M9, or if the
written LEF, read back, holds other obstructions or supply pins than those
intended, and then leaves no LEF.

The gap check was seen to fail on a copy of the release 1.0 top database
with one M8 strap of VSS taken out (a 4.25 um gap), and the read-back on a
trial copy of the script that left one M8 obstruction out of the file.
"""

import sys
from pathlib import Path

from openroad import Design, Tech
import odb

MESH_LAYERS = ("M8", "M9")
SUPPLIES = ("VDD", "VSS")

odb_path, lef_path = sys.argv[1], Path(sys.argv[2])
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def microns(value):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


# ============================================================================
# Nothing but the supplies on M8 and M9
# ============================================================================

decoder = odb.dbWireDecoder()
wired = {"PATH", "JUNCTION", "SHORT", "VWIRE", "RECT"}
wired = {getattr(odb.dbWireDecoder, name) for name in wired}
for net in block.getNets():
    if net.isSpecial():
        if net.getName() not in SUPPLIES:
            sys.exit(f"top_abstract: special net {net.getName()} is not a supply")
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in wired:
            layer = decoder.getLayer().getName()
        elif step == odb.dbWireDecoder.TECH_VIA:
            layer = decoder.getTechVia().getTopLayer().getName()
        elif step == odb.dbWireDecoder.VIA:
            layer = decoder.getVia().getTopLayer().getName()
        else:
            continue
        if layer in MESH_LAYERS:
            sys.exit(f"top_abstract: signal net {net.getName()} reaches {layer}")

# ============================================================================
# Supply pins on M8 and M9
# ============================================================================

straps = {}
for name in SUPPLIES:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"top_abstract: no net {name}")
    found = {layer: set() for layer in MESH_LAYERS}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in MESH_LAYERS:
                continue
            found[box.getTechLayer().getName()].add((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    pins = set()
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.add((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if {("M9",) + rect for rect in found["M9"]} != pins:
        sys.exit(f"top_abstract: the pins of {name} are not its M9 straps")
    for layer in MESH_LAYERS:
        if not found[layer]:
            sys.exit(f"top_abstract: {name} has no strap on {layer}")
    straps[name] = found

# ============================================================================
# Obstructions between the straps
# ============================================================================

die = block.getDieArea()
technology = block.getDataBase().getTech()


def spans(intervals, low, high):
    """Parts of low to high that no interval covers."""
    open_spans = []
    for start, end in sorted(intervals):
        if start > low:
            open_spans.append((low, start))
        low = max(low, end)
    if low < high:
        open_spans.append((low, high))
    return open_spans


def field_obstructions(layer):
    """Rectangles that cover the layer from its first strap to its last,
    across the straps' direction, over the whole die along it, less the
    straps. Fails if a gap between neighbouring straps would hold a wire."""
    rects = straps["VDD"][layer] | straps["VSS"][layer]
    tech_layer = technology.findLayer(layer)
    vertical = tech_layer.getDirection() == "VERTICAL"
    # (across low, across high, along low, along high)
    bars = sorted((x1, x2, y1, y2) if vertical else (y1, y2, x1, x2) for x1, y1, x2, y2 in rects)
    length = die.yMax() if vertical else die.xMax()
    for first, second in zip(bars, bars[1:]):
        gap = second[0] - first[1]
        run = min(first[3], second[3]) - max(first[2], second[2])
        width = max(first[1] - first[0], second[1] - second[0])
        needed = 2 * tech_layer.findV55Spacing(width, run) + tech_layer.getMinWidth()
        if gap >= needed:
            sys.exit(f"top_abstract: the {microns(gap)} um gap on {layer} at {microns(first[1])} um holds a wire")
    low, high = bars[0][0], max(bar[1] for bar in bars)
    cuts = sorted({0, length} | {bar[2] for bar in bars} | {bar[3] for bar in bars})
    finished = []
    running = {}
    for start, end in zip(cuts, cuts[1:]):
        covering = [(bar[0], bar[1]) for bar in bars if bar[2] <= start and bar[3] >= end]
        current = {}
        for span in spans(covering, low, high):
            current[span] = running.pop(span, start)
        finished += [(span, begin, start) for span, begin in running.items()]
        running = current
    finished += [(span, begin, length) for span, begin in running.items()]
    if vertical:
        return sorted((across[0], begin, across[1], end) for across, begin, end in finished)
    return sorted((begin, across[0], end, across[1]) for across, begin, end in finished)


blocked = {layer: field_obstructions(layer) for layer in MESH_LAYERS}


def supply_pin(name):
    use = "POWER" if name == "VDD" else "GROUND"
    lines = [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in reversed(MESH_LAYERS):
        lines.append(f"      LAYER {layer} ;")
        for x1, y1, x2, y2 in sorted(straps[name][layer]):
            lines.append(f"        RECT  {microns(x1)} {microns(y1)} {microns(x2)} {microns(y2)} ;")
    lines += ["    END", f"  END {name}"]
    return lines


# ============================================================================
# Abstract with the supply pins and obstructions replaced
# ============================================================================

# The stock abstract covers every layer that holds a shape, M8 and M9 too
stock = lef_path.with_suffix(".stock.lef")
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {stock}")
output = []
skipping = None
obstructions = False
layer = None
for line in stock.read_text().splitlines():
    words = line.split()
    if skipping:
        if words == ["END", skipping]:
            output += supply_pin(skipping)
            skipping = None
        continue
    if words[:1] == ["PIN"] and words[1:2] and words[1] in SUPPLIES:
        skipping = words[1]
        continue
    if words == ["OBS"]:
        obstructions = True
    elif obstructions and words == ["END"]:
        obstructions = False
        for name in MESH_LAYERS:
            output.append(f"    LAYER {name} ;")
            output += [f"     RECT  {microns(x1)} {microns(y1)} {microns(x2)} {microns(y2)} ;"
                       for x1, y1, x2, y2 in blocked[name]]
    elif obstructions and words[:1] == ["LAYER"]:
        layer = words[1]
    if obstructions and layer in MESH_LAYERS:
        continue
    output.append(line)
stock.unlink()

text = "\n".join(output) + "\n"
for name in SUPPLIES:
    if f"  PIN {name}\n" not in text:
        sys.exit(f"top_abstract: the stock abstract has no pin {name}")
partial = lef_path.with_suffix(".partial.lef")
partial.write_text(text)

# ============================================================================
# Written abstract read back
# ============================================================================


def corners(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def reject(message):
    partial.unlink()
    sys.exit(f"top_abstract: {lef_path} read back {message}")


library = odb.read_lef(block.getDataBase(), str(partial))
master = library.findMaster(block.getName()) if library else None
if master is None:
    reject(f"holds no macro {block.getName()}")
found = {}
for box in master.getObstructions():
    found.setdefault(("OBS", box.getTechLayer().getName()), []).append(corners(box))
for term in master.getMTerms():
    if term.getName() in SUPPLIES:
        for pin in term.getMPins():
            for box in pin.getGeometry():
                found.setdefault((term.getName(), box.getTechLayer().getName()), []).append(corners(box))
intended = {("OBS", layer): blocked[layer] for layer in MESH_LAYERS}
intended.update({(name, layer): straps[name][layer] for name in SUPPLIES for layer in MESH_LAYERS})
for key, rects in sorted(intended.items()):
    if sorted(found.get(key, [])) != sorted(rects):
        reject(f"holds {len(found.get(key, []))} {key[0]} shapes on {key[1]} unlike the {len(rects)} intended")
unexpected = sorted(key for key in found if key not in intended and key[1] in MESH_LAYERS)
if unexpected:
    reject(f"holds {', '.join(' on '.join(key) for key in unexpected)}")
covered = [f"M{number}" for number in range(1, 8) if found.get(("OBS", f"M{number}")) != [corners(die)]]
if covered:
    reject(f"does not obstruct the whole die on {', '.join(covered)}")
partial.replace(lef_path)

print(f"top_abstract: {lef_path}: supply straps " +
      ", ".join(f"{name} {len(straps[name]['M9'])} on M9 and {len(straps[name]['M8'])} on M8" for name in SUPPLIES) +
      ", obstructions " + ", ".join(f"{len(blocked[name])} on {name}" for name in MESH_LAYERS) +
      ", read back alike")
