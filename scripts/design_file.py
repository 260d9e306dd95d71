#!/usr/bin/env python3
"""Write a sign-off design file with the core clock's period filled in."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    # Fill in the core clock, which the source must leave without a period
    core = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
    if len(core) != 1:
        sys.exit(f"design_file: {args.source} has {len(core)} core_clk entries, expected 1")
    if set(core[0]) != {"port"}:
        sys.exit(f"design_file: {args.source} states core_clk fields {sorted(core[0])}; "
                 "the period comes from the constraints' definition alone")
    core[0]["period_ns"] = args.period_ns
    core[0]["target_ns"] = args.period_ns

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")
    print(f"design_file: wrote {args.output} with core_clk at {args.period_ns} ns")


if __name__ == "__main__":
    main()
