#!/usr/bin/env python3
"""Broken copies of a netlist or a SPEF file for the flat checks"""

import argparse
import re
import sys


def swap_cell(text, instance, cell):
    pattern = re.compile(r"^(\s*)(\S+)(\s+%s\s*\()" % re.escape(instance), re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("break: instance %s found %d times" % (instance, len(found)))
    print("break: %s changed from %s to %s" % (instance, found[0][1], cell))
    return pattern.sub(lambda match: match.group(1) + cell + match.group(3), text)


def drop_net(text, net):
    names = re.findall(r"^(\*\d+) %s$" % re.escape(net), text, re.MULTILINE)
    if len(names) != 1:
        sys.exit("break: net %s found %d times in the name map" % (net, len(names)))
    section = re.compile(r"^\*D_NET %s .*?^\*END\n" % re.escape(names[0]), re.MULTILINE | re.DOTALL)
    text, count = section.subn("", text)
    if count != 1:
        sys.exit("break: net %s (%s) has %d sections" % (net, names[0], count))
    print("break: parasitics of %s (%s) removed" % (net, names[0]))
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", help="netlist instance whose cell is swapped")
    parser.add_argument("--cell", help="cell that the instance gets")
    parser.add_argument("--net", help="SPEF net whose parasitics are removed")
    args = parser.parse_args()

    text = open(args.input).read()
    if args.instance and args.cell:
        text = swap_cell(text, args.instance, args.cell)
    elif args.net:
        text = drop_net(text, args.net)
    else:
        sys.exit("break: give --instance and --cell, or --net")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
