"""Structural Verilog netlist reader"""
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self._drivers = None

    def bits(self, name):
        """Every bit of a net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def drivers(self, modules):
        """Map each net bit to the instance pin or assignment that drives it."""
        if self._drivers is not None:
            return self._drivers
        drivers = {}
        for instance, (cell, pins) in self.instances.items():
            child = modules.get(cell)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                output = child.ports.get(base) == "output" if child else base in OUTPUT_PINS
                if output and net is not None:
                    drivers[net] = (instance, pin)
        for target, source in self.assigns:
            drivers[target] = ("=assign", source)
        self._drivers = drivers
        return drivers


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token.rstrip() if token.startswith("\\") else token


def read(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(open(path).read()))
        position = 0
        while position < len(stream):
            if stream[position] == "module":
                module, position = read_module(stream, position + 1)
                modules[module.name] = module
            else:
                position += 1
    return modules


def read_module(stream, position):
    module = Module(stream[position])
    position = stream.index(";", position) + 1
    while stream[position] != "endmodule":
        word = stream[position]
        end = stream.index(";", position)
        statement = stream[position:end]
        if word in ("input", "output", "inout", "wire"):
            read_declaration(module, statement)
        elif word == "assign":
            targets = net_bits(module, statement[1:statement.index("=")])
            sources = net_bits(module, statement[statement.index("=") + 1:])
            if len(targets) != len(sources):
                raise NetlistError(f"{module.name}: assign widths differ in {' '.join(statement)}")
            module.assigns += list(zip(targets, sources))
        else:
            read_instance(module, statement)
        position = end + 1
    return module, position + 1


def read_declaration(module, statement):
    kind = statement[0]
    names = statement[1:]
    if names and names[0] == "[":
        close = names.index("]")
        high, low = int(names[1]), int(names[3])
        names = names[close + 1:]
    else:
        high = low = None
    for name in names:
        if name == ",":
            continue
        if high is not None:
            module.ranges[name] = (high, low)
        if kind != "wire":
            module.ports[name] = kind


def read_instance(module, statement):
    cell, name = statement[0], statement[1]
    if statement[2] != "(":
        raise NetlistError(f"{module.name}: cannot read '{' '.join(statement[:6])}'")
    pins = {}
    position = 3
    while position < len(statement) and statement[position] == ".":
        pin = statement[position + 1]
        depth = 0
        start = position + 3
        index = start
        while True:
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            if depth < 0:
                break
            index += 1
        pins[pin] = statement[start:index]
        position = index + 1
        if position < len(statement) and statement[position] == ",":
            position += 1
    module.instances[name] = (cell, pins)


def net_bits(module, words):
    """Expand a connection (net, bit, range, constant or concatenation) into bits, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "," and depth == 0:
                bits += net_bits(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(word, 0)
            part.append(word)
        return bits + net_bits(module, part)
    if "'" in words[0]:
        width, value = words[0].split("'")
        digits = value[1:].replace("_", "")
        base = value[0].lower()
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(int(width), "0")[-int(width):]
        return [f"'{bit}" for bit in binary]
    name = words[0]
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    if words[1] == "[" and words[3] == ":":
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise NetlistError(f"{module.name}: cannot read connection '{' '.join(words)}'")


def connect(modules):
    """Resolve every instance's pins to single net bits."""
    for module in modules.values():
        for instance, (cell, pins) in list(module.instances.items()):
            child = modules.get(cell)
            resolved = {}
            for pin, words in pins.items():
                bits = net_bits(module, words)
                if child and pin in child.ranges:
                    names = child.bits(pin)
                    if bits and len(bits) != len(names):
                        raise NetlistError(f"{module.name}/{instance}: {pin} has {len(bits)} bits, not {len(names)}")
                    resolved.update(zip(names, bits or [None] * len(names)))
                elif len(bits) > 1:
                    width = len(bits)
                    resolved.update((f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(bits))
                else:
                    resolved[pin] = bits[0] if bits else None
            module.instances[instance] = (cell, resolved)
    return modules
