#!/usr/bin/env python3
"""Floorplan and scan check of a placed DEF."""
import argparse
import fnmatch
import os
import re
import sys

CHAIN_LIMIT = 380
MAX_CHANNEL_UM = 12.0
TOP_LAYER = {"top": "M7", "slice": "M6"}
SUPPLY_LAYER = {"top": "M9", "slice": "M6"}
ASPECT_RANGE = (1.8, 2.2)
SLICE_UTILIZATION_RANGE = (0.40, 0.65)
THROUGH_PINS = {r"(BUF|INV|CKINV|HB\d)": ("A", "Y"), r"ICG": ("CLK", "GCLK")}


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


def read_settings(path):
    """Plain 'set name value' lines; a braced value keeps its inner text."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        start = match.end()
        if text[start] != "{":
            settings[match.group(1)] = text[start:text.index("\n", start)].strip()
            continue
        depth = 0
        for index in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                settings[match.group(1)] = text[start + 1:index]
                break
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "CORE", "size": (0.0, 0.0), "pins": []}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                masters[name]["pins"].append(words[1])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "order": []}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += words
        if words[-1] != ";":
            continue
        parse_statement(design, section, statement)
        statement = []
    return design


def parse_statement(design, section, words):
    name = unescape(words[1]) if len(words) > 1 else ""
    if section == "COMPONENTS":
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                location = (float(words[index + 2]), float(words[index + 3]))
                design["components"][name] = {"master": words[2], "location": location,
                                              "orient": words[index + 5], "status": word}
                return
        design["components"][name] = {"master": words[2], "location": None, "orient": None, "status": "UNPLACED"}
    elif section == "PINS":
        if "SPECIAL" in words:
            return
        pin = {"layer": None, "box": None, "location": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = [float(words[index + offset]) for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
        design["order"].append(name)
    elif section == "NETS":
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        design["nets"][name] = pins
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])


class Checker:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.units = design["units"]
        self.failures = 0
        self.pin_net = {}
        for net, pins in design["nets"].items():
            for pin in pins:
                self.pin_net[pin] = net

    def check(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1
        return condition

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = (value / self.units for value in component["location"])
        return (x, y, x + width, y + height)

    def macros(self):
        return sorted(name for name, component in self.design["components"].items()
                      if self.masters.get(component["master"], {}).get("class") == "BLOCK")

    def cells(self):
        for name, component in self.design["components"].items():
            master = self.masters.get(component["master"], {})
            if master.get("class") in ("CORE", None) and not component["master"].startswith("TAPCELL"):
                yield name, component

    def die(self):
        x1, y1, x2, y2 = (value / self.units for value in self.design["die"])
        return x1, y1, x2, y2

    def check_macros_legal(self, allowed_orients):
        names = self.macros()
        x1, y1, x2, y2 = self.die()
        boxes = {name: self.box(name) for name in names}
        inside = all(b[0] >= x1 and b[1] >= y1 and b[2] <= x2 and b[3] <= y2 for b in boxes.values())
        self.check(inside, f"{len(names)} macros inside the die")
        overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                    if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                    and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
        self.check(not overlaps, f"no overlapping macros {overlaps[:3] if overlaps else ''}")
        wrong = [name for name in names if self.design["components"][name]["orient"] not in allowed_orients]
        self.check(not wrong, f"macro orientations in {sorted(allowed_orients)} {wrong[:5] if wrong else ''}")
        unfixed = [name for name in names if self.design["components"][name]["status"] not in ("FIXED", "FIRM")]
        self.check(not unfixed, f"macros fixed {unfixed[:5] if unfixed else ''}")
        return boxes

    def check_layers(self, level, settings_top):
        limit = TOP_LAYER[level]
        self.check(settings_top == limit, f"settings route signals up to {settings_top} (limit {limit})")
        high = sorted({pin["layer"] for pin in self.design["pins"].values()
                       if pin["layer"] and layer_number(pin["layer"]) > layer_number(limit)})
        self.check(not high, f"pins on {limit} or below {high if high else ''}")
        supply = SUPPLY_LAYER[level]
        high = sorted(layer for layer in self.design["special_layers"]
                      if layer_number(layer) > layer_number(supply))
        self.check(not high, f"supply wires on {supply} or below {high if high else ''}")

    def through(self, instance):
        master = self.design["components"].get(instance, {}).get("master", "")
        for pattern, pins in THROUGH_PINS.items():
            if re.match(pattern, master):
                return pins
        return None

    def clock_root(self, instance):
        net = self.pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for owner, pin in self.design["nets"][net] if owner == "PIN"]
            if ports:
                return ports[0]
            driver = None
            for owner, pin in self.design["nets"][net]:
                pins = self.through(owner) if owner != "PIN" else None
                if pins and pin == pins[1]:
                    driver = (owner, pins[0])
            if driver is None:
                return None
            net = self.pin_net.get(driver)
        return None

    def follow(self, net, stop):
        """Walk forward from a net through buffers to the loads that stop accepts."""
        seen = set()
        pending = [net]
        found = []
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design["nets"].get(current, []):
                if stop(owner, pin):
                    found.append((owner, pin))
                    continue
                pins = self.through(owner) if owner != "PIN" else None
                if pins and pin == pins[0] and not self.design["components"][owner]["master"].startswith("ICG"):
                    next_net = self.pin_net.get((owner, pins[1]))
                    if next_net:
                        pending.append(next_net)
        return found

    def trace_chain(self, port, out_port):
        """Follow scan_in through SI and QN to scan_out; returns the flops or None."""
        net = self.pin_net.get(("PIN", port))
        flops = []
        for _ in range(CHAIN_LIMIT * 4):
            if net is None:
                return None, "scan input not connected"
            loads = self.follow(net, lambda owner, pin: pin == "SI" or (owner == "PIN" and pin == out_port)
                                or (owner != "PIN" and self.masters.get(
                                    self.design["components"][owner]["master"], {}).get("class") == "BLOCK"))
            if any(owner == "PIN" for owner, pin in loads):
                return flops, None
            scan_loads = [(owner, pin) for owner, pin in loads if pin == "SI"]
            if len(scan_loads) != 1:
                return None, f"{len(scan_loads)} scan inputs after {len(flops)} flops"
            flop = scan_loads[0][0]
            flops.append(flop)
            net = self.pin_net.get((flop, "QN"))
        return None, "chain does not end"

    def check_chain(self, port, out_port, clock):
        flops, problem = self.trace_chain(port, out_port)
        if flops is None:
            return self.check(False, f"chain {port} to {out_port}: {problem}")
        roots = {self.clock_root(flop) for flop in flops}
        last = flops[-1] if flops else ""
        ends_on_sync = bool(re.search(r"sync.*\.first", last))
        ok = len(flops) <= CHAIN_LIMIT and roots <= {clock} and not ends_on_sync
        return self.check(ok, f"chain {port}: {len(flops)} flops (limit {CHAIN_LIMIT}), clocks {sorted(map(str, roots))}"
                              + (f", ends on {last}" if ends_on_sync else ""))

    def check_pass_through(self, port, instance, pin, output):
        if output:
            loads = self.follow(self.pin_net.get((instance, pin)), lambda owner, name: owner == "PIN" and name == port)
        else:
            loads = self.follow(self.pin_net.get(("PIN", port)), lambda owner, name: owner == instance and name == pin)
        return bool(loads)


def pin_side(pin, die, units):
    x1, y1, x2, y2 = die
    x, y = (value / units for value in pin["location"])
    sides = {"south": abs(y - y1), "north": abs(y2 - y), "west": abs(x - x1), "east": abs(x2 - x)}
    return min(sides, key=sides.get)


def ordered_pins(design, groups):
    rank = {}
    for name in design["order"]:
        base = re.sub(r"\[\d+\]$", "", name)
        rank.setdefault(base, len(rank))
    order = []
    for group in groups:
        members = []
        for name in design["order"]:
            base = re.sub(r"\[\d+\]$", "", name)
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in group):
                bit = re.search(r"\[(\d+)\]$", name)
                members.append((rank[base], int(bit.group(1)) if bit else 0, name))
        order += [member[2] for member in sorted(members)]
    return order


def check_top(checker, settings):
    design = checker.design
    units = checker.units
    die = checker.die()
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"top: die {width:.1f} x {height:.1f} um")
    checker.check(ASPECT_RANGE[0] <= width / height <= ASPECT_RANGE[1],
                  f"outline {width / height:.2f}:1 with the long edge south")

    # slices
    columns = int(settings["slice_columns"])
    boxes = checker.check_macros_legal({"N"})
    slices = [f"u_slice{index}" for index in range(2 * columns)]
    missing = [name for name in slices if name not in boxes]
    if not checker.check(not missing, f"slices {slices[0]}..{slices[-1]} present {missing if missing else ''}"):
        return
    south = [boxes[f"u_slice{column}"] for column in range(columns)]
    north = [boxes[f"u_slice{column + columns}"] for column in range(columns)]
    checker.check(all(abs(s[0] - n[0]) < 1e-3 and n[1] > s[3] for s, n in zip(south, north)),
                  "column k holds slice k south and slice k+4 north")
    # columns a whole number of bump pitches apart, so that a bump column runs over every slice
    bump_pitch = float(settings["bump_pitch"])
    pitches = [south[index + 1][0] - south[index][0] for index in range(columns - 1)]
    off_pitch = [pitch for pitch in pitches if abs(pitch / bump_pitch - round(pitch / bump_pitch)) * bump_pitch > 0.05]
    checker.check(not off_pitch, f"columns {min(pitches):.3f} to {max(pitches):.3f} um apart, "
                  f"whole bump pitches of {bump_pitch} um {off_pitch if off_pitch else ''}")
    gaps = [south[index + 1][0] - south[index][2] for index in range(columns - 1)]
    gaps.append(north[0][1] - south[0][3])
    checker.check(all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
                  f"channels {min(gaps):.2f} to {max(gaps):.2f} um (at most {MAX_CHANNEL_UM})")
    strip_top = min(box[1] for box in south)
    checker.check(strip_top >= float(settings["strip_height"]) - 1.0,
                  f"strip {strip_top:.2f} um below the slices (planned {settings['strip_height']})")

    # keep-outs: the strip and the channels only
    array = (min(b[0] for b in south), strip_top, max(b[2] for b in south), max(b[3] for b in north))
    outside = []
    area = 0.0
    for name, component in checker.cells():
        if component["location"] is None:
            outside.append(name)
            continue
        x1, y1, x2, y2 = checker.box(name)
        area += (x2 - x1) * (y2 - y1)
        if y2 <= strip_top + 1e-6:
            continue
        in_array = x1 >= array[0] - 1e-6 and x2 <= array[2] + 1e-6 and y2 <= array[3] + 1e-6
        on_slice = any(x1 < b[2] and b[0] < x2 and y1 < b[3] and b[1] < y2 for b in boxes.values())
        if not in_array or on_slice:
            outside.append(name)
    checker.check(not outside, f"top cells in the strip and channels only {outside[:3] if outside else ''}")
    free = (die[2] - die[0]) * strip_top + sum(gaps[:-1]) * (array[3] - strip_top) \
        + (array[2] - array[0]) * gaps[-1]
    utilization = area / free
    checker.check(utilization <= float(settings["place_density"]),
                  f"strip and channel utilization {100 * utilization:.1f}% (at most {100 * float(settings['place_density']):.0f}%)")

    # pins
    groups = [group.split() for group in re.findall(r"\{([^{}]*)\}", settings["south_pin_groups"])]
    south_pins = ordered_pins(design, groups)
    unplaced = [name for name in south_pins if design["pins"][name]["location"] is None]
    checker.check(not unplaced, f"{len(south_pins)} south pins placed {unplaced[:3] if unplaced else ''}")
    if unplaced:
        return
    wrong_side = [name for name in south_pins if pin_side(design["pins"][name], die, units) != "south"]
    checker.check(not wrong_side, f"functional pins on the south edge {wrong_side[:3] if wrong_side else ''}")
    xs = [design["pins"][name]["location"][0] for name in south_pins]
    swapped = [south_pins[index + 1] for index in range(len(xs) - 1) if xs[index + 1] <= xs[index]]
    checker.check(not swapped, f"south pins in interconnect order, west to east {swapped[:3] if swapped else ''}")
    if len(xs) > 1:
        print(f"      south pin pitch {(xs[-1] - xs[0]) / (len(xs) - 1) / units:.3f} um")
    north_pins = [name for name in design["order"]
                  if name in ("clk", "rst_n", "scan_en") or name.startswith("scan_")]
    wrong_side = [name for name in north_pins if pin_side(design["pins"][name], die, units) != "north"]
    checker.check(not wrong_side, f"{len(north_pins)} clock, reset and scan pins on the north edge "
                                  f"{wrong_side[:3] if wrong_side else ''}")
    other = [name for name in design["order"] if name not in set(south_pins) | set(north_pins)]
    checker.check(not other, f"every pin in a planned group {other[:3] if other else ''}")
    layers = {design["pins"][name]["layer"] for name in south_pins + north_pins}
    checker.check(layers == {settings["pin_layer"]}, f"pins on {sorted(map(str, layers))}")

    checker.check_layers("top", settings["signal_layers"].split("-")[-1])

    # scan chains: each slice's own ports first, then the top's clk chains, then its pclk chain
    width = scan_width(design)
    slice_pins = checker.masters[design["components"]["u_slice0"]["master"]]["pins"]
    slice_chains = len([pin for pin in slice_pins if pin.startswith("scan_in[")])
    first = len(slices) * slice_chains
    print(f"      {width} scan ports: {slice_chains} a slice, top chains {first}..{width - 1}")
    for chain in range(first, width - 1):
        checker.check_chain(f"scan_in[{chain}]", f"scan_out[{chain}]", "clk")
    checker.check_chain(f"scan_in[{width - 1}]", f"scan_out[{width - 1}]", "pclk")
    broken = []
    for chain in range(first):
        instance, bit = f"u_slice{chain // slice_chains}", chain % slice_chains
        if not (checker.check_pass_through(f"scan_in[{chain}]", instance, f"scan_in[{bit}]", False)
                and checker.check_pass_through(f"scan_out[{chain}]", instance, f"scan_out[{bit}]", True)):
            broken.append(chain)
    checker.check(not broken, f"{first} slice chains reach their slice {broken[:5] if broken else ''}")


def scan_width(design):
    return len([name for name in design["pins"] if name.startswith("scan_in[")])


def check_slice(checker, settings):
    design = checker.design
    units = checker.units
    die = checker.die()
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"slice: die {width:.1f} x {height:.1f} um")

    # macros
    boxes = checker.check_macros_legal({"N", "FN"})
    data = {name: boxes[name] for name in boxes if re.search(r"u_data_[ab]\d", name)}
    checker.check(len(data) == 8, f"{len(data)} data macros found")
    if data:
        tops = {round(box[3], 3) for box in data.values()}
        checker.check(len(tops) == 1 and die[3] - max(tops) < 15.0,
                      "data macros in one row along the north edge")
        copy_a = [box for name, box in data.items() if "u_data_a" in name]
        copy_b = [box for name, box in data.items() if "u_data_b" in name]
        if copy_a and copy_b:
            checker.check(max(box[2] for box in copy_a) <= min(box[0] for box in copy_b),
                          "copy A west of copy B")

    # keep-outs around macros
    halo = [float(value) for value in settings.get("row_halo", "0 0").split()]
    area = 0.0
    crowded = []
    for name, component in checker.cells():
        if component["location"] is None:
            crowded.append(name)
            continue
        x1, y1, x2, y2 = checker.box(name)
        area += (x2 - x1) * (y2 - y1)
        for box in boxes.values():
            if x1 < box[2] + halo[0] and box[0] - halo[0] < x2 and y1 < box[3] + halo[1] and box[1] - halo[1] < y2:
                crowded.append(name)
                break
    checker.check(not crowded, f"cells clear of macro halos {halo} {crowded[:3] if crowded else ''}")
    free = width * height - sum((box[2] - box[0] + 2 * halo[0]) * (box[3] - box[1] + 2 * halo[1])
                                for box in boxes.values())
    utilization = area / free
    low, high = SLICE_UTILIZATION_RANGE
    checker.check(low <= utilization <= high,
                  f"utilization {100 * utilization:.1f}% of the free core (planned {100 * float(settings['utilization']):.0f}%)")

    # pins
    pins = [name for name in design["order"] if design["pins"][name]["location"] is not None]
    wrong_side = [name for name in pins if pin_side(design["pins"][name], die, units) != "south"]
    checker.check(not wrong_side, f"{len(pins)} pins on the south edge {wrong_side[:3] if wrong_side else ''}")
    xs = [design["pins"][name]["location"][0] / checker.units for name in pins]
    if xs:
        centre = (min(xs) + max(xs)) / 2
        checker.check(abs(centre - (die[0] + die[2]) / 2) < 0.05 * width,
                      f"pins centred (middle at {centre:.1f} um of {width:.1f})")
    layers = {design["pins"][name]["layer"] for name in pins}
    checker.check(layers == {settings["pin_layer"]}, f"pins on {sorted(map(str, layers))}")

    checker.check_layers("slice", settings["max_layer"])

    # scan chains
    for chain in range(scan_width(design)):
        checker.check_chain(f"scan_in[{chain}]", f"scan_out[{chain}]", "clk")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("top", "slice"))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="settings file (default: flow/LEVEL/settings.tcl)")
    parser.add_argument("--lef", action="append", help="LEF files beyond the kit's "
                        "(default for the top: build/l2_slice/views/l2_slice.lef)")
    arguments = parser.parse_args()
    if arguments.settings is None:
        arguments.settings = os.path.join("flow", arguments.level, "settings.tcl")
    if arguments.lef is None:
        arguments.lef = ["build/l2_slice/views/l2_slice.lef"] if arguments.level == "top" else []

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in sorted(os.listdir(platform))
            if name.startswith(("asap7sc7p5t_28", "fakeram"))] + arguments.lef
    print(f"reading {arguments.def_file}")
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    checker = Checker(design, masters)
    checker.check(not unknown, f"every master has a LEF {unknown[:3] if unknown else ''}")
    settings = read_settings(arguments.settings)
    if arguments.level == "top":
        check_top(checker, settings)
    else:
        check_slice(checker, settings)
    print(f"{arguments.level}: {checker.failures} check(s) failed" if checker.failures else f"{arguments.level}: all checks pass")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
