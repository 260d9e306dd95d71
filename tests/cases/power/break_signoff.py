#!/usr/bin/env python3
"""Broken copies of a level's sign-off power figures"""

import argparse
import json
import os
import sys

FILES = ("report.json", "power/instances.tsv", "activity/activity.tcl")


def cut_table(text, offset):
    start = text.rfind("\n", 0, offset) + 1
    end = text.find("\n", offset)
    if start == 0 or end < 0:
        sys.exit("break: byte %d is not inside a row of the table" % offset)
    middle = start + (end - start) // 2
    print("break: table cut halfway through line %d, after %d of %d bytes"
          % (text.count("\n", 0, start) + 1, middle, len(text)))
    return text[:middle]


def swap_cell(text, instance, cell):
    lines = text.split("\n")
    found = [number for number, line in enumerate(lines) if line.split("\t")[0] == instance]
    if len(found) != 1:
        sys.exit("break: instance %s found %d times" % (instance, len(found)))
    fields = lines[found[0]].split("\t")
    print("break: %s changed from %s to %s on line %d" % (instance, fields[1], cell, found[0] + 1))
    fields[1] = cell
    lines[found[0]] = "\t".join(fields)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the level's sign-off folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cut-table", type=int, metavar="BYTE", help="cut the table in the row that holds BYTE")
    parser.add_argument("--swap-cell", metavar="INSTANCE=CELL", help="give an instance another cell")
    parser.add_argument("--drop-figure", metavar="NAME", help="remove a figure from the report")
    parser.add_argument("--add-figure", metavar="NAME=MW", help="raise a figure of the report")
    parser.add_argument("--remove", choices=FILES, help="leave a file out")
    args = parser.parse_args()

    # Link every file, then replace the one that is damaged
    for name in FILES:
        source = os.path.join(os.path.abspath(args.input), name)
        if not os.path.isfile(source):
            sys.exit("break: %s is missing" % source)
        target = os.path.join(args.output, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(source, target)

    if args.remove:
        os.remove(os.path.join(args.output, args.remove))
        print("break: %s left out" % args.remove)
        return
    if args.cut_table is not None or args.swap_cell:
        name = "power/instances.tsv"
        text = open(os.path.join(args.input, name)).read()
        if args.cut_table is not None:
            text = cut_table(text, args.cut_table)
        else:
            instance, _, cell = args.swap_cell.partition("=")
            text = swap_cell(text, instance, cell)
    elif args.drop_figure or args.add_figure:
        name = "report.json"
        report = json.load(open(os.path.join(args.input, name)))
        if args.drop_figure:
            if report.get("figures", {}).pop(args.drop_figure, None) is None:
                sys.exit("break: the report has no figure %s" % args.drop_figure)
            print("break: figure %s removed from the report" % args.drop_figure)
        else:
            figure, _, amount = args.add_figure.partition("=")
            if figure not in report.get("figures", {}):
                sys.exit("break: the report has no figure %s" % figure)
            report["figures"][figure] += float(amount)
            print("break: figure %s raised by %s to %s" % (figure, amount, report["figures"][figure]))
        text = json.dumps(report, indent=1)
    else:
        sys.exit("break: give --cut-table, --swap-cell, --drop-figure, --add-figure or --remove")

    target = os.path.join(args.output, name)
    os.remove(target)
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
