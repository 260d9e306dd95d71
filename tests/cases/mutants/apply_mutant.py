#!/usr/bin/env python3
"""Copy the RTL with one mutant in one instance, as the mutant check draws it."""

import argparse
import pathlib
import re
import shutil
import sys

# Sign-off's survivors at the top, of release 1.0 and then 1.1, each at the
# instance where sign-off placed it: (file, text, mutated text, instance
# under bsr_top). A bench of the partition alone gives its own instance
# under bsr_partition.
MUTANTS = {
    "port_wait_done": (
        "rtl/partition/bank_control_port.sv",
        "      if (idle_count == 3'd4) begin\n        port_toggle <= core_toggle;",
        "      if (1'b1) begin\n        port_toggle <= core_toggle;",
        "u_part3.u_grid_banks.u_port_control",
    ),
    "port_reset_bypass_off": (
        "rtl/common/bsr_reset_sync.sv",
        "assign rst_n_sync = test_mode ? rst_n_raw : stage2;",
        "assign rst_n_sync = 1'b0 ? rst_n_raw : stage2;",
        "u_part1.u_port_reset",
    ),
    "grid_write_clock_inverted": (
        "rtl/partition/grid_banks.sv",
        "      .write_clk     (port_clk),",
        "      .write_clk     ((bank == 1) ? ~port_clk : port_clk),",
        "u_part0.u_grid_banks",
    ),
    # Release 1.1
    "ahead_increment_bit14": (
        "rtl/top/event_counter.sv",
        "      count <= count + 1'b1;",
        "      count <= (count + 1'b1) | (WIDTH'(1) << 14);",
        "u_registers.g_partition[0].u_ahead",
    ),
    "cfg_mux_select_high": (
        "rtl/common/bsr_clock_mux.sv",
        "    .A2 (func_select),",
        "    .A2 (1'b1),",
        "u_cfg_clock_mux",
    ),
    "grid_read_gate_open": (
        "rtl/common/bsr_clock_gate.sv",
        "    .ENA  (enable),",
        "    .ENA  (1'b1),",
        "u_part0.u_grid_banks.g_bank[1].u_regfile.u_read_gate",
    ),
    "queue_enable_reset_lost": (
        "rtl/top/section_queue.sv",
        "        ram_enable[b] <= 1'b0;",
        "        ram_enable[b] <= (read_request && read_address[8] == 1'(b))"
        " || (stage_issue && stage_address[8] == 1'(b));",
        "u_section_queue",
    ),
}

# Faults that no sign-off draw holds, for the extra benches to catch
FAULTS = {
    # The wait's other use, so that port_up rises before the core side has
    # returned its banks. Partition 2 is the one that the slice testbench
    # resets in mid-RB.
    "port_wait_skipped": (
        "rtl/partition/bank_control_port.sv",
        "      if (idle_count == 3'd4) begin\n        loaded <= 1'b1;",
        "      if (1'b1) begin\n        loaded <= 1'b1;",
        "u_part2.u_grid_banks.u_port_control",
    ),
    # A partition's core logic leaving reset a cycle early
    "partition_reset_early": (
        "rtl/partition/bsr_partition.sv",
        "bsr_reset_sync #(.DELAY(16)) u_core_reset (",
        "bsr_reset_sync #(.DELAY(15)) u_core_reset (",
        "u_part0",
    ),
    # Gate enables stuck closed, which a functional test must see: the read
    # gate of sign-off's survivor and the count gate of AHEAD_DROPPED 0
    "grid_read_gate_closed": (
        "rtl/common/bsr_clock_gate.sv",
        "    .ENA  (enable),",
        "    .ENA  (1'b0),",
        "u_part0.u_grid_banks.g_bank[1].u_regfile.u_read_gate",
    ),
    "ahead_gate_no_increment": (
        "rtl/top/event_counter.sv",
        "    .enable      (!rst_n || clear || (increment && !at_limit)),",
        "    .enable      (!rst_n || clear),",
        "u_registers.g_partition[0].u_ahead",
    ),
    # The test clock mux of a port with its functional select stuck high
    "port_mux_select_high": (
        "rtl/common/bsr_clock_mux.sv",
        "    .A2 (func_select),",
        "    .A2 (1'b1),",
        "u_part0.u_port_clock_mux",
    ),
}

MUTANTS.update(FAULTS)

SUFFIX = "_mutant"


def module_file(rtl: pathlib.Path, module: str) -> pathlib.Path:
    """Find the file that defines a module, one module per file."""
    for path in sorted(rtl.rglob("*.sv")):
        if re.search(r"^\s*module\s+" + re.escape(module) + r"\b", path.read_text(), re.M):
            return path
    sys.exit(f"apply_mutant: no file defines module {module}")


def instance_module(text: str, instance: str) -> str:
    """Name the module of an instance, with or without parameters."""
    pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(instance) + r"\s*\("
    found = re.findall(pattern, text)
    if len(found) != 1:
        sys.exit(f"apply_mutant: instance {instance} found {len(found)} times")
    return found[0]


def instance_span(text: str, module: str, instance: str) -> tuple[int, int]:
    """Find an instance from its module name to the semicolon that ends it."""
    pattern = r"\b" + re.escape(module) + r"\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?" + re.escape(instance) + r"\s*\("
    found = list(re.finditer(pattern, text))
    if len(found) != 1:
        sys.exit(f"apply_mutant: instance {instance} found {len(found)} times")
    depth = 1
    position = found[0].end()
    while depth > 0:
        if position >= len(text):
            sys.exit(f"apply_mutant: instance {instance} has no end")
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        position += 1
    end = text.index(";", position) + 1
    return found[0].start(), end


def split_generate(text: str, label: str, index: int, module: str, instance: str) -> str:
    """Give one pass of a generate loop the clone and keep the original in the others."""
    loop = re.search(r"for\s*\(\s*genvar\s+(\w+)\b[^)]*\)\s*begin\s*:\s*" + re.escape(label) + r"\b", text)
    if not loop:
        sys.exit(f"apply_mutant: no generate loop {label}")
    start, end = instance_span(text, module, instance)
    if start < loop.end():
        sys.exit(f"apply_mutant: instance {instance} is not inside {label}")
    original = text[start:end]
    clone = re.sub(r"^" + re.escape(module) + r"\b", module + SUFFIX, original)
    branch = (f"if ({loop.group(1)} == {index}) begin : g_mutant\n{clone}\nend else begin : g_original\n"
              f"{original}\nend")
    return text[:start] + branch + text[end:]


def replace_once(text: str, old: str, new: str, where: str) -> str:
    count = text.count(old)
    if count != 1:
        sys.exit(f"apply_mutant: the text to mutate is found {count} times in {where}")
    return text.replace(old, new)


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutant", required=True, choices=sorted(MUTANTS))
    parser.add_argument("--files", required=True, help="file list of the unmutated bench")
    parser.add_argument("--output", required=True, help="folder for the mutated copy")
    parser.add_argument("--top", default="bsr_top", help="module that the instance path starts from")
    parser.add_argument("--instance", help="instance path instead of the listed one")
    args = parser.parse_args()

    source_file, old, new, instance = MUTANTS[args.mutant]
    instance = args.instance or instance
    output = pathlib.Path(args.output)
    rtl = pathlib.Path("rtl")

    # Copy the RTL
    if output.exists():
        shutil.rmtree(output)
    shutil.copytree(rtl, output / "rtl")

    # Clone each module along the instance path, so that only that
    # instance takes the mutant
    # A step such as g_bank[1] names one pass of a generate loop, whose
    # instance below it is split into the clone and the original.
    parent = module_file(output / "rtl", args.top)
    parent_module = args.top
    added = []
    generate = None
    for name in instance.split("."):
        loop_pass = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if loop_pass:
            generate = (loop_pass.group(1), int(loop_pass.group(2)))
            continue
        text = parent.read_text()
        child_module = instance_module(text, name)
        child_source = module_file(rtl, child_module)
        clone = output / "rtl" / "mutant" / f"{child_module}{SUFFIX}.sv"
        clone.parent.mkdir(parents=True, exist_ok=True)
        clone_text = re.sub(r"^(\s*module\s+)" + re.escape(child_module) + r"\b",
                            r"\g<1>" + child_module + SUFFIX, child_source.read_text(), count=1, flags=re.M)
        clone.write_text(clone_text)
        if generate:
            text = split_generate(text, generate[0], generate[1], child_module, name)
            name = f"{generate[0]}[{generate[1]}].{name}"
            generate = None
        else:
            text = re.sub(r"\b" + re.escape(child_module) + r"(\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
                          + re.escape(name) + r"\s*\()", child_module + SUFFIX + r"\1", text, count=1)
        parent.write_text(text)
        added.append(clone)
        print(f"apply_mutant: {parent_module}.{name} now instantiates {child_module}{SUFFIX}")
        parent = clone
        parent_module = child_module + SUFFIX

    # Mutate the innermost clone
    if module_file(rtl, parent_module[:-len(SUFFIX)]) != pathlib.Path(source_file):
        sys.exit(f"apply_mutant: {instance} is no instance of the module in {source_file}")
    parent.write_text(replace_once(parent.read_text(), old, new, source_file))
    print(f"apply_mutant: {args.mutant} in {instance}: {old.strip()} -> {new.strip()}")

    # Point the file list at the copy, with the clones after the originals
    lines = []
    for line in pathlib.Path(args.files).read_text().splitlines():
        if line.startswith("rtl/"):
            line = str(output / line)
        lines.append(line)
    first_bench = next((i for i, line in enumerate(lines) if not line.startswith(str(output))), len(lines))
    lines[first_bench:first_bench] = [str(path) for path in added]
    (output / "files.f").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
