#!/usr/bin/env python3
"""Hand-off views of two builds compared file by file"""

import argparse
import os
import re
import sys

# Liberty figures may differ by 1% or 0.5 in the file's units (ps, fF)
LIBERTY_RELATIVE = 0.01
LIBERTY_ABSOLUTE = 0.5

NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
SKIPPED_FOLDERS = {"logs", "checks"}


def text_lines(path, skip):
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle if not skip(line)]


def is_header(line):
    return "generated-by" in line or line.startswith("*DATE")


def is_comment(line):
    return line.lstrip().startswith("#") or is_header(line)


def compare_text(first, second, skip):
    lines_a = text_lines(first, skip)
    lines_b = text_lines(second, skip)
    if len(lines_a) != len(lines_b):
        return f"{len(lines_a)} lines against {len(lines_b)}"
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if line_a != line_b:
            return f"line {number} differs: {line_a.strip()[:80]!r} / {line_b.strip()[:80]!r}"
    return None


def compare_liberty(first, second):
    lines_a = text_lines(first, is_header)
    lines_b = text_lines(second, is_header)
    if len(lines_a) != len(lines_b):
        return f"{len(lines_a)} lines against {len(lines_b)}"
    worst = (0.0, "")
    for number, (line_a, line_b) in enumerate(zip(lines_a, lines_b), 1):
        if NUMBER.sub("#", line_a) != NUMBER.sub("#", line_b):
            return f"line {number} differs in form: {line_a.strip()[:80]!r}"
        for text_a, text_b in zip(NUMBER.findall(line_a), NUMBER.findall(line_b)):
            value_a, value_b = float(text_a), float(text_b)
            gap = abs(value_a - value_b)
            allowed = max(LIBERTY_RELATIVE * max(abs(value_a), abs(value_b)), LIBERTY_ABSOLUTE)
            if gap > allowed:
                return f"line {number}: {text_a} against {text_b}, beyond 1% and 0.5"
            if gap > worst[0]:
                worst = (gap, f"line {number}: {text_a} against {text_b}")
    return None if not worst[1] else ("", f"largest difference {worst[1]}")


def compare_gds(first, second):
    try:
        import klayout.db as db
    except ImportError:
        return "no KLayout module in this Python"
    layout_a = db.Layout()
    layout_a.read(first)
    layout_b = db.Layout()
    layout_b.read(second)
    diff = db.LayoutDiff()
    if not diff.compare(layout_a, layout_b, db.LayoutDiff.Silent):
        return "layouts differ in cells or shapes"
    return None


def compare(first, second):
    extension = os.path.splitext(first)[1]
    if extension == ".lib":
        return compare_liberty(first, second)
    if extension == ".gds":
        return compare_gds(first, second)
    if extension in (".sdc", ".txt", ".json"):
        return compare_text(first, second, is_comment)
    if extension in (".v", ".lef", ".spef"):
        return compare_text(first, second, is_header)
    return f"no rule for {extension or 'files without an extension'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("rebuilt")
    args = parser.parse_args()

    names = []
    for root, folders, files in os.walk(args.reference):
        folders[:] = sorted(name for name in folders if name not in SKIPPED_FOLDERS)
        names += [os.path.relpath(os.path.join(root, name), args.reference) for name in sorted(files)]
    if not names:
        print(f"COMPARE FAIL input: no views in {args.reference}")
        return 1

    failures = 0
    for name in names:
        first = os.path.join(args.reference, name)
        second = os.path.join(args.rebuilt, name)
        print(f"COMPARE: {name}", flush=True)
        if not os.path.exists(second):
            result = "missing from the rebuilt views"
        else:
            try:
                result = compare(first, second)
            except Exception as error:
                result = f"could not be read: {error}"
        if isinstance(result, tuple):
            print(f"COMPARE PASS {name}: within tolerance, {result[1]}")
        elif result is None:
            print(f"COMPARE PASS {name}: equal")
        else:
            print(f"COMPARE FAIL {name}: {result}")
            failures += 1

    print(f"COMPARE: {len(names)} views, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
