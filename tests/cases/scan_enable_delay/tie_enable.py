#!/usr/bin/env python3
"""Netlist copy with one scan flop's enable tied low"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance", required=True, help="scan flop whose SE pin is tied low")
    args = parser.parse_args()

    text = open(args.input).read()
    name = re.escape(args.instance)
    pattern = re.compile(r"(SDF\w+\s+\\?%s\s*\([^;]*?\.SE\()([^)]*)(\))" % name, re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit("break: scan flop %s found %d times" % (args.instance, len(matches)))
    match = matches[0]
    print("break: SE of %s taken off %s and tied low" % (args.instance, match.group(2)))
    text = text[:match.start(2)] + "1'b0" + text[match.end(2):]
    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
