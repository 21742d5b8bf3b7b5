#!/usr/bin/env python3
"""Checks the fe_data capture against its budget at each corner and writes the capture table."""

import argparse
import sys

LANES = 4
EDGES = ("rise", "fall")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
COLUMNS = ["lane", "edge", "flop", "data_late_ns", "data_early_ns", "insertion_late_ns",
           "insertion_early_ns", "setup_slack_ns", "hold_slack_ns", "window_before_ns", "window_after_ns"]
INSERTION_NS = 2.0
LANE_SPREAD_NS = 0.4
WINDOW_NS = 2.5


class Failure(Exception):
    pass


def read_corner(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2 or not lines[0].startswith("# corner ") or lines[1].split("\t") != COLUMNS:
        raise Failure(f"{path}: no corner line and header")
    source = lines[0][2:]
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            key = (int(row["lane"]), row["edge"])
            for column in COLUMNS[3:]:
                row[column] = float(row[column])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        if key in rows or key[1] not in EDGES:
            raise Failure(f"{path}:{number}: lane {key[0]} {key[1]} appears twice or has no known edge")
        row["offset_ns"] = row["data_late_ns"] - row["insertion_late_ns"]
        rows[key] = row
    wanted = {(lane, edge) for lane in range(LANES) for edge in EDGES}
    if set(rows) != wanted:
        missing = sorted(wanted - set(rows))
        raise Failure(f"{path}: rows missing for {missing}, or extra rows")
    return source, rows


def judge(corner, rows):
    """Budget misses of one corner: window, slack and insertion at each flop, and the spread of the offsets."""
    misses = []
    for (lane, edge), row in sorted(rows.items()):
        name = f"{corner} lane {lane} {edge}"
        for check, column, side in (("setup", "window_before_ns", "before"), ("hold", "window_after_ns", "after")):
            if abs(row[column] - WINDOW_NS) > 0.0005:
                misses.append(f"{name}: {check} is checked {row[column]:.3f} ns {side} the edge, "
                              f"not {WINDOW_NS} ns")
            if row[f"{check}_slack_ns"] <= 0:
                misses.append(f"{name}: {check} slack {row[f'{check}_slack_ns']:.3f} ns")
        if row["insertion_late_ns"] > INSERTION_NS:
            misses.append(f"{name}: fe_clk insertion {row['insertion_late_ns']:.3f} ns "
                          f"over {INSERTION_NS} ns at ``{row['flop']}``")
    spreads = {}
    for edge in EDGES:
        offsets = [rows[(lane, edge)]["offset_ns"] for lane in range(LANES)]
        spreads[edge] = max(offsets) - min(offsets)
        if spreads[edge] > LANE_SPREAD_NS:
            misses.append(f"{corner} {edge} edge: lane offsets spread over {spreads[edge]:.3f} ns, "
                          f"more than {LANE_SPREAD_NS} ns")
    return misses, spreads


def table(rows, title):
    header = ["Lane", "Edge", "Data delay (ns)", "Insertion (ns)", "Offset (ns)", "Setup slack (ns)", "Hold slack (ns)"]
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    lines.append(f"   * - {header[0]}")
    lines += [f"     - {title}" for title in header[1:]]
    for (lane, edge), row in sorted(rows.items(), key=lambda item: (item[0][0], EDGES.index(item[0][1]))):
        flop = "I" if edge == "rise" else "Q"
        cells = [f"``fe_data[{lane}]``", f"{edge} ({flop})", f"{row['data_late_ns']:.3f}",
                 f"{row['insertion_late_ns']:.3f}", f"{row['offset_ns']:.3f}",
                 f"{row['setup_slack_ns']:.3f}", f"{row['hold_slack_ns']:.3f}"]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=2, metavar=("NAME", "TSV"), required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="run that made the layout, for the table's opening line")
    parser.add_argument("--commit", default="", help="commit of that run")
    args = parser.parse_args()

    names = [name for name, _ in args.corner]
    if sorted(names) != sorted(CORNERS):
        print(f"FAIL capture_table: corners {names}, the table needs ss_100C_1v60 and ff_n40C_1v95")
        return 2

    corners = {}
    misses = []
    spreads = {}
    try:
        for name, path in args.corner:
            source, rows = read_corner(path)
            if not source.startswith(f"corner {name},"):
                raise Failure(f"{path} is of another corner: {source}")
            corners[name] = (source, rows)
            found, spreads[name] = judge(name, rows)
            misses += found
    except Failure as error:
        print(f"FAIL capture_table: {error}")
        return 2

    # Only extracted parasitics make a hand-off figure
    estimated = [name for name in CORNERS if "extracted" not in corners[name][0]]
    if estimated:
        misses.append(f"parasitics of {' and '.join(estimated)} are not extracted from the routed layout")

    run = f"run {args.run}" if args.run.strip() else "an unnamed run"
    origin = run + (f" at commit {args.commit}" if args.commit.strip() else "")
    lines = [f".. Generated by scripts/capture_table.py from {origin}; do not edit.", "",
             "Front-end capture timing", "========================", "",
             "Each ``fe_data`` lane is timed from its pin to the flop that captures it, I on the",
             "rising edge of ``fe_clk`` and Q on the falling edge, in the ``func`` mode with 5% OCV.",
             "The data delay runs from the pin to D on the late path, the insertion is the late",
             "``fe_clk`` latency from its pin to the flop, and the offset is the data delay less",
             f"the insertion. Setup slack is taken against data that are valid {WINDOW_NS} ns before",
             f"each edge at the pins, and hold slack against data held until {WINDOW_NS} ns after it.",
             "The check confirms that each slack follows from this window and the uncertainty",
             "of ``fe_clk`` alone.", "",
             f"At both corners the insertion must stay within {INSERTION_NS} ns and every slack must be",
             f"positive, and on each edge the offsets of the four lanes must lie within {LANE_SPREAD_NS} ns",
             "of each other.", ""]
    for name in CORNERS:
        source, rows = corners[name]
        _, parasitics, layout = source.split(", ")
        lines += [name, "-" * len(name), "", f"Timed on ``{layout}`` with {parasitics}.", "",
                  f".. begin {name} table", ""]
        lines += table(rows, f"{name}, {origin}")
        lines += ["", f"The offsets spread over {spreads[name]['rise']:.3f} ns on the rising edge and "
                      f"{spreads[name]['fall']:.3f} ns on the falling edge.", "",
                  f".. end {name} table", ""]
    lines += ["Result", "------", "", ".. begin result", ""]
    if misses:
        lines += [f"{origin[0].upper() + origin[1:]} misses the budget {len(misses)} times:", ""]
        lines += [f"* {miss}" for miss in misses] + [""]
    else:
        lines += [f"In {origin}, every lane and edge is within budget at both corners.", ""]
    lines += [".. end result", ""]
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"capture_table: {args.output} written")

    for name in CORNERS:
        print(f"{name}: offsets spread {spreads[name]['rise']:.3f} ns rising, {spreads[name]['fall']:.3f} ns falling")
    for miss in misses:
        print(f"FAIL {miss.replace('``', '')}")
    if misses:
        print(f"FAIL capture_table: {len(misses)} misses")
        return 1
    print("PASS capture_table: every lane and edge within budget at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
