#!/usr/bin/env python3
"""Pin map of a hardened level"""

import argparse
import os
import re
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
BUS_BIT = re.compile(r"^(?P<base>.+)\[(?P<index>\d+)\]$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class PinMapError(Exception):
    pass


class Pin:
    def __init__(self, name, where):
        self.name = name
        self.where = where
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


def to_units(text, scale, where):
    if not NUMBER.match(text):
        raise PinMapError("%s: '%s' is not a number" % (where, text))
    return int(round(float(text) * scale))


def polygon_box(values, where):
    if len(values) < 6 or len(values) % 2:
        raise PinMapError("%s: a polygon needs at least three points" % where)
    xs = values[0::2]
    ys = values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


# LEF abstract

LEF_TOP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
LEF_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "DENSITY"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "PROPERTY"}


def read_lef(path, macro_name):
    """Outline and pins of one macro, in thousandths of a micron"""
    scale = 1000
    pins = []
    outline = None
    origin = (0, 0)
    state = "top"
    found = False
    other = ""
    pin = None
    layer = None

    with open(path) as handle:
        lines = handle.readlines()
    for number, raw in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        keyword = words[0]

        if state == "top":
            if keyword in LEF_TOP and text.endswith(";"):
                continue
            if text == "UNITS":
                state = "units"
                continue
            if keyword == "MACRO" and len(words) == 2:
                state = "macro" if words[1] == macro_name else "other"
                found = found or words[1] == macro_name
                other = words[1]
                continue
            if text == "END LIBRARY":
                state = "end"
                continue
        elif state == "units":
            if keyword == "DATABASE" and len(words) == 3 and text.endswith(";"):
                continue
            if text == "END UNITS":
                state = "top"
                continue
        elif state == "other":
            if text == "END " + other:
                state = "top"
            continue
        elif state == "macro":
            if keyword in LEF_MACRO and text.endswith(";"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                outline = (to_units(words[1], scale, where), to_units(words[3], scale, where))
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                origin = (to_units(words[1], scale, where), to_units(words[2], scale, where))
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = Pin(words[1], where)
                pins.append(pin)
                state = "pin"
                continue
            if text == "OBS":
                state = "obs"
                continue
            if text == "END " + macro_name:
                state = "top"
                continue
        elif state == "pin":
            if keyword in LEF_PIN or keyword.startswith("ANTENNA"):
                if not text.endswith(";"):
                    raise PinMapError("%s: cannot read '%s'" % (where, text))
                if keyword == "DIRECTION":
                    pin.direction = words[1].lower()
                if keyword == "USE":
                    pin.use = words[1].upper()
                continue
            if keyword == "PORT" and len(words) <= 2:
                state = "port"
                layer = None
                continue
            if text == "END " + pin.name:
                state = "macro"
                continue
        elif state in ("port", "obs"):
            if keyword == "LAYER" and len(words) >= 2:
                layer = words[1]
                continue
            if keyword in ("RECT", "POLYGON") and text.endswith(";"):
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if keyword == "RECT" and len(values) != 4:
                    raise PinMapError("%s: a rectangle needs four numbers" % where)
                values = [to_units(value, scale, where) for value in values]
                box = tuple(values) if keyword == "RECT" else polygon_box(values, where)
                if state == "port":
                    if layer is None:
                        raise PinMapError("%s: shape of pin %s before its layer" % (where, pin.name))
                    pin.shapes.append((layer, box))
                continue
            if keyword == "VIA" and text.endswith(";"):
                if state == "port":
                    raise PinMapError("%s: pin %s is drawn as a via, which is not read" % (where, pin.name))
                continue
            if text == "END":
                state = "pin" if state == "port" else "macro"
                continue
        raise PinMapError("%s: cannot read '%s'" % (where, text))

    if not found:
        raise PinMapError("%s holds no macro %s" % (path, macro_name))
    if state != "end":
        raise PinMapError("%s ends inside a %s section" % (path, state))
    if outline is None:
        raise PinMapError("%s: macro %s has no SIZE" % (path, macro_name))
    shift_x, shift_y = origin
    for pin in pins:
        pin.shapes = [(layer, (x0 + shift_x, y0 + shift_y, x1 + shift_x, y1 + shift_y))
                      for layer, (x0, y0, x1, y1) in pin.shapes]
    return (0, 0, outline[0], outline[1]), pins, scale


# DEF, the die area and the PINS section

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def def_points(tokens, start, count, where):
    """Read count points written as ( x y ) from tokens[start:]"""
    values = []
    position = start
    for _ in range(count):
        if tokens[position:position + 1] != ["("] or tokens[position + 3:position + 4] != [")"]:
            raise PinMapError("%s: expected a point ( x y ) at '%s'" % (where, " ".join(tokens[position:position + 4])))
        for text in tokens[position + 1:position + 3]:
            if not re.match(r"^-?\d+$", text):
                raise PinMapError("%s: '%s' is not a whole number" % (where, text))
            values.append(int(text))
        position += 4
    return values, position


def read_def_pin(tokens, where):
    """One pin statement of the PINS section, with its shapes placed"""
    try:
        return place_def_pin(tokens, where)
    except IndexError:
        raise PinMapError("%s: pin statement '%s' ends early" % (where, " ".join(tokens[:8])))


def place_def_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinMapError("%s: cannot read '%s'" % (where, " ".join(tokens[:8])))
    pin = Pin(tokens[1].replace("\\", ""), where)
    ports = [{"shapes": [], "place": None}]
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            raise PinMapError("%s: cannot read '%s' in pin %s" % (where, " ".join(tokens[position:position + 4]), pin.name))
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        position += 2
        if keyword == "NET":
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = tokens[position].lower()
            position += 1
        elif keyword == "USE":
            pin.use = tokens[position].upper()
            position += 1
        elif keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[position]
            position += 1
            while position < len(tokens) and tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            if keyword == "LAYER":
                values, position = def_points(tokens, position, 2, where)
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
            else:
                count = 0
                while position + 4 * count < len(tokens) and tokens[position + 4 * count] == "(":
                    count += 1
                values, position = def_points(tokens, position, count, where)
                box = polygon_box(values, where)
            ports[-1]["shapes"].append((layer, box))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            values, position = def_points(tokens, position, 1, where)
            orientation = tokens[position] if position < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise PinMapError("%s: pin %s has orientation '%s'" % (where, pin.name, orientation))
            ports[-1]["place"] = (values[0], values[1], orientation)
            position += 1
        else:
            raise PinMapError("%s: cannot read '+ %s' in pin %s" % (where, keyword, pin.name))

    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise PinMapError("%s: pin %s has shapes but no placement" % (where, pin.name))
        if not port["shapes"]:
            continue
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            pin.shapes.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    return pin


def read_def(path):
    """Die area and pins of a DEF, in its own database units"""
    scale = None
    die = None
    pins = []
    declared = None
    statement = []
    statement_line = 0
    in_pins = False
    seen_pins = False

    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            where = "%s:%d" % (path, number)
            text = raw.strip()
            if not in_pins:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    words = text.rstrip(";").split()
                    if len(words) != 4 or not words[3].isdigit():
                        raise PinMapError("%s: cannot read '%s'" % (where, text))
                    scale = int(words[3])
                elif text.startswith("DIEAREA"):
                    tokens = text.rstrip(";").split()
                    count = (len(tokens) - 1) // 4
                    values, _ = def_points(tokens, 1, count, where)
                    if count < 2:
                        raise PinMapError("%s: the die area needs two points or more" % where)
                    xs, ys = values[0::2], values[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif text.startswith("PINS"):
                    words = text.rstrip(";").split()
                    if len(words) != 2 or not words[1].isdigit():
                        raise PinMapError("%s: cannot read '%s'" % (where, text))
                    declared = int(words[1])
                    in_pins = True
                    seen_pins = True
                continue

            if text == "END PINS":
                if statement:
                    raise PinMapError("%s: pin statement from line %d has no ';'" % (where, statement_line))
                in_pins = False
                break
            if not text:
                continue
            if not statement:
                statement_line = number
                if not text.startswith("- "):
                    raise PinMapError("%s: cannot read '%s'" % (where, text))
            statement.extend(text.split())
            if statement[-1] == ";":
                pins.append(read_def_pin(statement[:-1], "%s:%d" % (path, statement_line)))
                statement = []
            elif text.endswith(";"):
                raise PinMapError("%s: cannot read '%s'" % (where, text))

    if scale is None:
        raise PinMapError("%s has no UNITS DISTANCE MICRONS line" % path)
    if die is None:
        raise PinMapError("%s has no DIEAREA" % path)
    if not seen_pins:
        raise PinMapError("%s has no PINS section" % path)
    if in_pins:
        raise PinMapError("%s ends inside the PINS section" % path)
    if declared != len(pins):
        raise PinMapError("%s declares %d pins and lists %d" % (path, declared, len(pins)))
    return die, pins, scale


# Pins against the outline

def pin_edge(pin, die, scale):
    """The one edge that every shape of a signal pin touches"""
    if not pin.shapes:
        raise PinMapError("pin %s (%s) has no shapes" % (pin.name, pin.where))
    touched = set()
    for _, (x0, y0, x1, y1) in pin.shapes:
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise PinMapError("pin %s (%s) reaches outside the outline" % (pin.name, pin.where))
        edges = {edge for edge, touches in (("west", x0 == die[0]), ("east", x1 == die[2]),
                                             ("south", y0 == die[1]), ("north", y1 == die[3])) if touches}
        touched |= edges
        if not edges:
            raise PinMapError("pin %s (%s) at (%.3f, %.3f) lies on no edge of the outline"
                              % (pin.name, pin.where, (x0 + x1) / 2 / scale, (y0 + y1) / 2 / scale))
    if len(touched) != 1:
        raise PinMapError("pin %s (%s) touches the %s edges, so its edge is ambiguous"
                          % (pin.name, pin.where, " and ".join(sorted(touched))))
    return touched.pop()


def along(edge, box):
    x0, y0, x1, y1 = box
    return (x0, x1) if edge in ("north", "south") else (y0, y1)


def bus_name(base, indices):
    if indices == [None]:
        return base
    ordered = sorted(indices, reverse=True)
    runs = []
    start = previous = ordered[0]
    for index in ordered[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        runs.append("%d" % start if start == previous else "%d:%d" % (start, previous))
        if index is not None:
            start = previous = index
    return "%s[%s]" % (base, ",".join(runs))


def map_pins(die, pins, scale):
    """Signal pins grouped by edge, layer and bus; supply pins by net and layer"""
    buses = {}
    supplies = {}
    names = set()
    for pin in pins:
        if pin.name in names:
            raise PinMapError("pin %s (%s) is listed twice" % (pin.name, pin.where))
        names.add(pin.name)
        if pin.is_supply():
            if not pin.shapes:
                raise PinMapError("supply pin %s (%s) has no shapes" % (pin.name, pin.where))
            for layer, box in pin.shapes:
                supplies.setdefault((pin.name, pin.use.lower(), layer), []).append(box)
            continue
        edge = pin_edge(pin, die, scale)
        layers = "/".join(sorted({layer for layer, _ in pin.shapes}))
        match = BUS_BIT.match(pin.name)
        base, index = (match.group("base"), int(match.group("index"))) if match else (pin.name, None)
        low = min(along(edge, box)[0] for _, box in pin.shapes)
        high = max(along(edge, box)[1] for _, box in pin.shapes)
        entry = buses.setdefault((edge, layers, base), {"indices": [], "low": low, "high": high, "directions": set()})
        entry["indices"].append(index)
        entry["low"] = min(entry["low"], low)
        entry["high"] = max(entry["high"], high)
        entry["directions"].add(pin.direction or "unknown")
    for (edge, layers, base), entry in buses.items():
        if None in entry["indices"] and len(entry["indices"]) > 1:
            raise PinMapError("%s is both a bus and a single pin on the %s edge" % (base, edge))
    return buses, supplies


# Tables

def microns(value, scale):
    return "%.3f" % (value / scale)


def list_table(title, header, rows, widths=None):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: %s" % " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines + [""]


def level_section(level, source, run, die, buses, supplies, scale):
    width = microns(die[2] - die[0], scale)
    height = microns(die[3] - die[1], scale)
    signal_count = sum(len(entry["indices"]) for entry in buses.values())
    lines = [level, "-" * len(level), ""]
    lines += textwrap.wrap("``%s`` is %s x %s um with %d signal pins, read from its %s (run %s)."
                           % (level, width, height, signal_count, source, run), 79)
    lines.append("")

    summary = {}
    for (edge, layers, base), entry in buses.items():
        item = summary.setdefault((edge, layers), {"count": 0, "low": entry["low"], "high": entry["high"]})
        item["count"] += len(entry["indices"])
        item["low"] = min(item["low"], entry["low"])
        item["high"] = max(item["high"], entry["high"])
    rows = []
    for edge in EDGES:
        for (item_edge, layers), item in sorted(summary.items()):
            if item_edge == edge:
                rows.append([edge, layers, str(item["count"]), microns(item["low"], scale), microns(item["high"], scale)])
    lines += list_table("Signal pins of %s by edge and layer (run %s)" % (level, run),
                        ["Edge", "Layer", "Pins", "From (um)", "To (um)"], rows)

    rows = []
    for edge in EDGES:
        entries = sorted(((entry["low"], base, layers, entry) for (item_edge, layers, base), entry in buses.items()
                          if item_edge == edge), key=lambda item: (item[0], item[1]))
        for low, base, layers, entry in entries:
            directions = "/".join(sorted(entry["directions"]))
            rows.append([edge, "``%s``" % bus_name(base, entry["indices"]), directions, layers,
                         str(len(entry["indices"])), microns(entry["low"], scale), microns(entry["high"], scale)])
    lines += list_table("Signal pins of %s by bus (run %s)" % (level, run),
                        ["Edge", "Pins", "Direction", "Layer", "Count", "From (um)", "To (um)"], rows,
                        [8, 30, 10, 8, 8, 10, 10])

    rows = []
    for (net, use, layer), boxes in sorted(supplies.items()):
        spans_x = [x1 - x0 for x0, _, x1, _ in boxes]
        spans_y = [y1 - y0 for _, y0, _, y1 in boxes]
        horizontal = sum(spans_x) >= sum(spans_y)
        widths = sorted({(y1 - y0) if horizontal else (x1 - x0) for x0, y0, x1, y1 in boxes})
        centres = sorted({(y0 + y1) if horizontal else (x0 + x1) for x0, y0, x1, y1 in boxes})
        steps = [(later - earlier) / 2 for earlier, later in zip(centres, centres[1:])]
        pitch = max(set(steps), key=steps.count) if steps else None
        extent = [min(box[0] for box in boxes), min(box[1] for box in boxes),
                  max(box[2] for box in boxes), max(box[3] for box in boxes)]
        rows.append(["``%s``" % net, use, layer, "%d %s" % (len(boxes), "horizontal" if horizontal else "vertical"),
                     "/".join(microns(value, scale) for value in widths),
                     microns(pitch, scale) if pitch is not None else "",
                     "x %s to %s, y %s to %s" % tuple(microns(extent[index], scale) for index in (0, 2, 1, 3))])
    if rows:
        lines += list_table("Supply pins of %s (run %s)" % (level, run),
                            ["Net", "Use", "Layer", "Shapes", "Width (um)", "Pitch (um)", "Extent (um)"], rows)
    else:
        lines += ["``%s`` has no supply pins in this view." % level, ""]
    return lines


def read_level(path, level):
    if not os.path.isfile(path):
        raise PinMapError("%s is missing" % path)
    if path.endswith(".lef"):
        die, pins, scale = read_lef(path, level)
        source = "abstract"
    elif path.endswith(".def"):
        die, pins, scale = read_def(path)
        source = "final DEF"
    else:
        raise PinMapError("%s is neither a LEF abstract (.lef) nor a DEF (.def)" % path)
    return die, pins, scale, source


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "RUN"),
                        help="level name, its LEF abstract or DEF, and the run that made it")
    parser.add_argument("--output", help="RST file to write instead of printing the tables")
    args = parser.parse_args()

    body = []
    sources = []
    try:
        for level, path, run in args.level:
            print("pin map: reading %s from %s" % (level, path), file=sys.stderr)
            die, pins, scale, source = read_level(path, level)
            buses, supplies = map_pins(die, pins, scale)
            for edge in EDGES:
                count = sum(len(entry["indices"]) for (item_edge, _, _), entry in buses.items() if item_edge == edge)
                print("pin map: %s %s edge, %d pins" % (level, edge, count), file=sys.stderr)
            print("pin map: %s %d supply pin shapes" % (level, sum(len(boxes) for boxes in supplies.values())),
                  file=sys.stderr)
            body += level_section(level, source, run, die, buses, supplies, scale)
            sources.append("%s, %s of run %s" % (level, os.path.basename(path), run))
    except (PinMapError, OSError) as error:
        print("PIN MAP FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)

    header = [".. Generated by scripts/pin_map.py (make pin-map), do not edit. Read from:"]
    header += ["   %s" % source for source in sources]
    header += ["",
              "Pin map", "=======", ""]
    header += textwrap.wrap(
        "Every signal pin of a level lies on the one edge of its outline that it touches, "
        "and its supply pins are straps across the level. Positions are measured from the "
        "southwest corner of the level, along the north and south edges from its west edge "
        "and along the east and west edges from its south edge. A bus that is split over "
        "two edges or layers has a row for each part.", 79) + [""]
    text = "\n".join(header + body).rstrip("\n") + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
        print("pin map: tables written to %s" % args.output, file=sys.stderr)
    else:
        sys.stdout.write(text)
    print("PIN MAP PASS: %d levels" % len(args.level), file=sys.stderr)


if __name__ == "__main__":
    main()
