#!/usr/bin/env python3
"""Hold-fix area page from the reports of both levels"""

import argparse
import os
import re
import sys
import textwrap

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
LEVEL_TITLES = {"bsr_partition": "Partition", "bsr_top": "Top"}
NUMBER = r"(\d+(?:\.\d+)?)"

LINES = [
    ("source", re.compile(r"^HOLD: (\S+) from (\S+)$")),
    ("wires", re.compile(r"^HOLD: (parasitics extracted from the routing.*|no detailed routing.*)$")),
    ("cells", re.compile(r"^HOLD: (\d+) standard cells, %s um2$" % NUMBER)),
    ("hold", re.compile(r"^HOLD: (\d+) hold-fix cells, %s um2, %s%%$" % (NUMBER, NUMBER))),
    ("inserted", re.compile(r"^HOLD: inserted by hold repair \(hold<N>\) (\d+) cells, %s um2, %s%%$" % (NUMBER, NUMBER))),
    ("resized", re.compile(r"^HOLD: other buffers sized to hold buffers (\d+) cells, %s um2, %s%%$" % (NUMBER, NUMBER))),
    ("row", re.compile(r"^HOLD: (\w+)\s+(SS|TT|FF)\s+(\d+)\s+%s\s+%s\s+(\d+)\s+%s\s+%s\s+(\d+)$"
                       % (NUMBER, NUMBER, NUMBER, NUMBER))),
    ("any", re.compile(r"^HOLD: any of them\s+(\d+)\s+%s\s+%s\s+(\d+)\s+%s\s+%s$" % (NUMBER, NUMBER, NUMBER, NUMBER))),
    ("all", re.compile(r"^HOLD: all hold cells\s+(\d+)\s+%s\s+%s$" % (NUMBER, NUMBER))),
    ("heading", re.compile(r"^HOLD:\s+(Needed alone\s+Needed with its chain|Mode\s+Corner\s+Cells.*Untimed)\s*$")),
    ("blank", re.compile(r"^HOLD:$")),
    ("area_check", re.compile(r"^CHECK (PASS|FAIL) hold_area: (\d+) hold-fix cells take %s um2, %s%% of %s um2 "
                              r"of standard cells, limit %s%%$" % (NUMBER, NUMBER, NUMBER, NUMBER))),
    ("check", re.compile(r"^CHECK (PASS|FAIL) (\w+): (.*)$")),
    ("failed", re.compile(r"^CHECK: (\d+) failed$")),
]


class ReportError(Exception):
    pass


CLASS_LABELS = ("top registers to partition pins", "partition pins to top registers", "port to partition pin",
                "port to register", "register to port", "SRAM inputs", "SRAM outputs", "scan shift (to an SI pin)",
                "register to register", "other", "no timed hold path", "all classes")
BRANCH_LABELS = ("ungated to ungated", "ungated to gated", "gated to ungated", "within one gate",
                 "gate to another gate", "from a port", "from a partition", "to a partition", "from a sram",
                 "to a sram", "from a unclocked", "to a unclocked")
SCENE_LABEL = r"(?:func|shift|capture) (?:SS|FF)"
ALTERNATIVES = lambda labels: "|".join(re.escape(label) for label in labels)
CLASS_ROW = re.compile(r"^HOLD: (%s)\s+(\d+)\s+(\d+)\s+(\d+)\s+%s\s+(\d+)\s+(\d+)\s+%s\s+(\d+)\s+(\S+)$"
                       % (ALTERNATIVES(CLASS_LABELS), NUMBER, NUMBER))
BRANCH_ROW = re.compile(r"^HOLD: (%s)\s+(%s)\s+(%s)\s+(\d+)\s+(-|-?\d+\.\d)$"
                        % (ALTERNATIVES(CLASS_LABELS), ALTERNATIVES(BRANCH_LABELS), SCENE_LABEL))
CLASS_HEAD = "HOLD: Hold-fix cells by the class of their worst hold path"
BRANCH_HEAD = "HOLD: Hold-fix cells by class, clock branches and the scene of their worst hold path"


def read_classes(path):
    """Read the class tables of a hold-path report; every row between a heading and the next blank line."""
    classes, branches, section = {}, [], None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith(CLASS_HEAD):
            section = "class"
            continue
        if line.startswith(BRANCH_HEAD):
            section = "branch"
            continue
        if section is None:
            continue
        if line == "HOLD:" or line.startswith("HOLD: Alone and Chain") or line.startswith("HOLD: Capture late"):
            section = None
            continue
        if line.startswith("HOLD: Class "):
            continue
        pattern = CLASS_ROW if section == "class" else BRANCH_ROW
        match = pattern.match(line)
        if not match:
            raise ReportError("%s:%d: cannot read '%s'" % (path, number, line))
        values = match.groups()
        if section == "class":
            classes[values[0]] = {"cells": int(values[1]), "area": float(values[4]), "endpoints": int(values[8]),
                                  "worst": values[9]}
        else:
            branches.append((values[0], values[1], values[2], int(values[3]), values[4]))
    if "all classes" not in classes:
        raise ReportError("%s has no table of hold-fix cells by class" % path)
    if not branches:
        raise ReportError("%s has no table of hold-fix cells by clock branch" % path)
    total = sum(row[3] for row in branches)
    timed = classes["all classes"]["cells"] - classes.get("no timed hold path", {"cells": 0})["cells"]
    if total != timed:
        raise ReportError("%s: the branch table holds %d cells and the class table %d timed ones" % (path, total, timed))
    return {"classes": classes, "branches": branches}


def class_section(level, classes, run):
    noun = "partition" if level == "bsr_partition" else "top"
    out = []
    rows = [[label, count(values["cells"]), area(values["area"]), count(values["endpoints"]), values["worst"]]
            for label, values in classes["classes"].items() if values["cells"] or label == "all classes"]
    out += list_table("Hold-fix cells of the %s by the class of their worst hold path (run %s)" % (noun, run),
                      ["Class", "Cells", "um2", "Endpoints at FF", "Worst at FF, ps"], rows)
    rows = [[label, branch, scene, count(cells), late] for label, branch, scene, cells, late in classes["branches"]]
    out += list_table("Hold-fix cells of the %s by class, clock branches, mode and corner (run %s)" % (noun, run),
                      ["Class", "Launch and capture branch", "Worst in", "Cells", "Capture clock later, ps"], rows,
                      [28, 24, 14, 10, 14])
    out += textwrap.wrap(
        "A register's branch is the clock gate that its clock pin reaches back to through buffers, or ungated. "
        "The last column is the mean of how much later the capture clock reaches its register than the launch "
        "clock reaches its own on those worst paths, at their mode and corner, CRPR included. A path from a port "
        "has no launch clock pin.", 78, break_on_hyphens=False, break_long_words=False)
    out.append("")
    return out


def read_report(path):
    report = {"rows": {}, "checks": {}}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        for kind, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError("%s:%d: cannot read '%s'" % (path, number, line))
        values = match.groups()
        if kind == "row":
            mode, corner = values[0], values[1]
            if mode not in MODES or (mode, corner) in report["rows"]:
                raise ReportError("%s:%d: unexpected row for %s at %s" % (path, number, mode, corner))
            report["rows"][(mode, corner)] = {
                "alone": (int(values[2]), float(values[3]), float(values[4])),
                "chain": (int(values[5]), float(values[6]), float(values[7])),
                "untimed": int(values[8])}
        elif kind == "check":
            report["checks"][values[1]] = values[0]
        elif kind == "area_check":
            report["checks"]["hold_area"] = values[0]
            report["area_check"] = {"count": int(values[1]), "area": float(values[2]), "share": float(values[3]),
                                    "cell_area": float(values[4]), "limit": float(values[5])}
        elif kind not in ("heading", "blank"):
            if kind in report:
                raise ReportError("%s:%d: a second '%s' line" % (path, number, kind))
            report[kind] = values
    for kind in ("source", "wires", "cells", "hold", "inserted", "resized", "any", "all", "area_check", "failed"):
        if kind not in report:
            raise ReportError("%s: no %s line" % (path, kind.replace("_", " ")))
    missing = [(mode, corner) for mode in MODES for corner in CORNERS if (mode, corner) not in report["rows"]]
    if missing:
        raise ReportError("%s: no row for %s" % (path, ", ".join("%s at %s" % pair for pair in missing)))
    if int(report["hold"][0]) != report["area_check"]["count"]:
        raise ReportError("%s: %s hold-fix cells counted, %d in the area check"
                          % (path, report["hold"][0], report["area_check"]["count"]))
    return report


def count(value):
    return "{:,}".format(value)


def area(value):
    return "{:,.1f}".format(value)


def share(value):
    return "%.2f%%" % value


def limit(value):
    return "under %s%%" % ("%g" % value)


def list_table(title, header, rows, widths=None):
    out = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        out.append("   :widths: %s" % " ".join(str(width) for width in widths))
    out.append("")
    for row in [header] + rows:
        out.append("   * - %s" % row[0])
        out += ["     - %s" % cell for cell in row[1:]]
    out.append("")
    return out


def level_section(level, report, run):
    title = "%s (``%s``)" % (LEVEL_TITLES.get(level, level), level)
    check = report["area_check"]
    inserted, resized = int(report["inserted"][0]), int(report["resized"][0])
    within = "within" if report["checks"]["hold_area"] == "PASS" else "over"
    noun = "partition" if level == "bsr_partition" else "top"
    out = [title, "-" * len(title), ""]
    text = ("The routed %s holds %s standard cells in %s um2. Its %s hold-fix cells take %s um2, %s of that "
            "area, %s the limit of %g%%. Hold repair inserted %s of them, and %s %s other %s sized down to a "
            "hold buffer." % (noun, count(int(report["cells"][0])), area(check["cell_area"]), count(check["count"]),
                              area(check["area"]), share(check["share"]), within, check["limit"], count(inserted),
                              count(resized), "is" if resized == 1 else "are", "buffer" if resized == 1 else "buffers"))
    out += textwrap.wrap(text, 78, break_on_hyphens=False, break_long_words=False)
    out.append("")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = report["rows"][(mode, corner)]
            rows.append(["``%s``" % mode, corner,
                         count(row["alone"][0]), area(row["alone"][1]), share(row["alone"][2]),
                         count(row["chain"][0]), area(row["chain"][1]), share(row["chain"][2]),
                         count(row["untimed"]), limit(check["limit"])])
    any_values = report["any"]
    rows.append(["Any mode or corner", "", count(int(any_values[0])), area(float(any_values[1])),
                 share(float(any_values[2])), count(int(any_values[3])), area(float(any_values[4])),
                 share(float(any_values[5])), "", limit(check["limit"])])
    header = ["Mode", "Corner", "Needed alone", "um2", "Share", "Needed with its chain", "um2", "Share", "Untimed",
              "Limit"]
    out += list_table("Hold-fix cells of the %s by mode and corner (run %s)" % (noun, run), header, rows,
                      [12, 8, 9, 8, 8, 10, 8, 8, 8, 9])
    return out


def page(reports, run, classes=None, causes=None):
    limits = {level: report["area_check"]["limit"] for level, report in reports.items()}
    out = [
        ".. Generated by scripts/hold_fix_doc.py with make hold-fix-report from the",
        "   hold-fix area reports of both levels. Do not edit it by hand.",
        "",
        "Hold-fix area",
        "=============",
        "",
        "Hold is repaired with the library's ``HB`` delay cells, once on the global",
        "routes and again after detailed routing on the extracted wires. The",
        "specification limits the hold-fix cells to under %g%% of the standard-cell"
        % limits.get("bsr_partition", 0),
        "area in a partition and under %g%% at the top. This page gives them by mode and"
        % limits.get("bsr_top", 0),
        "corner for the routed layouts of run %s." % run,
        "",
        "A hold-fix cell is any cell that hold repair inserted (``hold<N>``) and any",
        "other buffer sized down to an ``HB`` cell. The standard-cell area counts every",
        "core cell, tie cells included, and leaves out the SRAMs, the partitions and",
        "the fill, decap and tap cells. The limit applies to all hold-fix cells of a",
        "level, whichever mode or corner needs them.",
        "",
        "In each mode and corner, a cell is needed alone when the worst hold slack",
        "through it is below its own delay on that path, so that the path would fail",
        "hold without it. It is needed with its chain when that slack is below the",
        "summed delay of every hold cell on the path. Neither figure allows for the",
        "load that a removal moves onto the driver, so both can count a cell whose",
        "path would still meet hold without it. A cell is untimed in a mode when no",
        "timed path passes through it there. The wires are extracted with the kit's",
        "single set of rules, so the corners differ in their cell libraries only.",
        "",
    ]
    rows = []
    for level, report in reports.items():
        check = report["area_check"]
        rows.append(["``%s``" % level, count(check["count"]), area(check["area"]), area(check["cell_area"]),
                     share(check["share"]), limit(check["limit"]),
                     "pass" if report["checks"]["hold_area"] == "PASS" else "FAIL"])
    header = ["Level", "Hold-fix cells", "um2", "Standard cells, um2", "Share", "Limit", "Result"]
    out += list_table("Hold-fix cells by level (run %s)" % run, header, rows)
    for level, report in reports.items():
        out += level_section(level, report, run)
        if classes and level in classes:
            out += class_section(level, classes[level], run)
    if causes:
        out += causes.rstrip("\n").split("\n") + [""]
    out += [
        "You can make this page again from a build of both levels with::",
        "",
        "   make hold-fix-report RUN_NAME=<run>",
        "",
        "It runs ``make hold-fix-area`` first where the reports are missing or older",
        "than the routed layouts.",
    ]
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--classes", action="append", default=[], metavar="LEVEL=PATH",
                        help="a level's hold-path report, whose class tables join the page")
    parser.add_argument("--causes", help="text on the causes of the hold-fix classes, placed after the tables")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if not re.match(r"^[\w.-]+$", args.run):
        print("HOLD REPORT FAIL: the run name '%s' is empty or not a plain name" % args.run)
        return 1

    reports = {}
    try:
        for entry in args.report:
            level, _, path = entry.partition("=")
            if not path:
                raise ReportError("--report %s names no file" % entry)
            reports[level] = read_report(path)
            if reports[level]["source"][0] != level:
                raise ReportError("%s reports %s, not %s" % (path, reports[level]["source"][0], level))
            print("hold report: %s from %s, %s hold-fix cells, %s of standard-cell area, %s" % (
                level, path, reports[level]["hold"][0], share(reports[level]["area_check"]["share"]),
                reports[level]["checks"]["hold_area"]))
        classes = {}
        for entry in args.classes:
            level, _, path = entry.partition("=")
            if not path or level not in reports:
                raise ReportError("--classes %s names no file or a level without an area report" % entry)
            classes[level] = read_classes(path)
            print("hold report: %s classes from %s, %d rows by clock branch" % (
                level, path, len(classes[level]["branches"])))
        causes = open(args.causes).read() if args.causes else None
    except (OSError, ReportError) as error:
        print("HOLD REPORT FAIL: %s" % error)
        return 1

    with open(args.output + ".part", "w") as handle:
        handle.write(page(reports, args.run, classes, causes))
    os.replace(args.output + ".part", args.output)
    print("hold report: wrote %s for run %s" % (args.output, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
