#!/usr/bin/env python3
"""Power of the whole block from both levels' breakdowns"""

import argparse
import json
import math
import os
import sys

TOLERANCE_MW = 0.01
PARTS = ("sram_pins", "sram_leakage", "registers", "clock_gates", "clock_tree", "other_logic", "cell_leakage")
LABELS = {
    "power_mw": "Total",
    "sram_fixed_mw": "SRAM figures of the specification",
    "design_set_mw": "Design-set power",
    "sram_pins": "SRAM pins, internal and switching",
    "sram_clock_pins": "SRAM clock pins",
    "sram_leakage": "SRAM leakage",
    "registers": "Registers, internal and switching",
    "registers_clock_pins": "Register clock pins, estimate",
    "clock_gates": "Clock gates",
    "clock_tree": "Clock tree",
    "other_logic": "Other logic",
    "cell_leakage": "Standard-cell leakage",
}


class SummaryError(Exception):
    pass


def energy_table(summary, baseline, rb_cycles, period_ns, percent):
    """Energy per resource block by component against a baseline, and its bound."""
    lines = ["", f"Energy per resource block, {rb_cycles} cycles of {period_ns * 1000:.1f} ps, "
             f"against {baseline.get('run', 'the baseline')} ({baseline['rb_cycles']} cycles of "
             f"{baseline['period_ns'] * 1000:.1f} ps)", "",
             f"{'Component':52s} {'Before nJ':>9s} {'After nJ':>9s} {'Change':>9s}"]
    scale = rb_cycles * period_ns * 1e-3
    old_scale = baseline["rb_cycles"] * baseline["period_ns"] * 1e-3
    old_total = 0.0
    for part in PARTS:
        if part not in baseline.get("design_set_mw", {}):
            raise SummaryError(f"the energy baseline has no component {part}")
        before = baseline["design_set_mw"][part] * old_scale
        after = summary["block_mw"][part] * scale
        old_total += before
        lines.append(f"{LABELS[part]:52s} {before:9.3f} {after:9.3f} {after - before:+9.3f}")
    total = summary["block_mw"]["design_set_mw"] * scale
    if abs(old_total - baseline["design_set_mw_total"] * old_scale) > TOLERANCE_MW * old_scale:
        raise SummaryError("the energy baseline's components do not add up to its design-set power")
    old_total = baseline["design_set_mw_total"] * old_scale
    change = 100.0 * (total - old_total) / old_total
    lines.append(f"{'Design-set energy':52s} {old_total:9.3f} {total:9.3f} {total - old_total:+9.3f}")
    lines.append("")
    if abs(change) > percent:
        raise SummaryError(f"energy per resource block {total:.3f} nJ is not within {percent:g}% of "
                           f"{old_total:.3f} nJ ({change:+.2f}%)")
    lines.append(f"power summary: energy per resource block {total:.3f} nJ is within {percent:g}% of "
                 f"{old_total:.3f} nJ ({change:+.2f}%)")
    summary["energy"] = {"rb_cycles": rb_cycles, "period_ns": period_ns, "design_set_nj": round(total, 4),
                         "baseline_nj": round(old_total, 4), "change_pct": round(change, 3)}
    return "\n".join(lines) + "\n"


def rounded(value):
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rounded(item) for item in value]
    return value


def read_breakdown(path, level):
    if not os.path.isfile(path):
        raise SummaryError(f"breakdown {path} is missing")
    try:
        with open(path) as handle:
            breakdown = json.load(handle)
    except json.JSONDecodeError as error:
        raise SummaryError(f"{path} is not JSON: {error}")
    if breakdown.get("level") != level:
        raise SummaryError(f"{path} is the breakdown of {breakdown.get('level')}, not of {level}")
    try:
        figures = {
            "power_mw": float(breakdown["power_mw"]),
            "sram_fixed_mw": float(breakdown["rows_mw"]["sram_fixed"]),
            "partitions_mw": float(breakdown["rows_mw"]["partitions"]),
            "design_set_mw": float(breakdown["rows_mw"]["design_set"]),
            "sram_clock_pins": sum(float(pin["power_mw"]) for pin in breakdown["sram_clock_pins"]),
            "registers_clock_pins": float(breakdown["registers_clock_pins_mw"]),
            "partitions": int(breakdown["counts"]["partitions"]),
        }
        for part in PARTS:
            figures[part] = float(breakdown["design_set_mw"][part])
        units = breakdown["other_logic_units"]
    except (KeyError, TypeError, ValueError) as error:
        raise SummaryError(f"{path} lacks a figure: {error}")

    # Read the other logic by unit
    if not isinstance(units, list) or not units:
        raise SummaryError(f"{path} gives no other logic by unit")
    figures["other_logic_units"] = []
    for number, entry in enumerate(units, start=1):
        unit = entry.get("unit") if isinstance(entry, dict) else None
        power = entry.get("power_mw") if isinstance(entry, dict) else None
        if not isinstance(unit, str) or not isinstance(power, (int, float)) or isinstance(power, bool) \
                or not math.isfinite(power):
            raise SummaryError(f"{path}: unparsed row {number} of the other logic by unit: {json.dumps(entry)[:80]}")
        figures["other_logic_units"].append((unit, float(power)))
    return breakdown, figures


def summarize(args):
    partition, partition_figures = read_breakdown(args.partition, "bsr_partition")
    top, top_figures = read_breakdown(args.top, "bsr_top")
    print(f"POWER SUMMARY: {args.partition} and {args.top}", flush=True)

    # Check that the top counted this partition's run
    counted = top.get("partition_power_mw", {}).get("bsr_partition")
    if not isinstance(counted, (int, float)):
        raise SummaryError(f"{args.top} names no power of bsr_partition")
    if abs(counted - partition_figures["power_mw"]) > 1e-6:
        raise SummaryError(f"the top counted bsr_partition at {counted:.4f} mW and the partition's breakdown "
                           f"gives {partition_figures['power_mw']:.4f} mW, so they come from different runs")
    copies = top_figures["partitions"]
    if copies < 1 or abs(top_figures["partitions_mw"] - copies * partition_figures["power_mw"]) > TOLERANCE_MW:
        raise SummaryError(f"the top's partitions give {top_figures['partitions_mw']:.4f} mW for {copies} copies "
                           f"of {partition_figures['power_mw']:.4f} mW")

    # Add the copies of the partition to the top's own power
    block = {}
    for key in ("sram_fixed_mw", "design_set_mw", "sram_clock_pins", "registers_clock_pins") + PARTS:
        block[key] = copies * partition_figures[key] + top_figures[key]
    block["power_mw"] = block["sram_fixed_mw"] + block["design_set_mw"]
    if abs(block["power_mw"] - top_figures["power_mw"]) > TOLERANCE_MW:
        raise SummaryError(f"the levels add up to {block['power_mw']:.4f} mW and the top's power is "
                           f"{top_figures['power_mw']:.4f} mW")
    if abs(sum(block[part] for part in PARTS) - block["design_set_mw"]) > TOLERANCE_MW:
        raise SummaryError("the parts of the block's design-set power do not add up")

    # Take each partition unit once for every copy, and the top's units once
    other_logic = []
    for level, figures, count in (("bsr_partition", partition_figures, copies), ("bsr_top", top_figures, 1)):
        for unit, power in figures["other_logic_units"]:
            other_logic.append({"level": level, "unit": unit, "copies": count, "unit_mw": power,
                                "block_mw": count * power})
    other_logic.sort(key=lambda entry: -entry["block_mw"])
    other_total = sum(entry["block_mw"] for entry in other_logic)
    if abs(other_total - block["other_logic"]) > TOLERANCE_MW:
        raise SummaryError(f"the block's other logic by unit adds up to {other_total:.4f} mW and its other logic "
                           f"is {block['other_logic']:.4f} mW")

    return {
        "generator": "scripts/power_summary.py (make power-summary), from the reports of scripts/power_breakdown.py",
        "run": args.run,
        "commit": args.commit,
        "partitions": copies,
        "block_mw": {key: round(block[key], 6) for key in ("power_mw", "sram_fixed_mw", "design_set_mw") + PARTS
                     + ("sram_clock_pins", "registers_clock_pins")},
        "other_logic_units": rounded(other_logic),
        "levels": {level: rounded({key: value for key, value in breakdown.items() if key != "inputs"})
                   for level, breakdown in (("bsr_partition", partition), ("bsr_top", top))},
    }


def rows_of(summary):
    rows = []
    for key in ("power_mw", "sram_fixed_mw", "design_set_mw"):
        rows.append((f"Block: {LABELS[key]}", summary["block_mw"][key]))
    for key in PARTS + ("sram_clock_pins", "registers_clock_pins"):
        rows.append((f"Block: {LABELS[key]}", summary["block_mw"][key]))
    for level in ("bsr_partition", "bsr_top"):
        breakdown = summary["levels"][level]
        rows.append((f"{level}: {LABELS['design_set_mw']}", breakdown["rows_mw"]["design_set"]))
        for part in PARTS:
            rows.append((f"{level}: {LABELS[part]}", breakdown["design_set_mw"][part]))
    return rows


def text_table(summary, before):
    lines = [f"Power of the block, {summary['partitions']} partitions and the top"
             + (f", run {summary['run']}" if summary["run"] else ""), ""]
    if before is None:
        lines.append(f"{'Item':52s} {'mW':>9s}")
        for label, value in rows_of(summary):
            lines.append(f"{label:52s} {value:9.3f}")
    else:
        old = dict(rows_of(before))
        lines.append(f"{'Item':52s} {'Before':>9s} {'After':>9s} {'Change':>9s}")
        for label, value in rows_of(summary):
            if label not in old:
                raise SummaryError(f"the earlier summary has no row '{label}'")
            lines.append(f"{label:52s} {old[label]:9.3f} {value:9.3f} {value - old[label]:+9.3f}")
        lines.insert(1, f"Before: run {before.get('run') or 'unnamed'}")

    lines += ["", "Other logic of the block by unit", "",
              f"{'Level':14s} {'Unit':28s} {'Copies':>6s} {'Unit mW':>9s} {'Block mW':>9s}"]
    for entry in summary["other_logic_units"]:
        lines.append(f"{entry['level']:14s} {entry['unit']:28s} {entry['copies']:6d} {entry['unit_mw']:9.3f} "
                     f"{entry['block_mw']:9.3f}")
    lines.append(f"{'Block: ' + LABELS['other_logic']:60s} {summary['block_mw']['other_logic']:9.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="breakdown JSON of bsr_partition")
    parser.add_argument("--top", required=True, help="breakdown JSON of bsr_top")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--before", help="an earlier summary to compare with")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    parser.add_argument("--design-set-within", nargs=2, type=float, metavar=("MW", "PERCENT"),
                        help="fail unless the block's design-set power lies within PERCENT of MW")
    parser.add_argument("--energy-before", help="baseline power by component, with its period and rb_cycles")
    parser.add_argument("--energy-report", help="the top's sign-off report, which gives rb_cycles")
    parser.add_argument("--period-ns", type=float, help="core clock period of this run")
    parser.add_argument("--energy-within", type=float, metavar="PERCENT",
                        help="fail unless the energy per resource block lies within PERCENT of the baseline's")
    args = parser.parse_args()

    try:
        summary = summarize(args)
        before = None
        if args.before:
            if not os.path.isfile(args.before):
                raise SummaryError(f"earlier summary {args.before} is missing")
            with open(args.before) as handle:
                before = json.load(handle)
        table = text_table(summary, before)

        # Hold the design-set power to a bound, such as the last release's
        if args.design_set_within:
            target, percent = args.design_set_within
            design_set = summary["block_mw"]["design_set_mw"]
            if abs(design_set - target) > target * percent / 100.0:
                raise SummaryError(f"design-set power {design_set:.3f} mW is not within {percent:g}% "
                                   f"of {target:.3f} mW")
            print(f"power summary: design-set power {design_set:.3f} mW is within {percent:g}% of {target:.3f} mW "
                  f"({100.0 * (design_set - target) / target:+.2f}%)")

        # Energy per resource block: design-set power, times rb_cycles, times the period
        if args.energy_before:
            for option in ("energy_report", "period_ns", "energy_within"):
                if getattr(args, option) is None:
                    raise SummaryError(f"--energy-before needs --{option.replace('_', '-')}")
            for path in (args.energy_before, args.energy_report):
                if not os.path.isfile(path):
                    raise SummaryError(f"{path} is missing")
            with open(args.energy_before) as handle:
                baseline = json.load(handle)
            with open(args.energy_report) as handle:
                figures = json.load(handle).get("figures", {})
            cycles = figures.get("bench_rb_cycles")
            if not isinstance(cycles, (int, float)) or cycles <= 0:
                raise SummaryError(f"{args.energy_report} gives no figure bench_rb_cycles")
            table += energy_table(summary, baseline, int(cycles), args.period_ns, args.energy_within)
    except (SummaryError, json.JSONDecodeError, KeyError) as error:
        print(f"POWER SUMMARY FAIL: {error}", flush=True)
        sys.exit(1)

    # Write both forms
    for path, content in ((args.json, json.dumps(summary, indent=1) + "\n"), (args.text, table)):
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path + ".part", "w") as handle:
            handle.write(content)
        os.replace(path + ".part", path)
    sys.stdout.write(table)
    print(f"POWER SUMMARY PASS: {summary['block_mw']['power_mw']:.3f} mW for the block, of which design-set "
          f"{summary['block_mw']['design_set_mw']:.3f} mW; written to {args.json} and {args.text}")


if __name__ == "__main__":
    main()
