#!/usr/bin/env python3
"""Scan chain description for ATPG"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
TEST_MODES = ("shift", "capture")
CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", re.M)
CELL_EDGES = {"SDFH": "rising", "SDFL": "falling", "DHL": "high", "DLL": "low"}


class TraceError(Exception):
    pass



def built_name(path):
    """Return a database's path from its level's folder on, so that the
    description does not depend on where the build folder lies"""
    parts = path.split("/")
    return "/".join(parts[-3:]) if len(parts) >= 3 else path

def plain(name):
    return name.replace("\\", "")


def read_trace(path):
    """Chains, elements and block pins from a trace written by scan_trace.tcl"""
    trace = {"chains": {}, "pins": {}, "faults": [], "level": None, "database": None, "flops": None}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        where = "%s:%d" % (path, number)
        try:
            if kind in ("level", "database") and len(fields) == 2:
                trace[kind] = fields[1]
            elif kind == "chain" and len(fields) == 3:
                trace["chains"][int(fields[1])] = {"scan_in": fields[2], "steps": [], "end": None}
            elif kind == "end" and len(fields) == 4:
                trace["chains"][int(fields[1])]["end"] = (fields[2], int(fields[3]))
            elif kind == "fault" and len(fields) == 3:
                trace["faults"].append("chain %s: %s" % (fields[1], fields[2]))
            elif kind == "block" and len(fields) == 8:
                trace["chains"][int(fields[1])]["steps"].append({
                    "kind": "block", "position": int(fields[2]), "instance": fields[3], "cell": fields[4],
                    "scan_in": fields[5], "scan_out": fields[6], "inversions": int(fields[7])})
            elif kind in ("flop", "latch") and len(fields) == 12:
                clocks = {mode: [] if value == "-" else value.split(",") for mode, value in zip(MODES, fields[6:9])}
                trace["chains"][int(fields[1])]["steps"].append({
                    "kind": kind, "position": int(fields[2]), "instance": fields[3], "cell": fields[4],
                    "inversions": int(fields[5]), "clocks": clocks, "clock_parity": fields[9],
                    "enable": fields[10], "enable_inversions": int(fields[11])})
            elif kind == "pin" and len(fields) == 9:
                clocks = {mode: [] if value == "-" else value.split(",") for mode, value in zip(MODES, fields[3:6])}
                trace["pins"][(fields[1], fields[2])] = {
                    "clocks": clocks, "clock_parity": fields[6], "port": fields[7], "inversions": int(fields[8])}
            elif kind == "flops" and len(fields) == 4:
                trace["flops"] = (int(fields[1]), int(fields[2]), fields[3])
            else:
                raise TraceError("%s: cannot read '%s'" % (where, line.strip()))
        except (KeyError, ValueError) as error:
            raise TraceError("%s: cannot read '%s' (%s)" % (where, line.strip(), error))
    for key in ("level", "database", "flops"):
        if trace[key] is None:
            raise TraceError("%s: no %s line" % (path, key))
    if not trace["chains"]:
        raise TraceError("%s: no chains" % path)
    return trace


def read_stitch(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise TraceError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
        chains.setdefault(int(words[0]), []).append(plain(words[1]))
    return chains


def read_flush_params(path):
    text = open(path).read()
    count = re.search(r"CHAIN_COUNT\s*=\s*(\d+)\s*;", text)
    lengths = re.search(r"CHAIN_LENGTH\s*\[CHAIN_COUNT\]\s*=\s*'\{([\d,\s]*)\}\s*;", text)
    inverts = re.search(r"CHAIN_INVERTS\s*\[CHAIN_COUNT\]\s*=\s*'\{([01,\s]*)\}\s*;", text)
    if not (count and lengths and inverts):
        raise TraceError("%s: no chain count, lengths or inversions" % path)
    lengths = [int(value) for value in lengths.group(1).split(",")]
    inverts = [int(value) for value in inverts.group(1).split(",")]
    if len(lengths) != int(count.group(1)) or len(inverts) != int(count.group(1)):
        raise TraceError("%s: %s chains with %d lengths and %d inversions"
                         % (path, count.group(1), len(lengths), len(inverts)))
    return lengths, inverts


def read_case_values(constraints, level):
    """Constant inputs of each mode from the constraints' case analysis"""
    values = {}
    for mode in MODES:
        path = os.path.join(constraints, "%s_%s.sdc" % (level, mode))
        text = re.sub(r"#.*", "", open(path).read())
        values[mode] = {}
        for value, ports in CASE_ANALYSIS.findall(text):
            for port in ports.strip("{}").split():
                values[mode][port] = int(value)
    return values


def cell_edge(cell):
    for prefix, edge in CELL_EDGES.items():
        if cell.startswith(prefix):
            return edge
    return None


def sense(edge, parity):
    """Active edge or level at the clock port, after the inversions of the clock path"""
    flipped = {"rising": "falling", "falling": "rising", "high": "low", "low": "high"}
    return flipped[edge] if parity % 2 else edge


class Description:
    def __init__(self, level, trace, block_trace, faults):
        self.level = level
        self.trace = trace
        self.block_trace = block_trace
        self.faults = faults

    def fail(self, message):
        self.faults.append(message)

    def block_chain(self, step):
        """The block's own chain behind one block step, and its inversions"""
        index = int(re.search(r"\[(\d+)\]", step["scan_in"]).group(1))
        chain = self.block_trace["chains"].get(index)
        if chain is None or chain["end"] is None:
            self.fail("%s %s: the block's chain %d was not traced to its end" % (step["instance"], step["scan_in"], index))
            return None, 0
        if chain["end"][0] != step["scan_out"]:
            self.fail("%s: block chain %d ends on %s, the level continues from %s"
                      % (step["instance"], index, chain["end"][0], step["scan_out"]))
        return chain, chain["end"][1]

    def map_through_pin(self, instance, port, mode, element):
        """Clock ports of the level that reach a block's clock input"""
        pin = self.trace["pins"].get((instance, port))
        if pin is None:
            self.fail("%s/%s: no trace of this block input, which %s needs" % (instance, port, element["instance"]))
            return [], "?"
        return pin["clocks"][mode], pin["clock_parity"]

    def elements(self, index):
        """Flops and latches of one chain in shift order, with names and inversions at the level"""
        chain = self.trace["chains"][index]
        result = []
        offset = 0
        for step in chain["steps"]:
            if step["kind"] != "block":
                element = dict(step)
                element["instance"] = plain(step["instance"])
                element["si_parity"] = (step["inversions"] + offset) % 2
                element["own"] = True
                result.append(element)
                continue
            block_chain, inversions = self.block_chain(step)
            if block_chain is None:
                continue
            instance = step["instance"]
            for inner in block_chain["steps"]:
                if inner["kind"] == "block":
                    self.fail("%s: a block inside a block is not described" % instance)
                    continue
                element = dict(inner)
                element["instance"] = "%s/%s" % (instance, plain(inner["instance"]))
                element["si_parity"] = (step["inversions"] + offset + inner["inversions"]) % 2
                element["own"] = False
                element["block"] = instance
                clocks = {}
                parity = inner["clock_parity"]
                for mode in MODES:
                    mapped = []
                    for port in inner["clocks"][mode]:
                        ports, pin_parity = self.map_through_pin(instance, port, mode, inner)
                        mapped += ports
                        if mode == "shift":
                            parity = "%d" % ((int(parity) + int(pin_parity)) % 2) \
                                if parity.isdigit() and pin_parity.isdigit() else "?"
                    clocks[mode] = sorted(set(mapped))
                element["clocks"] = clocks
                element["clock_parity"] = parity
                pin = self.trace["pins"].get((instance, inner["enable"]))
                if pin is None:
                    element["enable"] = "-"
                else:
                    element["enable"] = pin["port"]
                    element["enable_inversions"] = inner["enable_inversions"] + pin["inversions"]
                result.append(element)
            offset += inversions
        return result, (chain["end"][1] + offset) if chain["end"] else None

    def chain(self, index):
        chain = self.trace["chains"][index]
        elements, inversions = self.elements(index)
        name = "chain %d" % index
        if chain["end"] is None:
            return None
        scan_out = chain["end"][0]
        if re.sub(r".*\[(\d+)\]$", r"\1", scan_out) != str(index):
            self.fail("%s: %s ends on %s" % (name, chain["scan_in"], scan_out))
        flops = [element for element in elements if element["kind"] == "flop"]
        latches = []
        passed = 0
        for element in elements:
            if element["kind"] == "flop":
                passed += 1
            else:
                latches.append({"instance": element["instance"], "cell": element["cell"], "after": passed,
                                "open_while": None})
        if not flops:
            self.fail("%s: no flops" % name)
            return None

        # One functional domain and one test clock, reached without an unknown cell
        for element in elements:
            if any("?" in element["clocks"][mode] for mode in MODES):
                self.fail("%s: the clocks of %s could not be read" % (name, element["instance"]))
        domains = sorted(set(",".join(element["clocks"]["func"]) or "-" for element in elements))
        if len(domains) != 1 or domains[0] == "-" or "," in domains[0]:
            self.fail("%s: functional clocks %s, expected one domain" % (name, " ".join(domains)))
        test_clocks = sorted(set(",".join(element["clocks"][mode]) or "-" for element in elements for mode in TEST_MODES))
        if len(test_clocks) != 1 or test_clocks[0] == "-" or "," in test_clocks[0]:
            self.fail("%s: test clocks %s in shift and capture, expected one" % (name, " ".join(test_clocks)))
        edges = set()
        for element in elements:
            edge = cell_edge(element["cell"])
            if edge is None or not element["clock_parity"].isdigit():
                self.fail("%s: %s (%s) has clock sense '%s' at the test clock"
                          % (name, element["instance"], element["cell"], element["clock_parity"]))
                continue
            if element["kind"] == "flop":
                edges.add(sense(edge, int(element["clock_parity"])))
            else:
                next(latch for latch in latches if latch["instance"] == element["instance"])["open_while"] = \
                    sense(edge, int(element["clock_parity"]))

        return {
            "chain": index,
            "scan_in": chain["scan_in"],
            "scan_out": scan_out,
            "functional_clock": domains[0],
            "test_clock": test_clocks[0],
            "edge": ",".join(sorted(edges)),
            "length": len(flops),
            "inversions": inversions,
            "scan_out_inverted": bool(inversions % 2),
            "lockup_latches": latches,
            "elements": elements,
        }


def check_stitch(level, trace, stitch, block_stitch, block_trace, fail):
    """Traced order against the stitch lists of the level and its block"""
    for index, chain in sorted(trace["chains"].items()):
        own = [plain(step["instance"]) for step in chain["steps"] if step["kind"] == "flop"]
        listed = stitch.get(index, [])
        if own != listed:
            first = next((n for n, pair in enumerate(zip(own, listed)) if pair[0] != pair[1]), min(len(own), len(listed)))
            fail("%s chain %d: traced %d flops, stitch list %d, first difference at position %d (%s against %s)" % (
                level, index, len(own), len(listed), first + 1,
                own[first] if first < len(own) else "end", listed[first] if first < len(listed) else "end"))
    for index in sorted(set(stitch) - set(trace["chains"])):
        fail("%s: stitch list chain %d has no scan input" % (level, index))
    if block_trace is not None:
        for index, chain in sorted(block_trace["chains"].items()):
            own = [plain(step["instance"]) for step in chain["steps"] if step["kind"] == "flop"]
            if own != block_stitch.get(index, []):
                fail("block chain %d: traced order differs from the block's stitch list" % index)


def write_text(path, description):
    out = []
    out.append("# %s scan chains for ATPG" % description["level"])
    out.append("# Generated by scripts/scan_description.py with make handoff-scan. Do not edit.")
    for database in description["databases"]:
        out.append("# Traced in %s" % database)
    out.append("# and checked against the stitch lists and the scan flush's chain lengths.")
    out.append("#")
    out.append("# Names are the netlist's instance names without escapes.")
    if len(description["databases"]) > 1:
        out.append("# A partition's flops are named through its instance, as in u_part0/NAME.")
    out.append("# Position 1 is next to scan_in. After shifting, each flop holds the bit")
    out.append("# applied at scan_in, direct or inverted, as the value of its D input.")
    out.append("# Each flop gives the complement on QN, its only output, so scan_out")
    out.append("# carries the applied bit inverted where the count of flops and")
    out.append("# inverters on the chain is odd.")
    out.append("")
    test = description["test"]
    out.append("%-16s %s" % ("level", description["level"]))
    out.append("%-16s %s, %s edge, in shift and capture" % ("test_clock", test["clock"], test["edge"]))
    for role in ("scan_enable", "test_mode"):
        port = test[role]
        out.append("%-16s %s: %s" % (role, port["port"], ", ".join(
            "%d in %s" % (port["values"][mode], mode) for mode in MODES)))
    held = test["held"]
    if held:
        out.append("%-16s %s in shift and capture" % ("held", " ".join("%s=%d" % item for item in sorted(held.items()))))
    out.append("%-16s %d" % ("chains", len(description["chains"])))
    out.append("%-16s %d" % ("scan_flops", sum(chain["length"] for chain in description["chains"])))
    out.append("%-16s %d" % ("lockup_latches", sum(len(chain["lockup_latches"]) for chain in description["chains"])))
    out.append("")
    row = "%-6s %-12s %-12s %-11s %-11s %-8s %7s %-13s %s"
    out.append("# " + row % ("chain", "scan_in", "scan_out", "func_clock", "test_clock", "edge", "length",
                             "scan_out_bit", "lockup_latches"))
    for chain in description["chains"]:
        out.append("  " + row % (chain["chain"], chain["scan_in"], chain["scan_out"], chain["functional_clock"],
                                 chain["test_clock"], chain["edge"], chain["length"],
                                 "inverted" if chain["scan_out_inverted"] else "not_inverted",
                                 len(chain["lockup_latches"])))
    for chain in description["chains"]:
        out.append("")
        out.append("chain %d" % chain["chain"])
        out.append("  %-16s %s" % ("scan_in", chain["scan_in"]))
        out.append("  %-16s %s, %s" % ("scan_out", chain["scan_out"],
                                       "inverted" if chain["scan_out_inverted"] else "not inverted"))
        out.append("  %-16s %s" % ("func_clock", chain["functional_clock"]))
        out.append("  %-16s %s, %s edge" % ("test_clock", chain["test_clock"], chain["edge"]))
        out.append("  %-16s %s = 1 to shift" % ("scan_enable", test["scan_enable"]["port"]))
        out.append("  %-16s %s = 1" % ("test_mode", test["test_mode"]["port"]))
        out.append("  %-16s %d" % ("length", chain["length"]))
        out.append("  %-16s %s" % ("lockup_latches", " ".join(
            "%s (%s, open while the test clock is %s) after flop %d" % (
                latch["instance"], latch["cell"], latch["open_while"], latch["after"])
            for latch in chain["lockup_latches"]) or "none"))
        out.append("  # %-8s %-5s %-8s %-20s %s" % ("position", "kind", "holds", "cell", "instance"))
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                position += 1
            out.append("  %-10s %-5s %-8s %-20s %s" % (
                position if element["kind"] == "flop" else "-", element["kind"],
                "inverted" if element["si_parity"] else "direct", element["cell"], element["instance"]))
    with open(path + ".part", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(path + ".part", path)


def write_json(path, description):
    chains = []
    for chain in description["chains"]:
        cells = []
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                position += 1
            cells.append({"position": position if element["kind"] == "flop" else None, "kind": element["kind"],
                          "instance": element["instance"], "cell": element["cell"],
                          "holds": "inverted" if element["si_parity"] else "direct"})
        entry = {key: chain[key] for key in ("chain", "scan_in", "scan_out", "functional_clock", "test_clock",
                                             "edge", "length", "scan_out_inverted", "lockup_latches")}
        entry["cells"] = cells
        chains.append(entry)
    data = {"level": description["level"], "databases": description["databases"], "test": description["test"],
            "chains": chains}
    with open(path + ".part", "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--trace", required=True)
    parser.add_argument("--stitch", required=True)
    parser.add_argument("--flush-params", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--block-level", default="bsr_partition")
    parser.add_argument("--block-trace")
    parser.add_argument("--block-stitch")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()
    if bool(args.block_trace) != bool(args.block_stitch):
        parser.error("--block-trace and --block-stitch go together")

    faults = []
    try:
        trace = read_trace(args.trace)
        print("scan description: %d chains traced in %s" % (len(trace["chains"]), trace["database"]))
        stitch = read_stitch(args.stitch)
        block_trace = read_trace(args.block_trace) if args.block_trace else None
        block_stitch = read_stitch(args.block_stitch) if args.block_stitch else None
        lengths, inverts = read_flush_params(args.flush_params)
        cases = read_case_values(args.constraints, args.level)
        block_cases = read_case_values(args.constraints, args.block_level) if block_trace else None
    except (OSError, TraceError) as error:
        print("SCAN DESCRIPTION FAIL: %s" % error)
        return 1
    if trace["level"] != args.level:
        faults.append("%s traces %s, not %s" % (args.trace, trace["level"], args.level))
    for source in [trace] + ([block_trace] if block_trace else []):
        faults += ["%s %s" % (source["level"], fault) for fault in source["faults"]]
        total, unchained, first = source["flops"]
        if unchained:
            faults.append("%s: %d of %d scan flops are in no chain, among them %s" % (source["level"], unchained, total, first))

    # Describe each chain
    description = Description(args.level, trace, block_trace, faults)
    chains = []
    for index in sorted(trace["chains"]):
        chain = description.chain(index)
        if chain is not None:
            chains.append(chain)
    check_stitch(args.level, trace, stitch, block_stitch, block_trace, faults.append)

    # Every SE pin straight from one port
    enables = {}
    for chain in chains:
        for element in chain["elements"]:
            if element["kind"] == "flop":
                key = (element["enable"], element.get("enable_inversions", 0) % 2)
                enables.setdefault(key, []).append(element["instance"])
    enable_port = "-"
    if len(enables) == 1 and list(enables)[0][1] == 0:
        enable_port = list(enables)[0][0]
    else:
        faults.append("SE pins are driven from %s" % ", ".join(
            "%s%s (%d flops, first %s)" % (port, " inverted" if parity else "", len(names), names[0])
            for (port, parity), names in sorted(enables.items())))

    # Scan enable and test mode from the constraints
    constant = set.intersection(*(set(cases[mode]) for mode in MODES)) - {enable_port}
    if len(constant) != 1 or enable_port not in cases["shift"]:
        faults.append("the constraints give no single test mode port and scan enable: case analysis on %s in every mode"
                      % " ".join(sorted(constant)))
        test_mode_port = "-"
    else:
        test_mode_port = constant.pop()
    if cases["shift"].get(enable_port) != 1 or cases["capture"].get(enable_port) != 0:
        faults.append("%s is not 1 in shift and 0 in capture" % enable_port)
    held = {port: value for port, value in cases["shift"].items()
            if port not in (enable_port, test_mode_port) and cases["capture"].get(port) == value}

    # The block's constant inputs must come from ports of the level held alike
    if block_trace is not None:
        for (instance, port), pin in sorted(trace["pins"].items()):
            for mode in TEST_MODES:
                if port in block_cases[mode]:
                    value = cases[mode].get(pin["port"])
                    expected = block_cases[mode][port]
                    if value is None or (value ^ (pin["inversions"] % 2)) != expected:
                        faults.append("%s/%s should be %d in %s, but its port %s is %s" % (
                            instance, port, expected, mode, pin["port"], value))

    # Lengths and inversions against the flush simulation
    if len(lengths) != len(trace["chains"]):
        faults.append("the flush simulation has %d chains, the trace %d" % (len(lengths), len(trace["chains"])))
    for chain in chains:
        index = chain["chain"]
        if index >= len(lengths):
            continue
        if lengths[index] != chain["length"]:
            faults.append("chain %d: traced %d flops, the flush simulation %d" % (index, chain["length"], lengths[index]))
        if inverts[index] != chain["scan_out_inverted"]:
            faults.append("chain %d: traced %s, the flush simulation expects %s" % (
                index, "inverting" if chain["scan_out_inverted"] else "non-inverting",
                "inverting" if inverts[index] else "non-inverting"))
    for chain in chains:
        print("scan description: chain %d, %s to %s, %s domain, test clock %s %s, %d flops, %s, %d lockup latches" % (
            chain["chain"], chain["scan_in"], chain["scan_out"], chain["functional_clock"], chain["test_clock"],
            chain["edge"], chain["length"], "inverting" if chain["scan_out_inverted"] else "non-inverting",
            len(chain["lockup_latches"])))

    if faults:
        for fault in faults[:40]:
            print("SCAN DESCRIPTION FAIL: %s" % fault)
        if len(faults) > 40:
            print("SCAN DESCRIPTION FAIL: %d more faults" % (len(faults) - 40))
        return 1

    edges = sorted({chain["edge"] for chain in chains})
    test_clocks = sorted({chain["test_clock"] for chain in chains})
    result = {
        "level": args.level,
        "databases": [built_name(trace["database"])] + ([built_name(block_trace["database"])] if block_trace else []),
        "test": {"clock": ",".join(test_clocks), "edge": ",".join(edges),
                 "scan_enable": {"port": enable_port, "values": {mode: cases[mode][enable_port] for mode in MODES}},
                 "test_mode": {"port": test_mode_port, "values": {mode: cases[mode][test_mode_port] for mode in MODES}},
                 "held": held},
        "chains": chains,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    write_text(args.output, result)
    if args.json:
        write_json(args.json, result)
    print("scan description: %d chains, %d flops, checked against %s and %s, wrote %s" % (
        len(chains), sum(chain["length"] for chain in chains), args.stitch, args.flush_params, args.output))
    print("SCAN DESCRIPTION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
