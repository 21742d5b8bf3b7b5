#!/usr/bin/env python3
"""Proves a netlist of the flow equal to the RTL, by a reference from gatesyn and a proof by eqcheck."""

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
    parser.add_argument("--patch", help="patch for -p1 applied to a copy of the RTL first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock seconds for the proof")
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
    for name in ("report.json", "eqcheck.log", "eqcheck.out", "job.yaml", "ref.log", "patch.log"):
        if os.path.exists(os.path.join(work, name)):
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

    # Candidate: a copy of the netlist without the removed ports
    with open(arguments.netlist) as stream:
        netlist = stream.read()
    with open(os.path.join(work, "in", "net.v"), "w") as stream:
        stream.write(strip_ports(netlist, top, arguments.remove_port))

    # Job
    with open(JOB_TEMPLATE) as stream:
        job = string.Template(stream.read()).substitute(
            top=top,
            libraries=", ".join(f"'{library}'" for library in libraries),
            clocks=", ".join(clocks),
            constants=", ".join(f"{name}: {value}" for name, value in held.items()),
            budget=arguments.budget,
            threads=arguments.threads)
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        stream.write(job)

    # Proof, with a guard in case the budget is not kept
    log = os.path.join(work, "eqcheck.out")
    status = run(["eqcheck", "--config", "job.yaml"], log, cwd=work, timeout=arguments.budget + 300)
    elapsed = time.time() - start
    report_path = os.path.join(work, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        differences = report["comparison"]["differences"]
        points = report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError) as error:
        print(tail(log))
        stop(f"eqcheck exited {status} without a readable report ({report_path}: {error})")

    what = f"{arguments.netlist} against the RTL with {', '.join(f'{name}={value}' for name, value in held.items())}"
    print(f"equiv: {what}, {len(clocks)} clocks ({' '.join(clocks)}), {elapsed:.0f} s")
    if report.get("claim"):
        print(f"equiv: claim: {report['claim']}")
    if status == 0 and verdict == "EQUIVALENT":
        print(f"PASS equiv: {arguments.netlist} equals the RTL at all {points} compare points ({work}/report.json)")
        return PROVED
    if status == 1 and verdict == "NOT-EQUIVALENT" and differences:
        for difference in differences:
            name = difference["golden"]
            if difference["candidate"] != name:
                name += f" (netlist {difference['candidate']})"
            print(f"FAIL equiv: {name} differs between the RTL and the netlist, {difference['frames']} frames in")
        print(f"equiv: differences shown: {len(differences)}, the trace is in {work}/eqcheck.log")
        return DIFFERENT
    print(tail(log, 5))
    stop(f"no proof: eqcheck exited {status} with {verdict}: {report.get('why', '')} ({work}/report.json)")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL equiv: the check broke off: {error!r}")
        sys.exit(NO_ANSWER)
