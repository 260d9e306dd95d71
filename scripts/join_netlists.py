#!/usr/bin/env python3
"""Join a level's netlist and its block's netlist for simulation"""

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)


def fail(message):
    print("JOIN NETLISTS FAIL: %s" % message)
    sys.exit(1)


def defined_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))
    return text, MODULE.findall(text)


def instantiates(text, module):
    return re.search(r"^\s*%s\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(" % re.escape(module), text, re.M) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-module", default="bsr_partition")
    parser.add_argument("--library", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text, modules = defined_modules(args.netlist)
    block_text, block_modules = defined_modules(args.block_netlist)
    print("join: %s defines %s" % (args.netlist, " ".join(modules) or "nothing"))
    print("join: %s defines %s" % (args.block_netlist, " ".join(block_modules) or "nothing"))

    # Check that the level places the block and leaves its definition to the block's netlist
    if args.block_module not in block_modules:
        fail("%s does not define %s" % (args.block_netlist, args.block_module))
    if args.block_module in modules:
        fail("%s defines %s itself, so the block's netlist would clash with it" % (
            args.netlist, args.block_module))
    if not instantiates(text, args.block_module):
        fail("%s places no %s" % (args.netlist, args.block_module))
    for path, names in ((args.netlist, modules), (args.block_netlist, block_modules)):
        if len(set(names)) != len(names):
            fail("%s defines a module twice" % path)

    # Refuse a netlist module that shadows a cell or macro model
    library = set()
    for path in args.library:
        library.update(defined_modules(path)[1])
    shadows = sorted(set(modules + block_modules) & library)
    if shadows:
        fail("netlist modules %s are also cell or macro models" % " ".join(shadows))

    # Rename each helper module that both netlists define, in the block's copy only
    taken = set(modules) | set(block_modules) | library
    clashes = sorted(set(modules) & set(block_modules))
    for name in clashes:
        if name.startswith("\\"):
            fail("escaped module name %s cannot be renamed" % name)
        new_name = "%s_%s" % (args.block_module, name)
        if new_name in taken:
            fail("cannot rename %s, %s is taken" % (name, new_name))
        taken.add(new_name)
        definition = re.compile(r"^(\s*module\s+)%s\b" % re.escape(name), re.M)
        instance = re.compile(r"^(\s*)%s(?=\s*#|\s+(\\\S+\s|[A-Za-z_][\w$]*\s*[\[(]))" % re.escape(name), re.M)
        block_text, count = definition.subn(lambda match: match.group(1) + new_name, block_text)
        block_text, placed = instance.subn(lambda match: match.group(1) + new_name, block_text)
        count += placed
        print("join: %s is defined in both, renamed %s in the block's copy (%d lines)" % (
            name, new_name, count))
    if not clashes:
        print("join: no module is defined in both netlists")

    with open(args.output, "w") as out:
        out.write(block_text)
    print("join: wrote %s" % args.output)


if __name__ == "__main__":
    main()
