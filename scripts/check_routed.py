#!/usr/bin/env python3
"""Checks the routed layout: router violations, unrouted nets and the slack of the flow's final report."""

import argparse
import fnmatch
import os
import re
import sys

# Corners of the flow's final report: setup and recovery at the slow one, hold and removal at the fast one
CORNERS = {
    "slow": ("ss_100C_1v60", "setup", "recovery"),
    "fast": ("ff_n40C_1v95", "hold", "removal"),
}
MODE = "func"
LISTED = 20


class CannotRun(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    with open(path, errors="replace") as stream:
        return stream.read().splitlines()


def route_violations(path):
    """The violation count that the detailed route printed last."""
    counts = [int(match.group(1)) for line in read_lines(path)
              for match in [re.search(r"Number of violations = (\d+)\.", line)] if match]
    return counts[-1] if counts else None


def report_violations(path):
    """Markers in the router's DRC report, by type."""
    kinds = {}
    for line in read_lines(path):
        match = re.match(r"violation type: (.+)$", line)
        if match:
            kinds[match.group(1)] = kinds.get(match.group(1), 0) + 1
    return kinds


def unrouted_nets(path):
    """Nets of two pins or more with no routing statement, from the NETS section of a DEF."""
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    unrouted = []
    seen = 0
    in_nets = False
    finished = False
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if not in_nets:
                if re.match(r"\s*NETS\s+\d+\s*;", line):
                    in_nets = True
                continue
            if re.match(r"\s*END\s+NETS\b", line):
                finished = True
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
            if not match:
                raise CannotRun(f"{path}: unparsed net statement: {text.strip()[:80]}")
            name, rest = match.groups()
            connections, _, options = rest.partition("+")
            pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections))
            if pins < 2 or re.search(r"\+\s*USE\s+(POWER|GROUND)\b", "+" + options):
                continue
            seen += 1
            if not re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", "+" + options):
                unrouted.append(name)
    if not finished:
        raise CannotRun(f"{path} has no complete NETS section")
    return seen, unrouted


def read_summary(path, corner):
    """Slack rows of a final stage summary: group, worst slack, total, failing ends, ends."""
    lines = read_lines(path)
    check = CORNERS[corner][1]
    if not lines or not re.match(rf"final, {corner} corner, wires extracted\b", lines[0]):
        raise CannotRun(f"{path} is not the final report at the {corner} corner on extracted wires")
    try:
        start = next(index for index, line in enumerate(lines) if line.split()[:2] == [check, "wns_ns"])
    except StopIteration:
        raise CannotRun(f"{path} has no {check} table") from None
    rows = []
    for line in lines[start + 1:]:
        if not line.strip():
            break
        fields = line.split()
        try:
            rows.append((fields[0], float(fields[1]), float(fields[2]), int(fields[3]), int(fields[4])))
        except (IndexError, ValueError):
            raise CannotRun(f"{path}: unparsed line: {line}") from None
    if not rows:
        raise CannotRun(f"{path}: the {check} table is empty")
    return rows


PENDING_KEY = "flow_report"


def read_pending(path):
    """Items of the flow's final report that the pending list holds, as patterns.

    Their rows carry the project's own key flow_report:slack:ITEM, apart from sign-off's rows, since
    sign-off's slack check judges its own extraction and asks for a row to go once nothing fails
    under it."""
    patterns = []
    for line in read_lines(path):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split()[0].split(":")
        if len(parts) >= 2 and parts[0] == PENDING_KEY and parts[1] == "slack":
            patterns.append(":".join(parts[2:]) or "*")
    return patterns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--route-log", action="append", default=[], help="detailed route log; its last count must be 0")
    parser.add_argument("--eco-log", action="append", default=[],
                        help="log of a later route of changed nets; a count in it must be 0")
    parser.add_argument("--drc-report", action="append", default=[], help="the router's violation report")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--slow", required=True, help="final summary at the slow corner")
    parser.add_argument("--fast", required=True, help="final summary at the fast corner")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    if not arguments.route_log:
        parser.error("give at least one --route-log")

    misses = 0
    try:
        # Router violations
        for path in arguments.route_log + arguments.eco_log:
            count = route_violations(path)
            if count is None:
                if path in arguments.route_log:
                    raise CannotRun(f"{path} holds no violation count of a detailed route")
                print(f"note: {path} holds no detailed route")
            elif count:
                print(f"FAIL route violations: {count} at the end of {path}")
                misses += 1
            else:
                print(f"PASS route violations: 0 at the end of {path}")
        for path in arguments.drc_report:
            kinds = report_violations(path)
            if kinds:
                listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
                print(f"FAIL route report: {sum(kinds.values())} violations in {path} ({listed})")
                misses += 1
            else:
                print(f"PASS route report: no violation in {path}")

        # Unrouted nets
        seen, unrouted = unrouted_nets(arguments.def_file)
        for name in unrouted[:LISTED]:
            print(f"FAIL unrouted net: {name} has pins but no wires in {arguments.def_file}")
        if len(unrouted) > LISTED:
            print(f"FAIL unrouted net: {len(unrouted) - LISTED} more in {arguments.def_file}")
        misses += len(unrouted)
        if not unrouted:
            print(f"PASS unrouted nets: every one of {seen} nets with two pins or more has wires in {arguments.def_file}")

        # Slack at the flow's final report, against the pending list
        pending = read_pending(arguments.pending)
        for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
            corner_name, check, asynchronous = CORNERS[corner]
            for group, worst, total, failing, ends in read_summary(path, corner):
                kind = asynchronous if group == "asynchronous" else check
                item = f"{kind}/{MODE}/{corner_name}"
                label = f"{kind} {group} at {corner_name}"
                if worst >= 0:
                    print(f"PASS slack: {label} {worst:+.3f} ns")
                    continue
                detail = f"{worst:+.3f} ns, {failing} of {ends} ends, total {total:.3f} ns ({path})"
                if any(fnmatch.fnmatchcase(item, pattern) for pattern in pending):
                    print(f"PENDING slack: {label} {detail}, listed as {PENDING_KEY}:slack in {arguments.pending}")
                else:
                    print(f"FAIL slack: {label} {detail}, not in {arguments.pending}")
                    misses += 1
    except CannotRun as error:
        print(f"FAIL check_routed: {error}")
        return 2

    if misses:
        print(f"check_routed: {misses} misses")
        return 1
    print("check_routed: the routed layout passes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
