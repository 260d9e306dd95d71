#!/usr/bin/env python3
"""Broken netlist for the reset check"""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")
FLOPS = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
BUFFERS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print("BREAK FAIL: %s" % message)
    sys.exit(1)


def read_instances(text):
    """Instances of the first module, with their pins and text spans"""
    start = text.find("module ")
    end = text.find("endmodule", start)
    if start < 0 or end < 0:
        fail("the netlist holds no module")
    instances = {}
    offset = text.index(";", start) + 1
    while True:
        stop = text.find(";", offset, end)
        if stop < 0:
            break
        match = STATEMENT.match(text[offset:stop])
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            instances[match.group(2).lstrip("\\")] = (match.group(1), pins, offset, stop)
        offset = stop + 1
    return instances


def set_pin(text, span, pin, value):
    start, stop = span
    statement = text[start:stop]
    edited, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)" % pin,
                            ".%s(%s)" % (pin, value), statement)
    if count != 1:
        fail("pin %s found %d times in %s" % (pin, count, statement.split("(")[0].strip()))
    return text[:start] + edited + text[stop:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--tie-reset", metavar="PATTERN",
                       help="tie RESETN of the flops whose names match PATTERN to 1")
    group.add_argument("--unknown-output", metavar="PORT",
                       help="drive X into the flop behind output PORT")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = read_instances(text)
    print("break: %d instances in %s" % (len(instances), args.netlist))
    edits = []

    # Hold the reset of the matching flops away, so that they never clear
    if args.tie_reset:
        for name, (master, pins, start, stop) in instances.items():
            if fnmatch.fnmatchcase(name, args.tie_reset) and "RESETN" in pins:
                edits.append((start, stop, name, "RESETN", "1'b1"))
        if not edits:
            fail("no flop with RESETN matches %s" % args.tie_reset)

    # Follow the output back through buffers and inverters to its flop
    if args.unknown_output:
        drivers = {}
        for name, (master, pins, start, stop) in instances.items():
            for pin in OUTPUT_PINS:
                if pins.get(pin):
                    drivers[pins[pin]] = name
        net = args.unknown_output
        path = []
        while True:
            name = drivers.get(net)
            if name is None:
                fail("net %s has no cell driver (path %s)" % (net, " ".join(path) or "empty"))
            master, pins, start, stop = instances[name]
            path.append(name)
            if FLOPS.match(master):
                edits.append((start, stop, name, "D", "1'bx"))
                break
            if not BUFFERS.match(master) or len(path) > 32:
                fail("%s reaches %s (%s) before a flop" % (args.unknown_output, name, master))
            net = pins["A"]
        print("break: %s is driven from %s" % (args.unknown_output, " <- ".join(path)))

    # Edit from the end, so that earlier spans hold
    for start, stop, name, pin, value in sorted(edits, reverse=True):
        text = set_pin(text, (start, stop), pin, value)
        print("break: %s.%s set to %s" % (name, pin, value))
    open(args.output, "w").write(text)
    print("break: wrote %s" % args.output)


if __name__ == "__main__":
    main()
