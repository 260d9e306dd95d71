#!/usr/bin/env python3
"""Broken scan chain for the flush testbench"""

import argparse
import re
import sys


def read_chain(path, chain):
    names = []
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == str(chain):
            names.append(words[1].replace("\\", ""))
    return names


def si_pin(text, name):
    match = re.search(r"\s\\?%s\s*\(" % re.escape(name), text)
    if not match:
        sys.exit("swap: instance %s is not in the netlist" % name)
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, match.end(), end)
    if not pin:
        sys.exit("swap: instance %s has no SI pin" % name)
    return pin.start(1), pin.end(1), pin.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--first", type=int, default=100)
    parser.add_argument("--second", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = read_chain(args.chains, args.chain)
    if not 0 <= args.first < args.second < len(names):
        sys.exit("swap: positions %d and %d do not fit chain %d of %d flops" % (
            args.first, args.second, args.chain, len(names)))
    text = open(args.netlist).read()

    # Swap the scan inputs of two flops, the later edit first so that the earlier offsets hold
    pins = sorted([si_pin(text, names[args.first]), si_pin(text, names[args.second])])
    (start_a, end_a, net_a), (start_b, end_b, net_b) = pins
    text = text[:start_b] + net_a + text[end_b:]
    text = text[:start_a] + net_b + text[end_a:]
    open(args.output, "w").write(text)

    print("swap: chain %d, SI of %s (flop %d) and %s (flop %d) swapped, nets %s and %s" % (
        args.chain, names[args.first], args.first, names[args.second], args.second,
        net_a.strip(), net_b.strip()))
    print("swap: wrote %s" % args.output)


if __name__ == "__main__":
    main()
