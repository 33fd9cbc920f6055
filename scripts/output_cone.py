#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# output_cone.py    Top outputs reached from chosen register bits
# ----------------------------------------------------------------------------
# Usage: output_cone.py NETLIST.json --top TOP --register WIRE ... \
#          [--unused WIRE[BIT] | WIRE[HIGH:LOW] ...] [--memory CELL ...]

import argparse
import json
import re
import sys
from collections import defaultdict, deque

# Pins of the kit's memory macros
WRITE_DATA = "wd_in"
READ_DATA = "rd_out"

BIT_RANGE = re.compile(r"^(.*)\[(\d+)(?::(\d+))?\]$")


def fail(message):
    print(f"output_cone: FAIL: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def parse_bits(text):
    match = BIT_RANGE.match(text)
    if not match:
        fail(f"no bit index in '{text}'")
    high = int(match[2])
    low = int(match[3]) if match[3] is not None else high
    return match[1], range(min(low, high), max(low, high) + 1)


class Netlist:
    def __init__(self, path, top, memories):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            fail(f"can't read {path}: {error}")
        if top not in design.get("modules", {}):
            fail(f"no module {top} in {path}")
        module = design["modules"][top]
        self.wires = {name: net["bits"] for name, net in module["netnames"].items()}
        self.outputs = {}
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.outputs[bit] = f"{name}[{index}]"

        # Each net's loads, as the nets that they drive
        self.fanout = defaultdict(list)
        self.registers = set()
        for name, cell in module["cells"].items():
            directions = cell.get("port_directions")
            if directions is None or set(directions) != set(cell["connections"]):
                fail(f"cell {name} of type {cell['type']} has no pin directions")
            if cell["type"] in memories:
                self.add_memory(name, cell)
                continue
            inputs = [bit for pin, bits in cell["connections"].items()
                      if directions[pin] == "input" for bit in bits if isinstance(bit, int)]
            outputs = [bit for pin, bits in cell["connections"].items()
                       if directions[pin] != "input" for bit in bits if isinstance(bit, int)]
            if "DFF" in cell["type"] or "DLATCH" in cell["type"]:
                self.registers.update(outputs)
            for bit in inputs:
                self.fanout[bit].extend(outputs)

    # A memory column's read data depends on its own write data bit and on
    # the shared address and control pins, never on another column
    def add_memory(self, name, cell):
        connections = cell["connections"]
        if WRITE_DATA not in connections or READ_DATA not in connections:
            fail(f"memory {name} has no {WRITE_DATA} or {READ_DATA} pin")
        write, read = connections[WRITE_DATA], connections[READ_DATA]
        if len(write) != len(read):
            fail(f"memory {name} has {len(write)} write and {len(read)} read data bits")
        for bit, out in zip(write, read):
            if isinstance(bit, int) and isinstance(out, int):
                self.fanout[bit].append(("column", out))
                self.fanout[("column", out)].append(out)
        control = [bit for pin, bits in connections.items() if pin not in (WRITE_DATA, READ_DATA)
                   for bit in bits if isinstance(bit, int)]
        outputs = [bit for bit in read if isinstance(bit, int)]
        for bit in control:
            self.fanout[bit].extend(outputs)

    def cone(self, start, stop_at_output):
        seen = {start}
        queue = deque([start])
        reached = []
        while queue:
            node = queue.popleft()
            if node in self.outputs:
                reached.append(self.outputs[node])
                if stop_at_output:
                    break
            for load in self.fanout.get(node, ()):
                if load not in seen:
                    seen.add(load)
                    queue.append(load)
        return reached, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--unused", action="append", default=[])
    parser.add_argument("--memory", action="append", default=[])
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, set(args.memory))

    unused = set()
    for text in args.unused:
        name, bits = parse_bits(text)
        if name not in args.register:
            fail(f"'{text}' is not a bit of a judged register")
        unused.update((name, bit) for bit in bits)

    # Unused bits must reach no output, every other bit at least one
    passed = failed = used = 0
    for name in args.register:
        if name not in netlist.wires:
            fail(f"no register {name} in the netlist")
        for index, bit in enumerate(netlist.wires[name]):
            label = f"{name}[{index}]"
            if not isinstance(bit, int):
                fail(f"{label} is the constant {bit}")
            if (name, index) in unused:
                reached, cone = netlist.cone(bit, stop_at_output=False)
                registers = len(netlist.registers & cone)
                columns = sum(1 for node in cone if isinstance(node, tuple))
                if reached:
                    print(f"FAIL  {label}: listed unused, reaches {len(reached)} output bits ({reached[0]} first)")
                    failed += 1
                else:
                    print(f"PASS  {label}: reaches no output, {registers} register bits "
                          f"and {columns} memory columns in its cone")
                    passed += 1
            else:
                reached, _ = netlist.cone(bit, stop_at_output=True)
                if reached:
                    passed += 1
                    used += 1
                else:
                    print(f"FAIL  {label}: reaches no output but is not listed unused")
                    failed += 1

    stray = {(name, index) for name, index in unused if index >= len(netlist.wires[name])}
    for name, index in sorted(stray):
        print(f"FAIL  {name}[{index}]: no such bit")
        failed += 1

    print(f"{used} used bits reach an output")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
