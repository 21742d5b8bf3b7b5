#!/usr/bin/env python3
"""Reports standard-cell area over the core less the macros from a placed DEF, against the start value
and against the ceiling: a utilization under the start value or over the ceiling is a miss (exit 1)."""

import argparse
import re
import sys

# Physical cells that carry no logic
PHYSICAL = re.compile(r"__(decap|fill|tap|tapvgnd|tapvpwrvgnd|tapvgnd2|fakediode)_\d+$")


class Failure(Exception):
    pass


def lef_masters(paths):
    masters = {}
    for path in paths:
        master = None
        try:
            lef = open(path)
        except OSError as error:
            raise Failure(f"cannot read LEF {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    masters[master] = {"class": None, "size": None}
                elif master and words[0] == "CLASS" and masters[master]["class"] is None:
                    masters[master]["class"] = " ".join(words[1:])
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
        if master is not None:
            raise Failure(f"{path}: MACRO {master} has no END")
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise Failure(f"LEF macro {name} has no SIZE or CLASS")
    return masters


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # Core: the rows' bounding box
    boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, orient, along, across, step_x, step_y = match.groups()
        boxes.append((int(x), int(y), int(along), int(across), int(step_x), int(step_y), site))
    if not boxes:
        raise Failure(f"{path}: no ROW lines")

    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    count = int(section.group(1))
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component entry: {' '.join(words)[:80]}")
        status = None
        for keyword in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if f"+ {keyword}" in " ".join(words):
                status = keyword
        components.append((words[1], words[2], status))
    if len(components) != count:
        raise Failure(f"{path}: COMPONENTS says {count}, {len(components)} entries read")
    return scale, boxes, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--start-pct", type=float, required=True)
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        cells = lef_masters(args.cell_lef)
        macros = lef_masters(args.macro_lef)
        scale, rows, components = read_def(args.def_path)
    except Failure as error:
        print(f"FAIL utilization: {error}")
        return 2

    # Last site of a row: as wide as its step and as tall as a cell row
    if "sky130_fd_sc_hd__fill_1" not in cells:
        print("FAIL utilization: the cell LEF has no sky130_fd_sc_hd__fill_1 to give the row height")
        return 2
    height = cells["sky130_fd_sc_hd__fill_1"]["size"][1]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] + (row[3] - 1) * row[5] for row in rows)
    core = ((x1 - x0) / scale) * ((y1 - y0) / scale + height)

    problems = []
    cell_area = macro_area = physical_area = 0.0
    counts = {"cells": 0, "macros": 0, "physical": 0}
    for name, master, status in components:
        if status not in ("PLACED", "FIXED", "COVER"):
            problems.append(f"{name} ({master}) is not placed")
        if master in macros:
            width, length = macros[master]["size"]
            macro_area += width * length
            counts["macros"] += 1
        elif master in cells:
            width, length = cells[master]["size"]
            if PHYSICAL.search(master) or cells[master]["class"] in ("CORE WELLTAP", "CORE SPACER"):
                physical_area += width * length
                counts["physical"] += 1
            else:
                cell_area += width * length
                counts["cells"] += 1
        else:
            problems.append(f"{name}: master {master} is in no LEF given")
    if counts["macros"] == 0 or counts["cells"] == 0:
        problems.append(f"{counts['cells']} standard cells and {counts['macros']} macros found")
    for problem in problems[:10]:
        print(f"FAIL utilization: {problem}")
    if problems:
        print(f"FAIL utilization: {len(problems)} problems in {args.def_path}")
        return 2

    free = core - macro_area
    utilization = 100.0 * cell_area / free
    print(f"core            {core:.0f} um2")
    print(f"macros          {counts['macros']}, {macro_area:.0f} um2")
    print(f"cells           {counts['cells']}, {cell_area:.0f} um2")
    print(f"taps and fill   {counts['physical']}, {physical_area:.0f} um2 (not counted)")
    print(f"utilization     {utilization:.1f}% of the core less macros, {utilization - args.start_pct:+.1f} points on the {args.start_pct:.0f}% start value")
    # Two lines: the start value that the specification asks for, then the ceiling that routing allows
    status = 0
    if utilization < args.start_pct:
        print(f"FAIL utilization: {utilization:.1f}% is under the {args.start_pct:.0f}% start value in {args.def_path}")
        status = 1
    else:
        print(f"PASS utilization: {utilization:.1f}% reaches the {args.start_pct:.0f}% start value in {args.def_path}")
    if utilization > args.max_pct:
        print(f"FAIL utilization: {utilization:.1f}% is over the {args.max_pct:.0f}% ceiling in {args.def_path}")
        status = 1
    else:
        print(f"PASS utilization: {utilization:.1f}% is within the {args.max_pct:.0f}% ceiling in {args.def_path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
