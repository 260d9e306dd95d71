#!/usr/bin/env python3
"""Crossed block scan inputs for the flush testbench"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--port", default="scan_in")
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--second", type=int, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find the instance's port, bound to a concatenation with the highest bit first
    match = re.search(r"\s\\?%s\s*\(" % re.escape(args.instance), text)
    if not match:
        sys.exit("cross: instance %s is not in the netlist" % args.instance)
    end = text.index(";", match.end())
    port = re.compile(r"\.%s\s*\(\s*\{([^}]*)\}\s*\)" % re.escape(args.port)).search(text, match.end(), end)
    if not port:
        sys.exit("cross: %s has no %s bound to a concatenation" % (args.instance, args.port))
    nets = [net.strip() for net in port.group(1).split(",")]
    width = len(nets)
    if not (0 <= args.first < width and 0 <= args.second < width and args.first != args.second):
        sys.exit("cross: bits %d and %d do not fit %s[%d:0]" % (args.first, args.second, args.port, width - 1))

    # Swap the two bits
    first, second = width - 1 - args.first, width - 1 - args.second
    nets[first], nets[second] = nets[second], nets[first]
    bound = [net + " " if net.startswith("\\") else net for net in nets]
    text = text[:port.start(1)] + ",\n    ".join(bound) + text[port.end(1):]
    open(args.output, "w").write(text)

    print("cross: %s.%s[%d] and [%d] swapped, nets %s and %s" % (
        args.instance, args.port, args.first, args.second, nets[second], nets[first]))
    print("cross: wrote %s" % args.output)


if __name__ == "__main__":
    main()
