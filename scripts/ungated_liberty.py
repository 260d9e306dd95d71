#!/usr/bin/env python3
"""Copy of a kit Liberty file whose clock gates' clock arcs hold no condition

The kit's integrated clock gates make their timing arc from CLK to GCLK
conditional on their enables, (ENA) + (!ENA * SE). Under a mode's case analysis on the scan
enable, the timer then takes or drops clock paths through the gates that
sign-off times in every mode. The copy leaves those conditions out and
changes nothing else: the same condition on the gates' power tables and on
the pulse width check of CLK stays, and each line left out becomes an empty
line. It is written for the timer at run time, in the build
folder, and is never committed.
"""

import argparse
import re
import sys

CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')
GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')


def ungate(lines):
    """Return the lines with the clock arc conditions emptied, and their count"""
    groups = []
    removed = 0
    kept = []
    for line in lines:
        opened = GROUP.match(line)
        if opened:
            groups.append((opened.group(1), opened.group(2)))
        if (CONDITION.match(line) and len(groups) >= 2 and groups[-1][0] == "timing"
                and groups[-2] == ("pin", "GCLK")):
            kept.append("\n")
            removed += 1
        else:
            kept.append(line)
        depth = line.count("{") - (1 if opened else 0) - line.count("}")
        for _ in range(max(0, -depth)):
            if groups:
                groups.pop()
        for _ in range(max(0, depth)):
            groups.append(("", ""))
    return kept, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's Liberty file")
    parser.add_argument("copy", help="the copy to write")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"UNGATED LIBERTY FAIL: {args.source} not read ({error.strerror})")
        return 1
    kept, removed = ungate(lines)
    if removed == 0:
        print(f"UNGATED LIBERTY FAIL: {args.source} holds no clock gate condition")
        return 1
    with open(args.copy, "w") as handle:
        handle.writelines(kept)
    print(f"ungated liberty: {removed} clock gate conditions left out of {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
