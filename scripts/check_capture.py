#!/usr/bin/env python3
"""Checks the fe_data capture flops and port buffers of a placed ace DEF against their pins."""

import argparse
import glob
import re
import sys

# Each capture flop and port buffer stands within this distance of its pin, centre to centre along x
# and y, in um.
# Two rows of four flops above the pins put the outer lanes about 28 um from theirs (r23's netlist with
# the capture placement), since the flops are 9.66 um wide and taps cut the first row every 13.8 um.
# The limit leaves room for another pin pitch. At 0.2 fF/um, 50 um of wire adds about 10 fF to the
# pin's load, a few ps, so the lanes still match far inside their 0.4 ns.
CAPTURE_REACH = 50.0

PORT = re.compile(r"^fe_data\[\d+\]$")
FLOP = re.compile(r"__s?e?df[a-z]*_\d+$")
PORT_BUFFER = re.compile(r"__buf_\d+$")
PASS_CELL = re.compile(r"__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|bufbuf)_\d+$")
INVERT_CELL = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")


class Connections:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, terms in design["nets"].items():
            for comp, pin in terms:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    shapes = design["pins"].get(pin)
                    if shapes and shapes[0]["direction"] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                direction = masters[self.master(comp)]["pins"].get(pin, {}).get("direction", "INPUT")
                if direction == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads.setdefault(net, []).append((comp, pin))

    def master(self, comp):
        return self.design["components"][comp]["master"]

    def output(self, comp):
        pins = self.masters[self.master(comp)]["pins"]
        return next((name for name, pin in pins.items() if pin["direction"] == "OUTPUT"), None)

    # Clock edge of a flop: inversions between its clock pin and the first cell that is no buffer
    def edge(self, comp):
        net = self.net_of.get((comp, "CLK"))
        inversions = 0
        for _ in range(64):
            found = self.driver.get(net)
            if not found or found[0] == "PIN":
                break
            master = self.master(found[0])
            if INVERT_CELL.search(master):
                inversions ^= 1
            elif not PASS_CELL.search(master):
                break
            net = self.net_of.get((found[0], "A"))
        return "fall" if inversions else "rise"

    # Flop D pins reached from a net, through buffers and inverters
    def flops_behind(self, net, seen=None):
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for comp, pin in self.loads.get(net, []):
            if comp == "PIN":
                continue
            master = self.master(comp)
            if FLOP.search(master) and pin == "D":
                found.append(comp)
            elif (PASS_CELL.search(master) or INVERT_CELL.search(master)) and pin == "A":
                found.extend(self.flops_behind(self.net_of.get((comp, self.output(comp))), seen))
        return found


def pin_centre(shape):
    if shape["rects"]:
        x0, y0, x1, y1 = shape["rects"][0][1]
        return (x0 + x1) / 2, (y0 + y1) / 2
    return shape["x"], shape["y"]


def component_centre(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_capture(report, design, masters):
    connections = Connections(design, masters)
    ports = sorted(name for name in design["pins"] if PORT.match(name))

    # Each fe_data pin drives the D pins of its two flops, one on each edge, either straight or through
    # one port buffer that is the pin's only load. Every lane is built alike, so either all have a
    # buffer, of the same cell, or none has.
    problems = [] if ports else ["the DEF has no fe_data port"]
    capture = {}
    buffers = {}
    for port in ports:
        net = design["pins"][port][0]["net"]
        loads = connections.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "PIN" and loads[0][1] == "A" \
                and PORT_BUFFER.search(connections.master(loads[0][0])):
            buffers[port] = loads[0][0]
            inner = connections.net_of.get((loads[0][0], connections.output(loads[0][0])))
            loads = connections.loads.get(inner, [])
        flops = []
        for comp, pin in loads:
            master = "port" if comp == "PIN" else connections.master(comp)
            if comp != "PIN" and FLOP.search(master) and pin == "D":
                flops.append(comp)
            elif port in buffers:
                problems.append(f"{port}'s buffer {buffers[port]} reaches {comp}/{pin} ({master})")
            else:
                problems.append(f"{port} reaches {comp}/{pin} ({master})")
        edges = sorted(connections.edge(flop) for flop in flops)
        if edges != ["fall", "rise"]:
            problems.append(f"the flops on {port} take edges {', '.join(edges) or 'none'}, "
                            f"not one rising and one falling")
        capture[port] = connections.flops_behind(net)
    if buffers and len(buffers) != len(ports):
        problems.append(f"{len(buffers)} of {len(ports)} fe_data pins have a port buffer: "
                        f"{', '.join(sorted(buffers))}")
    masters_used = sorted({connections.master(buffer) for buffer in buffers.values()})
    if len(masters_used) > 1:
        problems.append(f"the port buffers differ: {', '.join(masters_used)}")
    shape = f"through one {masters_used[0]}" if len(masters_used) == 1 else "straight"
    report.item("capture_nets", problems, f"{len(ports)} fe_data pins, each {shape} to the D pins of one "
                                          f"rising-edge and one falling-edge flop alone")

    # Each capture flop, behind buffers if need be, and each port buffer within reach of its pin
    problems = [] if ports else ["the DEF has no fe_data port"]
    farthest = 0.0
    for port in ports:
        px, py = pin_centre(design["pins"][port][0])
        if not capture[port]:
            problems.append(f"{port} reaches no flop")
        for comp in capture[port] + ([buffers[port]] if port in buffers else []):
            component = design["components"][comp]
            if component["x"] is None:
                problems.append(f"{comp} is not placed")
                continue
            x, y = component_centre(component, masters)
            distance = abs(x - px) + abs(y - py)
            farthest = max(farthest, distance)
            if distance > CAPTURE_REACH:
                problems.append(f"{comp} is {distance:.1f} um from {port}, over {CAPTURE_REACH:.0f} um")
    count = sum(len(flops) for flops in capture.values())
    report.item("capture_distance", problems, f"{count} flops and {len(buffers)} port buffers within {farthest:.1f} um "
                                              f"of their pins (at most {CAPTURE_REACH:.0f} um)")


def main():
    from check_floorplan import Report, Unreadable, read_def, read_lef

    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a LEF file")
    parser.add_argument("--lef-dir", action="append", default=[], help="a folder of LEF files")
    args = parser.parse_args()

    try:
        lefs = list(args.lef)
        for folder in args.lef_dir:
            lefs.extend(sorted(glob.glob(f"{folder}/*.lef")))
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        unknown = {comp["master"] for comp in design["components"].values()} - set(masters)
        if unknown:
            raise Unreadable(f"no LEF for {sorted(unknown)}")
        report = Report()
        check_capture(report, design, masters)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2
    except (KeyError, IndexError, ValueError, TypeError) as error:
        print(f"ERROR the check stopped on {type(error).__name__}: {error}")
        return 2

    if report.failed:
        print(f"check_capture: {len(report.failed)} items failed: {' '.join(report.failed)}")
        return 1
    print("check_capture: every item passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
