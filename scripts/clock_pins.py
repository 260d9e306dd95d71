#!/usr/bin/env python3
"""Clock pin insertion of a hardened block"""

import argparse
import os
import re
import sys

CORNER_CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
TRANSITION_VARIABLES = ("input_net_transition", "related_pin_transition")
TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<continuation>\\\r?\n)
  | (?P<space>\s+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punctuation>[{}():;,])
  | (?P<word>[^\s{}():;,"\\/]+|/(?!\*))
""", re.VERBOSE | re.DOTALL)


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = []
        self.groups = []

    def attribute(self, name, path):
        values = [value for key, value, _ in self.attributes if key == name]
        if len(values) != 1:
            raise ViewError("%s:%d: %s %s has %d '%s' attributes"
                            % (path, self.line, self.kind, " ".join(self.arguments), len(values), name))
        return values[0]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError("%s:%d: cannot read '%s'" % (path, line, text[position:position + 20].split("\n")[0]))
        kind = match.lastgroup
        if kind in ("string", "punctuation", "word"):
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    root = Group("file", [], 1)
    stack = [root]
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != value:
            found = tokens[index][1] if index < len(tokens) else "the end of the file"
            line = tokens[index][2] if index < len(tokens) else tokens[-1][2]
            raise ViewError("%s:%d: expected '%s', found '%s'" % (path, line, value, found))
        index += 1

    while index < len(tokens):
        kind, value, line = tokens[index]
        if value == "}":
            if len(stack) == 1:
                raise ViewError("%s:%d: '}' without a group" % (path, line))
            stack.pop()
            index += 1
            continue
        if kind != "word":
            raise ViewError("%s:%d: expected a name, found '%s'" % (path, line, value))
        index += 1
        if index < len(tokens) and tokens[index][1] == ":":
            index += 1
            words = []
            while index < len(tokens) and tokens[index][1] not in (";", "{", "}"):
                words.append(tokens[index][1])
                index += 1
            expect(";")
            if not words:
                raise ViewError("%s:%d: attribute '%s' has no value" % (path, line, value))
            stack[-1].attributes.append((value, unquote(" ".join(words)), line))
            continue

        # Read the arguments of a group or complex attribute
        expect("(")
        arguments = []
        while index < len(tokens) and tokens[index][1] != ")":
            if tokens[index][1] != ",":
                if tokens[index][0] == "punctuation":
                    raise ViewError("%s:%d: unexpected '%s' in '%s'" % (path, tokens[index][2], tokens[index][1], value))
                arguments.append(unquote(tokens[index][1]))
            index += 1
        expect(")")
        if index < len(tokens) and tokens[index][1] == "{":
            index += 1
            group = Group(value, arguments, line)
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if index < len(tokens) and tokens[index][1] == ";":
            index += 1
        stack[-1].attributes.append((value, arguments, line))

    if len(stack) != 1:
        raise ViewError("%s: group '%s' from line %d is not closed" % (path, stack[-1].kind, stack[-1].line))
    return root


def numbers(text, path, line, what):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise ViewError("%s:%d: %s is not a list of numbers: '%s'" % (path, line, what, text[:60]))


def complex_value(group, name, path):
    entries = [(value, line) for key, value, line in group.attributes if key == name]
    if len(entries) != 1:
        raise ViewError("%s:%d: %s has %d '%s' entries" % (path, group.line, group.kind, len(entries), name))
    value, line = entries[0]
    if not isinstance(value, list) or len(value) != 1:
        raise ViewError("%s:%d: '%s' must hold exactly one list" % (path, line, name))
    return numbers(value[0], path, line, name), line


def read_table(table, templates, path):
    if len(table.arguments) != 1:
        raise ViewError("%s:%d: %s names no template" % (path, table.line, table.kind))
    name = table.arguments[0]
    values, line = complex_value(table, "values", path)
    if name == "scalar":
        if len(values) != 1:
            raise ViewError("%s:%d: scalar %s holds %d values" % (path, line, table.kind, len(values)))
        return None, values
    if name not in templates:
        raise ViewError("%s:%d: template %s is not defined" % (path, table.line, name))
    template = templates[name]
    variables = [value for key, value, _ in template.attributes if key.startswith("variable_")]
    if len(variables) != 1 or variables[0] not in TRANSITION_VARIABLES:
        raise ViewError("%s:%d: %s of template %s varies with %s, not with the input transition alone"
                        % (path, table.line, table.kind, name, ", ".join(variables)))
    has_own_index = any(key == "index_1" for key, _, _ in table.attributes)
    index, _ = complex_value(table if has_own_index else template, "index_1", path)
    if len(index) != len(values):
        raise ViewError("%s:%d: %s holds %d values for %d transitions" % (path, line, table.kind, len(values), len(index)))
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise ViewError("%s:%d: transitions of %s do not rise" % (path, line, table.kind))
    return index, values


def look_up(index, values, transition, where):
    if index is None:
        return values[0]
    if not index[0] <= transition <= index[-1]:
        raise ViewError("%s: transition %g lies outside the table's %g to %g" % (where, transition, index[0], index[-1]))
    for position in range(len(index) - 1):
        low, high = index[position], index[position + 1]
        if low <= transition <= high:
            share = (transition - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    return values[-1]


def pins_of(group):
    found = list(group.children("pin"))
    for kind in ("bus", "bundle"):
        for child in group.children(kind):
            found.extend(child.children("pin"))
    return found


def read_view(path, cell_name, required_pins, transition):
    if not os.path.isfile(path):
        raise ViewError("%s is missing" % path)
    with open(path) as handle:
        root = parse(handle.read(), path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError("%s holds %d library groups" % (path, len(libraries)))
    library = libraries[0]
    unit = library.attribute("time_unit", path)
    if unit not in TIME_UNITS:
        raise ViewError("%s: time unit %s is not read" % (path, unit))
    scale = TIME_UNITS[unit]
    templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
    cells = [group for group in library.children("cell") if group.arguments == [cell_name]]
    if len(cells) != 1:
        raise ViewError("%s holds %d cells named %s" % (path, len(cells), cell_name))
    pins = {group.arguments[0]: group for group in pins_of(cells[0]) if group.arguments}

    # Take the required pins and every other pin marked as a clock
    clock_pins = [name for name, pin in pins.items()
                  if any(key == "clock" and value == "true" for key, value, _ in pin.attributes)]
    for name in required_pins:
        if name not in pins:
            raise ViewError("%s: clock pin %s is missing" % (path, name))
        if name not in clock_pins:
            raise ViewError("%s:%d: pin %s is not marked as a clock" % (path, pins[name].line, name))
    names = list(required_pins) + sorted(name for name in clock_pins if name not in required_pins)

    results = {}
    for name in names:
        pin = pins[name]
        for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            timings = [group for group in pin.children("timing")
                       if any(key == "timing_type" and value == timing_type for key, value, _ in group.attributes)]
            if len(timings) != 1:
                raise ViewError("%s:%d: pin %s has %d %s groups" % (path, pin.line, name, len(timings), timing_type))
            for edge in ("rise", "fall"):
                tables = timings[0].children("cell_" + edge)
                if len(tables) != 1:
                    raise ViewError("%s:%d: %s of pin %s has %d cell_%s tables"
                                    % (path, timings[0].line, timing_type, name, len(tables), edge))
                index, values = read_table(tables[0], templates, path)
                where = "%s:%d" % (path, tables[0].line)
                value = look_up(index, values, transition, where) * scale
                results[(name, timing_type[:3], edge)] = value
    return names, results


def rst_table(cell_name, transition, corners, views):
    title = "Clock insertion of %s from its timing views, at %g ps input transition, in ps" % (cell_name, transition)
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    lines += ["   * - Pin", "     - Corner", "     - Min rise", "     - Min fall", "     - Max rise", "     - Max fall"]
    order = []
    for corner in corners:
        for name in views[corner][0]:
            if name not in order:
                order.append(name)
    for name in order:
        for corner in corners:
            names, results = views[corner]
            if name not in names:
                raise ViewError("clock pin %s is in another view but not in the %s view" % (name, corner))
            lines.append("   * - ``%s``" % name)
            lines.append("     - %s" % CORNER_CODES.get(corner, corner))
            for bound in ("min", "max"):
                for edge in ("rise", "fall"):
                    lines.append("     - %.1f" % results[(name, bound, edge)])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the block's Liberty views")
    parser.add_argument("--cell", default="bsr_partition")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--pins", nargs="+", default=["core_clk", "port_clk"], help="clock pins that must be present")
    parser.add_argument("--transition", type=float, required=True, help="input transition at the clock pins, in ps")
    parser.add_argument("--output", help="RST file to write instead of printing the table")
    args = parser.parse_args()

    views = {}
    try:
        for corner in args.corners:
            path = os.path.join(args.views, "%s_%s.lib" % (args.cell, corner))
            print("clock pins: reading %s" % path, file=sys.stderr)
            views[corner] = read_view(path, args.cell, args.pins, args.transition)
            print("clock pins: %s has clock pins %s" % (corner, ", ".join(views[corner][0])), file=sys.stderr)
        table = rst_table(args.cell, args.transition, args.corners, views)
    except ViewError as error:
        print("CLOCK PINS FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)

    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(table)
        print("clock pins: table written to %s" % args.output, file=sys.stderr)
    else:
        sys.stdout.write(table)
    print("CLOCK PINS PASS: %d clock pins at %d corners" % (len(views[args.corners[0]][0]), len(args.corners)),
          file=sys.stderr)


if __name__ == "__main__":
    main()
