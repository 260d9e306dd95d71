#!/usr/bin/env python3
"""Worst setup and hold paths from sign-off's timing reports"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"PATHS FAIL: {message}")
    sys.exit(1)


def values(line):
    """Return the numbers of a report line and its description"""
    match = re.match(rf"^\s*((?:{NUMBER}\s+)+)(.*)$", line)
    if not match:
        return [], line.strip()
    return [float(word) for word in match.group(1).split()], match.group(2).strip()


def parse_path(text, source):
    """Read one path of a full report into a summary"""
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (.*)$", text, re.M)
        if not match:
            fail(f"{source}: a path without '{key}'")
        head[key] = match.group(1).strip()
    slack = re.search(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)", text, re.M)
    if not slack:
        fail(f"{source}: no slack for the path to {head['Endpoint']}")
    sections = re.split(r"^\s*" + NUMBER + r"\s+data arrival time\s*$", text, maxsplit=1, flags=re.M)
    if len(sections) != 2:
        fail(f"{source}: no data arrival time for the path to {head['Endpoint']}")
    arrival_lines, required_lines = sections[0].splitlines(), sections[1].splitlines()

    start = head["Startpoint"].split(" ")[0]
    end = head["Endpoint"].split(" ")[0]
    launch = None
    cells = []
    arrival = None
    for line in arrival_lines:
        numbers, description = values(line)
        if not numbers:
            continue
        time = numbers[-1]
        arrival = time
        description = description.lstrip("^v ")
        pin = description.split(" ")[0]
        if launch is None:
            if pin.startswith(start + "/") or description.startswith("input external delay"):
                launch = time
            continue
        if "(" in description and "/" in pin and len(numbers) >= 2:
            cells.append((numbers[-2], pin, description.split("(")[-1].rstrip(")")))
    if launch is None or arrival is None:
        fail(f"{source}: no launch point in the path from {start}")

    capture = None
    uncertainty = 0.0
    check = None
    for line in required_lines:
        numbers, description = values(line)
        if not numbers:
            continue
        description = description.lstrip("^v ")
        pin = description.split(" ")[0]
        if capture is None and (pin.startswith(end + "/") or pin == end):
            capture = numbers[-1]
        if description.startswith("clock uncertainty"):
            uncertainty = numbers[0]
        if description.startswith("library setup time") or description.startswith("library hold time"):
            check = numbers[0]
        if description.startswith("output external delay"):
            check = numbers[0]
    stages = [cell for cell in cells if not cell[2].startswith(("bsr_partition", "fakeram"))]
    largest = max(cells, key=lambda cell: cell[0]) if cells else (0.0, "-", "-")
    return {
        "start": start,
        "end": end,
        "group": head["Path Group"],
        "slack": float(slack.group(1)),
        "launch": launch,
        "data": arrival - launch,
        "capture": capture,
        "uncertainty": uncertainty,
        "check": check,
        "stages": len(stages),
        "largest": largest,
    }


def read_report(path):
    text = path.read_text()
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        if "No paths found" in text:
            return []
        fail(f"{path}: no path in the report")
    return [parse_path("Startpoint:" + block, path) for block in blocks]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder, holding MODE/CORNER/*.rpt")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--modes", default="func shift capture")
    args = parser.parse_args()

    # Nanoseconds in the reports, picoseconds in the table
    scale = 1000.0
    for mode in args.modes.split():
        for kind, corner in (("setup", "SS"), ("hold", "FF")):
            report = args.timing / mode / corner / f"{kind}.rpt"
            if not report.is_file():
                fail(f"{report} is missing")
            paths = sorted(read_report(report), key=lambda path: path["slack"])
            print(f"PATHS {mode} {kind} at {corner}: {len(paths)} paths read from {report}")
            for path in paths[: args.count]:
                capture = "-" if path["capture"] is None else f"{path['capture'] * scale:.1f}"
                check = "-" if path["check"] is None else f"{path['check'] * scale:.1f}"
                delay, pin, cell = path["largest"]
                print(
                    f"PATH {mode} {kind} {corner} slack {path['slack'] * scale:+.1f} ps"
                    f" | {path['start']} -> {path['end']} ({path['group']})"
                    f" | launch {path['launch'] * scale:.1f} data {path['data'] * scale:.1f}"
                    f" capture {capture} uncertainty {path['uncertainty'] * scale:.1f} check {check} ps"
                    f" | {path['stages']} cells, largest {delay * scale:.1f} ps at {pin} ({cell})"
                )


if __name__ == "__main__":
    main()
