#!/usr/bin/env python3
"""Hand-off constraints read back against sign-off's slack figures"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

TOLERANCE_PS = 0.5
SIDES = {"setup": ("setup_slack_{mode}_{corner}_ns", "output_setup/{mode}/{corner}"),
         "hold": ("hold_slack_{mode}_{corner}_ns", "output_hold/{mode}/{corner}")}
COLUMNS = ["level", "mode", "corner", "side", "wns_ps", "signoff_wns_ps", "output_wns_ps",
           "signoff_output_wns_ps", "verdict", "tns_ps", "endpoint_1", "slack_1_ps",
           "endpoint_2", "slack_2_ps", "endpoint_3", "slack_3_ps"]


def signoff_figures(report_file):
    """Return the figures and the slack items of one sign-off report, or a reason"""
    try:
        report = json.loads(Path(report_file).read_text())
        figures = report["figures"]
        items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, None, f"{report_file} not read: {error}"
    return figures, items, None


def item_slack_ps(text):
    """Return the slack of a sign-off slack item in ps"""
    match = re.match(r"^(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns\b", text or "")
    return float(match.group(1)) * 1000.0 if match else None


def read_result(result_file):
    """Return the rows of one read-back session by side, or a reason"""
    try:
        with open(result_file, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        return None, f"no read-back result ({error.strerror})"
    by_side = {row.get("side"): row for row in rows}
    if set(by_side) != set(SIDES):
        return None, f"{result_file} holds sides {sorted(filter(None, by_side))}"
    return by_side, None


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def compare(level, mode, corner, side, row, figures, items):
    """Return the verdict line and the row of the table for one side"""
    figure_key, item_key = (key.format(mode=mode, corner=corner) for key in SIDES[side])
    faults = []
    signoff_wns = figures.get(figure_key)
    signoff_wns = signoff_wns * 1000.0 if isinstance(signoff_wns, (int, float)) else None
    signoff_output = item_slack_ps(items.get(item_key))
    wns = number(row.get("wns_ps"))
    output_wns = number(row.get("output_wns_ps"))
    if wns is None:
        faults.append("read-back WNS missing")
    if signoff_wns is None:
        faults.append(f"sign-off figure {figure_key} missing")
    if wns is not None and signoff_wns is not None and abs(wns - signoff_wns) > TOLERANCE_PS:
        faults.append(f"WNS differs by {wns - signoff_wns:+.3f} ps")
    if output_wns is None:
        faults.append("read-back output WNS missing")
    if signoff_output is None:
        faults.append(f"sign-off item {item_key} missing")
    if output_wns is not None and signoff_output is not None and abs(output_wns - signoff_output) > TOLERANCE_PS:
        faults.append(f"output WNS differs by {output_wns - signoff_output:+.3f} ps")
    verdict = "FAIL" if faults else "PASS"

    def shown(value):
        return "missing" if value is None else f"{value:+.3f} ps"

    line = (f"SDC READBACK {level} {mode} {corner} {side}: WNS {shown(wns)}, sign-off {shown(signoff_wns)}; "
            f"outputs {shown(output_wns)}, sign-off {shown(signoff_output)}: {verdict}")
    if faults:
        line += " (" + ", ".join(faults) + ")"
    table_row = dict(row)
    table_row.update(level=level, mode=mode, corner=corner, side=side, verdict=verdict,
                     signoff_wns_ps="" if signoff_wns is None else f"{signoff_wns:.3f}",
                     signoff_output_wns_ps="" if signoff_output is None else f"{signoff_output:.3f}")
    return line, verdict, table_row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="folder of the sessions' LEVEL_MODE_CORNER.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off folder holding LEVEL/report.json")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="table of every level, mode, corner and side")
    args = parser.parse_args()

    failed = 0
    table = []
    for level in args.levels:
        figures, items, reason = signoff_figures(Path(args.signoff) / level / "report.json")
        for mode in args.modes:
            for corner in args.corners:
                rows, missing = read_result(Path(args.results) / f"{level}_{mode}_{corner}.tsv")
                for side in SIDES:
                    if reason or missing:
                        print(f"SDC READBACK {level} {mode} {corner} {side}: FAIL ({reason or missing})")
                        failed += 1
                        table.append(dict(level=level, mode=mode, corner=corner, side=side, verdict="FAIL"))
                        continue
                    line, verdict, row = compare(level, mode, corner, side, rows[side], figures, items)
                    print(line)
                    failed += verdict != "PASS"
                    table.append(row)

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", extrasaction="ignore", restval="")
        writer.writeheader()
        writer.writerows(table)
    total = len(table)
    if failed:
        print(f"SDC READBACK FAIL: {failed} of {total} comparisons differ or are missing; table in {args.output}")
        sys.exit(1)
    print(f"SDC READBACK PASS: {total} comparisons within {TOLERANCE_PS} ps of sign-off; table in {args.output}")


if __name__ == "__main__":
    main()
