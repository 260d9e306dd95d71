#!/usr/bin/env python3
"""Broken copies of a hand-off SDC or of a sign-off report for the read-back check"""

import argparse
import json
import re
import sys


def shift_port_delay(text, port, side, shift):
    pattern = re.compile(r"^(set_(?:input|output)_delay )(-?\d+(?:\.\d+)?)( .* -%s .*\[get_ports \{%s\}\])$"
                         % (side, re.escape(port)), re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"break: -{side} delay of {port} found {len(found)} times")
    old = float(found[0][1])
    print(f"break: -{side} delay of {port} moved from {old:.4f} to {old + shift:.4f} ps")
    return pattern.sub(lambda match: f"{match.group(1)}{old + shift:.4f}{match.group(3)}", text)


def report_port(report_file, item):
    """Return the port at the end of a sign-off slack item's worst path"""
    report = json.loads(open(report_file).read())
    texts = [entry["text"] for entry in report["checks"]["slack"]["items"] if entry["name"] == item]
    if len(texts) != 1:
        sys.exit(f"break: sign-off item {item} found {len(texts)} times")
    match = re.search(r" to (\S+)$", texts[0])
    if not match:
        sys.exit(f"break: no port in {item}: {texts[0]}")
    print(f"break: {item} ends at {match.group(1)}")
    return match.group(1)


def shift_figure(text, figure, shift):
    report = json.loads(text)
    value = report.get("figures", {}).get(figure)
    if not isinstance(value, (int, float)):
        sys.exit(f"break: no figure {figure}")
    report["figures"][figure] = value + shift / 1000.0
    print(f"break: {figure} moved from {value} to {report['figures'][figure]} ns")
    return json.dumps(report, indent=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--port", help="port whose delay is moved")
    parser.add_argument("--report", help="sign-off report that names the port")
    parser.add_argument("--item", help="slack item of that report whose worst path ends at the port")
    parser.add_argument("--side", choices=("min", "max"), help="side of the port delay")
    parser.add_argument("--figure", help="sign-off figure that is moved")
    parser.add_argument("--shift", type=float, required=True, help="ps added")
    args = parser.parse_args()

    text = open(args.input).read()
    if args.report and args.item:
        args.port = report_port(args.report, args.item)
    if args.port and args.side:
        text = shift_port_delay(text, args.port, args.side, args.shift)
    elif args.figure:
        text = shift_figure(text, args.figure, args.shift)
    else:
        sys.exit("break: give --port and --side, or --figure")
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
