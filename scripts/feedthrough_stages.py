#!/usr/bin/env python3
"""Checks that every trk_out bit is trk_in of the same bit through exactly two trk_clk flops."""

import argparse
import re
import sys

from netlist import BUFFER, FLOP, INVERTER, Netlist, NetlistError, lef_directions

CLOCK_MUX = re.compile(r"__mux2i?_\d+$")


class Trace:
    def __init__(self, netlist):
        self.netlist = netlist

    # Back from a net through buffers (and inverters if allowed) to the first other driver
    def back(self, net, inverters):
        cells = []
        inversions = 0
        for _ in range(256):
            driver = self.netlist.driver.get(net)
            if driver is None:
                return None, cells, inversions
            if driver[0] == "port":
                return driver, cells, inversions
            instance, pin = driver[1], driver[2]
            master = self.netlist.master(instance)
            if BUFFER.search(master):
                cells.append(instance)
                net = self.netlist.pin_net(instance, "A")
            elif INVERTER.search(master) and inverters:
                cells.append(instance)
                inversions += 1
                net = self.netlist.pin_net(instance, "A")
            else:
                return driver, cells, inversions
        raise NetlistError(f"more than 256 buffers behind net {net}")

    # Clock of a flop back to its port, through buffers, inverters and the functional side of a clock mux
    def clock_root(self, instance):
        master = self.netlist.master(instance)
        pins = self.netlist.instances[instance][1]
        pin = "CLK" if "CLK" in pins else "CLK_N" if "CLK_N" in pins else None
        if pin is None:
            return None, "no clock pin"
        inversions = 1 if pin == "CLK_N" else 0
        net = self.netlist.pin_net(instance, pin)
        for _ in range(16):
            driver, _, steps = self.back(net, inverters=True)
            inversions += steps
            if driver is None:
                return None, f"clock of {instance} ({master}) has no driver"
            if driver[0] == "port":
                return driver[1], "rising" if inversions % 2 == 0 else "falling"
            mux = driver[1]
            if not CLOCK_MUX.search(self.netlist.master(mux)):
                return None, f"clock of {instance} comes from {mux} ({self.netlist.master(mux)})"
            # Repairs may drive the select through inverter pairs, which select the same way
            select, _, flips = self.back(self.netlist.pin_net(mux, "S"), inverters=True)
            if select != ("port", "test_mode") or flips % 2:
                return None, f"clock mux {mux} is not selected by test_mode"
            if self.netlist.master(mux).split("__")[1].startswith("mux2i"):
                inversions += 1
            net = self.netlist.pin_net(mux, "A0")
        return None, f"clock of {instance} passes more than 16 clock muxes"

    def flop_behind(self, net, inverters):
        driver, cells, inversions = self.back(net, inverters)
        if driver is None:
            return None, "undriven"
        if driver[0] == "port":
            return None, f"port {driver[1]}"
        instance, pin = driver[1], driver[2]
        master = self.netlist.master(instance)
        if not FLOP.search(master):
            return None, f"{instance} ({master})"
        if pin == "Q_N":
            inversions += 1
        elif pin != "Q":
            return None, f"{instance}/{pin}"
        if inversions % 2:
            return None, f"{instance}/{pin} through an odd number of inverters"
        return instance, f"{len(cells)} buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="ace")
    parser.add_argument("--width", type=int, default=144)
    args = parser.parse_args()
    width = args.width

    try:
        netlist = Netlist(args.netlist, lef_directions(args.lef), args.top)
    except (OSError, NetlistError) as error:
        print(f"FAIL feedthrough: {error}")
        return 2
    trace = Trace(netlist)

    for name, direction in (("trk_in", "input"), ("trk_out", "output"), ("trk_clk", "input"), ("test_mode", "input")):
        bits = [f"{name}[{bit}]" for bit in range(width)] if name.startswith("trk_") and name != "trk_clk" else [name]
        wrong = [bit for bit in bits if netlist.ports.get(bit) != direction]
        if wrong:
            print(f"FAIL feedthrough: {len(wrong)} bits of {name} are not {direction} ports of {netlist.top}")
            return 2

    misses = []
    used = {}
    for bit in range(width):
        out = f"trk_out[{bit}]"
        second, detail = trace.flop_behind(netlist.net(out), inverters=True)
        if second is None:
            misses.append(f"{out}: driven by {detail}, not by a flop through buffers or inverter pairs")
            continue
        first, detail = trace.flop_behind(netlist.pin_net(second, "D"), inverters=True)
        if first is None:
            misses.append(f"{out}: D of {second} comes from {detail}, not from a flop through buffers or inverter pairs")
            continue
        source, cells, inversions = trace.back(netlist.pin_net(first, "D"), inverters=True)
        if source != ("port", f"trk_in[{bit}]") or inversions % 2:
            if source is None:
                origin = "nothing"
            elif source[0] == "port":
                origin = f"port {source[1]}"
            elif FLOP.search(netlist.master(source[1])):
                origin = f"a third flop, {source[1]}"
            else:
                origin = f"{source[1]} ({netlist.master(source[1])})"
            misses.append(f"{out}: D of {first} comes from {origin} through {inversions} inverters, not from trk_in[{bit}] through buffers or inverter pairs")
        for flop in (first, second):
            root, edge = trace.clock_root(flop)
            if root != "trk_clk" or edge != "rising":
                misses.append(f"{out}: {flop} is clocked by {root or ''} {edge}, not the rising edge of trk_clk")
            if flop in used:
                misses.append(f"{out}: {flop} also serves {used[flop]}")
            used[flop] = out

    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if len(misses) > 20:
        print(f"FAIL ... and {len(misses) - 20} more")
    if misses:
        print(f"FAIL feedthrough: {len(misses)} misses over {width} bits of {args.netlist}")
        return 1
    print(f"PASS feedthrough: {width} bits, each trk_in to trk_out through exactly two rising-edge trk_clk flops ({len(used)} flops) in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
