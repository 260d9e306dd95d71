#!/usr/bin/env python3
# Design description of the ECO'd top
import argparse
import json
import os
import sys

PATCHED = {
    "rtl/top/aligner.sv": ("files",),
    "tb/bsr_tb.sv": ("bench", "files"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the top's design description")
    parser.add_argument("--src", required=True, help="folder of the patched copies")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    for path, keys in PATCHED.items():
        node = design
        for key in keys:
            if not isinstance(node, dict) or key not in node:
                sys.exit(f"eco_design: {args.design} has no {'.'.join(keys)}")
            node = node[key]
        count = node.count(path)
        if count != 1:
            sys.exit(f"eco_design: {path} is {count} times in {'.'.join(keys)}, expected once")
        copy = os.path.join(args.src, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: no patched copy {copy}")
        node[node.index(path)] = copy
        print(f"eco_design: {path} -> {copy}")
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
