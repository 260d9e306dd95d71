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
    parser.add_argument("--side", choices=("min", "max"), help="side of the port delay")
    parser.add_argument("--figure", help="sign-off figure that is moved")
    parser.add_argument("--shift", type=float, required=True, help="ps added")
    args = parser.parse_args()

    text = open(args.input).read()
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
