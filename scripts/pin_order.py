#!/usr/bin/env python3
"""Writes the order of the pins on each edge of the die from a DEF's PINS section."""

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
USES = {"SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "RESET", "SCAN", "TIEOFF"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
NUMBER = r"-?\d+"
POINT = re.compile(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)")

# Pin shapes turn about the placement point: (x, y) becomes (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.special = False
        self.use = "SIGNAL"
        self.ports = []
        self.unplaced = False

    def port(self):
        if not self.ports or self.ports[-1]["placement"] is not None:
            self.ports.append({"shapes": [], "placement": None})
        return self.ports[-1]

    @property
    def supply(self):
        return self.special or self.use in ("POWER", "GROUND")


def read_pins(path, problems):
    """Die box, database units and pins of the DEF, up to the end of its PINS section."""
    units = die = None
    seen = set()
    pins = []
    declared = None
    pin = None
    in_pins = False
    try:
        source = open(path)
    except OSError as error:
        problems.append(f"cannot read {path}: {error.strerror}")
        return None, None, []

    with source:
        for number, raw in enumerate(source, start=1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    seen.add("UNITS DISTANCE MICRONS")
                    fields = line.split()
                    valid = len(fields) == 5 and fields[3].isdigit() and int(fields[3]) > 0 and fields[4] == ";"
                    units = int(fields[3]) if valid else None
                    if units is None:
                        problems.append(f"line {number}: unparsed UNITS: {line}")
                elif line.startswith("DIEAREA"):
                    seen.add("DIEAREA")
                    die = die_box(line, number, problems)
                elif re.match(r"PINS\s+\d+\s*;$", line):
                    declared = int(line.split()[1])
                    in_pins = True
                continue

            if line == "END PINS":
                break
            if not line or line.startswith("#"):
                continue
            tokens = line.split()
            if tokens[0] == "-":
                if pin is not None:
                    problems.append(f"line {number}: pin {tokens[1] if len(tokens) > 1 else ''} begins before "
                                    f"pin {pin.name} ends")
                if len(tokens) < 2:
                    problems.append(f"line {number}: unparsed line in PINS: {line}")
                    continue
                pin = Pin(tokens[1], number)
                pins.append(pin)
                tokens = tokens[2:]
            elif pin is None:
                problems.append(f"line {number}: unparsed line in PINS: {line}")
                continue

            ends = bool(tokens) and tokens[-1] == ";"
            if ends:
                tokens = tokens[:-1]
            if not read_items(pin, tokens, number, problems):
                problems.append(f"line {number}: unparsed line in PINS: {line}")
            if ends:
                pin = None
        else:
            if in_pins:
                problems.append(f"{path} ends inside the PINS section")

    if not in_pins:
        problems.append(f"{path} has no PINS section")
    elif declared != len(pins):
        problems.append(f"PINS declares {declared} pins, the section holds {len(pins)}")
    if pin is not None:
        problems.append(f"pin {pin.name} (line {pin.line}) has no closing semicolon")
    for statement in ("UNITS DISTANCE MICRONS", "DIEAREA"):
        if statement not in seen:
            problems.append(f"{path} has no {statement} before PINS")
    return die, units, pins


def die_box(line, number, problems):
    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
    rest = POINT.sub("", line).split()
    if rest != ["DIEAREA", ";"] or len(points) < 2:
        problems.append(f"line {number}: unparsed DIEAREA: {line}")
        return None
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    # A rectilinear outline of more than four corners has no four straight edges
    if len(xs) != 2 or len(ys) != 2 or len(points) not in (2, 4):
        problems.append(f"line {number}: the die area is not a rectangle: {line}")
        return None
    return xs[0], ys[0], xs[1], ys[1]


def read_items(pin, tokens, number, problems):
    """Reads the '+ ITEM ...' parts of one line of a pin; False if any part is not understood."""
    if tokens and tokens[0] != "+":
        return False
    items = []
    for token in tokens:
        if token == "+":
            items.append([])
        else:
            items[-1].append(token)
    for item in items:
        if not item:
            return False
        keyword, arguments = item[0], item[1:]
        text = " ".join(arguments)
        if keyword == "NET" and len(arguments) == 1:
            pass
        elif keyword == "SPECIAL" and not arguments:
            pin.special = True
        elif keyword == "DIRECTION" and len(arguments) == 1 and arguments[0] in DIRECTIONS:
            pin.direction = DIRECTIONS[arguments[0]]
        elif keyword == "USE" and len(arguments) == 1 and arguments[0] in USES:
            pin.use = arguments[0]
        elif keyword == "PORT" and not arguments:
            pin.ports.append({"shapes": [], "placement": None})
        elif keyword == "LAYER" and arguments:
            shape = layer_shape(arguments)
            if shape is None:
                return False
            pin.port()["shapes"].append(shape)
        elif keyword in PLACEMENTS:
            match = re.fullmatch(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)\s+(\S+)", text)
            if not match or match.group(3) not in ORIENTATIONS:
                return False
            port = pin.ports[-1] if pin.ports else pin.port()
            if port["placement"] is not None:
                problems.append(f"line {number}: pin {pin.name} is placed twice")
            port["placement"] = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif keyword == "UNPLACED" and not arguments:
            pin.unplaced = True
        else:
            return False
    return True


def layer_shape(arguments):
    """(layer, x0, y0, x1, y1) of a LAYER item, with its optional MASK, SPACING or DESIGNRULEWIDTH."""
    layer, rest = arguments[0], arguments[1:]
    while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        if len(rest) < 2 or not rest[1].isdigit():
            return None
        rest = rest[2:]
    points = POINT.findall(" ".join(rest))
    if len(points) != 2 or POINT.sub("", " ".join(rest)).strip():
        return None
    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
    return layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def placed_shapes(pin, port):
    x, y, orientation = port["placement"]
    a, b, c, d = ORIENTATIONS[orientation]
    for layer, x0, y0, x1, y1 in port["shapes"]:
        corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((x0, y0), (x1, y1))]
        xs = [px for px, _ in corners]
        ys = [py for _, py in corners]
        yield layer, min(xs), min(ys), max(xs), max(ys)


def edges_touched(box, die):
    _, x0, y0, x1, y1 = box
    touched = []
    if y1 == die[3]:
        touched.append("north")
    if x1 == die[2]:
        touched.append("east")
    if y0 == die[1]:
        touched.append("south")
    if x0 == die[0]:
        touched.append("west")
    return touched


def along_edge(box, edge, die, units):
    """Centre of a shape in um, from the west edge on north and south, from the south edge on east and west."""
    if edge in ("north", "south"):
        return ((box[1] + box[3]) / 2 - die[0]) / units
    return ((box[2] + box[4]) / 2 - die[1]) / units


def place_pins(die, units, pins, problems):
    """Rows of each edge for the signal pins, and the straps of each supply pin on each edge."""
    rows = {edge: [] for edge in EDGES}
    straps = {}
    for pin in pins:
        if pin.unplaced or not pin.ports or any(port["placement"] is None for port in pin.ports):
            problems.append(f"pin {pin.name} (line {pin.line}) is unplaced")
            continue
        if pin.direction is None:
            problems.append(f"pin {pin.name} (line {pin.line}) has no direction")
        if any(not port["shapes"] for port in pin.ports):
            problems.append(f"pin {pin.name} (line {pin.line}) has a port without a shape")
            continue

        for port in pin.ports:
            shapes = list(placed_shapes(pin, port))
            outside = [shape for shape in shapes if shape[1] < die[0] or shape[2] < die[1]
                       or shape[3] > die[2] or shape[4] > die[3]]
            if outside:
                problems.append(f"pin {pin.name} (line {pin.line}) reaches outside the die area")
                continue

            # A supply pin is a set of straps, each of which must end on an edge
            if pin.supply:
                for shape in shapes:
                    touched = edges_touched(shape, die)
                    if not touched:
                        problems.append(f"pin {pin.name} (line {pin.line}) has a {shape[0]} shape on no edge "
                                        f"of the die")
                    for edge in touched:
                        straps.setdefault((pin.name, edge), set()).add((shape[0], along_edge(shape, edge, die, units)))
                continue

            box = ("", min(s[1] for s in shapes), min(s[2] for s in shapes),
                   max(s[3] for s in shapes), max(s[4] for s in shapes))
            touched = edges_touched(box, die)
            if len(touched) != 1:
                where = "on no edge of the die" if not touched else f"on the corner of {' and '.join(touched)}"
                problems.append(f"pin {pin.name} (line {pin.line}) is {where}")
                continue
            edge = touched[0]
            layers = ", ".join(sorted({shape[0] for shape in shapes}))
            rows[edge].append((along_edge(box, edge, die, units), pin.name, pin.direction or "", layers))

    # West to east on north and south, north to south on east and west
    for edge in EDGES:
        rows[edge].sort(key=lambda row: (-row[0] if edge in ("east", "west") else row[0], row[1]))
        for first, second in zip(rows[edge], rows[edge][1:]):
            if first[0] == second[0]:
                problems.append(f"pins {first[1]} and {second[1]} share the position {first[0]:.3f} um "
                                f"on the {edge} edge")
    return rows, straps


def list_table(header, rows, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def document(args, die, units, pins, rows, straps):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signals = sum(len(edge_rows) for edge_rows in rows.values())
    source = f"run {args.run} at commit {args.commit}"
    lines = [f".. Generated by scripts/pin_order.py from {source}; do not edit.", "",
             "Pin order", "=========", "",
             f"The die of ``ace`` is {width:.3f} x {height:.3f} um. Its {signals} signal pins are listed",
             "here edge by edge, in the order in which they are placed. The position is the",
             "centre of the pin, as x from the west edge of the die on the north and south",
             "edges and as y from the south edge on the east and west edges.", ""]
    titles = {"north": "west to east", "south": "west to east", "east": "north to south", "west": "north to south"}
    for edge in EDGES:
        title = f"{edge.capitalize()} edge"
        lines += [title, "-" * len(title), "",
                  f"{len(rows[edge])} pins are placed on this edge.", "",
                  f".. begin {edge} table", ""]
        if rows[edge]:
            lines += list_table(["Pin", "Direction", "Layer", "Position (um)"],
                                [[f"``{name}``", direction, layer, f"{position:.3f}"]
                                 for position, name, direction, layer in rows[edge]],
                                f"{edge.capitalize()} edge, {titles[edge]}, {source}")
        else:
            lines.append("No pin is placed on this edge.")
        lines += ["", f".. end {edge} table", ""]

    if straps:
        lines += ["Supply pins", "-----------", "",
                  "The supplies enter as straps that end on the die edges. Each row gives the",
                  "straps of one supply on one edge, by their centres.", ""]
        table = []
        for (name, edge), found in sorted(straps.items(), key=lambda item: (item[0][0], EDGES.index(item[0][1]))):
            positions = sorted(position for _, position in found)
            layers = ", ".join(sorted({layer for layer, _ in found}))
            steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
            pitch = f"{steps[0]:.3f}" if len(steps) == 1 else (
                f"{steps[0]:.3f} to {steps[-1]:.3f}" if steps else "-")
            direction = next(pin.direction for pin in pins if pin.name == name) or ""
            table.append([f"``{name}``", direction, layers, edge, str(len(positions)),
                          f"{positions[0]:.3f} to {positions[-1]:.3f}", pitch])
        lines += list_table(["Pin", "Direction", "Layer", "Edge", "Straps", "Positions (um)", "Pitch (um)"], table,
                            f"Supply straps, {source}")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="name of the run that wrote the DEF")
    parser.add_argument("--commit", required=True, help="commit of that run")
    args = parser.parse_args()

    problems = []
    if not args.run.strip():
        problems.append("no run is named (--run)")
    if not args.commit.strip():
        problems.append("no commit is named (--commit)")
    die, units, pins = read_pins(args.def_file, problems)
    rows, straps = ({edge: [] for edge in EDGES}, {})
    if die is not None and units is not None:
        rows, straps = place_pins(die, units, pins, problems)

    if problems:
        for problem in problems:
            print(f"FAIL pin_order: {problem}")
        print(f"FAIL pin_order: {len(problems)} problem{'s' if len(problems) != 1 else ''}, {args.output} not written")
        return 1

    with open(args.output, "w") as output:
        output.write("\n".join(document(args, die, units, pins, rows, straps)))
    counts = ", ".join(f"{len(rows[edge])} {edge}" for edge in EDGES)
    print(f"pin_order: {args.output} written ({counts}; {len({name for name, _ in straps})} supply pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
