#!/usr/bin/env python3
"""Scan twin check: each scan flop that the swap uses must hold the same function as the flop it replaces while SE is low."""

import gzip
import itertools
import os
import re
import sys

SETTINGS = os.environ.get("FLOW_SETTINGS", os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                       "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")


def twin_table(name):
    text = open(SETTINGS).read()
    match = re.search(r"set %s \{([^}]*)\}" % name, text)
    if not match:
        sys.exit("FAIL: %s not found in %s" % (name, SETTINGS))
    words = match.group(1).split()
    return list(zip(words[0::2], words[1::2]))


def cell_functions(text, cell):
    start = text.find("cell (%s_ASAP7_75t_R)" % cell)
    if start < 0:
        sys.exit("FAIL: %s is not in %s" % (cell, LIBRARY))
    body = text[start:text.find("\n  cell (", start + 1)]
    state = re.search(r'ff \((\w+),(\w+)\)', body)
    next_state = re.search(r'next_state : "([^"]+)"', body)
    outputs = dict(re.findall(r'pin \((Q|QN)\) \{[^}]*?function : "([^"]+)"', body, re.S))
    if not (state and next_state and outputs):
        sys.exit("FAIL: %s has no flop function that this check can read" % cell)
    return state.group(1), state.group(2), next_state.group(1), outputs


def evaluate(expression, values):
    python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(python, {}, dict(values)))


def output_value(cell_state, function, stored):
    state, state_inverse = cell_state
    return evaluate(function, {state: stored, state_inverse: not stored})


def main():
    opener = gzip.open if LIBRARY.endswith(".gz") else open
    text = opener(LIBRARY, "rt").read()
    failures = 0
    for plain, twin, inverted in ([(p, t, False) for p, t in twin_table("scan_twins")]
                                  + [(p, t, True) for p, t in twin_table("scan_twins_inverted")]):
        plain_state, plain_inverse, plain_next, plain_out = cell_functions(text, plain)
        twin_state, twin_inverse, twin_next, twin_out = cell_functions(text, twin)
        plain_pin = "QN" if "QN" in plain_out else "Q"
        same = True
        for d, si in itertools.product([False, True], repeat=2):
            plain_stored = evaluate(plain_next, {"D": d})
            twin_stored = evaluate(twin_next, {"D": d, "SI": si, "SE": False})
            seen = output_value((plain_state, plain_inverse), plain_out[plain_pin], plain_stored)
            given = output_value((twin_state, twin_inverse), twin_out["QN"], twin_stored)
            if inverted:
                given = not given
            if seen != given:
                same = False
        shift = all(output_value((twin_state, twin_inverse), twin_out["QN"],
                                 evaluate(twin_next, {"D": d, "SI": si, "SE": True})) == (not si)
                    for d, si in itertools.product([False, True], repeat=2))
        same = same and shift
        status = "PASS" if same else "FAIL"
        failures += not same
        print("%s %s -> %s%s: %s with SE low, shift %s" % (
            status, plain, twin, " and inverter" if inverted else "",
            "same output" if same else "different output",
            "gives QN = !SI" if shift else "does not shift SI"))
    print("%d passed, %d failed" % (len(twin_table("scan_twins")) + len(twin_table("scan_twins_inverted")) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
