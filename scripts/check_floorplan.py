#!/usr/bin/env python3
"""Checks a placed ace DEF and the flow settings against the floorplan and scan targets."""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

from check_capture import check_capture

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Utilization of the core less macros, cells without taps, in the placed design. Under the lower bound the
# core must be the arrangement's outline, the least at which that arrangement was judged to route.
UTILIZATION = (0.50, 0.66)

# Macro placement: position tolerance in y (the tops snap to a 6.9 um pitch), least clearance between
# macros (two halos), and the least channel in front of a face that carries a used port's data pins
SNAP = 6.9
CLEARANCE = 10.0
CHANNEL = 20.0
SIDE_GAP = 60.0
KEEPOUT = 2.0
ROW_PIECE = 14.0
STRIPE_PITCH = 27.14
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
KINDS = {"wide": "sky130_sram_2kbyte_1rw1r_32x512_8", "narrow": "sky130_sram_1kbyte_1rw1r_32x256_8",
         "byte": "sky130_sram_1kbyte_1rw1r_8x1024_8"}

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


# The arrangement's macros and pin places, evaluated by tclsh over the placed core's size
def read_arrangement(path, core, masters):
    stub = """
proc w {kind} {global sizes; return [lindex [dict get $sizes $kind] 0]}
proc h {kind} {global sizes; return [lindex [dict get $sizes $kind] 1]}
proc outline {width height} {puts "outline\t$width\t$height"}
proc place_density {value} {}
proc channel_gap {width} {puts "gap\t$width"}
proc feedthrough_middle {offset} {}
proc macro {pattern kind orient x y} {puts "macro\t$pattern\t$kind\t$orient\t$x\t$y"}
proc pin_span {group from to} {puts "span\t$group\t$from\t$to"}
proc pin_centre {group x} {puts "centre\t$group\t$x"}
"""
    sizes = " ".join(f"{kind} {{{masters[master]['size'][0]} {masters[master]['size'][1]}}}"
                     for kind, master in KINDS.items())
    script = (stub + f"set sizes {{{sizes}}}\nset width {core[2] - core[0]}\nset height {core[3] - core[1]}\n"
              + f"source {{{path}}}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"arrangement {path}: tclsh did not run: {error}")
    if result.returncode != 0:
        raise Unreadable(f"arrangement {path}: {result.stderr.strip()}")
    arrangement = {"outline": None, "macros": [], "spans": {}, "centres": {}, "gap": SIDE_GAP}
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "outline" and len(fields) == 3:
            arrangement["outline"] = (float(fields[1]), float(fields[2]))
        elif fields[0] == "macro" and len(fields) == 6:
            if fields[2] not in KINDS or fields[3] not in ORIENT:
                raise Unreadable(f"arrangement {path}: unknown kind or orientation in {line}")
            arrangement["macros"].append({"pattern": fields[1], "master": KINDS[fields[2]],
                                          "orient": ORIENT[fields[3]],
                                          "x": core[0] + float(fields[4]), "y": core[1] + float(fields[5])})
        elif fields[0] == "span" and len(fields) == 4:
            arrangement["spans"][fields[1]] = (core[1] + float(fields[2]), core[1] + float(fields[3]))
        elif fields[0] == "centre" and len(fields) == 3:
            arrangement["centres"][fields[1]] = core[0] + float(fields[2])
        elif fields[0] == "gap" and len(fields) == 2:
            arrangement["gap"] = float(fields[1])
        else:
            raise Unreadable(f"arrangement {path}: unparsed line {line}")
    if not arrangement["outline"] or not arrangement["macros"]:
        raise Unreadable(f"arrangement {path} gives no outline or no macro")
    return arrangement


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


def check_utilization(report, design, masters, core, macros, arrangement):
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
    outline = arrangement["outline"]
    least = all(abs(actual - wanted) <= 0.5 for actual, wanted in zip(size, outline))
    detail = f"{100 * utilization:.1f}% of the core less macros"
    problems = []
    if not least:
        problems.append(f"core {size[0]:.1f} x {size[1]:.1f} um is not the arrangement's outline "
                        f"{outline[0]} x {outline[1]} um")
    if utilization > high:
        problems.append(f"{detail}, over {100 * high:.0f}%")
    elif utilization < low:
        detail += ", under the target at the arrangement's outline"
    report.item("utilization", problems, detail)


def find_macros(report, design, masters, arrangement):
    placed = {}
    slots = {}
    problems = []
    for name, component in design["components"].items():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            if component["status"] not in ("FIXED", "PLACED"):
                problems.append(f"{name} is not placed")
                continue
            placed[name] = box_of(component, masters)
    for slot in arrangement["macros"]:
        found = [name for name in placed
                 if re.search(slot["pattern"], name) and design["components"][name]["master"] == slot["master"]]
        if len(found) != 1:
            problems.append(f"{len(found)} {slot['master']} match {slot['pattern']}, expected one")
        for name in found:
            slots[name] = slot
    for name in placed:
        if name not in slots:
            problems.append(f"{name} has no place in the arrangement")
    report.item("macro_slots", problems, f"{len(slots)} macros in the arrangement")
    return placed, slots


# Faces of a placed macro that carry the data pins of each port, and whether port 1 is connected
def data_faces(design, masters, name):
    component = design["components"][name]
    master = masters[component["master"]]
    connected = {pin for net in design["nets"].values() if len(net) > 1 for comp, pin in net if comp == name}
    faces = {}
    for port in ("0", "1"):
        edges = collections.Counter()
        used = False
        for pin_name, pin in master["pins"].items():
            if re.match(rf"^(din|dout){port}\[", pin_name) and pin["rects"]:
                edges[pin_edge(pin["rects"][0], master["size"], component["orient"])] += 1
                used = used or pin_name in connected
        if edges and used:
            faces[port] = edges.most_common(1)[0][0]
    return faces


# Clear distance in front of a face of a box, to the next macro or the core edge
def clear_in_front(box, face, others, core):
    left, bottom, right, top = box
    if face == "N":
        limits = [other[1] for other in others if other[1] >= top and other[0] < right and other[2] > left]
        return min(limits + [core[3]]) - top
    if face == "S":
        limits = [other[3] for other in others if other[3] <= bottom and other[0] < right and other[2] > left]
        return bottom - max(limits + [core[1]])
    if face == "E":
        limits = [other[0] for other in others if other[0] >= right and other[1] < top and other[3] > bottom]
        return min(limits + [core[2]]) - right
    limits = [other[2] for other in others if other[2] <= left and other[1] < top and other[3] > bottom]
    return left - max(limits + [core[0]])


def check_macros(report, design, masters, core, placed, slots, side_gap=SIDE_GAP):
    # Place and orientation as the arrangement gives them
    problems = []
    for name, slot in sorted(slots.items()):
        box = placed[name]
        if abs(box[0] - slot["x"]) > 0.01 or abs(box[1] - slot["y"]) > SNAP / 2 + 0.01:
            problems.append(f"{name} at {box[0]:.2f} {box[1]:.2f}, not {slot['x']:.2f} {slot['y']:.2f}")
        actual = design["components"][name]["orient"]
        if actual != slot["orient"]:
            problems.append(f"{name} is {actual}, not {slot['orient']}")
    report.item("macro_places", problems, "places and orientations as the arrangement gives them")

    # Inside the core and clear of each other
    problems = []
    for name, box in sorted(placed.items()):
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{name} reaches outside the core")
        for other, other_box in placed.items():
            if other <= name:
                continue
            dx = max(other_box[0] - box[2], box[0] - other_box[2])
            dy = max(other_box[1] - box[3], box[1] - other_box[3])
            if max(dx, dy) < CLEARANCE - 0.01:
                problems.append(f"{name} and {other} are {max(dx, dy):.2f} um apart")
    report.item("macro_clearance", problems, f"inside the core, {CLEARANCE} um or more apart")

    # A channel in front of the data pins of every port in use
    problems = []
    for name, box in sorted(placed.items()):
        others = [other_box for other, other_box in placed.items() if other != name]
        for port, face in sorted(data_faces(design, masters, name).items()):
            clear = clear_in_front(box, face, others, core)
            if clear < CHANNEL:
                problems.append(f"{name} port {port} faces {face} with {clear:.1f} um in front")
    report.item("macro_channels", problems, f"{CHANNEL} um or more in front of each used port's data pins")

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

    # Blockages over each narrow gap between macros side by side (soft) and over the west and east insets
    # (soft, or hard once the taps are in)
    problems = []
    soft = [blockage["rect"] for blockage in design["blockages"] if blockage["soft"]]
    every = [blockage["rect"] for blockage in design["blockages"]]
    gaps = []
    for name, box in placed.items():
        others = [other_box for other, other_box in placed.items() if other != name]
        east = clear_in_front(box, "E", others, core)
        if 0 < east < side_gap:
            gaps.append((name, "east", (box[2], box[1], box[2] + east, box[3])))
        if 0 < box[0] - core[0] < side_gap:
            gaps.append((name, "west inset", (core[0], box[1], box[0], box[3])))
    for name, where, gap in gaps:
        area = (gap[2] - gap[0]) * (gap[3] - gap[1])
        inset = where == "west inset" or gap[2] >= core[2] - 0.01
        covered = sum(overlap(gap, rect) for rect in (every if inset else soft))
        if covered < 0.9 * area:
            problems.append(f"{where} gap of {name} is {100 * covered / area:.0f}% under blockages")
    report.item("soft_blockages", problems,
                f"{len(every)} blockages ({len(soft)} soft) over {len(gaps)} narrow gaps and insets")


def check_pins(report, design, ports, placed, core, arrangement):
    die = design["die"]
    problems = []
    centre_problems = []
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
            if spec["centre"] and edge in ("north", "south"):
                centre = arrangement["centres"].get(edge)
                if centre is None or abs(x - centre) > 100.0:
                    centre_problems.append(f"{name} at x {x:.1f} is over 100 um from the arrangement's centre")
            if edge in ("west", "east"):
                beside = [box for box in placed.values()
                          if (edge == "west" and box[0] < core[0] + 100) or (edge == "east" and box[2] > core[2] - 100)]
                for box in beside:
                    if box[1] <= y <= box[3]:
                        band_problems.append(f"{name} at y {y:.1f} is beside a macro, not beside logic")
                        break
    report.item("pin_sides", problems, f"{count} port pins on their edges")
    report.item("pin_centre", centre_problems, "centre pins within 100 um of the arrangement's centre")
    report.item("pin_bands", band_problems, "side pins beside logic")


# Power grid: every standard cell within two pitches of a met4 stripe of each supply that reaches the
# cell's own rail of that supply. The grid generator trims each stripe to its last via, so beside a
# macro a stripe ends on its rail at the far side of the nearest row.
def check_grid(report, design, masters, placed):
    problems = []
    stripes = {}
    for net, layer, x0, y0, x1, y1 in design["stripes"]:
        if layer == "met4" and x0 == x1:
            stripes.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    checked = 0
    far = collections.Counter()
    for name, component in design["components"].items():
        if masters[component["master"]]["class"] != "CORE" or component["x"] is None:
            continue
        checked += 1
        width, height = masters[component["master"]]["size"]
        x = component["x"] + width / 2
        flipped = component["orient"] in ("S", "FS")
        rails = {"VSS": component["y"] + (height if flipped else 0.0),
                 "VDD": component["y"] + (0.0 if flipped else height)}
        for net in ("VDD", "VSS"):
            y = rails[net]
            near = [abs(stripe_x - x) for stripe_x, low, high in stripes.get(net, []) if low <= y <= high]
            if not near or min(near) > 2 * STRIPE_PITCH:
                far[net] += 1
                if far[net] <= 3:
                    problems.append(f"{name} at {x:.1f} {y:.1f} has no met4 {net} stripe within {2 * STRIPE_PITCH:.1f} um")
    report.item("grid_stripes", problems, f"met4 stripes of VDD and VSS beside each of {checked} cells")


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
    parser.add_argument("--arrangement", required=True, help="the floorplan's arrangement file")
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

        arrangement = read_arrangement(args.arrangement, core, masters)

        report = Report()
        placed, slots = find_macros(report, design, masters, arrangement)
        check_utilization(report, design, masters, core, placed, arrangement)
        check_macros(report, design, masters, core, placed, slots, arrangement["gap"])
        check_pins(report, design, ports, placed, core, arrangement)
        check_layers(report, design, settings)
        check_grid(report, design, masters, placed)
        check_scan(report, design, masters)
        check_capture(report, design, masters)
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
