#!/usr/bin/env python3
"""Broken copies of a level's power breakdown"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True, help="the level's breakdown JSON")
    parser.add_argument("--output", required=True)
    parser.add_argument("--raise-unit", type=float, metavar="MW", help="raise the first unit of the other logic")
    parser.add_argument("--spoil-unit", action="store_true", help="give the first unit of the other logic a text")
    args = parser.parse_args()

    with open(args.input) as handle:
        breakdown = json.load(handle)
    units = breakdown.get("other_logic_units")
    if not units:
        sys.exit("break: %s gives no other logic by unit" % args.input)
    entry = units[0]

    # Damage the first unit
    if args.raise_unit is not None:
        entry["power_mw"] += args.raise_unit
        print("break: other logic of %s raised by %s to %s mW" % (entry["unit"], args.raise_unit, entry["power_mw"]))
    elif args.spoil_unit:
        entry["power_mw"] = "%.3f mW" % entry["power_mw"]
        print("break: other logic of %s given as the text '%s'" % (entry["unit"], entry["power_mw"]))
    else:
        sys.exit("break: give --raise-unit or --spoil-unit")

    with open(args.output, "w") as handle:
        json.dump(breakdown, handle, indent=1)


if __name__ == "__main__":
    main()
