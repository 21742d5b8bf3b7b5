#!/usr/bin/env python3
"""Net crossings of cut lines through the bands and gaps of a placed layout, against the tracks there."""

import argparse
import json
import re
import sys
from collections import defaultdict

# Routing pitches of sky130_fd_sc_hd (um); met1 is left to pin access, met5 to the grid
PITCH = {"met2": 0.46, "met3": 0.68, "met4": 0.92}

# Power stripes on met4: 1.6 um wide every 27.14 um with 0.3 um spacing take three tracks a pitch
STRIPE_PITCH = 27.14
STRIPE_TRACKS = 3
SPARE = 0.10

# A free segment narrower than this holds no wire between halos
MIN_SEGMENT = 2.0


def read_lef(paths):
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                sizes[master] = [0.0, 0.0, False]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                sizes[master][2] = sizes[master][2] or words[1] == "BLOCK"
            elif words[0] == "SIZE":
                sizes[master][0] = float(words[1])
                sizes[master][1] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in pins[master]:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[master][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return sizes, pins


def place(orient, x, y, width, height, px, py):
    # DEF orientations of the pin point inside a placed master
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    if orient in ("E", "W", "FE", "FW"):
        return x + height / 2, y + width / 2
    sys.exit(f"channel_cuts: orientation {orient} not handled")


def read_def(path, sizes, macro_pins):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    macros = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"channel_cuts: no LEF size for {master}")
        width, height, block = sizes[master]
        x = float(x) / units
        y = float(y) / units
        components[name] = (master, x, y, orient, width, height)
        if block:
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((name, x, y, x + width, y + height))

    ports = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            ports[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units)

    nets = []
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        points = []
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if inst == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                continue
            if inst not in components:
                continue
            master, x, y, orient, width, height = components[inst]
            point = macro_pins.get(master, {}).get(pin.replace("\\", "")) if sizes[master][2] else None
            if point is None:
                point = (width / 2, height / 2)
            points.append(place(orient, x, y, width, height, *point))
        if len(points) > 1:
            nets.append((match.group(1), points, "+ USE CLOCK" in entry))
    return die, macros, nets


def free_segments(low, high, blocked):
    # Free stretches of [low, high] outside the blocked intervals
    segments = []
    cursor = low
    for start, end in sorted(blocked):
        if start > cursor + MIN_SEGMENT:
            segments.append((cursor, start))
        cursor = max(cursor, end)
    if high > cursor + MIN_SEGMENT:
        segments.append((cursor, high))
    return segments


def pick(segments, low, high, centre):
    # The segment that the net's span overlaps nearest its centre, else the nearest one
    best = None
    for index, (start, end) in enumerate(segments):
        overlap = min(end, high) - max(start, low)
        distance = 0.0 if start <= centre <= end else min(abs(centre - start), abs(centre - end))
        key = (overlap <= 0, distance if overlap > 0 else max(start - high, low - end))
        if best is None or key < best[0]:
            best = (key, index)
    return best[1]


def supply(direction, length):
    # Tracks that cross a cut: across a vertical cut the horizontal met3, across a horizontal cut
    # met2 and met4 less the stripes
    if direction == "vertical":
        return length / PITCH["met3"]
    met4 = length / PITCH["met4"] - STRIPE_TRACKS * length / STRIPE_PITCH
    return length / PITCH["met2"] + max(met4, 0.0)


def cuts(die, macros, core):
    # A vertical cut through the centre of every macro column, a horizontal one through every macro row
    lines = []
    for name, x0, y0, x1, y1 in macros:
        lines.append(("vertical", round((x0 + x1) / 2, 1), name))
        lines.append(("horizontal", round((y0 + y1) / 2, 1), name))
    seen = set()
    result = []
    for direction, position, name in sorted(lines):
        if (direction, position) in seen:
            continue
        seen.add((direction, position))
        if direction == "vertical":
            blocked = [(y0, y1) for _, x0, y0, x1, y1 in macros if x0 <= position <= x1]
            segments = free_segments(core[1], core[3], blocked)
        else:
            blocked = [(x0, x1) for _, x0, y0, x1, y1 in macros if y0 <= position <= y1]
            segments = free_segments(core[0], core[2], blocked)
        result.append((direction, position, name, segments))
    return result


def read_guides(path):
    # Guide boxes as arrays: net index, layer, box
    import numpy
    names = {}
    nets, layers, boxes = [], [], []
    for line in open(path):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"channel_cuts: unparsed guide line: {line.strip()}")
        nets.append(names.setdefault(words[0], len(names)))
        layers.append(words[1])
        boxes.append([float(value) for value in words[2:]])
    if not boxes:
        sys.exit(f"channel_cuts: no guides in {path}")
    return numpy.array(nets), numpy.array(layers), numpy.array(boxes)


def routed_crossings(guides, direction, position, start, end, gcell):
    # Nets whose guides cross the gcell boundary nearest the cut inside the segment, by layer: a box
    # that spans the boundary, or two boxes of a net on one layer that meet there
    import numpy
    nets, layers, boxes = guides
    boundary = round(position / gcell) * gcell
    if direction == "vertical":
        low, high, across_low, across_high = boxes[:, 0], boxes[:, 2], boxes[:, 1], boxes[:, 3]
    else:
        low, high, across_low, across_high = boxes[:, 1], boxes[:, 3], boxes[:, 0], boxes[:, 2]
    centre = (across_low + across_high) / 2
    inside = (centre > start) & (centre < end)
    eps = 0.01
    spans = inside & (low < boundary - eps) & (high > boundary + eps)
    before = inside & (numpy.abs(high - boundary) < eps)
    after = inside & (numpy.abs(low - boundary) < eps)
    result = {}
    for layer in sorted(set(layers)):
        on = layers == layer
        crossing = set(nets[spans & on].tolist())
        rows_before = set(zip(nets[before & on].tolist(), numpy.round(centre[before & on], 1).tolist()))
        rows_after = set(zip(nets[after & on].tolist(), numpy.round(centre[after & on], 1).tolist()))
        crossing |= {net for net, _ in rows_before & rows_after}
        result[layer] = len(crossing)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--tag", default="")
    parser.add_argument("--json")
    parser.add_argument("--guides", help="global-route guides written by route_guides.tcl")
    parser.add_argument("--gcell", type=float, default=6.9)
    args = parser.parse_args()

    sizes, macro_pins = read_lef(args.lef)
    guides = read_guides(args.guides) if args.guides else None
    die, macros, nets = read_def(args.def_file, sizes, macro_pins)
    if not macros or not nets:
        sys.exit("channel_cuts: no macros or no nets read")

    rows = []
    for direction, position, name, segments in cuts(die, macros, args.core):
        counts = [0] * len(segments)
        clocks = [0] * len(segments)
        for net, points, clock in nets:
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            if direction == "vertical":
                if not min(xs) < position < max(xs):
                    continue
                index = pick(segments, min(ys), max(ys), sum(ys) / len(ys))
            else:
                if not min(ys) < position < max(ys):
                    continue
                index = pick(segments, min(xs), max(xs), sum(xs) / len(xs))
            counts[index] += 1
            clocks[index] += clock
        for (start, end), count, clock in zip(segments, counts, clocks):
            tracks = supply(direction, end - start)
            rows.append({
                "cut": direction, "at": position, "through": name, "from": round(start, 1), "to": round(end, 1),
                "length": round(end - start, 1), "nets": count, "clock_nets": clock,
                "tracks": round(tracks), "use": round(count / tracks, 3) if tracks else None,
                "short": count > (1 - SPARE) * tracks,
            })
            if guides is not None:
                rows[-1]["routed"] = routed_crossings(guides, direction, position, start, end, args.gcell)

    print(f"channel_cuts: {args.tag} {len(nets)} nets, {len(macros)} macros, {len(rows)} segments")
    print(f"{'cut':10} {'at':>8} {'from':>8} {'to':>8} {'length':>7} {'nets':>6} {'tracks':>7} {'use':>6}  through")
    for row in rows:
        flag = " SHORT" if row["short"] else ""
        routed = ""
        if "routed" in row:
            routed = " routed " + " ".join(f"{layer}={count}" for layer, count in row["routed"].items())
        print(f"{row['cut']:10} {row['at']:8.1f} {row['from']:8.1f} {row['to']:8.1f} {row['length']:7.1f} "
              f"{row['nets']:6d} {row['tracks']:7d} {row['use']:6.2f}  {row['through']}{flag}{routed}")
    short = sum(row["short"] for row in rows)
    print(f"channel_cuts: {short} of {len(rows)} segments over {100 * (1 - SPARE):.0f}% of their tracks")
    if args.json:
        json.dump(rows, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
