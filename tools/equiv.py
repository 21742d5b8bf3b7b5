#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL, by a reference from gatesyn and two proofs by eqcheck:
the reference against the synthesized netlist, guided by the stages of its synthesis, and that netlist
against the layout's."""

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
JOB_TEMPLATE = os.path.join(ROOT, "tools", "equiv.yaml")

# Exit codes: 0 proved, 1 a difference, 2 no answer or the check could not run
PROVED, DIFFERENT, NO_ANSWER = 0, 1, 2


def stop(message):
    print(f"FAIL equiv: {message}")
    sys.exit(NO_ANSWER)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="working folder, taken by its real path")
    parser.add_argument("--design", default="design.json", help="top and clocks")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells and the macros")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output taken off both designs")
    parser.add_argument("--synth-netlist", required=True, help="the flow's synthesized netlist")
    parser.add_argument("--patch", help="patch for -p1 applied to a copy of the RTL first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock seconds for both proofs")
    parser.add_argument("rtl", nargs="+")
    return parser.parse_args()


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except FileNotFoundError:
            stop(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} did not end within {timeout} s ({log})")


def tail(path, lines=10):
    with open(path, errors="replace") as stream:
        return "".join(stream.readlines()[-lines:])


def patched_rtl(files, patch, work):
    folder = os.path.join(work, "rtl")
    os.makedirs(folder)
    for path in files:
        shutil.copy(path, folder)
    log = os.path.join(work, "patch.log")
    with open(patch) as stream, open(log, "w") as output:
        status = subprocess.run(["patch", "-p1", "-d", work], stdin=stream, stdout=output, stderr=subprocess.STDOUT).returncode
    if status != 0:
        stop(f"{patch} does not apply to the RTL ({log})")
    return [os.path.join(folder, os.path.basename(path)) for path in files]


def strip_ports(text, top, ports):
    """Takes output ports off the top module of a netlist. Their nets stay as wires."""
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        stop(f"the netlist has no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            stop(f"the netlist's {top} has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            stop(f"the netlist declares no output {port}")
    return text


def prove(work, name, golden, candidate, hints, substitutes, budget):
    """Runs one eqcheck job and returns its exit status and report, or stops without a report."""
    with open(JOB_TEMPLATE) as stream:
        job = string.Template(stream.read()).substitute(
            substitutes, golden=golden, candidate=candidate, hints=hints, budget=budget,
            report=f"report_{name}.json", log=f"eqcheck_{name}.log")
    with open(os.path.join(work, f"job_{name}.yaml"), "w") as stream:
        stream.write(job)

    # A guard in case the budget is not kept
    log = os.path.join(work, f"eqcheck_{name}.out")
    status = run(["eqcheck", "--config", f"job_{name}.yaml"], log, cwd=work, timeout=budget + 300)
    report_path = os.path.join(work, f"report_{name}.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        report["verdict"], report["comparison"]["differences"], report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError) as error:
        print(tail(log))
        stop(f"eqcheck exited {status} without a readable report ({report_path}: {error})")
    return status, report


def main():
    arguments = parse_arguments()
    start = time.time()

    # Inputs
    with open(arguments.design) as stream:
        design = json.load(stream)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    for path in [arguments.netlist, *arguments.lib, *arguments.rtl] + ([arguments.patch] if arguments.patch else []):
        if not os.path.isfile(path):
            stop(f"{path} does not exist")
    if not arguments.lib:
        stop("no Liberty given")
    held = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            stop(f"--hold {item} is not INPUT=0 or INPUT=1")
        held[name] = value

    # Working folder: the real path, with the inputs one folder below
    work = os.path.realpath(arguments.out)
    os.makedirs(work, exist_ok=True)
    for name in ("in", "rtl"):
        shutil.rmtree(os.path.join(work, name), ignore_errors=True)
    for name in os.listdir(work):
        if re.fullmatch(r"(report\w*\.json|eqcheck\w*\.(log|out)|job\w*\.yaml|(ref|patch|stages)\.log)", name):
            os.remove(os.path.join(work, name))
    os.makedirs(os.path.join(work, "in"))
    libraries = [os.path.realpath(path) for path in arguments.lib]

    rtl = arguments.rtl
    if arguments.patch:
        rtl = patched_rtl(rtl, arguments.patch, work)
        print(f"equiv: the RTL copy in {work}/rtl carries {arguments.patch}")

    # Reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "--ignore-assertions", "--findings", "in/findings.txt", "-o", "in/ref.v"]
    for library in libraries:
        command += ["--lib", library]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    command += [os.path.abspath(path) for path in rtl]
    log = os.path.join(work, "ref.log")
    if run(command, log, cwd=work) != 0 or not os.path.isfile(os.path.join(work, "in", "ref.v")):
        print(tail(log))
        stop(f"no reference was written from the RTL ({log})")

    # Stages of the synthesis of the unpatched RTL, so that they describe the netlist. make passes the
    # flow's SYNTH_ settings, and the same inputs give the same netlist byte for byte.
    synth = os.path.join(work, "in", "synth")
    os.makedirs(synth)
    environment = dict(os.environ, EQUIV_STAGES=os.path.join(work, "in", "st"), SYNTH_THREADS=str(arguments.threads),
                       SYNTH_NETLIST=os.path.join(synth, "synth.v"), SYNTH_REPORTS=synth)
    log = os.path.join(work, "stages.log")
    with open(log, "w") as stream:
        status = subprocess.run(["gatesyn", "tools/equiv_stages.tcl"], stdout=stream, stderr=subprocess.STDOUT,
                                cwd=ROOT, env=environment).returncode
    if status != 0 or not os.path.isfile(os.path.join(work, "in", "st", "hints.lec")):
        print(tail(log))
        stop(f"synthesis wrote no stages ({log})")
    with open(os.path.join(synth, "synth.v"), "rb") as stream, open(arguments.synth_netlist, "rb") as flow:
        if stream.read() != flow.read():
            print(f"equiv: note: the stages come from a netlist other than {arguments.synth_netlist}, so they may not guide")

    # Both netlists without the removed ports
    for source, copy in ((arguments.synth_netlist, "synth.v"), (arguments.netlist, "net.v")):
        with open(source) as stream:
            netlist = stream.read()
        with open(os.path.join(work, "in", copy), "w") as stream:
            stream.write(strip_ports(netlist, top, arguments.remove_port))

    # Proofs: the RTL against the synthesized netlist, then that netlist against the layout's
    substitutes = dict(
        top=top,
        libraries=", ".join(f"'{library}'" for library in libraries),
        clocks=", ".join(clocks),
        constants=", ".join(f"{name}: {value}" for name, value in held.items()),
        threads=arguments.threads)
    steps = (("synth", "in/ref.v", "in/synth.v", "hints: [in/st]", arguments.synth_netlist),
             ("layout", "in/synth.v", "in/net.v", "", arguments.netlist))
    what = f"{arguments.netlist} against the RTL with {', '.join(f'{name}={value}' for name, value in held.items())}"
    points = 0
    for name, golden, candidate, hints, netlist in steps:
        status, report = prove(work, name, golden, candidate, hints, substitutes, arguments.budget // len(steps))
        verdict = report["verdict"]
        differences = report["comparison"]["differences"]
        print(f"equiv: {name}: {golden} against {candidate}, {verdict} after {report['resources']['wall_s']:.0f} s")
        if report.get("claim"):
            print(f"equiv: {name}: claim: {report['claim']}")
        if status == 1 and verdict == "NOT-EQUIVALENT" and differences:
            for difference in differences:
                point = difference["golden"]
                if difference["candidate"] != point:
                    point += f" (netlist {difference['candidate']})"
                source = "the RTL" if name == "synth" else arguments.synth_netlist
                print(f"FAIL equiv: {point} differs between {source} and the netlist, {difference['frames']} frames in")
            print(f"equiv: differences shown: {len(differences)}, the trace is in {work}/eqcheck_{name}.log")
            return DIFFERENT
        if status != 0 or verdict != "EQUIVALENT":
            print(tail(os.path.join(work, f"eqcheck_{name}.out"), 5))
            stop(f"no proof: eqcheck exited {status} with {verdict} on {netlist}: {report.get('why', '')} "
                 f"({work}/report_{name}.json)")
        if name == "synth":
            points = report["comparison"]["compare_points_compared"]

    print(f"equiv: {what}, {len(clocks)} clocks ({' '.join(clocks)}), {time.time() - start:.0f} s")
    print(f"PASS equiv: {arguments.netlist} equals the RTL at all {points} compare points, through "
          f"{arguments.synth_netlist} ({work}/report_synth.json, report_layout.json)")
    return PROVED


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL equiv: the check broke off: {error!r}")
        sys.exit(NO_ANSWER)
