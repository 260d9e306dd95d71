#!/usr/bin/env python3
"""Broken copies of a block's timing view for the clock pin table"""

import argparse
import re
import sys


def pin_section(text, pin):
    start = text.find('pin("%s")' % pin)
    if start < 0 or text.find('pin("%s")' % pin, start + 1) >= 0:
        sys.exit("break: pin %s is not found exactly once" % pin)
    end = text.find("\n    pin(", start + 1)
    return start, end if end > 0 else len(text)


def rename_pin(text, pin):
    start, _ = pin_section(text, pin)
    print("break: pin %s renamed to %s_renamed" % (pin, pin))
    return text[:start] + 'pin("%s_renamed")' % pin + text[start + len('pin("%s")' % pin):]


def garble_insertion(text, pin):
    start, end = pin_section(text, pin)
    section = text[start:end]
    match = re.search(r"timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-\d.]+),", section)
    if not match:
        sys.exit("break: pin %s has no max_clock_tree_path cell_rise table" % pin)
    print("break: first max_clock_tree_path rise value of %s, %s, becomes %sps" % (pin, match.group(1), match.group(1)))
    position = start + match.end(1)
    return text[:position] + "ps" + text[position:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--rename-pin", help="clock pin whose name is changed")
    parser.add_argument("--garble-pin", help="clock pin whose insertion table gets a value with a unit")
    args = parser.parse_args()

    text = open(args.input).read()
    if args.rename_pin:
        text = rename_pin(text, args.rename_pin)
    elif args.garble_pin:
        text = garble_insertion(text, args.garble_pin)
    else:
        sys.exit("break: give --rename-pin or --garble-pin")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
