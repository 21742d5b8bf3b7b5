#!/usr/bin/env python3
"""Hand-off views of the final layout: the reasons in the resolved SDC, the folder's README and the checks."""

import argparse
import datetime
import os
import re
import shutil
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_clock_groups",
              "set_disable_timing")
FLAGS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency"}
MACHINE_PATH = re.compile(r"(?:^|[\s{\"'\[=])(/(?:opt|usr|work|var|home|root|tmp)\b\S*)")
SUPPLIES = ("VDD", "VSS")
# sky130 GDS layer and drawing datatype of each routing layer
DRAWN = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20), "met5": (72, 20)}


class CannotRun(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    with open(path, errors="replace") as stream:
        return stream.read()


# SDC statements and exceptions

def statements(lines):
    """(first line, command with its continuations joined, comment lines just above) of each statement."""
    found = []
    comments = []
    pending = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if pending is not None:
            pending[1] += " " + stripped.rstrip("\\").strip()
            if not stripped.endswith("\\"):
                found.append(tuple(pending))
                pending = None
            continue
        if stripped.startswith("#"):
            comments.append(stripped)
            continue
        if not stripped:
            comments = []
            continue
        entry = [number, stripped.rstrip("\\").strip(), comments]
        comments = []
        if stripped.endswith("\\"):
            pending = entry
        else:
            found.append(tuple(entry))
    if pending is not None:
        found.append(tuple(pending))
    return found


def option_objects(text, option):
    """The (kind, name) pairs that follow an option such as -from, or None without the option."""
    at = re.search(r"(?:^|\s)" + re.escape(option) + r"\s+", text)
    if not at:
        return None
    rest = text[at.end():]
    if rest.startswith("["):
        depth = 0
        for index, char in enumerate(rest):
            if char == "[":
                depth += 1
            elif char == "]":
                depth -= 1
                if depth == 0:
                    break
        argument = rest[:index + 1]
    else:
        argument = rest.split()[0]
    objects = set()
    for kind, names in re.findall(r"get_(clocks|ports|pins|cells|nets)\s+(?:-\S+\s+)*(\{[^}]*\}|[^\s\]]+)", argument):
        for name in names.strip("{}").split():
            objects.add((kind, name))
    if not objects:
        raise CannotRun(f"no object found after {option} in: {text}")
    return objects


def exception(text):
    """Command, flags and objects of one exception."""
    return {
        "command": text.split()[0],
        "flags": frozenset(word for word in text.split() if word in FLAGS),
        "from": option_objects(text, "-from"),
        "to": option_objects(text, "-to"),
        "through": option_objects(text, "-through"),
    }


def exceptions(path):
    """Every exception of an SDC with its line and the comment lines above it."""
    found = []
    for number, text, comments in statements(read_text(path).splitlines()):
        if text.split()[0] in EXCEPTIONS:
            found.append(dict(exception(text), line=number, comments=comments))
    return found


def name_matches(pattern, name):
    """SDC patterns: * and ? are wildcards, brackets are bus bits."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def objects_overlap(source, written):
    if source is None or written is None:
        return source is None and written is None
    return any(kind == other_kind and name_matches(pattern, name)
               for kind, pattern in source for other_kind, name in written)


def same_paths(source, written):
    return (source["command"] == written["command"] and source["flags"] == written["flags"]
            and all(objects_overlap(source[option], written[option]) for option in ("from", "to", "through")))


def reasons(source_exceptions, written):
    """Comment lines of the source exceptions that the written one covers, in source order."""
    lines = []
    for source in source_exceptions:
        if same_paths(source, written):
            lines.extend(line for line in source["comments"] if line not in lines)
    return lines


def annotate(arguments):
    """Header and the source's reasons above each exception of an SDC written by static timing."""
    source_exceptions = exceptions(arguments.source)
    lines = read_text(arguments.written).splitlines()
    above = {}
    for number, text, comments in statements(lines):
        if text.split()[0] in EXCEPTIONS:
            written = exception(text)
            above[number] = reasons(source_exceptions, written)
    source = os.path.relpath(arguments.source)
    header = [
        f"# ace, {arguments.mode} mode: {source} resolved on the final layout by make views (flow/views.mk),",
        f"# at {arguments.corner} on sign-off's extracted parasitics. A budget with -reference_pin counts from that",
        "# register's clock pin, the one nearest the mean arrival of its clock in the tree.",
    ]
    if above:
        header.append(f"# Each exception keeps the reason written above it in {source}.")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(header) + "\n")
        for number, line in enumerate(lines, 1):
            for comment in above.get(number, []):
                stream.write(comment + "\n")
            stream.write(line + "\n")
    return 0


# Layout, abstract, netlists, models

def def_pins(path):
    """Die size and every pin of a DEF: {name: (direction, use, {(layer, rect)})}, in microns."""
    pins = {}
    die = None
    units = None
    in_pins = False
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(value) for value in match.groups())
            if not in_pins:
                if re.match(r"\s*PINS \d+ ;", line):
                    in_pins = True
                continue
            if re.match(r"\s*END PINS", line):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                pins.update([def_pin(" ".join(statement), units)])
                statement = []
    if not in_pins or units is None or die is None:
        raise CannotRun(f"no PINS section, units or die area in {path}")
    if die[0] != 0 or die[1] != 0:
        raise CannotRun(f"the die of {path} does not start at the origin")
    return (round(die[2] / units, 3), round(die[3] / units, 3)), pins


def def_pin(text, units):
    name = re.match(r"- (\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    shapes = set()
    # Rectangles of each port, then its placement
    for port in re.split(r"\+ PORT", text):
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        rects = re.findall(r"\+ LAYER (\S+) (?:\+ \w+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        if not rects:
            continue
        if not placed or placed.group(3) != "N":
            raise CannotRun(f"pin {name}: only placed pins in orientation N are read")
        x, y = int(placed.group(1)), int(placed.group(2))
        for layer, left, bottom, right, top in rects:
            shapes.add((layer, tuple(round(value / units, 3) for value in
                                     (x + int(left), y + int(bottom), x + int(right), y + int(top)))))
    return name, (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)


def lef_macro(path):
    """Size, pins and obstruction layers of the one macro of an abstract LEF."""
    text = read_text(path)
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.add((layer, tuple(round(float(value), 3) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    return macros, (tuple(round(float(value), 3) for value in size.groups()) if size else None), pins, layers


def verilog_module(path):
    """Ports (bit names) and instances {name: (master, supplies)} of the single module of a netlist."""
    text = read_text(path)
    modules = re.findall(r"^module (\S+)", text, re.M)
    ports = set()
    for _, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            if high:
                step = 1 if int(low) <= int(high) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.add(name)
    instances = {}
    for master, name, body in re.findall(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);\s*$", text, re.M | re.S):
        supplies = {supply for supply in SUPPLIES if f"({supply})" in body}
        instances[name.strip()] = (master, supplies)
    return modules, ports, instances


def liberty_groups(path):
    """The leading comment and the tree of groups {type, name, attributes, groups} of a Liberty file."""
    text = read_text(path)
    leading = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for line in re.sub(r"/\*.*?\*/", "", text, flags=re.S).splitlines():
        stripped = line.strip()
        group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
        if group:
            node = {"type": group.group(1), "name": group.group(2), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
            continue
        if stripped == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?(.*?)\"?\s*;$", stripped)
        if attribute:
            stack[-1]["attributes"][attribute.group(1)] = attribute.group(2)
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return (leading.group(1) if leading else ""), root


def corner_conditions(corner):
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise CannotRun(f"corner {corner} is not named as process_temperatureC_voltage")
    temperature = -int(match.group(3)) if match.group(2) else int(match.group(3))
    return temperature, float(f"{match.group(4)}.{match.group(5)}")


def sdc_port_delays(path, command):
    """Ports that an SDC gives an input or output delay, by port name."""
    found = set()
    for line in read_text(path).splitlines():
        if line.startswith(command):
            found.update(re.findall(r"\[get_ports \{([^}]*)\}\]", line)[-1:])
    return found


class Checks:
    def __init__(self):
        self.failed = []
        self.count = 0

    def expect(self, condition, message):
        self.count += 1
        if not condition:
            self.failed.append(message)
            print(f"FAIL {message}")
        return condition


def check_file(checks, path, label):
    return checks.expect(os.path.isfile(path) and os.path.getsize(path) > 0, f"{label}: {path} is missing or empty")


def check_gds(checks, path, power_instances, sram_lefs, layout_pins):
    if not check_file(checks, path, "gds"):
        return
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not checks.expect(tops == ["ace"], f"gds: top cells {tops}, not ace alone"):
        return
    top = layout.top_cell()
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
    masters = {}
    for master, _ in power_instances.values():
        masters[master] = masters.get(master, 0) + 1
    srams = sorted(master for master in masters if master.startswith("sky130_sram_"))
    checks.expect(srams, "gds: the netlist with supplies has no SRAM to look for")
    for sram in srams:
        cell = layout.cell(sram) if layout.has_cell(sram) else None
        if not checks.expect(cell is not None, f"gds: no cell {sram}"):
            continue
        checks.expect(cell.child_cells() > 0 and not cell.bbox().empty(), f"gds: {sram} holds no layout")
        box = cell.dbbox()
        if sram in sram_lefs:
            checks.expect((round(box.width(), 3), round(box.height(), 3)) == sram_lefs[sram],
                          f"gds: {sram} is {box.width():.3f} by {box.height():.3f} um, its LEF {sram_lefs[sram]}")
        checks.expect(placed.get(sram, 0) == masters[sram],
                      f"gds: {placed.get(sram, 0)} instances of {sram} in ace, {masters[sram]} in the netlist")
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    checks.expect(not empty, f"gds: cells without layout, {len(empty)} of them, first {empty[:5]}")

    # Pins whose drawn metal stops short of the pin shape, where a wire of the top can end unjoined
    short = []
    for name, (_, _, shapes) in sorted(layout_pins.items()):
        for layer, rect in shapes:
            if layer not in DRAWN:
                continue
            box = klayout.db.Region(klayout.db.DBox(*rect).to_itype(layout.dbu))
            index = layout.find_layer(*DRAWN[layer])
            drawn = klayout.db.Region()
            if index is not None:
                drawn = klayout.db.Region(top.begin_shapes_rec_touching(index, box.bbox())) & box
            if drawn.area() < box.area():
                short.append(name)
                break
    if short:
        print(f"views: note: {len(short)} of {len(layout_pins)} pins are drawn over part of their pin shape only, "
              f"first {short[:3]}")
    print(f"views: gds has {sum(placed.values())} instances in ace, SRAMs {[(sram, placed.get(sram, 0)) for sram in srams]}")


def check_lef(checks, path, die, layout_pins, obstruction_layers):
    if not check_file(checks, path, "lef"):
        return
    macros, size, pins, layers = lef_macro(path)
    checks.expect(macros == ["ace"], f"lef: macros {macros}, not ace alone")
    checks.expect(size == die, f"lef: size {size}, the die is {die}")
    for name in sorted(layout_pins):
        direction, use, shapes = layout_pins[name]
        if not checks.expect(name in pins, f"lef: pin {name} of the layout is missing"):
            continue
        checks.expect(pins[name][0] == direction and pins[name][1] == use,
                      f"lef: pin {name} is {pins[name][0]} {pins[name][1]}, in the layout {direction} {use}")
        checks.expect(pins[name][2] == shapes, f"lef: pin {name} has other shapes than in the layout")
    for name in sorted(set(pins) - set(layout_pins)):
        checks.expect(False, f"lef: pin {name} is not a pin of the layout")
    for layer in obstruction_layers:
        checks.expect(layer in layers, f"lef: no obstruction on {layer}")
    supplies = sorted(name for name, (_, use, _) in pins.items() if use in ("POWER", "GROUND"))
    print(f"views: lef has {len(pins)} pins, supplies {supplies} on "
          f"{sorted({layer for name in supplies for layer, _ in pins[name][2]})}, obstructions on {sorted(layers)}")


def check_netlists(checks, logic_path, power_path, layout_pins):
    signals = {name for name, (_, use, _) in layout_pins.items() if use not in ("POWER", "GROUND")}
    power_instances = {}
    if check_file(checks, logic_path, "netlist"):
        modules, ports, logic_instances = verilog_module(logic_path)
        checks.expect(modules == ["ace"], f"netlist: modules {modules}, not ace alone")
        checks.expect(logic_instances, "netlist: no instance found")
        checks.expect(ports == signals, f"netlist: ports differ from the layout's signal pins "
                                        f"({sorted(ports ^ signals)[:5]})")
    else:
        logic_instances = {}
    if check_file(checks, power_path, "power netlist"):
        modules, ports, power_instances = verilog_module(power_path)
        checks.expect(modules == ["ace"], f"power netlist: modules {modules}, not ace alone")
        checks.expect(power_instances, "power netlist: no instance found")
        checks.expect(ports == set(layout_pins), f"power netlist: ports differ from the layout's pins "
                                                 f"({sorted(ports ^ set(layout_pins))[:5]})")
        unpowered = sorted(name for name, (_, supplies) in power_instances.items() if len(supplies) < 2)
        checks.expect(not unpowered, f"power netlist: instances without VDD or VSS: {len(unpowered)}, first {unpowered[:3]}")
        missing = sorted(set(logic_instances) - set(power_instances))
        checks.expect(not missing, f"power netlist: instances of the netlist missing: {len(missing)}, first {missing[:3]}")
    print(f"views: netlist {len(logic_instances)} instances, with supplies {len(power_instances)}")
    return power_instances


def check_liberty(checks, path, corner, mode, layout_pins, sdc):
    label = f"liberty {corner}"
    if not check_file(checks, path, label):
        return
    leading, root = liberty_groups(path)
    checks.expect("typical" in leading and corner in leading, f"{label}: the leading comment names no typical SRAM view")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if not checks.expect(len(libraries) == 1 and libraries[0]["name"] == f"ace_{corner}",
                         f"{label}: no library ace_{corner}"):
        return
    library = libraries[0]
    checks.expect("typical" in library["attributes"].get("comment", ""), f"{label}: the comment names no typical SRAM view")
    temperature, voltage = corner_conditions(corner)
    checks.expect(float(library["attributes"].get("nom_temperature", "nan")) == temperature
                  and float(library["attributes"].get("nom_voltage", "nan")) == voltage,
                  f"{label}: nominal {library['attributes'].get('nom_temperature')} C, "
                  f"{library['attributes'].get('nom_voltage')} V")
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if not checks.expect(len(cells) == 1 and cells[0]["name"] == "ace", f"{label}: no cell ace alone"):
        return
    pins = {}
    for group in cells[0]["groups"]:
        for member in ([group] if group["type"] == "pin" else group["groups"] if group["type"] == "bus" else []):
            if member["type"] == "pin":
                pins[member["name"]] = member
    supplies = {group["name"] for group in cells[0]["groups"] if group["type"] == "pg_pin"}
    signals = {name for name, (_, use, _) in layout_pins.items() if use not in ("POWER", "GROUND")}
    checks.expect(set(pins) == signals, f"{label}: pins differ from the layout's signal pins ({sorted(set(pins) ^ signals)[:5]})")
    checks.expect(supplies == set(SUPPLIES), f"{label}: supply pins {sorted(supplies)}")

    def arcs(pin):
        return {(group["attributes"].get("related_pin"), group["attributes"].get("timing_type"))
                for group in pins[pin]["groups"] if group["type"] == "timing"} if pin in pins else set()

    # Checks and arcs of the ports with budgets
    for pin in sorted(sdc_port_delays(sdc, "set_input_delay")):
        checks.expect(any(kind and kind.startswith("setup_") for _, kind in arcs(pin)), f"{label}: {pin} has no setup check")
    for pin in sorted(sdc_port_delays(sdc, "set_output_delay")):
        checks.expect(any(kind in ("rising_edge", "falling_edge") for _, kind in arcs(pin)),
                      f"{label}: {pin} has no clock-to-output arc")
    for clock in sorted(re.findall(r"create_clock .*\[get_ports \{([^}]*)\}\]", read_text(sdc))):
        checks.expect(pins.get(clock, {}).get("attributes", {}).get("clock") == "true", f"{label}: {clock} is no clock pin")
    # The front-end samples on both fe_clk edges
    if mode == "func":
        for pin in sorted(name for name in pins if name.startswith("fe_data[")):
            for kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                checks.expect(("fe_clk", kind) in arcs(pin), f"{label}: {pin} has no {kind} arc against fe_clk")
    without = sorted({re.sub(r"\[\d+\]$", "[*]", name) for name in pins if not arcs(name)})
    print(f"views: {label} has {len(pins)} pins, without arcs: {' '.join(without)}")


def check_spef(checks, path, corner, source_dir, layout):
    label = f"spef {corner}"
    if not check_file(checks, path, label):
        return
    with open(path, errors="replace") as stream:
        head = stream.read(1 << 16)
    checks.expect(head.startswith("*SPEF"), f"{label}: no *SPEF header")
    checks.expect(re.search(r'^\*DESIGN "ace"', head, re.M) is not None, f"{label}: the design is not ace")
    if source_dir:
        source = os.path.join(source_dir, f"{corner}.spef")
        checks.expect(os.path.isfile(source) and os.path.getsize(source) == os.path.getsize(path),
                      f"{label}: differs in size from sign-off's {source}")
        checks.expect(os.path.isfile(source) and os.path.getmtime(source) >= os.path.getmtime(layout),
                      f"{label}: sign-off's extraction is older than {layout}")


def check_sdc(checks, path, mode, source, logs):
    label = f"sdc {mode}"
    if not check_file(checks, path, label):
        return
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        match = MACHINE_PATH.search(line)
        checks.expect(not match, f"{label}: line {number} names a path of this machine ({match.group(1) if match else ''})")
        checks.expect(not re.match(r"\s*source\b", line), f"{label}: line {number} is a source line")
    written_clocks = set(re.findall(r"create_clock -name (\S+)", text))
    source_text = read_text(source)
    for clock in sorted(set(re.findall(r"create_clock -name (\S+)", source_text))):
        checks.expect(clock in written_clocks, f"{label}: clock {clock} is missing")
        for side in ("setup", "hold"):
            checks.expect(re.search(rf"set_clock_uncertainty -{side} [\d.]+ {clock}\b", text) is not None,
                          f"{label}: no {side} uncertainty on {clock}")
    for command in ("set_timing_derate", "set_input_delay", "set_output_delay", "set_case_analysis",
                    "set_driving_cell", "set_load", "set_max_transition"):
        if re.search(rf"^\s*{command}\b", source_text, re.M):
            checks.expect(re.search(rf"^{command}\b", text, re.M) is not None, f"{label}: no {command}")

    # Reasons of the exceptions
    source_exceptions = exceptions(source)
    for source_exception in source_exceptions:
        checks.expect(source_exception["comments"], f"{label}: {source} line {source_exception['line']} gives no reason")
    covered = set()
    for number, statement, comments in statements(text.splitlines()):
        if statement.split()[0] not in EXCEPTIONS:
            continue
        written = exception(statement)
        matching = [item for item in source_exceptions if same_paths(item, written)]
        checks.expect(matching, f"{label}: {written['command']} at line {number} matches no exception of {source}")
        for item in matching:
            covered.add(item["line"])
            checks.expect(all(line in comments for line in item["comments"]),
                          f"{label}: {written['command']} at line {number} lacks the reason of {source} line {item['line']}")
    for item in source_exceptions:
        checks.expect(item["line"] in covered, f"{label}: the exception of {source} line {item['line']} is not written")

    # Read-back session
    log = os.path.join(logs, f"{mode}.readback.log")
    if checks.expect(os.path.isfile(log), f"{label}: no read-back log {log}"):
        complaints = [line.strip() for line in read_text(log).splitlines() if re.match(r"\s*(\[WARNING|\[ERROR|Error)", line)]
        checks.expect(not complaints, f"{label}: read back with {len(complaints)} warnings, first: {complaints[:1]}")
    slacks = {}
    for name in ("slacks", "readback"):
        table = os.path.join(logs, f"{mode}.{name}.txt")
        slacks[name] = {}
        if checks.expect(os.path.isfile(table) and os.path.getsize(table) > 0, f"{label}: no slack table {table}"):
            for line in read_text(table).splitlines():
                group, check, value = line.split()
                slacks[name][(group, check)] = float(value)
    if slacks["slacks"] and slacks["readback"]:
        checks.expect(slacks["slacks"].keys() == slacks["readback"].keys(),
                      f"{label}: path groups differ after reading back ({sorted(slacks['slacks'].keys() ^ slacks['readback'].keys())})")
        for key in sorted(slacks["slacks"].keys() & slacks["readback"].keys()):
            checks.expect(abs(slacks["slacks"][key] - slacks["readback"][key]) < 1e-4,
                          f"{label}: {key[0]} {key[1]} slack {slacks['slacks'][key]:.4f} ns, read back "
                          f"{slacks['readback'][key]:.4f} ns")
        print(f"views: {label} read back, {len(slacks['slacks'])} worst slacks equal")


def check(arguments):
    checks = Checks()
    folder = arguments.dir
    try:
        die, layout_pins = def_pins(arguments.layout)
        sram_lefs = {}
        for path in arguments.sram_lef:
            macros, size, _, _ = lef_macro(path)
            sram_lefs[macros[0]] = size
        power_instances = check_netlists(checks, os.path.join(folder, "ace.v"), os.path.join(folder, "ace_power.v"),
                                         layout_pins)
        check_lef(checks, os.path.join(folder, "ace.lef"), die, layout_pins, arguments.obstruction_layers)
        for mode in arguments.modes:
            check_sdc(checks, os.path.join(folder, f"ace_{mode}.sdc"), mode,
                      os.path.join(arguments.constraints, f"{mode}.sdc"), os.path.join(folder, "logs"))
        for corner in arguments.corners:
            check_liberty(checks, os.path.join(folder, f"ace_{corner}.lib"), corner, arguments.model_mode, layout_pins,
                          os.path.join(folder, f"ace_{arguments.model_mode}.sdc"))
            check_spef(checks, os.path.join(folder, f"ace_{corner}.spef"), corner, arguments.spef_dir, arguments.layout)
        check_gds(checks, os.path.join(folder, "ace.gds"), power_instances, sram_lefs, layout_pins)
        check_file(checks, os.path.join(folder, "README.txt"), "readme")
    except CannotRun as error:
        print(f"FAIL views: cannot run: {error}")
        return 2
    except ImportError as error:
        print(f"FAIL views: cannot run: {error}")
        return 2
    print(f"views: {checks.count} checks, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


# Folder description

def readme(arguments):
    corners = ", ".join(arguments.corners)
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(arguments.database)).strftime("%Y-%m-%d %H:%M")
    lines = [
        f"Written by make views (flow/views.mk) from {arguments.database} of {stamp}.",
        "",
        "Hand-off views of ace",
        "",
        "ace.gds              routed layout, merged with the cell and SRAM layouts",
        "ace.lef              abstract: pins with their layers and positions, VDD and VSS on met5, obstructions",
        "ace.v                final netlist without the physical cells, the one that the equivalence check reads",
        "ace_power.v          netlist with supply pins and every cell, for LVS",
        f"ace_CORNER.lib       timing model in the {arguments.model_mode} mode at {corners}",
        f"ace_CORNER.spef      parasitics of sign-off's extraction at {corners}",
        f"ace_MODE.sdc         constraints of the {' and '.join(arguments.modes)} modes, resolved",
        "logs/                the sessions that wrote the views, and each SDC read back",
        "",
        "The sky130 SRAMs have a typical view only (TT_1p8V_25C), and it stands in at every corner. The SRAM",
        "timing in the models and in any timing at ss or ff is therefore the typical one, and the models are",
        "estimates there.",
        "",
        "The checks in the models include the on-chip variation derates of the constraints, and no clock",
        "uncertainty. Exceptions with -to, which bound the crossings between the asynchronous clocks, are not",
        "in the models, so the register port's command pins carry setup and hold checks against core_clk, and",
        "the top must time those crossings with exceptions of its own.",
        "",
        "The constraints need no file of the project. A budget with -reference_pin counts from a register",
        "clock pin near the mean arrival of its clock, and every exception keeps the reason written above it.",
        "",
        "The parasitics also load the antenna diodes, which ace.v leaves out with the other physical cells.",
        "Timing with them reads ace_power.v, or warns about each diode pin that it does not find in ace.v.",
    ]
    with open(os.path.join(arguments.dir, "README.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


# Bad case with planted misses

def without_obstruction(text, layer):
    obstruction = re.search(r"^\s*OBS\s*\n.*?^\s*END\s*$", text, re.M | re.S)
    if not obstruction:
        return text
    block = re.sub(rf"^\s*LAYER {layer} ;\n(?:\s*RECT[^\n]*\n)*", "", obstruction.group(0), flags=re.M)
    return text[:obstruction.start()] + block + text[obstruction.end():]


def plant(arguments):
    good, bad = arguments.good, arguments.bad
    if not os.path.isfile(os.path.join(good, "ace.lef")):
        print(f"plant: {good} holds no views; run make views first")
        return 2
    shutil.rmtree(bad, ignore_errors=True)
    os.makedirs(bad)
    os.makedirs(os.path.join(bad, "logs"))
    for folder in ("", "logs"):
        for name in os.listdir(os.path.join(good, folder)):
            if folder or name != "logs":
                os.symlink(os.path.abspath(os.path.join(good, folder, name)), os.path.join(bad, folder, name))

    def rewrite(name, change):
        with open(os.path.join(good, name), errors="replace") as stream:
            text = stream.read()
        changed = change(text)
        if changed == text:
            raise CannotRun(f"nothing planted in {name}")
        os.remove(os.path.join(bad, name))
        with open(os.path.join(bad, name), "w") as stream:
            stream.write(changed)

    try:
        # A lost pin and no obstruction on met4
        rewrite("ace.lef", lambda text: without_obstruction(
            re.sub(r"^\s*PIN fe_data\[2\]\n.*?^\s*END fe_data\[2\]\n", "", text, flags=re.M | re.S), "met4"))
        # fe_data[1] without its setup check on the falling edge
        rewrite("ace_ss_100C_1v60.lib", lambda text: re.sub(
            r'(pin\("fe_data\[1\]"\).*?)\n\s*timing\(\) \{\s*related_pin : "fe_clk";\s*timing_type : setup_falling;.*?\n      \}',
            r"\1", text, count=1, flags=re.S))
        # The sign-off helper sourced again, and one exception without its reason
        rewrite("ace_func.sdc", lambda text: re.sub(r"(?:^# [^\n]*\n)+(?=set_false_path)", "", text, count=1, flags=re.M)
                + "source /opt/signoff/sdc.tcl\n")
        # A read-back with a warning and another worst slack
        rewrite("logs/shift.readback.log", lambda text: text + "[WARNING] planted: port 'scan_in[9]' not found.\n")
        rewrite("logs/shift.readback.txt", lambda text: re.sub(r"^(scan_clk max) \S+", r"\1 -0.250000", text, flags=re.M))
        # An SRAM without supply pins in the netlist for LVS
        rewrite("ace_power.v", lambda text: re.sub(r",\n\s*\.vccd1\(VDD\),\n\s*\.vssd1\(VSS\)\);", ");", text, count=1))
    except CannotRun as error:
        print(f"plant: {error}")
        return 2

    # An empty extraction, and a layout without the SRAMs
    os.remove(os.path.join(bad, "ace_tt_025C_1v80.spef"))
    open(os.path.join(bad, "ace_tt_025C_1v80.spef"), "w").close()
    import klayout.db
    layout = klayout.db.Layout()
    layout.create_cell("ace")
    os.remove(os.path.join(bad, "ace.gds"))
    layout.write(os.path.join(bad, "ace.gds"))
    print(f"plant: misses planted in {bad}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    sdc = commands.add_parser("sdc", help="header and reasons for an SDC written by static timing")
    sdc.add_argument("--written", required=True)
    sdc.add_argument("--source", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--corner", required=True)
    sdc.add_argument("--output", required=True)

    folder = commands.add_parser("readme", help="the README of a views folder")
    folder.add_argument("--dir", required=True)
    folder.add_argument("--database", required=True)
    folder.add_argument("--corners", nargs="+", required=True)
    folder.add_argument("--modes", nargs="+", required=True)
    folder.add_argument("--model-mode", default="func")

    checked = commands.add_parser("check", help="checks of every view in a folder")
    checked.add_argument("--dir", required=True)
    checked.add_argument("--layout", required=True, help="DEF of the final layout")
    checked.add_argument("--constraints", required=True, help="folder of the modes' SDC files")
    checked.add_argument("--corners", nargs="+", required=True)
    checked.add_argument("--modes", nargs="+", required=True)
    checked.add_argument("--model-mode", default="func")
    checked.add_argument("--spef-dir", help="sign-off's parasitics folder, for comparing the copies")
    checked.add_argument("--sram-lef", action="append", default=[])
    checked.add_argument("--obstruction-layers", nargs="+", default=["met1", "met2", "met3", "met4", "met5"])

    planted = commands.add_parser("plant", help="a bad copy of a views folder")
    planted.add_argument("--good", required=True)
    planted.add_argument("--bad", required=True)

    arguments = parser.parse_args()
    try:
        return {"sdc": annotate, "readme": readme, "check": check, "plant": plant}[arguments.command](arguments)
    except CannotRun as error:
        print(f"FAIL views: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
