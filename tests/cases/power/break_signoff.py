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


def shift_leakage(text, report, milliwatts):
    lines = text.split("\n")
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if len(fields) == 6 and fields[1].startswith(("FILLER", "DECAP", "TAPCELL")) \
                and all(float(field) == 0 for field in fields[2:]):
            break
    else:
        sys.exit("break: the table holds no fill or tap cell without power")
    fields[2] = repr(milliwatts * 1e-3)
    fields[4] = repr(-milliwatts * 1e-3)
    lines[number] = "\t".join(fields)
    report["figures"]["internal_power_mw"] += milliwatts
    report["figures"]["leakage_power_mw"] -= milliwatts
    print("break: %s (%s) on line %d given %s mW internal power and as much negative leakage, in the table "
          "and the report" % (fields[0], fields[1], number + 1, milliwatts))
    return "\n".join(lines), report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the level's sign-off folder")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cut-table", type=int, metavar="BYTE", help="cut the table in the row that holds BYTE")
    parser.add_argument("--swap-cell", metavar="INSTANCE=CELL", help="give an instance another cell")
    parser.add_argument("--drop-figure", metavar="NAME", help="remove a figure from the report")
    parser.add_argument("--add-figure", metavar="NAME=MW", help="raise a figure of the report")
    parser.add_argument("--remove", choices=FILES, help="leave a file out")
    parser.add_argument("--shift-leakage", type=float, metavar="MW",
                        help="move power from the leakage to the internal power of a fill or tap cell")
    args = parser.parse_args()

    # Link every file, then replace those that are damaged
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
    if args.shift_leakage is not None:
        text = open(os.path.join(args.input, "power/instances.tsv")).read()
        report = json.load(open(os.path.join(args.input, "report.json")))
        text, report = shift_leakage(text, report, args.shift_leakage)
        damaged = {"power/instances.tsv": text, "report.json": json.dumps(report, indent=1)}
    elif args.cut_table is not None or args.swap_cell:
        name = "power/instances.tsv"
        text = open(os.path.join(args.input, name)).read()
        if args.cut_table is not None:
            text = cut_table(text, args.cut_table)
        else:
            instance, _, cell = args.swap_cell.partition("=")
            text = swap_cell(text, instance, cell)
        damaged = {name: text}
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
        damaged = {name: json.dumps(report, indent=1)}
    else:
        sys.exit("break: give --cut-table, --swap-cell, --drop-figure, --add-figure, --shift-leakage or --remove")

    for name, text in damaged.items():
        target = os.path.join(args.output, name)
        os.remove(target)
        with open(target, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
