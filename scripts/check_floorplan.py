#!/usr/bin/env python3
"""Checks a placed ace DEF and the flow settings against the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization of the core less macros, cells without taps, in the placed design. Under the lower bound the
# core must be the least floorplan, which the macro rows and the least bands set at 3:2.
UTILIZATION = (0.50, 0.66)
LEAST_CORE = (3601.80, 2401.76)

# Macro rows from north: instance pattern, master, row, side, DEF orientation and, where the
# floorplan fixes it, the edge that the port's data pins must face. Row 3 has no east pair.
MACROS = [
    (r"gen_lane\\?\[2\\?\][./]u_lane[./]u_bank[01][./]u_sram", "sky130_sram_2kbyte_1rw1r_32x512_8", "1", "west", "FS", ("1", "S")),
    (r"u_chunk[01][./]u_sram", "sky130_sram_1kbyte_1rw1r_32x256_8", "1", "east", "N", ("0", "S")),
    (r"gen_lane\\?\[1\\?\][./]u_lane[./]u_bank[01][./]u_sram", "sky130_sram_2kbyte_1rw1r_32x512_8", "2", "west", "FS", ("1", "S")),
    (r"u_ks[01][./]u_sram", "sky130_sram_1kbyte_1rw1r_32x256_8", "2", "east", "FS", ("0", "N")),
    (r"u_spec[01][./]u_sram", "sky130_sram_2kbyte_1rw1r_32x512_8", "3", "west", "N", ("1", "N")),
    (r"gen_lane\\?\[0\\?\][./]u_lane[./]u_bank[01][./]u_sram", "sky130_sram_2kbyte_1rw1r_32x512_8", "4", "west", "N", ("1", "N")),
    (r"u_pp[01][./]u_sram", "sky130_sram_1kbyte_1rw1r_8x1024_8", "4", "east", "N", None),
]
ROWS = "1234"
INSET = 25.0
PAIR_GAP = 60.0
TOLERANCE = 0.5
KEEPOUT = 2.0
ROW_PIECE = 14.0
STRIPE_PITCH = 27.14

CHAINS = 8
TREE_FANOUT = 50
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxt[np]_")
PASS_CELL = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|bufbuf)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
TIE_CELL = re.compile(r"__conb_\d+$")
AND_CELL = re.compile(r"__and2_\d+$")


class Unreadable(Exception):
    pass


# LEF: class, size and pins of each master
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        master = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and master is None:
                master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                master = pin = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(w) for w in words[1:5]))
    return masters


# DEF: statements of the sections that the checks read
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "stripes": [],
              "special_layers": collections.defaultdict(set), "routed_layers": collections.defaultdict(set)}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = tuple(int(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"name": name, "x": int(x) / scale, "y": int(y) / scale, "count": int(count_x),
                               "step": int(step_x) / scale})

    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        sections[name] = found.group(1) if found else None
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if sections[name] is None:
            raise Unreadable(f"DEF has no {name} section")

    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component["status"] = word
                component["x"] = int(words[i + 2]) / scale
                component["y"] = int(words[i + 3]) / scale
                component["orient"] = words[i + 5]
        design["components"][words[1]] = component

    # One entry for each port shape of a pin
    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        parts = re.split(r"\+\s+PORT\b", statement)
        head = parts[0].split()
        common = {"net": None, "direction": None, "use": "SIGNAL"}
        for i, word in enumerate(head):
            if word == "NET":
                common["net"] = head[i + 1]
            elif word == "DIRECTION":
                common["direction"] = head[i + 1]
            elif word == "USE":
                common["use"] = head[i + 1]
        for part in (parts[1:] if len(parts) > 1 else parts):
            pin = dict(common, layer=None, x=None, y=None, rects=[])
            shape = part.split()
            offsets = []
            for i, word in enumerate(shape):
                if word == "LAYER":
                    offsets.append((shape[i + 1], [int(shape[i + k]) / scale for k in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                    pin["x"] = int(shape[i + 2]) / scale
                    pin["y"] = int(shape[i + 3]) / scale
            if offsets:
                pin["layer"] = offsets[0][0]
            if pin["x"] is not None:
                for layer, (x0, y0, x1, y1) in offsets:
                    pin["rects"].append((layer, (pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1)))
            design["pins"].setdefault(words[1], []).append(pin)

    if sections["BLOCKAGES"]:
        for statement in sections["BLOCKAGES"].split(";"):
            if "PLACEMENT" not in statement:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if rect:
                design["blockages"].append({"soft": "+ SOFT" in statement,
                                            "rect": tuple(int(v) / scale for v in rect.groups())})

    for statement in sections["SPECIALNETS"].split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            current = words[1]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["special_layers"][current].add(layer)
        # Straight wires of a width, as (net, layer, x0, y0, x1, y1)
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", statement):
            if int(width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["stripes"].append((current, layer, int(x0) / scale, int(y0) / scale, int(x1) / scale, int(y1) / scale))

    for statement in sections["NETS"].split(";"):
        body = statement.strip()
        if not body.startswith("-"):
            continue
        name = body.split()[1]
        head = body.split("+", 1)[0]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][name] = [(comp, pin) for comp, pin in terms]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body):
            design["routed_layers"][name].add(layer)
    return design


# Flow settings: NAME = value lines of a make include
def read_config(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"config {path}: {error}")
    for line in lines:
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# Ports table of the interface document: name, width and edge
def read_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"interface document {path}: {error}")
    section = re.search(r"^Ports\n-+\n(.*?)^\S[^\n]*\n[-~=]+\n", text, re.M | re.S)
    if not section:
        raise Unreadable("interface document has no Ports section")
    table = re.search(r"\.\. list-table::.*?\n(?=\S)", section.group(1), re.S)
    if not table:
        raise Unreadable("Ports section has no table")
    rows = re.split(r"^\s*\* - ", table.group(0), flags=re.M)[1:]
    header = [cell.strip() for cell in re.split(r"^\s*- ", "- " + rows[0], flags=re.M) if cell.strip()]
    if "Port" not in header or "Edge of the die" not in header or "Width" not in header:
        raise Unreadable(f"Ports table has columns {header}")
    ports = {}
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"^\s*- ", "- " + row, flags=re.M) if cell.strip()]
        if len(cells) < len(header):
            raise Unreadable(f"Ports row {cells} is short")
        record = dict(zip(header, cells))
        name = record["Port"].strip("`")
        edge = record["Edge of the die"]
        ports[name] = {"width": int(record["Width"]), "edge": edge.split(",")[0].strip(),
                       "centre": "centre" in edge}
    if not ports:
        raise Unreadable("Ports table is empty")
    return ports


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, detail=""):
        if problems:
            self.failed.append(name)
            shown = "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "")
            print(f"FAIL {name}: {shown}")
        else:
            print(f"PASS {name}" + (f": {detail}" if detail else ""))


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Edge of the placed macro that a pin rectangle of its LEF lies on
def pin_edge(rect, size, orient):
    width, height = size
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    distance = {"W": x, "E": width - x, "S": y, "N": height - y}
    return min(distance, key=distance.get)


def port_side(masters, master, port, orient):
    edges = collections.Counter()
    for name, pin in masters[master]["pins"].items():
        if re.match(rf"^(din|dout){port}\[", name) and pin["rects"]:
            edges[pin_edge(pin["rects"][0], masters[master]["size"], orient)] += 1
    return edges.most_common(1)[0][0] if edges else None


def core_box(design):
    if not design["rows"]:
        raise Unreadable("DEF has no ROW")
    left = min(row["x"] for row in design["rows"])
    bottom = min(row["y"] for row in design["rows"])
    right = max(row["x"] + row["count"] * row["step"] for row in design["rows"])
    top = max(row["y"] for row in design["rows"]) + 2.72
    return left, bottom, right, top


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_utilization(report, design, masters, core, macros):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in macros.values())
    cells = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE":
            cells += master["size"][0] * master["size"][1]
    utilization = cells / (core_area - macro_area)
    low, high = UTILIZATION
    size = (core[2] - core[0], core[3] - core[1])
    least = all(abs(actual - wanted) <= 0.005 * wanted for actual, wanted in zip(size, LEAST_CORE))
    detail = f"{100 * utilization:.1f}% of the core less macros"
    problems = []
    if utilization > high:
        problems.append(f"{detail}, over {100 * high:.0f}%")
    elif utilization < low and not least:
        problems.append(f"{detail}, under {100 * low:.0f}% in a core of {size[0]:.1f} x {size[1]:.1f} um, "
                        f"larger than the least {LEAST_CORE[0]} x {LEAST_CORE[1]} um")
    elif utilization < low:
        detail += ", under the target since the least floorplan binds"
    report.item("utilization", problems, detail)


def find_macros(report, design, masters):
    placed = {}
    slots = {}
    problems = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            if component["status"] not in ("FIXED", "PLACED"):
                problems.append(f"{name} is not placed")
                continue
            placed[name] = box_of(component, masters)
    for pattern, master, row, side, orient, port in MACROS:
        found = [name for name in placed
                 if re.fullmatch(r"\\?" + pattern, name) and design["components"][name]["master"] == master]
        if len(found) != 2:
            problems.append(f"{len(found)} {master} match {pattern}, expected 2")
        for name in found:
            slots[name] = (row, side, orient, port)
    for name in placed:
        if name not in slots:
            problems.append(f"{name} belongs to no row")
    report.item("macro_slots", problems, f"{len(slots)} macros in their rows")
    return placed, slots


def check_macros(report, design, masters, core, placed, slots):
    # Rows in order from north, sides apart
    row_span = {}
    for name, (row, side, orient, port) in slots.items():
        box = placed[name]
        low, high = row_span.get(row, (box[1], box[3]))
        row_span[row] = (min(low, box[1]), max(high, box[3]))
    problems = []
    if all(row in row_span for row in ROWS):
        for upper, lower in zip(ROWS, ROWS[1:]):
            if not row_span[upper][0] > row_span[lower][1]:
                problems.append(f"rows {upper} and {lower} are not in order from north")
    else:
        problems.append(f"a macro row of {', '.join(ROWS)} is empty")
    for name, (row, side, orient, port) in slots.items():
        centre = (placed[name][0] + placed[name][2]) / 2
        if (centre < (core[0] + core[2]) / 2) != (side == "west"):
            problems.append(f"{name} is not on the {side} side")
    report.item("macro_rows", problems, f"{len(ROWS)} rows from north, pairs west and east")

    # Insets and pair gaps
    problems = []
    for row in ROWS:
        for side in ("west", "east"):
            boxes = sorted(placed[name] for name, slot in slots.items() if slot[:2] == (row, side))
            if len(boxes) != 2:
                continue
            inset = boxes[0][0] - core[0] if side == "west" else core[2] - boxes[1][2]
            gap = boxes[1][0] - boxes[0][2]
            if abs(inset - INSET) > TOLERANCE:
                problems.append(f"row {row} {side} inset {inset:.2f} um, not {INSET}")
            if abs(gap - PAIR_GAP) > TOLERANCE:
                problems.append(f"row {row} {side} pair {gap:.2f} um apart, not {PAIR_GAP}")
    report.item("macro_insets", problems, f"{INSET} um insets, pairs {PAIR_GAP} um apart")

    # Orientation, and the side that each fixed port faces by the LEF's pins
    problems = []
    for name, (row, side, orient, port) in sorted(slots.items()):
        actual = design["components"][name]["orient"]
        if actual != orient:
            problems.append(f"{name} is {actual}, not {orient}")
        if port:
            number, edge = port
            facing = port_side(masters, design["components"][name]["master"], number, actual)
            if facing != edge:
                problems.append(f"{name} port {number} faces {facing}, not {edge}")
    report.item("macro_orientation", problems, "orientations and port sides as the table gives")

    # Keep-outs: no row and no cell within the halo of a macro
    problems = []
    for row in design["rows"]:
        piece = (row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + 2.72)
        for name, box in placed.items():
            grown = (box[0] - KEEPOUT, box[1] - KEEPOUT, box[2] + KEEPOUT, box[3] + KEEPOUT)
            if overlap(piece, grown) > 0:
                problems.append(f"row {row['name']} runs within {KEEPOUT} um of {name}")
                break
    report.item("keepouts", problems, f"rows cut {KEEPOUT} um or more from every macro")

    # Row pieces that would get no tap
    problems = [f"row {row['name']} is {row['count'] * row['step']:.2f} um long" for row in design["rows"]
                if row["count"] * row["step"] < ROW_PIECE]
    report.item("row_pieces", problems, f"no row piece under {ROW_PIECE} um")

    # Soft blockages over the channel of each pair and its inset
    problems = []
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    for row in ROWS:
        for side in ("west", "east"):
            boxes = sorted(placed[name] for name, slot in slots.items() if slot[:2] == (row, side))
            if len(boxes) != 2:
                continue
            spans = [(boxes[0][2], boxes[1][0], boxes[0])]
            if side == "west":
                spans.append((core[0], boxes[0][0], boxes[0]))
            else:
                spans.append((boxes[1][2], core[2], boxes[1]))
            for left, right, box in spans:
                gap = (left, box[1], right, box[3])
                area = (gap[2] - gap[0]) * (gap[3] - gap[1])
                covered = sum(overlap(gap, rect) for rect in soft)
                if area > 0 and covered < 0.9 * area:
                    problems.append(f"row {row} {side} gap {left:.1f} to {right:.1f} um is "
                                    f"{100 * covered / area:.0f}% under soft blockages")
    report.item("soft_blockages", problems, f"{len(soft)} soft blockages over channels and insets")


def check_pins(report, design, ports, placed, core):
    die = design["die"]
    problems = []
    side_problems = []
    band_problems = []
    count = 0
    for port, spec in ports.items():
        names = [port] if spec["width"] == 1 else [f"{port}[{i}]" for i in range(spec["width"])]
        for name in names:
            shapes = design["pins"].get(name)
            if not shapes or shapes[0]["x"] is None:
                problems.append(f"{name} has no placed pin")
                continue
            count += 1
            x, y = shapes[0]["x"], shapes[0]["y"]
            distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distance, key=distance.get)
            if edge != spec["edge"]:
                problems.append(f"{name} is on the {edge} edge, not {spec['edge']}")
                continue
            near = [box for box in placed.values()
                    if (edge == "north" and box[3] > core[3] - 600) or (edge == "south" and box[1] < core[1] + 600)]
            if spec["centre"] and edge in ("north", "south"):
                west = [box[2] for box in near if box[2] <= x]
                east = [box[0] for box in near if box[0] >= x]
                inside = all(box[2] <= x or box[0] >= x for box in near)
                if not (west and east and inside):
                    side_problems.append(f"{name} at x {x:.1f} is not in the column between the macro pairs")
            if edge in ("west", "east"):
                beside = [box for box in placed.values()
                          if (edge == "west" and box[0] < core[0] + 100) or (edge == "east" and box[2] > core[2] - 100)]
                for box in beside:
                    if box[1] <= y <= box[3]:
                        band_problems.append(f"{name} at y {y:.1f} is beside a macro, not in a logic band")
                        break
    report.item("pin_sides", problems, f"{count} port pins on their edges")
    report.item("pin_centre", side_problems, "centre pins between the macro pairs")
    report.item("pin_bands", band_problems, "side pins in the logic bands")


# Logic regions: the bands between the macro rows across the core, and beside each row the column
# between its pairs, which beside a row without an east pair reaches the east core edge
def logic_regions(core, placed, slots):
    spans = {}
    for name, (row, side, orient, port) in slots.items():
        box = placed[name]
        low, high = spans.get(row, (box[1], box[3]))
        spans[row] = (min(low, box[1]), max(high, box[3]))
    regions = [("north band", (core[0], spans[ROWS[0]][1], core[2], core[3]))]
    for upper, lower in zip(ROWS, ROWS[1:]):
        regions.append((f"band between rows {upper} and {lower}", (core[0], spans[lower][1], core[2], spans[upper][0])))
    regions.append(("south band", (core[0], core[1], core[2], spans[ROWS[-1]][0])))
    for row in ROWS:
        west = [placed[name] for name, slot in slots.items() if slot[:2] == (row, "west")]
        east = [placed[name] for name, slot in slots.items() if slot[:2] == (row, "east")]
        left = max(box[2] for box in west) if west else core[0]
        right = min(box[0] for box in east) if east else core[2]
        bottom = max(box[1] for box in west + east)
        top = min(box[3] for box in west + east)
        name = f"column beside row {row}" + ("" if east else " and the east slot")
        regions.append((name, (left, bottom, right, top)))
    return regions


# Power grid: met4 stripes of each supply over every logic region, never further apart than two pitches
def check_grid(report, design, core, placed, slots):
    problems = []
    regions = logic_regions(core, placed, slots)
    for name, (left, bottom, right, top) in regions:
        if right - left <= 0 or top - bottom <= 0:
            problems.append(f"{name} is empty")
            continue
        for net in ("VDD", "VSS"):
            xs = sorted({x0 for stripe_net, layer, x0, y0, x1, y1 in design["stripes"]
                         if stripe_net == net and layer == "met4" and x0 == x1 and left <= x0 <= right
                         and min(top, max(y0, y1)) - max(bottom, min(y0, y1)) >= 0.5 * (top - bottom)})
            edges = [left] + xs + [right]
            widest = max(b - a for a, b in zip(edges, edges[1:]))
            if widest > 2 * STRIPE_PITCH:
                problems.append(f"{name}: {len(xs)} met4 {net} stripes, a gap of {widest:.1f} um")
    report.item("grid_stripes", problems, f"met4 stripes of VDD and VSS over {len(regions)} logic regions")


def check_layers(report, design, settings):
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "met4":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not met4")
    if settings.get("MIN_ROUTING_LAYER", "met1") != "met1":
        problems.append(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for name, shapes in design["pins"].items():
        for shape in shapes:
            if shape["use"] in ("POWER", "GROUND"):
                continue
            if shape["layer"] not in SIGNAL_LAYERS:
                problems.append(f"signal pin {name} on {shape['layer']}")
    for name, layers in design["routed_layers"].items():
        if layers - SIGNAL_LAYERS - {"li1"}:
            problems.append(f"net {name} routed on {sorted(layers - SIGNAL_LAYERS)}")
    supplies = {name for name, shapes in design["pins"].items() if shapes[0]["use"] in ("POWER", "GROUND")}
    for name, layers in design["special_layers"].items():
        if "met5" in layers and name not in supplies:
            problems.append(f"special net {name} on met5 is no supply")
    report.item("routing_layers", problems, "signals on met1 to met4, met5 for the grid")

    # Supply pins on met5 where the straps meet the west and east edges
    problems = []
    die = design["die"]
    for net in ("VDD", "VSS"):
        rects = [rect for pins in design["pins"].values() for shape in pins if shape["net"] == net
                 for layer, rect in shape["rects"] if layer == "met5"]
        for edge, touches in (("west", lambda rect: rect[0] - die[0] < 1.0), ("east", lambda rect: die[2] - rect[2] < 1.0)):
            straps = {round(rect[1], 1) for rect in rects if touches(rect)}
            if len(straps) < 2:
                problems.append(f"{net} has {len(straps)} met5 pins on the {edge} edge")
    report.item("supply_pins", problems, "VDD and VSS met5 pins on the west and east edges")


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    shapes = design["pins"].get(pin)
                    if shapes and shapes[0]["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if comp not in design["components"]:
                    raise Unreadable(f"net {net} names {comp}, which is no component")
                master = masters[design["components"][comp]["master"]]
                direction = master["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.design["components"][comp]["master"]

    # Source behind buffers, inverters and clock gates: (name, inversions, kind)
    def origin(self, net):
        inversions = 0
        for _ in range(64):
            found = self.driver.get(net)
            if not found:
                return None, inversions, "none"
            comp, pin = found
            if comp == "PIN":
                return pin, inversions, "port"
            master = self.master(comp)
            if PASS_CELL.search(master):
                net = self.net_of.get((comp, "A"))
            elif INVERT_CELL.search(master):
                net = self.net_of.get((comp, "A"))
                inversions ^= 1
            elif GATE_CELL.search(master):
                net = self.net_of.get((comp, "CLK"))
            else:
                return comp, inversions, "cell"
        return None, inversions, "none"

    def domain(self, comp):
        pin = "CLK_N" if ("CLK_N" in self.masters[self.master(comp)]["pins"]) else "CLK"
        root, inversions, kind = self.origin(self.net_of.get((comp, pin)))
        if pin == "CLK_N":
            inversions ^= 1
        return root, "fall" if inversions else "rise"

    # Scan-path sinks reached from a net through buffers, and through an AND with test_mode, which
    # is appended to gates
    def scan_sinks(self, net, seen=None, gates=None):
        seen = seen or set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for comp, pin in self.loads.get(net, []):
            if comp == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin))
                continue
            master = self.master(comp)
            if SCAN_FLOP.search(master) and pin == "SCD":
                found.append((comp, "SCD"))
            elif LOCKUP.search(master) and pin == "D":
                found.append((comp, "D"))
            elif (PASS_CELL.search(master) or INVERT_CELL.search(master)) and pin == "A":
                found.extend(self.scan_sinks(self.net_of.get((comp, self.output(comp))), seen, gates))
            elif AND_CELL.search(master) and pin in ("A", "B") and \
                    self.origin(self.net_of.get((comp, "B" if pin == "A" else "A"))) == ("test_mode", 0, "port"):
                if gates is not None:
                    gates.append(comp)
                found.extend(self.scan_sinks(self.net_of.get((comp, "X")), seen, gates))
        return found

    def output(self, comp):
        pins = self.masters[self.master(comp)]["pins"]
        return next((name for name, pin in pins.items() if pin["direction"] == "OUTPUT"), None)


def check_scan(report, design, masters):
    netlist = Netlist(design, masters)
    flops = {name for name, comp in design["components"].items() if SCAN_FLOP.search(comp["master"])}
    plain = [name for name, comp in design["components"].items()
             if PLAIN_FLOP.search(comp["master"]) and not SCAN_FLOP.search(comp["master"])]
    domains = {name: netlist.domain(name) for name in flops}

    # Follow each chain from scan_in[i] to scan_out[i]
    problems = []
    chains = []
    visited = set()
    ungated = []
    for index in range(CHAINS):
        start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        latches_at = []
        net = start
        ended = False
        broken = False
        for _ in range(len(flops) + 2 * CHAINS + 10):
            gates = []
            sinks = netlist.scan_sinks(net, gates=gates)
            if len(sinks) != 1:
                problems.append(f"chain {index} forks or breaks after {len(chain)} flops ({len(sinks)} scan sinks)")
                broken = True
                break
            comp, pin = sinks[0]
            if comp == "PIN":
                ended = pin == f"scan_out[{index}]"
                if not ended:
                    problems.append(f"chain {index} ends on {pin}")
                    broken = True
                elif not gates:
                    ungated.append(index)
                break
            if pin == "D":
                latches_at.append(len(chain))
                net = netlist.net_of.get((comp, "Q"))
                continue
            if comp in visited:
                problems.append(f"chain {index} meets {comp} a second time")
                broken = True
                break
            visited.add(comp)
            chain.append(comp)
            net = netlist.net_of.get((comp, "Q"))
        if not ended and not broken:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        chains.append((chain, latches_at))
    missing = flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    lengths = [len(chain) for chain, _ in chains]
    report.item("scan_chains", problems, f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops" if lengths else "")

    # Each scan_out is held low outside test mode by an AND with test_mode after its last flop
    problems = [f"chain {index} reaches scan_out[{index}] without an AND with test_mode" for index in ungated]
    report.item("scan_outputs", problems, "every scan_out passes an AND with test_mode")

    # A lock-up latch where a chain passes to another root or from a falling to a rising edge, none
    # from a rising to a falling edge of one root, and no chain ending on a falling edge, so that
    # every chain shifts once for each flop
    problems = []
    latches = 0
    for index, (chain, latches_at) in enumerate(chains):
        for position in range(1, len(chain)):
            (from_root, from_edge), (to_root, to_edge) = domains[chain[position - 1]], domains[chain[position]]
            latched = position in latches_at
            if (from_root != to_root or (from_edge, to_edge) == ("fall", "rise")) and not latched:
                problems.append(f"chain {index} joins {domains[chain[position - 1]]} to {domains[chain[position]]} "
                                f"at {chain[position]} without a lock-up latch")
            if from_root == to_root and (from_edge, to_edge) == ("rise", "fall") and latched:
                problems.append(f"chain {index} passes from a rising to a falling edge through a latch at {chain[position]}")
        if chain and domains[chain[-1]][1] == "fall":
            problems.append(f"chain {index} ends on the falling-edge flop {chain[-1]}")
        latches += len(latches_at)
    report.item("scan_domains", problems, f"{len(set(domains.values()))} clock roots and edges, {latches} lock-up latches")

    # No chain ends on a synchronizer's first stage
    problems = []
    for index, (chain, _) in enumerate(chains):
        if not chain:
            continue
        last = chain[-1]
        source, _, kind = netlist.origin(netlist.net_of.get((last, "D")))
        first = kind in ("none", "port") or (kind == "cell" and TIE_CELL.search(netlist.master(source))) or \
            (source in domains and domains[source][0] != domains[last][0])
        if first:
            problems.append(f"chain {index} ends on {last}, which takes its data from {source or 'nothing'}")
    report.item("scan_ends", problems, "no chain ends on a synchronizer's first stage")

    # scan_en reaches every scan enable through a tree of buffers, or of inverters in pairs
    problems = []
    reached = set()
    inverted = set()
    levels = 0
    frontier = [(netlist.net_of.get(("PIN", "scan_en")), 0)]
    seen = set()
    widest = 0
    while frontier:
        following = []
        for net, parity in frontier:
            if net is None or net in seen:
                continue
            seen.add(net)
            loads = netlist.loads.get(net, [])
            widest = max(widest, len(loads))
            if len(loads) > TREE_FANOUT:
                problems.append(f"net {net} of the scan_en tree drives {len(loads)} pins")
            for comp, pin in loads:
                if comp == "PIN":
                    continue
                master = netlist.master(comp)
                if pin == "SCE":
                    (inverted if parity else reached).add(comp)
                elif PASS_CELL.search(master) and pin == "A":
                    following.append((netlist.net_of.get((comp, netlist.output(comp))), parity))
                elif INVERT_CELL.search(master) and pin == "A":
                    following.append((netlist.net_of.get((comp, netlist.output(comp))), parity ^ 1))
        frontier = following
        if frontier:
            levels += 1
    if inverted:
        problems.append(f"{len(inverted)} scan enables take scan_en inverted, such as {sorted(inverted)[0]}")
    unreached = flops - reached
    if unreached:
        problems.append(f"{len(unreached)} scan enables not reached from scan_en, such as {sorted(unreached)[0]}")
    report.item("scan_enable", problems, f"tree of {levels} levels, widest net {widest} pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", default=[], help="a LEF file")
    parser.add_argument("--lef-dir", action="append", default=[], help="a folder of LEF files")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    args = parser.parse_args()

    try:
        lefs = list(args.lef)
        for folder in args.lef_dir:
            lefs.extend(sorted(glob.glob(os.path.join(folder, "*.lef"))))
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        ports = read_ports(args.interface)
        unknown = {comp["master"] for comp in design["components"].values()} - set(masters)
        if unknown:
            raise Unreadable(f"no LEF for {sorted(unknown)}")
        core = core_box(design)

        report = Report()
        placed, slots = find_macros(report, design, masters)
        check_utilization(report, design, masters, core, placed)
        check_macros(report, design, masters, core, placed, slots)
        check_pins(report, design, ports, placed, core)
        check_layers(report, design, settings)
        check_grid(report, design, core, placed, slots)
        check_scan(report, design, masters)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except (KeyError, IndexError, ValueError, TypeError) as error:
        print(f"ERROR the check stopped on {type(error).__name__}: {error}")
        return 2

    if report.failed:
        print(f"check_floorplan: {len(report.failed)} items failed: {' '.join(report.failed)}")
        return 1
    print("check_floorplan: every item passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
