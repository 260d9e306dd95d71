#!/usr/bin/env python3
"""Power breakdown of one level"""

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_pins import ViewError, look_up, parse  # noqa: E402

TOLERANCE_MW = 0.01
CELL_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
KINDS = [
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")),
    ("clock_gate", re.compile(r"^ICG")),
    ("buffer", re.compile(r"^(BUF|INV|CKINV|HB)")),
    ("logic", re.compile(r"^(A2O1A1O?1?I|O2A1O1I|AOI?[0-9]+|OAI?[0-9]+|N?AND[0-9]|X?N?OR[0-9]|FA|HA|MAJI?)x")),
    ("physical", re.compile(r"^(DECAP|FILLER|TAPCELL|TIEHI|TIELO)")),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ENERGY_UNITS = {"ff": 1e-15, "pf": 1e-12}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                  "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class BreakdownError(Exception):
    pass


def milliwatts(watts):
    return watts * 1e3


def read_text(path, what):
    if not os.path.isfile(path):
        raise BreakdownError(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


def kind_of(cell, srams, blocks):
    if CELL_SUFFIX.search(cell):
        base = CELL_SUFFIX.sub("", cell)
        for kind, pattern in KINDS:
            if pattern.match(base):
                return kind
        return None
    if cell in srams:
        return "sram"
    if cell in blocks:
        return "block"
    return None


def read_report(path):
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is not JSON: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise BreakdownError(f"{path} has no figures")
    return report, figures


def figure(figures, name, path):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise BreakdownError(f"{path} has no figure {name}")
    return float(value)


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path, "limits file"))
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path} can't be read: {error}")
    figures = limits.get("power", {}).get("macro_mw", {})
    srams = {}
    for name, value in figures.items():
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise BreakdownError(f"{path}: [power] macro_mw.{name} is not a number")
        srams[name] = float(value)
    clocks = [clock.get("name") for clock in limits.get("timing", {}).get("clock", [])]
    names = []
    for clock in clocks:
        names.extend(clock if isinstance(clock, list) else [clock])
    if not names or not all(isinstance(name, str) for name in names):
        raise BreakdownError(f"{path} names no clock")
    return srams, names


def read_table(path, srams, blocks):
    text = read_text(path, "power table")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise BreakdownError(f"{path}: the first line is not the header {' '.join(TABLE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER):
            raise BreakdownError(f"{path}:{number}: unparsed row with {len(fields)} fields: '{line[:80]}'")
        instance, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed row, a figure is not a number: '{line[:80]}'")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise BreakdownError(f"{path}:{number}: a figure of {instance} is not finite")
        if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
            raise BreakdownError(f"{path}:{number}: the total of {instance} is not the sum of its parts")
        if instance in rows:
            raise BreakdownError(f"{path}:{number}: {instance} is listed twice")
        kind = kind_of(cell, srams, blocks)
        if kind is None:
            raise BreakdownError(f"{path}:{number}: {instance} is a {cell}, a cell of an unknown kind")
        rows[instance] = {"cell": cell, "kind": kind, "internal": internal, "switching": switching,
                          "leakage": leakage, "total": total}
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path, "activity file").split("\n"), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise BreakdownError(f"{path}:{number}: unparsed activity line '{line[:80]}'")
        try:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            raise BreakdownError(f"{path}:{number}: unparsed activity line '{line[:80]}'")
    if not activity:
        raise BreakdownError(f"{path} holds no activity")
    return activity


def read_netlist(path):
    text = read_text(path, "netlist")
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            first, last = sorted((int(low), int(high)))
            for index in range(first, last + 1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = []
        for pin, value in PIN.findall(body):
            for net in value.strip("{} ").split(","):
                net = net.strip()
                if net and "'" not in net:
                    pins.append((pin, net))
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        raise BreakdownError(f"{path} holds no instance")
    if not ports:
        raise BreakdownError(f"{path} holds no port")
    return ports, cells


# Liberty figures for the clock pin estimates

def attribute(group, name):
    values = [value for key, value, _ in group.attributes if key == name]
    return values[0] if len(values) == 1 else None


def numbers(value, where):
    try:
        if isinstance(value, list):
            value = ",".join(value)
        return [float(item) for item in value.replace('"', "").split(",")]
    except ValueError:
        raise BreakdownError(f"{where}: '{value}' is not a list of numbers")


def energy_table(table, templates, where):
    values = numbers(attribute(table, "values") or [], where)
    name = table.arguments[0] if table.arguments else ""
    if name == "scalar" and len(values) == 1:
        return None, values
    index = attribute(table, "index_1")
    if index is None and name in templates:
        index = attribute(templates[name], "index_1")
    if index is None:
        raise BreakdownError(f"{where}: table of template '{name}' has no index")
    index = numbers(index, where)
    if len(index) != len(values):
        raise BreakdownError(f"{where}: {len(values)} values for {len(index)} transitions")
    return index, values


def read_liberty(paths, wanted):
    """Clock pins of the wanted cells, each with its internal power groups."""
    cells = {}
    for path in paths:
        try:
            root = parse(read_text(path, "Liberty file"), path)
        except ViewError as error:
            raise BreakdownError(str(error))
        for library in root.children("library"):
            unit = attribute(library, "capacitive_load_unit")
            time_unit = attribute(library, "time_unit")
            voltage = attribute(library, "voltage_unit")
            if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in ENERGY_UNITS \
                    or time_unit not in TIME_UNITS or voltage != "1V":
                raise BreakdownError(f"{path}: units {unit}, {time_unit}, {voltage} are not read")
            energy_unit = float(unit[0]) * ENERGY_UNITS[unit[1].lower()]
            templates = {group.arguments[0]: group for group in library.children("power_lut_template")
                         if group.arguments}
            for cell in library.children("cell"):
                if not cell.arguments or cell.arguments[0] not in wanted or cell.arguments[0] in cells:
                    continue
                pins = {}
                for pin in cell.children("pin"):
                    if attribute(pin, "clock") != "true":
                        continue
                    groups = []
                    for power in pin.children("internal_power"):
                        where = f"{path}:{power.line}"
                        tables = {}
                        for edge in ("rise_power", "fall_power"):
                            found = power.children(edge)
                            if len(found) != 1:
                                raise BreakdownError(f"{where}: internal power of {cell.arguments[0]} "
                                                     f"pin {pin.arguments[0]} has {len(found)} {edge} tables")
                            tables[edge] = energy_table(found[0], templates, where)
                        groups.append((attribute(power, "when"), tables, energy_unit, TIME_UNITS[time_unit]))
                    pins[pin.arguments[0]] = groups
                cells[cell.arguments[0]] = pins
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise BreakdownError(f"no Liberty file given holds {', '.join(missing)}")
    return cells


def duty_of(expression, instance, activity):
    """Probability that a Liberty 'when' holds, with the pins taken as independent."""
    expression = expression.replace(" ", "")
    terms = expression.split("+")
    result = 0.0
    for term in terms:
        term = term.strip("()")
        probability = 1.0
        for literal in term.split("*"):
            literal = literal.strip("()")
            inverted = literal.startswith("!")
            name = literal.lstrip("!")
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
                raise BreakdownError(f"when '{expression}' is not read")
            key = f"{instance}.{name}"
            if key not in activity:
                raise BreakdownError(f"no activity for {key}")
            duty = activity[key][1]
            probability *= (1.0 - duty) if inverted else duty
        result = 1.0 - (1.0 - result) * (1.0 - probability)
    return result


def pin_power(groups, instance, pin, activity, transition_ps):
    """Internal power of one clock pin in W, and its energy per edge in J."""
    key = f"{instance}.{pin}"
    if key not in activity:
        raise BreakdownError(f"no activity for {key}")
    density = activity[key][0]
    energy = 0.0
    for when, tables, energy_unit, time_scale in groups:
        edges = []
        for edge in ("rise_power", "fall_power"):
            index, values = tables[edge]
            try:
                edges.append(look_up(index, values, transition_ps / time_scale, f"{key} {edge}"))
            except ViewError as error:
                raise BreakdownError(str(error))
        weight = duty_of(when, instance, activity) if when else 1.0
        energy += sum(edges) / len(edges) * energy_unit * weight
    return energy * density, energy, density


# Clock nets and units from the netlist

def drivers_and_readers(ports, cells):
    drivers = {net: None for net, direction in ports.items() if direction == "input"}
    for name, (cell, pins) in cells.items():
        if not CELL_SUFFIX.search(cell):
            continue
        outputs = [net for pin, net in pins if pin in OUTPUT_PINS]
        if not outputs and not re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            raise BreakdownError(f"no output pin known on {name} ({cell})")
        for net in outputs:
            drivers[net] = name
    readers = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        standard = CELL_SUFFIX.search(cell)
        for pin, net in pins:
            if standard and pin in OUTPUT_PINS:
                continue
            if not standard and net not in drivers:
                drivers[net] = name
                continue
            readers[net].append((name, pin))
    for net, direction in ports.items():
        if direction == "output":
            readers[net].append((None, None))
    outputs_of = collections.defaultdict(list)
    for net, name in drivers.items():
        if name is not None and CELL_SUFFIX.search(cells[name][0]):
            outputs_of[name].append(net)
    return drivers, readers, outputs_of


def clock_tree(ports, clock_names, rows, readers, outputs_of):
    """Cells other than registers and clock gates that drive a net carrying a clock."""
    sources = [port for port, direction in ports.items() if direction == "input"
               and any(fnmatch.fnmatchcase(port, name) for name in clock_names)]
    if not sources:
        raise BreakdownError(f"no input port carries a clock named {', '.join(clock_names)}")
    pending = list(sources)
    seen = set(pending)
    tree = set()
    while pending:
        net = pending.pop()
        for reader, pin in readers.get(net, []):
            if reader is None:
                continue
            kind = rows[reader]["kind"]
            if kind in ("register", "sram", "block", "physical") or (kind == "clock_gate" and pin != "CLK"):
                continue
            if kind != "clock_gate":
                tree.add(reader)
            for output in outputs_of[reader]:
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return sources, tree


def own_units(cells, rows, level):
    """Unit of every cell with a hierarchical name; a first level that holds no cell of its own is split."""
    parts = {}
    direct = set()
    for name in cells:
        levels = [re.sub(r"\[\d+\]$", "", part) for part in name.split(".")[:-1]]
        parts[name] = levels
        if len(levels) == 1:
            direct.add(levels[0])
    units = {}
    for name, levels in parts.items():
        if levels:
            units[name] = levels[0] if levels[0] in direct or len(levels) == 1 else f"{levels[0]}.{levels[1]}"
        elif rows[name]["kind"] == "block":
            units[name] = name
        elif rows[name]["kind"] in ("register", "sram", "clock_gate"):
            units[name] = f"({level})"
        else:
            units[name] = None
    wrappers = sorted({levels[0] for levels in parts.values() if levels and levels[0] not in direct})
    return units, wrappers


def fanout_units(start, units, readers, outputs_of, reached):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in reached:
            continue
        if not expanded:
            stack.append((name, True))
            for net in outputs_of[name]:
                for reader, _ in readers.get(net, []):
                    if reader is not None and reader not in reached and units.get(reader) is None:
                        stack.append((reader, False))
            continue
        found = set()
        for net in outputs_of[name]:
            for reader, _ in readers.get(net, []):
                if reader is None:
                    found.add("(output ports)")
                elif units.get(reader) is not None:
                    found.add(units[reader])
                else:
                    found |= reached.get(reader, set())
        reached[name] = found
    return reached[start]


# Breakdown

def breakdown(args):
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            raise BreakdownError(f"--block {entry} is not NAME=REPORT")
        _, block_figures = read_report(path)
        blocks[name] = figure(block_figures, "power_mw", path)

    # Read the sign-off figures and the limits
    report_path = os.path.join(args.signoff, "report.json")
    print(f"POWER: reading {report_path}", flush=True)
    _, figures = read_report(report_path)
    figure_values = {name: figure(figures, name, report_path) for name in REPORT_FIGURES}
    srams, clock_names = read_limits(args.limits)

    # Read the power table, the activity and the netlist
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    print(f"POWER: reading {table_path}", flush=True)
    rows = read_table(table_path, srams, blocks)
    activity_path = os.path.join(args.signoff, "activity", "activity.tcl")
    print(f"POWER: reading {activity_path}", flush=True)
    activity = read_activity(activity_path)
    print(f"POWER: reading {args.netlist}", flush=True)
    ports, cells = read_netlist(args.netlist)

    # Match the table with the netlist
    only_table = sorted(set(rows) - set(cells))
    only_netlist = sorted(set(cells) - set(rows))
    if only_table or only_netlist:
        raise BreakdownError(f"the power table and the netlist differ: {len(only_table)} instances only in the "
                             f"table (first {only_table[:1]}), {len(only_netlist)} only in the netlist "
                             f"(first {only_netlist[:1]})")
    for name, (cell, _) in cells.items():
        if rows[name]["cell"] != cell:
            raise BreakdownError(f"{name} is a {rows[name]['cell']} in the power table and a {cell} in the netlist")
    counts = collections.Counter(row["kind"] for row in rows.values())
    for name in blocks:
        if not any(row["cell"] == name for row in rows.values()):
            raise BreakdownError(f"no instance of the hardened block {name}")

    # Find the clock tree
    _, readers, outputs_of = drivers_and_readers(ports, cells)
    sources, tree = clock_tree(ports, clock_names, rows, readers, outputs_of)
    print(f"POWER: clock sources {', '.join(sorted(sources))}; {len(tree)} cells drive clock nets", flush=True)

    # Sort every instance's power into the rows
    parts = collections.OrderedDict((key, 0.0) for key in (
        "sram_pins", "sram_leakage", "registers", "clock_gates", "clock_tree", "other_logic", "cell_leakage"))
    groups = collections.Counter()
    other_logic = set()
    blocks_liberty = 0.0
    block_count = 0
    sram_fixed = 0.0
    for name, row in rows.items():
        kind = row["kind"]
        dynamic = row["internal"] + row["switching"]
        if kind == "block":
            blocks_liberty += row["total"]
            block_count += 1
            groups["macro"] += row["total"] + blocks[row["cell"]] * 1e-3
            continue
        if kind == "sram":
            parts["sram_pins"] += dynamic
            parts["sram_leakage"] += row["leakage"]
            sram_fixed += srams[row["cell"]] * 1e-3
            groups["macro"] += row["total"] + srams[row["cell"]] * 1e-3
            continue
        parts["cell_leakage"] += row["leakage"]
        if kind == "register":
            parts["registers"] += dynamic
            groups["sequential"] += row["total"]
        elif kind == "clock_gate":
            parts["clock_gates"] += dynamic
            groups["clock"] += row["total"]
        elif name in tree:
            parts["clock_tree"] += dynamic
            groups["clock"] += row["total"]
        else:
            parts["other_logic"] += dynamic
            groups["combinational"] += row["total"]
            other_logic.add(name)
    blocks_power = sum(blocks[row["cell"]] for row in rows.values() if row["kind"] == "block") * 1e-3
    partitions = blocks_power + blocks_liberty
    design_set = sum(parts.values())
    total = partitions + sram_fixed + design_set

    # Check the sums against the sign-off figures
    checks = []

    def check(what, ours, theirs):
        difference = milliwatts(ours) - theirs
        checks.append((what, milliwatts(ours), theirs))
        if abs(difference) > TOLERANCE_MW:
            raise BreakdownError(f"{what}: the parts give {milliwatts(ours):.4f} mW and sign-off {theirs:.4f} mW, "
                                 f"{difference:+.4f} mW apart")

    check("internal power", sum(row["internal"] for row in rows.values()), figure_values["internal_power_mw"])
    check("switching power", sum(row["switching"] for row in rows.values()), figure_values["switching_power_mw"])
    check("leakage power", sum(row["leakage"] for row in rows.values()), figure_values["leakage_power_mw"])
    check("clock gates and clock tree", groups["clock"], figure_values["clock_power_mw"])
    check("registers", groups["sequential"], figure_values["sequential_power_mw"])
    check("other logic", groups["combinational"], figure_values["combinational_power_mw"])
    check("SRAMs and hardened blocks", groups["macro"], figure_values["macro_power_mw"])
    check("total", total, figure_values["power_mw"])

    # Estimate the clock pins of SRAMs and registers from Liberty
    wanted = {row["cell"] for row in rows.values() if row["kind"] in ("sram", "register")}
    print(f"POWER: reading clock pins of {len(wanted)} cells from {len(args.liberty)} Liberty files", flush=True)
    liberty = read_liberty(args.liberty, wanted)
    sram_pins = []
    for name in sorted(rows):
        row = rows[name]
        if row["kind"] != "sram":
            continue
        if not liberty[row["cell"]]:
            raise BreakdownError(f"Liberty of {row['cell']} has no clock pin")
        for pin, pin_groups in sorted(liberty[row["cell"]].items()):
            power, energy, density = pin_power(pin_groups, name, pin, activity, args.clock_transition)
            sram_pins.append({"instance": name, "cell": row["cell"], "pin": pin, "frequency_mhz": density / 2e6,
                              "energy_pj": energy * 1e12, "power_mw": milliwatts(power)})
    register_clock = 0.0
    idle = {"count": 0, "estimate": 0.0, "table": 0.0}
    for name, row in rows.items():
        if row["kind"] != "register":
            continue
        clock_pins = liberty[row["cell"]]
        if len(clock_pins) != 1:
            raise BreakdownError(f"Liberty of {row['cell']} has {len(clock_pins)} clock pins")
        pin, pin_groups = next(iter(clock_pins.items()))
        power, _, _ = pin_power(pin_groups, name, pin, activity, args.clock_transition)
        register_clock += power
        others = [activity.get(f"{name}.{other}") for other, _ in cells[name][1] if other != pin]
        if all(entry is not None and entry[0] == 0 for entry in others):
            idle["count"] += 1
            idle["estimate"] += power
            idle["table"] += row["internal"]

    # Give every instance its unit
    units, wrappers = own_units(cells, rows, args.level)
    by_unit = collections.defaultdict(lambda: {"power": 0.0, "by_fanout": 0.0, "cells": 0.0})
    other_by_unit = collections.defaultdict(lambda: {"power": 0.0, "by_fanout": 0.0, "cells": 0.0})
    reached = {}
    for name, row in rows.items():
        if row["kind"] == "block" or (row["kind"] == "physical" and row["total"] == 0):
            continue
        by_fanout = units[name] is None
        if by_fanout:
            found = fanout_units(name, units, readers, outputs_of, reached) or {"(feeds nothing)"}
        else:
            found = {units[name]}
        shares = [(by_unit, row["total"])]
        if name in other_logic:
            shares.append((other_by_unit, row["internal"] + row["switching"]))
        for table, power in shares:
            for unit in found:
                entry = table[unit]
                entry["power"] += power / len(found)
                if by_fanout:
                    entry["by_fanout"] += power / len(found)
                entry["cells"] += 1.0 / len(found)
    units_total = sum(entry["power"] for entry in by_unit.values())
    if abs(milliwatts(units_total - design_set)) > TOLERANCE_MW:
        raise BreakdownError(f"the units give {milliwatts(units_total):.4f} mW and the design-set power is "
                             f"{milliwatts(design_set):.4f} mW")
    checks.append(("units", milliwatts(units_total), milliwatts(design_set)))

    # Check the other logic by unit against its row
    # Fill, tap and tie cells of zero total power are left out of the units, so a
    # table row whose internal and switching power cancel its leakage fails here.
    other_total = sum(entry["power"] for entry in other_by_unit.values())
    if abs(milliwatts(other_total - parts["other_logic"])) > TOLERANCE_MW:
        raise BreakdownError(f"other logic by unit: the units give {milliwatts(other_total):.4f} mW and the "
                             f"other logic {milliwatts(parts['other_logic']):.4f} mW")
    checks.append(("other logic by unit", milliwatts(other_total), milliwatts(parts["other_logic"])))

    return {
        "level": args.level,
        "run": args.run,
        "generator": "scripts/power_breakdown.py",
        "inputs": {"signoff": args.signoff, "limits": args.limits, "netlist": args.netlist,
                   "blocks": args.block, "liberty": args.liberty},
        "workload_ns": figure_values["workload_ns"],
        "power_mw": figure_values["power_mw"],
        "rows_mw": {
            "total": milliwatts(total),
            "partitions": milliwatts(partitions),
            "sram_fixed": milliwatts(sram_fixed),
            "design_set": milliwatts(design_set),
        },
        "design_set_mw": {key: milliwatts(value) for key, value in parts.items()},
        "counts": {"partitions": block_count, "srams": counts["sram"], "registers": counts["register"],
                   "clock_gates": counts["clock_gate"], "clock_tree": len(tree),
                   "other_cells": counts["buffer"] + counts["logic"] - len(tree), "physical_cells": counts["physical"]},
        "partition_power_mw": {name: value for name, value in sorted(blocks.items())},
        "sram_fixed_mw": {name: value for name, value in sorted(srams.items())},
        "sram_clock_pins": sram_pins,
        "registers_clock_pins_mw": milliwatts(register_clock),
        "registers_without_data_activity": {"count": idle["count"], "estimate_mw": milliwatts(idle["estimate"]),
                                            "table_mw": milliwatts(idle["table"])},
        "clock_transition_ps": args.clock_transition,
        "clock_sources": sorted(sources),
        "wrappers": wrappers,
        "units": [{"unit": unit, "power_mw": milliwatts(entry["power"]),
                   "by_fanout_mw": milliwatts(entry["by_fanout"]), "cells": round(entry["cells"])}
                  for unit, entry in sorted(by_unit.items(), key=lambda item: -item[1]["power"])],
        "other_logic_units": [{"unit": unit, "power_mw": milliwatts(entry["power"]),
                               "by_fanout_mw": milliwatts(entry["by_fanout"]), "cells": round(entry["cells"])}
                              for unit, entry in sorted(other_by_unit.items(), key=lambda item: -item[1]["power"])],
        "checks": [{"what": what, "parts_mw": ours, "signoff_mw": theirs} for what, ours, theirs in checks],
    }


def text_table(result, top_units):
    rows = result["rows_mw"]
    parts = result["design_set_mw"]
    design_set = rows["design_set"]
    lines = [f"Power breakdown of {result['level']}"
             + (f", run {result['run']}" if result["run"] else "")
             + f", workload of {result['workload_ns']:.1f} ns at TT", ""]

    def line(label, value, share=True):
        percent = f"{100.0 * value / design_set:6.1f}%" if share and design_set > 0 else ""
        lines.append(f"{label:46s} {value:9.3f} {percent:>7s}")

    lines.append(f"{'Item':46s} {'mW':>9s} {'Share':>7s}")
    line("Total (power_mw)", rows["total"], share=False)
    if result["counts"]["partitions"]:
        line(f"  Hardened partitions ({result['counts']['partitions']})", rows["partitions"], share=False)
    line(f"  SRAM figures of the specification ({result['counts']['srams']})", rows["sram_fixed"], share=False)
    line("  Design-set power", design_set)
    line("    SRAM pins, internal and switching", parts["sram_pins"])
    clock_pins = sum(pin["power_mw"] for pin in result["sram_clock_pins"])
    line("      of which clock pins", clock_pins)
    line("    SRAM leakage", parts["sram_leakage"])
    line(f"    Registers ({result['counts']['registers']}), internal and switching", parts["registers"])
    line("      of which clock pins, estimate", result["registers_clock_pins_mw"])
    line(f"    Clock gates ({result['counts']['clock_gates']})", parts["clock_gates"])
    line(f"    Clock tree ({result['counts']['clock_tree']})", parts["clock_tree"])
    line(f"    Other logic ({result['counts']['other_cells']})", parts["other_logic"])
    line("    Standard-cell leakage", parts["cell_leakage"])

    lines += ["", "SRAM clock pins", "",
              f"{'Instance':52s} {'Pin':6s} {'MHz':>9s} {'pJ/edge':>8s} {'mW':>8s}"]
    for pin in result["sram_clock_pins"]:
        lines.append(f"{pin['instance']:52s} {pin['pin']:6s} {pin['frequency_mhz']:9.2f} "
                     f"{pin['energy_pj']:8.3f} {pin['power_mw']:8.3f}")
    idle = result["registers_without_data_activity"]
    lines += ["", f"Register clock pins are estimated at {result['clock_transition_ps']:g} ps transition. "
              f"On the {idle['count']} registers", f"without data activity the estimate gives "
              f"{idle['estimate_mw']:.4f} mW and the power table {idle['table_mw']:.4f} mW."]

    lines += ["", f"Design-set power by unit, top {top_units}", "",
              f"{'Unit':40s} {'mW':>9s} {'Share':>7s} {'By fan-out':>11s} {'Cells':>7s}"]
    for entry in result["units"][:top_units]:
        lines.append(f"{entry['unit']:40s} {entry['power_mw']:9.3f} {100.0 * entry['power_mw'] / design_set:6.1f}% "
                     f"{entry['by_fanout_mw']:11.3f} {entry['cells']:7d}")
    rest = result["units"][top_units:]
    if rest:
        lines.append(f"{f'{len(rest)} other units':40s} {sum(entry['power_mw'] for entry in rest):9.3f}")
    if result["wrappers"]:
        lines.append(f"Split into their own units: {', '.join(result['wrappers'])}")

    other = parts["other_logic"]
    lines += ["", f"Other logic by unit, {len(result['other_logic_units'])} units", "",
              f"{'Unit':40s} {'mW':>9s} {'Share':>7s} {'By fan-out':>11s} {'Cells':>7s}"]
    for entry in result["other_logic_units"]:
        percent = f"{100.0 * entry['power_mw'] / other:6.1f}%" if other > 0 else ""
        lines.append(f"{entry['unit']:40s} {entry['power_mw']:9.3f} {percent:>7s} "
                     f"{entry['by_fanout_mw']:11.3f} {entry['cells']:7d}")

    lines += ["", f"{'Sum':32s} {'Parts mW':>10s} {'Sign-off mW':>12s}"]
    for entry in result["checks"]:
        lines.append(f"{entry['what']:32s} {entry['parts_mw']:10.4f} {entry['signoff_mw']:12.4f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--limits", required=True, help="the level's limits file")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--block", action="append", default=[], help="NAME=REPORT of a hardened block")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the registers and SRAMs")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="ps, for the register clock pins")
    parser.add_argument("--top-units", type=int, default=10)
    parser.add_argument("--run", default="", help="name of the run that made the reports")
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    try:
        result = breakdown(args)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {args.level}: {error}", flush=True)
        sys.exit(1)

    # Write both forms
    table = text_table(result, args.top_units)
    for path, content in ((args.text, table), (args.json, json.dumps(result, indent=1) + "\n")):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path + ".part", "w") as handle:
            handle.write(content)
        os.replace(path + ".part", path)
    sys.stdout.write(table)
    print(f"POWER BREAKDOWN PASS: {args.level}: {result['rows_mw']['total']:.3f} mW, of which design-set "
          f"{result['rows_mw']['design_set']:.3f} mW; every sum within {TOLERANCE_MW} mW; "
          f"written to {args.text} and {args.json}")


if __name__ == "__main__":
    main()
