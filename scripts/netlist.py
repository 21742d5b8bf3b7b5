"""Flat gate-level netlist of ace read from structural Verilog, with pin directions from the LEFs."""

import re

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
FLOP = re.compile(r"__s?df[a-z]*_\d+$")


class NetlistError(Exception):
    pass


def lef_directions(paths):
    """Output pins of every master in the LEFs: {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions[master] = {}
                elif master and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif master and pin and words[0] == "DIRECTION":
                    directions[master][pin] = words[1].rstrip(";")
                elif master and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not directions:
        raise NetlistError("no MACRO found in the LEF files")
    return directions


TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text + " "):
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """Instances, nets and ports of one flat module."""

    def __init__(self, path, directions, top=None):
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self._read(path, top)
        self._connect()

    def _read(self, path, top):
        with open(path) as source:
            stream = list(tokens(source.read()))
        position = 0
        found = False

        def take():
            nonlocal position
            if position >= len(stream):
                raise NetlistError(f"{path}: unexpected end of file")
            item = stream[position]
            position += 1
            return item

        def expect(symbol):
            kind, value = take()
            if value != symbol:
                raise NetlistError(f"{path}: expected '{symbol}', read '{value}' near token {position}")

        def bus_range():
            expect("[")
            high = int(take()[1])
            expect(":")
            low = int(take()[1])
            expect("]")
            return high, low

        def signal():
            kind, value = take()
            if kind == "const":
                return value
            if kind != "name":
                raise NetlistError(f"{path}: a net name was expected, read '{value}' near token {position}")
            if position < len(stream) and stream[position][1] == "[":
                take()
                index = take()[1]
                expect("]")
                return f"{value}[{index}]"
            return value

        while position < len(stream):
            kind, value = take()
            if value != "module":
                continue
            name = take()[1]
            if top and name != top:
                while take()[1] != "endmodule":
                    pass
                continue
            if found:
                raise NetlistError(f"{path}: more than one module; name the top")
            found = True
            self.top = name
            while take()[1] != ";":
                pass
            while True:
                kind, value = take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout"):
                    width = None
                    if stream[position][1] == "[":
                        width = bus_range()
                    while True:
                        port = take()[1]
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{port}[{bit}]"] = value
                        else:
                            self.ports[port] = value
                        if take()[1] == ";":
                            break
                elif value in ("wire", "supply0", "supply1", "tri"):
                    while take()[1] != ";":
                        pass
                elif value == "assign":
                    left = signal()
                    expect("=")
                    right = signal()
                    expect(";")
                    self.aliases[left] = right
                elif kind == "name":
                    master = value
                    instance = take()[1]
                    expect("(")
                    pins = {}
                    while True:
                        kind, value = take()
                        if value == ")":
                            break
                        if value == ",":
                            continue
                        if value != ".":
                            raise NetlistError(f"{path}: instance {instance} is not connected by name")
                        pin = take()[1]
                        expect("(")
                        if stream[position][1] == ")":
                            take()
                            continue
                        if stream[position][1] == "{":
                            take()
                            parts = [signal()]
                            while take()[1] == ",":
                                parts.append(signal())
                            for index, part in enumerate(reversed(parts)):
                                pins[f"{pin}[{index}]"] = part
                        else:
                            pins[pin] = signal()
                        expect(")")
                    expect(";")
                    if instance in self.instances:
                        raise NetlistError(f"{path}: instance {instance} appears twice")
                    self.instances[instance] = (master, pins)
                else:
                    raise NetlistError(f"{path}: unexpected '{value}' near token {position}")
        if not found:
            raise NetlistError(f"{path}: no module {top or ''} found")

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[self.net(port)] = ("port", port)
        missing = set()
        for instance, (master, pins) in self.instances.items():
            if master not in self.directions:
                missing.add(master)
                continue
            for pin, net in pins.items():
                direction = self.directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{instance}: {master} has no pin {pin} in the LEFs")
                net = self.net(net)
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = ("pin", instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if missing:
            raise NetlistError(f"masters missing from the LEFs: {' '.join(sorted(missing))}")

    def master(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.net(net)
