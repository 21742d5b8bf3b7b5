#!/usr/bin/env python3
"""Picture of the global route's use of the gcell edges, from its guides, with the macros in grey."""

import argparse
import re
import struct
import sys
import zlib

import numpy

# Tracks in a gcell of 6.9 um on each routing layer, met4 less its share of the stripes
TRACKS = {"met1": 6.9 / 0.34, "met2": 6.9 / 0.46, "met3": 6.9 / 0.68, "met4": 6.9 / 0.92 * (1 - 3 * 0.92 / 27.14)}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
              (b"IEND", b"")]
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            out.write(struct.pack(">I", len(data)) + kind + data)
            out.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def colour(use):
    # Blue through green and yellow to red at full use, magenta over it
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 170, 80)), (0.8, (240, 220, 40)), (1.0, (230, 40, 30)),
             (1.3, (230, 40, 230))]
    use = numpy.clip(use, 0.0, stops[-1][0])
    result = numpy.zeros(use.shape + (3,))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        part = (use >= low) & (use <= high)
        weight = ((use - low) / (high - low))[part][:, None]
        result[part] = numpy.array(low_rgb) * (1 - weight) + numpy.array(high_rgb) * weight
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--gcell", type=float, default=6.9)
    parser.add_argument("--scale", type=int, default=2, help="pixels a gcell")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    columns = int(die[2] / args.gcell) + 1
    rows = int(die[3] / args.gcell) + 1
    # Gcells that each net's guides cover on each layer, as keys of net, row and column
    cells = {layer: [] for layer in TRACKS}
    names = {}
    boxes = 0
    for line in open(args.guides):
        words = line.split()
        if len(words) != 6:
            sys.exit(f"route_map: unparsed guide line: {line.strip()}")
        if words[1] not in cells:
            continue
        net = names.setdefault(words[0], len(names))
        x0, y0, x1, y1 = (float(value) for value in words[2:])
        c0, c1 = int(x0 / args.gcell + 0.01), max(int(x1 / args.gcell - 0.01), int(x0 / args.gcell + 0.01))
        r0, r1 = int(y0 / args.gcell + 0.01), max(int(y1 / args.gcell - 0.01), int(y0 / args.gcell + 0.01))
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                cells[words[1]].append((net * rows + row) * columns + column)
        boxes += 1
    if boxes == 0:
        sys.exit(f"route_map: no guides in {args.guides}")

    # A wire crosses a gcell edge where a net covers both gcells beside it on one layer: east edges on
    # the horizontal layers, north edges on the vertical ones
    use = {}
    for layer, keys in cells.items():
        keys = numpy.unique(numpy.array(keys, dtype=numpy.int64))
        step = 1 if layer in HORIZONTAL else columns
        found = numpy.isin(keys + step, keys, assume_unique=True)
        crossing = keys[found] % (rows * columns)
        use[layer] = numpy.bincount(crossing, minlength=rows * columns).reshape(rows, columns).astype(float)
    horizontal = sum(use[layer] for layer in HORIZONTAL) / sum(TRACKS[layer] for layer in HORIZONTAL)
    vertical = sum(use[layer] for layer in VERTICAL) / sum(TRACKS[layer] for layer in VERTICAL)
    worst = numpy.maximum(horizontal, vertical)
    pixels = colour(worst)

    # Macros in grey, as the guides do not enter them
    macros = set()
    for path in args.lef:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                macros.add(master)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    sizes = {}
    for path in args.lef:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section):
        master = match.group(2)
        if master not in macros:
            continue
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0 = float(match.group(3)) / units
        y0 = float(match.group(4)) / units
        pixels[int(y0 / args.gcell):int((y0 + height) / args.gcell), int(x0 / args.gcell):int((x0 + width) / args.gcell)] = 110

    image = numpy.repeat(numpy.repeat(pixels[::-1], args.scale, axis=0), args.scale, axis=1)
    write_png(args.output, image)
    over = int((worst > 1.0).sum())
    print(f"route_map: {boxes} guide boxes, {over} gcell edges over their tracks, most {worst.max():.2f}, {args.output}")


if __name__ == "__main__":
    main()
