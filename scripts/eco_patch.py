#!/usr/bin/env python3
"""Functional patch from a routed netlist to a resynthesized one"""
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
STATE = re.compile(r"^\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    """Pins, directions and output functions of every cell in the given files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                elif cell is not None:
                    match = PIN.match(line)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    elif STATE.match(line):
                        cell.sequential = True
                    elif pin is not None:
                        match = DIRECTION.match(line)
                        if match:
                            if match.group(1) == "input" and pin not in cell.inputs:
                                cell.inputs.append(pin)
                            elif match.group(1) == "output":
                                cell.outputs.setdefault(pin, None)
                        match = FUNCTION.match(line)
                        if match and pin in cell.outputs:
                            cell.outputs[pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    """Turn a Liberty function into a Python function of bit-parallel integers."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = [pin for pin in inputs if re.search(rf"\b{pin}\b", text)]
    source = f"lambda MASK, {', '.join(names) or '_'}: ({expression}) & MASK"
    return names, eval(source)  # noqa: S307 (Liberty functions of the kit only)


def escape(name):
    """The layout database's name for a netlist net."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def instance_name(name):
    """The layout database's name for an instance, whose brackets are never bus bits."""
    return name.replace("[", "\\[").replace("]", "\\]")


class Design:
    """A flat netlist with sources, endpoints and bit-parallel values."""

    def __init__(self, path, cells, holds):
        modules = netlist.connect(netlist.read([path]))
        tops = [module for module in modules.values()
                if not any(module.name == cell for other in modules.values() for cell, _ in other.instances.values())]
        if len(tops) != 1:
            raise SystemExit(f"eco patch: {path} has {len(tops)} top modules")
        self.module = tops[0]
        # Instance names compare without the escape, which one writer adds and another leaves out.
        self.module.instances = {name.lstrip("\\"): value for name, value in self.module.instances.items()}
        self.cells = cells
        self.holds = holds
        self.instances = self.module.instances
        self.driver = {}
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell is not None and pin in cell.outputs or cell is None and pin.split("[")[0] in netlist.OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for target, source in self.module.assigns:
            self.driver[target] = ("=assign", source)
        self.port_bits = {}
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                self.port_bits[bit] = direction

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return "box"
        if cell.sequential:
            return "sequential"
        if not cell.outputs:
            return "physical"
        return "logic"

    def source_key(self, net):
        """Name shared by both designs for a net that starts a cone, or None for a logic net."""
        if net.startswith("'"):
            return net
        if self.port_bits.get(net) == "input":
            return f"port:{net}"
        driver = self.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "=assign":
            return None
        kind = self.kind(self.instances[instance][0])
        if kind in ("sequential", "box"):
            return f"{kind}:{instance}/{pin}"
        return None

    def endpoints(self):
        """Endpoint key to (instance, pin, net): register and macro inputs and output ports."""
        found = {}
        for instance, (master, pins) in self.instances.items():
            kind = self.kind(master)
            if kind not in ("sequential", "box"):
                continue
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell is not None and pin not in cell.inputs:
                    continue
                if cell is None and pin.split("[")[0] in netlist.OUTPUT_PINS:
                    continue
                found[f"{kind}:{instance}/{pin}"] = (instance, pin, net)
        for bit, direction in self.port_bits.items():
            if direction == "output":
                found[f"port:{bit}"] = (None, bit, bit)
        return found

    def simulate(self, values, width, key_index):
        """Value and support of every net, from the source values given by key. Support bits are
        indexed by key_index, which both designs share, so that supports compare as integers."""
        mask = (1 << width) - 1
        self.value = {}
        self.support = {}
        self.key_index = key_index
        order = []
        state = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in self.value:
                    continue
                if done:
                    evaluate(current)
                    continue
                if state.get(current) == "open":
                    continue
                state[current] = "open"
                stack.append((current, True))
                for input_net in self.fanin(current):
                    if input_net not in self.value:
                        stack.append((input_net, False))

        def evaluate(net):
            key = self.source_key(net) if net is not None else "'x"
            if net is None:
                self.value[net] = 0
                self.support[net] = 0
                return
            if key is not None:
                if key in ("'0", "'1"):
                    self.value[net] = mask if key == "'1" else 0
                    self.support[net] = 0
                    return
                hold = self.holds.get(key)
                if hold is not None:
                    self.value[net] = mask if hold else 0
                    self.support[net] = 0
                    return
                if key not in values:
                    values[key] = biased_bits(width)
                index = self.key_index.setdefault(key, len(self.key_index))
                self.value[net] = values[key]
                self.support[net] = 1 << index
                return
            instance, pin = self.driver[net]
            if instance == "=assign":
                self.value[net] = self.value[pin]
                self.support[net] = self.support[pin]
                return
            master, pins = self.instances[instance]
            cell = self.cells[master]
            names, function = cell.compiled[pin]
            arguments = [self.value[pins.get(name)] for name in names]
            self.value[net] = function(mask, *arguments) if names else function(mask, 0)
            support = 0
            for name in names:
                support |= self.support[pins.get(name)]
            self.support[net] = support
            order.append(net)

        for _, _, net in self.endpoints().values():
            visit(net)
        for net in list(self.driver):
            visit(net)
        return order

    def evaluate(self, net, value_of, mask):
        """Value of a logic net from its driver's inputs."""
        instance, pin = self.driver[net]
        if instance == "=assign":
            return value_of(pin)
        master, pins = self.instances[instance]
        names, function = self.cells[master].compiled[pin]
        if not names:
            return function(mask, 0)
        return function(mask, *[value_of(pins.get(name)) for name in names])

    def fanout(self, net):
        """Logic nets driven by the loads of a net."""
        found = []
        for instance, pin in self.loads.get(net, []):
            master, pins = self.instances[instance]
            if self.kind(master) != "logic":
                continue
            for output in self.cells[master].outputs:
                if pins.get(output) is not None:
                    found.append(pins[output])
        return found

    def fanin(self, net):
        if net is None or self.source_key(net) is not None:
            return []
        instance, pin = self.driver[net]
        if instance == "=assign":
            return [pin]
        master, pins = self.instances[instance]
        names, _ = self.cells[master].compiled[pin]
        return [pins.get(name) for name in names]


def biased_bits(width):
    """Random bits in four equal parts, one with each value equally likely and three biased to 1 or
    to 0, so that conditions of many terms (a full queue, say) also come true."""
    part = width // 4
    words = [
        random.getrandbits(part),
        random.getrandbits(part) & random.getrandbits(part) & random.getrandbits(part),
        random.getrandbits(part) | random.getrandbits(part) | random.getrandbits(part),
        random.getrandbits(part) & random.getrandbits(part) if random.getrandbits(1)
        else random.getrandbits(part) | random.getrandbits(part),
    ]
    value = 0
    for word in words:
        value = (value << part) | word
    return value


def compile_cells(cells):
    for cell in cells.values():
        cell.compiled = {}
        if cell.sequential:
            continue
        for pin, function in cell.outputs.items():
            if function is None:
                continue
            cell.compiled[pin] = compile_function(function, cell.inputs)


def read_locations(path):
    """Placed location of each component of a DEF, by its database name."""
    locations = {}
    if path is None:
        return locations
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1)] = (int(match.group(3)), int(match.group(4)))
    return locations


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout (revision A)")
    parser.add_argument("--target", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed layout, to pick nearby drivers")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--skip", action="append", default=[], help="endpoint key pattern that is not compared")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--nor-gate", default="NOR2x1_ASAP7_75t_R")
    parser.add_argument("--nand-gate", default="NAND2x1_ASAP7_75t_R")
    parser.add_argument("--out", required=True, help="patch as JSON")
    arguments = parser.parse_args()

    # read the libraries and both netlists
    print("eco patch: reading the libraries", flush=True)
    cells = read_liberty(arguments.liberty)
    compile_cells(cells)
    holds = {}
    for item in arguments.hold:
        port, value = item.split("=")
        holds[f"port:{port}"] = int(value)
    print("eco patch: reading the netlists", flush=True)
    routed = Design(arguments.routed, cells, holds)
    target = Design(arguments.target, cells, holds)
    locations = read_locations(arguments.def_file)
    skips = [re.compile(pattern) for pattern in arguments.skip]

    # simulate both from the same source values
    random.seed(arguments.seed)
    values = {}
    width = arguments.width
    key_index = {}
    routed_order = routed.simulate(values, width, key_index)
    target_order = target.simulate(values, width, key_index)
    position = {net: index for index, net in enumerate(routed_order)}
    mask = (1 << width) - 1
    print(f"eco patch: {len(values)} sources, {width} patterns", flush=True)

    def support_keys(design, net):
        return design.support[net]

    # index the routed design's nets by value
    by_value = {}
    for net, value in routed.value.items():
        if net is None:
            continue
        by_value.setdefault(value, []).append(net)

    routed_ends = routed.endpoints()
    target_ends = target.endpoints()
    changed = []
    missing = []
    for key, (instance, pin, net) in sorted(target_ends.items()):
        if any(pattern.search(key) for pattern in skips):
            continue
        if key not in routed_ends:
            missing.append(key)
            continue
        routed_net = routed_ends[key][2]
        # Only a value that differs marks a change: a support that differs alone is a redundant input.
        if routed.value.get(routed_net) != target.value.get(net):
            changed.append(key)
    extra = [key for key in routed_ends if key not in target_ends and not any(p.search(key) for p in skips)]
    print(f"eco patch: {len(target_ends)} endpoints, {len(changed)} changed, {len(missing)} new, "
          f"{len(extra)} only in the routed netlist", flush=True)
    for key in extra[:20]:
        print(f"eco patch: only routed {key}")

    # New registers of the target become new cells, each named as in the target.
    new_cells = []
    new_nets = []
    connections = []
    built = {}
    counter = [0]

    def anchor_of(key):
        instance = routed_ends.get(key, (None,))[0]
        return locations.get(instance_name(instance)) if instance else None

    def nearest(nets, anchor):
        def distance(net):
            driver = routed.driver.get(net)
            if anchor is None or driver is None or driver[0] == "=assign":
                return (1, net)
            where = locations.get(instance_name(driver[0]))
            if where is None:
                return (1, net)
            return (0, abs(where[0] - anchor[0]) + abs(where[1] - anchor[1]))
        return min(nets, key=distance)

    outputs = {bit for bit, direction in routed.port_bits.items() if direction == "output"}
    new_registers = {}
    for key in missing:
        kind, rest = key.split(":", 1)
        instance, pin = rest.rsplit("/", 1)
        if kind != "sequential":
            raise SystemExit(f"eco patch: the target has a new endpoint {key} that is not a register")
        new_registers.setdefault(instance, target.instances[instance][0])

    reused = set()
    reconnects = []

    def same_function(routed_master, routed_pin, target_master, target_pin):
        first = cells[routed_master]
        second = cells[target_master]
        return (first.outputs.get(routed_pin) == second.outputs.get(target_pin)
                and first.inputs == second.inputs)

    def build(net, anchor, hint=None):
        """Routed net that carries the target net's function, adding cells where none does. The
        hint is the routed net in the same place; a gate that drives only that place is kept and
        gets new inputs instead of a copy, as long as its function is the target gate's."""
        if net in built:
            return built[net]
        value = target.value[net]
        support = support_keys(target, net)
        key = target.source_key(net)
        if key is not None and key.startswith("sequential:"):
            instance = key.split(":", 1)[1].rsplit("/", 1)[0]
            if instance in new_registers:
                name = f"{arguments.prefix}_net_{counter[0]}"
                counter[0] += 1
                new_nets.append(name)
                connections.append({"instance": instance, "pin": key.rsplit("/", 1)[1], "net": name, "new": True})
                built[net] = name
                return name
        candidates = [candidate for candidate in by_value.get(value, [])
                      if support_keys(routed, candidate) == support]
        if candidates:
            built[net] = hint if hint in candidates else nearest(candidates, anchor)
            return built[net]
        if key is not None:
            raise SystemExit(f"eco patch: source {key} of the target has no routed counterpart")
        instance, pin = target.driver[net]
        if instance == "=assign":
            built[net] = build(pin, anchor)
            return built[net]
        master, pins = target.instances[instance]
        names, _ = cells[master].compiled[pin]
        driver = routed.driver.get(hint) if hint is not None else None
        if driver is not None and driver[0] != "=assign" and driver[0] not in reused:
            routed_master, routed_pins = routed.instances[driver[0]]
            if (routed.kind(routed_master) == "logic" and len(routed.loads.get(hint, [])) == 1
                    and hint not in outputs and same_function(routed_master, driver[1], master, pin)):
                reused.add(driver[0])
                built[net] = hint
                for name in names:
                    old = routed_pins.get(name)
                    new = build(pins.get(name), anchor, old)
                    if new != old:
                        reconnects.append({"instance": driver[0], "pin": name, "old": old, "net": new})
                return hint
        inputs = {name: build(pins.get(name), anchor) for name in names}
        net_name = add_cell(master, inputs, pin, target.value[net], target.support[net], instance)
        built[net] = net_name
        return net_name

    def add_cell(master, inputs, output, value, support, origin):
        """Add a cell to the patch and to the routed model, and return its output net."""
        cell_name = f"{arguments.prefix}_cell_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        counter[0] += 1
        new_cells.append({"name": cell_name, "master": master, "from": origin})
        new_nets.append(net_name)
        pins = dict(inputs)
        pins[output] = net_name
        routed.instances[cell_name] = (master, pins)
        routed.driver[net_name] = (cell_name, output)
        for name, input_net in inputs.items():
            connections.append({"instance": cell_name, "pin": name, "net": input_net, "new": True})
            routed.loads.setdefault(input_net, []).append((cell_name, name))
        connections.append({"instance": cell_name, "pin": output, "net": net_name, "new": True})
        routed.value[net_name] = value
        routed.support[net_name] = support
        position[net_name] = max([position.get(item, 0) for item in inputs.values()] + [0]) + 1e-6 * counter[0]
        return net_name

    # Rectify at inner nets first: find a routed net whose replacement by a function of the target
    # fixes many changed endpoints at once (a select line that feeds a whole bus, say), and feed its
    # loads from that function instead of copying each endpoint's cone.
    rewires = []
    end_keys = {}
    for key, (instance, pin, net) in routed_ends.items():
        if not any(pattern.search(key) for pattern in skips):
            end_keys.setdefault(net, []).append(key)
    remaining = {key for key in changed}

    def difference(key):
        return routed.value.get(routed_ends[key][2], 0) ^ target.value.get(target_ends[key][2], 0)

    cones = {}

    def cone_of(net):
        if net in cones:
            return cones[net]
        seen = set()
        stack = [net]
        while stack and len(seen) <= 4000:
            current = stack.pop()
            for output in routed.fanout(current):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
        ordered = sorted(seen, key=lambda item: position.get(item, 0))
        cones[net] = ordered if len(seen) <= 4000 else None
        return cones[net]

    def target_cone(nets):
        seen = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            stack.extend(target.fanin(current))
        return seen

    # Rectify in rounds. For each candidate net, flipping it on one pattern helps the wrong endpoints
    # that follow it there and hurts the right ones. It should flip where it only helps and hold
    # where it hurts. A target net, alone or through one gate with the candidate, that does so is
    # taken when it lowers the count of wrong endpoint bits. Several nets that each carry a share of
    # the change (one enable for each queue entry, say) are found this way one by one.
    costs = {}

    def cost(other, depth=0):
        """New cells needed to build a target net from routed nets, as a tree."""
        if other in built or other is None:
            return 0
        if other in costs:
            return costs[other]
        if target.source_key(other) is not None or any(
                routed.support.get(item) == target.support[other]
                for item in by_value.get(target.value[other], [])):
            costs[other] = 0
            return 0
        if depth > 30:
            return 1000
        costs[other] = 1000
        costs[other] = 1 + sum(cost(item, depth + 1) for item in target.fanin(other))
        return costs[other]

    points = []

    def wrong_bits():
        return sum(bin(difference(key)).count("1") for key in remaining)

    def rank():
        candidates = set()
        stack = [routed_ends[key][2] for key in remaining]
        while stack:
            current = stack.pop()
            if current in candidates or current is None or routed.source_key(current) is not None:
                continue
            candidates.add(current)
            stack.extend(routed.fanin(current))
        candidates -= outputs
        ranked = []
        for net in candidates:
            cone = cone_of(net)
            if cone is None:
                continue
            reach = {key for item in [net] + cone for key in end_keys.get(item, [])}
            count = len(reach & remaining)
            if count:
                ranked.append((-count, str(net), net))
        ranked.sort()
        return [net for _, _, net in ranked]

    def complement_of(value):
        """A routed net whose value is the complement of the given one, or None."""
        nets = by_value.get(value ^ mask)
        return nets[0] if nets else None

    def evaluate_point(net):
        """The best change of a candidate net, as (gain in wrong bits, cells, operation, target net,
        new value, cone), or None."""
        if net not in routed.value or not routed.loads.get(net):
            return None
        cone = cone_of(net)
        if cone is None:
            return None
        reach = {key for item in [net] + cone for key in end_keys.get(item, [])}
        if not reach & remaining:
            return None
        flipped = {net: routed.value[net] ^ mask}
        for item in cone:
            flipped[item] = routed.evaluate(
                item, lambda name: flipped[name] if name in flipped else routed.value.get(name, 0), mask)
        helps = 0
        hurts = 0
        for key in reach:
            end_net = routed_ends[key][2]
            seen = routed.value[end_net] ^ flipped.get(end_net, routed.value[end_net])
            wrong = difference(key) if key in remaining else 0
            helps |= seen & wrong
            hurts |= seen & ~wrong
        flip = helps & ~hurts & mask
        if not flip:
            return None
        care = flip | hurts
        wanted = routed.value[net] ^ flip
        present = routed.value[net]
        options = []
        for other in sorted(target_cone([target_ends[key][2] for key in reach & remaining]), key=str):
            other_value = target.value.get(other)
            if other_value is None:
                continue
            # An inverted input costs no inverter where the routed design has the complement.
            inverted = 1 if complement_of(other_value) or complement_of(present) else 2
            for operation, result, extra in (
                    ("same", other_value, 0),
                    ("and", present & other_value, 1),
                    ("or", present | other_value, 1),
                    ("andnot", present & ~other_value & mask, inverted),
                    ("ornot", (present | ~other_value) & mask, inverted)):
                if (result ^ wanted) & care == 0:
                    options.append((cost(other) + extra, operation != "same", str(other), operation, other, result))
        if not options:
            return None
        total, _, _, operation, match, result = min(options)
        if total > 40:
            return None
        trial = {net: result}
        for item in cone:
            trial[item] = routed.evaluate(
                item, lambda name: trial[name] if name in trial else routed.value.get(name, 0), mask)
        gain = 0
        for key in reach:
            end_net = routed_ends[key][2]
            now = routed.value[end_net] ^ target.value.get(target_ends[key][2], 0)
            then = trial.get(end_net, routed.value[end_net]) ^ target.value.get(target_ends[key][2], 0)
            gain += bin(now).count("1") - bin(then).count("1")
        return gain, total, operation, match, result, cone

    def apply_point(net, total, operation, match, result, cone):
        touched = sorted({key for item in [net] + cone for key in end_keys.get(item, [])} & remaining)
        anchor = anchor_of(touched[0]) if touched else None
        support = routed.support[net] | target.support[match]
        if operation in ("andnot", "ornot") and complement_of(target.value[match]):
            source = add_cell(arguments.and_gate if operation == "andnot" else arguments.or_gate,
                              {"A": net, "B": complement_of(target.value[match])}, "Y", result, support, "correction")
        elif operation in ("andnot", "ornot") and complement_of(routed.value[net]):
            # a & ~b is NOR(~a, b), and a | ~b is NAND(~a, b)
            source = add_cell(arguments.nor_gate if operation == "andnot" else arguments.nand_gate,
                              {"A": complement_of(routed.value[net]), "B": build(match, anchor)}, "Y", result,
                              support, "correction")
        else:
            source = build(match, anchor)
            if operation != "same":
                if operation in ("andnot", "ornot"):
                    source = add_cell(arguments.inverter, {"A": source}, "Y", target.value[match] ^ mask,
                                      target.support[match], "correction")
                gate = arguments.and_gate if operation.startswith("and") else arguments.or_gate
                source = add_cell(gate, {"A": net, "B": source}, "Y", result, support, "correction")
        moved_loads = [load for load in routed.loads.get(net, [])
                       if not load[0].startswith(arguments.prefix + "_cell_")]
        for instance, pin in moved_loads:
            rewires.append({"instance": instance, "pin": pin, "old": net, "net": source})
            routed.instances[instance][1][pin] = source
        for key, (instance, pin, end_net) in list(routed_ends.items()):
            if end_net == net and (instance, pin) in moved_loads:
                routed_ends[key] = (instance, pin, source)
        routed.loads[source] = routed.loads.get(source, []) + moved_loads
        routed.loads[net] = [load for load in routed.loads.get(net, []) if load not in moved_loads]
        if operation == "same":
            routed.value[source] = target.value[match]
            routed.support[source] = target.support[match]
        for item in cone:
            routed.value[item] = routed.evaluate(item, lambda name: routed.value.get(name, 0), mask)
        return source, len(moved_loads)

    # Each bound is kept for as many rounds as find a change at it, so that the changes worth most
    # cells come first, and the small ones that a later large one would make moot are not taken.
    thresholds = [32, 16, 8, 4, 2, 1, 0.5, 0.25, 0.1, 0.05]
    schedule = []
    for threshold in thresholds:
        schedule += [threshold] * 6
    skip_to = 0
    for round_number, threshold in enumerate(schedule):
        if not remaining:
            break
        if threshold > skip_to and skip_to:
            continue
        scored = []
        for net in rank():
            found = evaluate_point(net)
            if found and found[0] > 0:
                scored.append((found[0] / (found[1] + 1), str(net), net))
        scored.sort(reverse=True)
        taken = 0
        for ratio, _, net in scored:
            if ratio < threshold or not remaining:
                break
            found = evaluate_point(net)
            if not found or found[0] <= 0 or found[0] / (found[1] + 1) < threshold:
                continue
            gain, total, operation, match, result, cone = found
            before = wrong_bits()
            source, loads = apply_point(net, total, operation, match, result, cone)
            end_keys = {}
            for key, (instance, pin, end_net) in routed_ends.items():
                if not any(pattern.search(key) for pattern in skips):
                    end_keys.setdefault(end_net, []).append(key)
            by_value.clear()
            for other, value in routed.value.items():
                if other is not None:
                    by_value.setdefault(value, []).append(other)
            costs.clear()
            fixed = len(remaining)
            remaining = {key for key in remaining if difference(key)}
            fixed -= len(remaining)
            cones.clear()
            points.append((net, source, fixed))
            taken += 1
            print(f"eco patch: round {round_number}, net {net} takes {source} ({operation}, {total} cells) for "
                  f"{loads} loads: wrong bits {before} to {wrong_bits()}, {fixed} endpoints right", flush=True)
        print(f"eco patch: round {round_number} took {taken} of {len(scored)} candidates at {threshold} bits a cell",
              flush=True)
        # move on to the next bound once a round at this one takes nothing
        skip_to = threshold / 2 if taken == 0 else threshold
    print(f"eco patch: {len(points)} inner nets rectify {len(changed) - len(remaining)} endpoints, "
          f"{len(remaining)} left for their own cones", flush=True)
    for key in sorted(remaining):
        print(f"eco patch: left {key}, {bin(difference(key)).count('1')} wrong bits", flush=True)

    # An endpoint that is left may still need only a gate on its own net, whose other input is two
    # target nets joined (two enables of one kind, say). Try those pairs of cheap target nets before
    # copying the endpoint's whole cone.
    def pair_correction(key):
        routed_net = routed_ends[key][2]
        present = routed.value[routed_net]
        wanted = target.value[target_ends[key][2]]
        # The change comes from the new registers, so only nets that read one of them can carry it.
        nets = [item for item in target_cone([target_ends[key][2]])
                if target.value.get(item) is not None and target.support.get(item, 0) & new_support
                and cost(item) <= 6]
        nets.sort(key=lambda item: (cost(item), str(item)))
        best = None
        for first_index, first in enumerate(nets):
            for second in nets[first_index + 1:]:
                extra = cost(first) + cost(second) + 2
                if best is not None and extra >= best[0]:
                    continue
                one = target.value[first]
                two = target.value[second]
                for join, joined in (("and", one & two), ("or", one | two)):
                    for operation, result in (("and", present & joined), ("or", present | joined),
                                              ("andnot", present & ~joined & mask),
                                              ("ornot", (present | ~joined) & mask)):
                        if result == wanted:
                            total = extra + (1 if operation in ("andnot", "ornot") else 0)
                            if best is None or total < best[0]:
                                best = (total, join, operation, first, second)
        return best

    # An endpoint that is left often takes the new registers as a guard: its new value is the old
    # one, cleared (or set) while a new register is 1 and a condition of revision A's logic holds,
    # one term for each new register. Find each term's condition among the routed nets, on the
    # patterns where only its own register is 1, and build the guard from NOR gates on the
    # registers' inverted outputs.
    register_outputs = {}
    for key in key_index:
        for name in new_registers:
            if key.startswith(f"sequential:{name}/"):
                register_outputs[name] = key

    guard_cache = {}

    def build_register_output(name, source_key):
        pin = source_key.rsplit("/", 1)[1]
        net = target.instances[name][1][pin]
        built_net = build(net, None)
        routed.value.setdefault(built_net, values[source_key])
        return built_net

    def guard_correction(key):
        routed_net = routed_ends[key][2]
        present = routed.value[routed_net]
        wanted = target.value[target_ends[key][2]]
        if len(register_outputs) == 0:
            return None
        ones = {}
        for name, source_key in register_outputs.items():
            value = values[source_key]
            ones[name] = value ^ mask if source_key.endswith("/QN") else value
        for operation in ("clear", "set"):
            # clear: wanted = present & ~guard, where the guard must be 1 on present & ~wanted
            terms = []
            for name in sorted(ones):
                alone = ones[name]
                for other in ones:
                    if other != name:
                        alone &= ~ones[other]
                scope = alone & (present if operation == "clear" else ~present & mask)
                needed = (present & ~wanted if operation == "clear" else wanted & ~present) & scope
                # the condition's complement, so that NOR(QN, complement) = Q and condition
                found = None
                for other_net, other_value in routed.value.items():
                    if other_net is None or other_net in outputs:
                        continue
                    if (other_value ^ mask) & scope == needed:
                        found = other_net
                        break
                if found is None:
                    # or two routed nets whose AND is the condition: NAND gives the complement
                    covering = [(other_net, other_value) for other_net, other_value in routed.value.items()
                                if other_net is not None and other_net not in outputs
                                and needed & ~other_value & scope == 0 and other_value & scope != needed]
                    covering.sort(key=lambda item: bin(item[1] & scope).count("1"))
                    for first_index, (first, first_value) in enumerate(covering[:400]):
                        for second, second_value in covering[first_index + 1:400]:
                            if first_value & second_value & scope == needed:
                                found = (first, second)
                                break
                        if found is not None:
                            break
                if found is None:
                    break
                terms.append((name, found))
            else:
                guard = 0
                for name, complement in terms:
                    if isinstance(complement, tuple):
                        guard |= ones[name] & routed.value[complement[0]] & routed.value[complement[1]]
                    else:
                        guard |= ones[name] & (routed.value[complement] ^ mask)
                result = present & ~guard & mask if operation == "clear" else present | guard
                if result == wanted:
                    return operation, terms
        return None

    for key in sorted(remaining):
        found = guard_correction(key)
        if found is None:
            continue
        operation, terms = found
        instance, pin, routed_net = routed_ends[key]
        term_nets = []
        for name, complement in terms:
            if isinstance(complement, tuple) and complement not in guard_cache:
                first, second = complement
                guard_cache[complement] = add_cell(
                    arguments.nand_gate, {"A": first, "B": second}, "Y",
                    (routed.value[first] & routed.value[second]) ^ mask, 0, "guard")
            if isinstance(complement, tuple):
                complement = guard_cache[complement]
            if (name, complement) not in guard_cache:
                source_key = register_outputs[name]
                register_net = build_register_output(name, source_key)
                value = values[source_key]
                one = value ^ mask if source_key.endswith("/QN") else value
                gate = arguments.nor_gate if source_key.endswith("/QN") else arguments.and_gate
                inputs = {"A": register_net, "B": complement if gate == arguments.nor_gate else None}
                if gate != arguments.nor_gate:
                    raise SystemExit(f"eco patch: register {name} has no inverted output for its guard")
                guard_cache[(name, complement)] = add_cell(
                    gate, inputs, "Y", one & (routed.value[complement] ^ mask), 0, "guard")
            term_nets.append(guard_cache[(name, complement)])
        guard_value = 0
        for net_name in term_nets:
            guard_value |= routed.value[net_name]
        if operation == "clear":
            # present & ~(t1 | t2 ...) = AND(present, NOR(t1, t2 ...))
            inverted = add_cell(arguments.nor_gate, {"A": term_nets[0], "B": term_nets[1]}, "Y",
                                guard_value ^ mask, 0, "guard") if len(term_nets) == 2 else \
                add_cell(arguments.inverter, {"A": term_nets[0]}, "Y", guard_value ^ mask, 0, "guard")
            source = add_cell(arguments.and_gate, {"A": routed_net, "B": inverted}, "Y",
                              routed.value[routed_net] & ~guard_value & mask, 0, "guard")
        else:
            joined = add_cell(arguments.or_gate, {"A": term_nets[0], "B": term_nets[1]}, "Y", guard_value, 0,
                              "guard") if len(term_nets) == 2 else term_nets[0]
            source = add_cell(arguments.or_gate, {"A": routed_net, "B": joined}, "Y",
                              routed.value[routed_net] | guard_value, 0, "guard")
        rewires.append({"instance": instance, "pin": pin, "old": routed_net, "net": source})
        remaining = remaining - {key}
        print(f"eco patch: {key} is its own net with a {operation} guard of {len(terms)} new registers", flush=True)

    new_support = 0
    for key, index in key_index.items():
        if any(key.startswith(f"sequential:{name}/") for name in new_registers):
            new_support |= 1 << index
    for key in sorted(remaining):
        found = pair_correction(key)
        if found is None or found[0] > 20:
            continue
        total, join, operation, first, second = found
        instance, pin, routed_net = routed_ends[key]
        anchor = anchor_of(key)
        one = build(first, anchor)
        two = build(second, anchor)
        joined_value = (target.value[first] & target.value[second] if join == "and"
                        else target.value[first] | target.value[second])
        support = target.support[first] | target.support[second]
        joined = add_cell(arguments.and_gate if join == "and" else arguments.or_gate, {"A": one, "B": two}, "Y",
                          joined_value, support, "correction")
        if operation in ("andnot", "ornot"):
            joined = add_cell(arguments.inverter, {"A": joined}, "Y", joined_value ^ mask, support, "correction")
        gate = arguments.and_gate if operation.startswith("and") else arguments.or_gate
        source = add_cell(gate, {"A": routed_net, "B": joined}, "Y", target.value[target_ends[key][2]],
                          support | routed.support[routed_net], "correction")
        rewires.append({"instance": instance, "pin": pin, "old": routed_net, "net": source})
        remaining = remaining - {key}
        print(f"eco patch: {key} takes its own net {operation} ({join} of two target nets), {total} cells",
              flush=True)

    # rewire each changed endpoint that is left
    for key in sorted(remaining):
        instance, pin, routed_net = routed_ends[key]
        net = target_ends[key][2]
        source = build(net, anchor_of(key), routed_net)
        if source == routed_net:
            continue
        if instance is None:
            rewires.append({"port": pin, "old": routed_net, "net": source})
        else:
            rewires.append({"instance": instance, "pin": pin, "old": routed_net, "net": source})

    # connect the new registers' inputs
    for instance, master in sorted(new_registers.items()):
        pins = target.instances[instance][1]
        anchor = None
        for pin in cells[master].inputs:
            net = pins.get(pin)
            if net is None:
                continue
            source = build(net, anchor)
            connections.append({"instance": instance, "pin": pin, "net": source, "new": True})

    rewires += reconnects

    # Sweep the routed cells that drive nothing once the endpoints are moved.
    moved = {(item["instance"], item["pin"]) for item in rewires if "instance" in item}
    used = {}
    for net, loads in routed.loads.items():
        used[net] = sum(1 for load in loads if load not in moved)
    for item in connections:
        used[item["net"]] = used.get(item["net"], 0) + 1
    for item in rewires:
        used[item["net"]] = used.get(item["net"], 0) + 1
    outputs = {bit for bit, direction in routed.port_bits.items() if direction == "output"}
    dead = []
    queue = list(routed.instances)
    removed = set()
    while queue:
        instance = queue.pop()
        if instance in removed:
            continue
        if instance.startswith(arguments.prefix + "_cell_"):
            continue
        master, pins = routed.instances[instance]
        if routed.kind(master) != "logic":
            continue
        cell = cells[master]
        output_nets = [pins.get(pin) for pin in cell.outputs]
        if any(net is None or used.get(net, 0) > 0 or net in outputs for net in output_nets):
            continue
        removed.add(instance)
        dead.append(instance)
        for pin in cell.inputs:
            net = pins.get(pin)
            if net is None:
                continue
            used[net] = used.get(net, 0) - 1
            driver = routed.driver.get(net)
            if used[net] <= 0 and driver and driver[0] != "=assign":
                queue.append(driver[0])

    patch = {
        "changed": changed,
        "new_registers": [{"name": name, "master": master} for name, master in sorted(new_registers.items())],
        "cells": new_cells,
        "nets": new_nets,
        "connections": connections,
        "rewires": rewires,
        "dead": sorted(dead),
    }
    for entry in patch["new_registers"]:
        entry["database_name"] = instance_name(entry["name"])
    for item in connections + rewires:
        if "instance" in item:
            item["database_instance"] = instance_name(item["instance"])
        for field in ("net", "old"):
            if field in item:
                item[f"database_{field}"] = escape(item[field])
    patch["dead_database"] = [instance_name(name) for name in patch["dead"]]
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")

    # The same patch as Tcl lists for the layout stage, every name in braces so that it stays literal.
    def braces(items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = [f"# Generated by scripts/eco_patch.py from {arguments.routed} and {arguments.target}"]
    lines.append("set patch_cells [list " + " ".join(
        "[list " + braces([cell["name"], cell["master"]]) + "]" for cell in new_cells) + "]")
    lines.append("set patch_registers [list " + " ".join(
        "[list " + braces([entry["database_name"], entry["master"]]) + "]" for entry in patch["new_registers"]) + "]")
    lines.append("set patch_nets [list " + braces(new_nets) + "]")
    lines.append("set patch_connections [list " + " ".join(
        "[list " + braces([item["database_instance"], item["pin"], item["database_net"]]) + "]"
        for item in connections) + "]")
    lines.append("set patch_rewires [list " + " ".join(
        "[list " + braces([item["database_instance"], item["pin"], item["database_old"], item["database_net"]]) + "]"
        for item in rewires if "instance" in item) + "]")
    lines.append("set patch_ports [list " + braces([item["port"] for item in rewires if "port" in item]) + "]")
    lines.append("set patch_dead [list " + braces(patch["dead_database"]) + "]")
    Path(arguments.out).with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    print(f"eco patch: {len(changed)} endpoints changed, {len(rewires)} pins rewired "
          f"({len(reconnects)} of them on {len(reused)} kept gates), {len(new_cells)} cells and "
          f"{len(new_registers)} registers added, {len(dead)} cells left without load")
    for key in changed:
        print(f"eco patch: changed {key}")


if __name__ == "__main__":
    main()
