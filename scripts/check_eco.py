#!/usr/bin/env python3
# Planted ECO check

import re
import sys


def fail(message):
    print(f"CHECK eco: FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: check_eco.py METRICS")
path = sys.argv[1]

# Read the stage's figures
try:
    with open(path) as handle:
        lines = handle.read().splitlines()
except OSError as error:
    fail(f"cannot read {path}: {error}")
print(f"CHECK eco: reading {path}, {len(lines)} lines")

figures = {}
for number, line in enumerate(lines, 1):
    fields = line.split()
    if len(fields) != 2:
        fail(f"line {number} unparsed: {line!r}")
    try:
        figures[fields[0]] = float(fields[1])
    except ValueError:
        fail(f"line {number} has no number: {line!r}")


# Sum the failing counts of one round
def failures(label, kind):
    keys = [key for key in figures if re.fullmatch(rf"{label}\.{kind}", key)]
    if not keys:
        fail(f"no {kind} figures for {label}")
    return sum(figures[key] for key in keys)


# See the planted copy fail hold before the repair
before = failures("before", r"hold_fails\.\S+")
print(f"CHECK eco: {before:.0f} failing hold checks before the repair")
if before == 0:
    fail("the planted copy does not fail hold before the repair")

# See the last round end with nothing failing
rounds = sorted({int(match.group(1)) for key in figures if (match := re.match(r"round(\d+)\.", key))})
if not rounds:
    fail("no repair round in the figures")
last = f"round{rounds[-1]}"
kinds = {"setup_fails": r"setup_fails\.\S+", "hold_fails": r"hold_fails\.\S+", "slew_fails": "slew_fails",
         "capacitance_fails": "capacitance_fails", "fanout_fails": "fanout_fails", "unrouted_nets": "unrouted_nets"}
left = {name: failures(last, pattern) for name, pattern in kinds.items()}
for name, count in left.items():
    print(f"CHECK eco: {last} {name} {count:.0f}")
if "drc" not in figures:
    fail("no router violation count")
print(f"CHECK eco: {last} router violations {figures['drc']:.0f}")
if any(left.values()) or figures["drc"] != 0:
    fail(f"{last} leaves failing checks, unrouted nets or router violations")
print(f"CHECK eco: PASS, {before:.0f} hold failures repaired in {len(rounds)} rounds")
