#!/usr/bin/env python3
"""Synthesized cells by unit"""

import argparse
import collections
import re
import sys

CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def fail(message):
    print(f"UNITS FAIL: {message}")
    sys.exit(1)


def unit_of(name, split):
    """Return the unit of a hierarchical instance name, or None for a made-up one."""
    parts = [re.sub(r"\[\d+\]$", "", part) for part in name.lstrip("\\").split(".")[:-1]]
    if not parts:
        return None
    if parts[0] in split and len(parts) > 1:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--split", default="", help="units to count by their own sub-units, comma separated")
    arguments = parser.parse_args()
    split = {unit for unit in arguments.split.split(",") if unit}

    # Read the netlist
    print(f"UNITS: reading {arguments.netlist}", flush=True)
    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {arguments.netlist}: {error}")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        bits = [f"{name}[{index}]" for index in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports[bit] = direction
    cells = {}
    for cell_type, name, body in INSTANCE.findall(text):
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, value in PIN.findall(body):
            for net in value.strip("{} ").split(","):
                net = net.strip()
                if net and "'" not in net:
                    pins.append((pin, net))
        cells[name.strip()] = (cell_type, pins)
    if not cells:
        fail(f"no instances in {arguments.netlist}")
    if not ports:
        fail(f"no ports in {arguments.netlist}")

    # Find each net's driver and readers
    # A macro pin drives its net where no cell or input port does.
    drivers = {net: ("port", None) for net, direction in ports.items() if direction == "input"}
    for name, (cell_type, pins) in cells.items():
        if not CELL_SUFFIX.search(cell_type):
            continue
        outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
        if not outputs and not cell_type.startswith(("TAPCELL", "FILLER", "DECAP")):
            fail(f"no output pin known on {name} ({cell_type})")
        for net in outputs:
            drivers[net] = ("cell", name)
    readers = collections.defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        standard = CELL_SUFFIX.search(cell_type)
        for pin, net in pins:
            if standard and pin in OUTPUT_PINS:
                continue
            if not standard and net not in drivers:
                drivers[net] = ("macro", name)
                continue
            readers[net].append(name)
    for net, direction in ports.items():
        if direction == "output":
            readers[net].append(None)

    # Give each register, macro and named cell its unit
    # Logic with a made-up name belongs to the units whose registers, macros
    # and outputs it feeds, in equal shares where it feeds several.
    own_unit = {}
    for name, (cell_type, pins) in cells.items():
        unit = unit_of(name, split)
        if unit is None and (REGISTER.match(cell_type) or not CELL_SUFFIX.search(cell_type)):
            unit = "(top level)"
        own_unit[name] = unit
    outputs_of = collections.defaultdict(list)
    for net, (kind, name) in drivers.items():
        if kind == "cell":
            outputs_of[name].append(net)
    reached = {}

    def sinks(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            if not expanded:
                stack.append((name, True))
                for net in outputs_of[name]:
                    for reader in readers.get(net, []):
                        if reader is not None and reader not in reached and own_unit.get(reader) is None:
                            stack.append((reader, False))
                continue
            units = set()
            for net in outputs_of[name]:
                for reader in readers.get(net, []):
                    if reader is None:
                        units.add("(output ports)")
                    elif own_unit.get(reader) is not None:
                        units.add(own_unit[reader])
                    else:
                        units |= reached.get(reader, set())
            reached[name] = units
        return reached[start]

    # Count by unit
    registers = collections.Counter()
    logic = collections.Counter()
    shared = collections.Counter()
    unreached = 0
    macros = 0
    for name, (cell_type, pins) in cells.items():
        if not CELL_SUFFIX.search(cell_type):
            macros += 1
            continue
        if REGISTER.match(cell_type):
            registers[own_unit[name]] += 1
            continue
        if own_unit[name] is not None:
            logic[own_unit[name]] += 1
            continue
        units = sinks(name)
        if not units:
            unreached += 1
            logic["(feeds nothing)"] += 1
            continue
        for unit in units:
            logic[unit] += 1.0 / len(units)
            if len(units) > 1:
                shared[unit] += 1
    total_registers = sum(registers.values())
    total_logic = sum(logic.values())
    print(f"UNITS: {len(cells)} instances, {macros} macros, {total_registers} registers, "
          f"{round(total_logic)} logic cells")
    print(f"UNITS: {'Unit':34s} {'Cells':>7s} {'Registers':>9s} {'Logic':>7s} {'Shared':>7s}")
    for unit in sorted(set(registers) | set(logic), key=lambda unit: -(registers[unit] + logic[unit])):
        print(f"UNITS: {unit:34s} {registers[unit] + logic[unit]:7.0f} {registers[unit]:9d} "
              f"{logic[unit]:7.0f} {shared[unit]:7d}")
    print(f"UNITS: {'total':34s} {total_registers + total_logic:7.0f} {total_registers:9d} {total_logic:7.0f}")
    if unreached:
        print(f"UNITS: {unreached} logic cells feed no register, macro or output")

    # Sort the inverters behind flop outputs by what they feed
    # A hold gate is a gate that reads the flop's own output and drives its
    # data pin, as a register with an enable takes in a library without
    # enable flops.
    data_net = {}
    for name, (cell_type, pins) in cells.items():
        if cell_type.startswith(("DFF", "SDF")):
            data_net[name] = next((net for pin, net in pins if pin == "D"), None)
    behind = collections.Counter()
    for net, (kind, name) in drivers.items():
        if kind != "cell" or not cells[name][0].startswith(("DFF", "SDF")):
            continue
        for reader in readers.get(net, []):
            if reader is None or not cells[reader][0].startswith("INV"):
                continue
            loads = [load for output in outputs_of[reader] for load in readers.get(output, [])]
            if any(load is None for load in loads):
                kind_of_loads = "drive an output port"
            elif any(REGISTER.match(cells[load][0]) or not CELL_SUFFIX.search(cells[load][0]) for load in loads):
                kind_of_loads = "feed a register or macro"
            elif any(data_net[name] in outputs_of[load] for load in loads):
                kind_of_loads = "feed logic only, the flop's own hold gate among it"
            elif len(loads) == 1:
                kind_of_loads = "feed one logic gate only"
            else:
                kind_of_loads = "feed several logic gates only"
            behind[kind_of_loads] += 1
    print(f"UNITS: {sum(behind.values())} inverters read a flop's QN output, of which these")
    for kind_of_loads, count in sorted(behind.items(), key=lambda item: -item[1]):
        print(f"UNITS:   {kind_of_loads:50s} {count:7d}")
    print("UNITS PASS: every cell has a unit")


if __name__ == "__main__":
    main()
