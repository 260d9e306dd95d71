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


def page(reports, run):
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
    except (OSError, ReportError) as error:
        print("HOLD REPORT FAIL: %s" % error)
        return 1

    with open(args.output + ".part", "w") as handle:
        handle.write(page(reports, args.run))
    os.replace(args.output + ".part", args.output)
    print("hold report: wrote %s for run %s" % (args.output, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
