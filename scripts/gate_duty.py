#!/usr/bin/env python3
"""Clock gate duty in one testbench run"""

import argparse
import re
import sys

LINE = re.compile(r"^DUTY (\S+) (\d+) (\d+) (\d+)$")
PROBE = ".u_duty_probe"


def fail(message):
    print(f"GATE DUTY FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the run, with one DUTY line a gate")
    parser.add_argument("--prefix", default="bsr_tb.dut.", help="path of the design to strip from each gate")
    arguments = parser.parse_args()

    # Read the run
    print(f"GATE DUTY: reading {arguments.log}", flush=True)
    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"can't read {arguments.log}: {error}")
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        fail("the run did not end in BENCH PASS")

    # Take one row a gate
    gates = []
    for line in lines:
        if not line.startswith("DUTY"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line: {line}")
        path, open_cycles, openings, cycles = match.groups()
        if not path.endswith(PROBE):
            fail(f"unexpected probe path: {path}")
        if int(cycles) == 0:
            fail(f"no clock cycle seen at {path}")
        gate = path[: -len(PROBE)].removeprefix(arguments.prefix)
        gates.append((int(open_cycles) / int(cycles), int(openings) / int(cycles), int(cycles), gate))
    if not gates:
        fail("no DUTY line in the run")

    # Print the gates, most open first
    print(f"GATE DUTY: {'gate':70s} {'open':>7s} {'opened':>7s} {'cycles':>8s}")
    for duty, openings, cycles, gate in sorted(gates, key=lambda row: (-row[0], row[3])):
        print(f"GATE DUTY: {gate:70s} {100 * duty:6.2f}% {100 * openings:6.2f}% {cycles:8d}")
    highest = max(gates)
    print(f"GATE DUTY PASS: {len(gates)} gates, the most open {highest[3]} at {100 * highest[0]:.2f}% of its cycles")


if __name__ == "__main__":
    main()
