#!/usr/bin/env python3
"""Splice a synthesized change into a routed netlist at named nets.

The change is a small module (its netlist from synthesis) whose ports join nets that the routed
netlist already has. A splice description (JSON) names each port's net: a register's output or
input pin, a new register's pin, or a net that carries the same function as an output bit of a
probe netlist, which is the routed revision's RTL with that internal condition brought out to a
port. Such a net is found by simulating both netlists from the same values at every register,
macro output and input port, on two independent sets of patterns; a net that matches one set and
not the other, or no net at all, stops the script. Nothing here is a proof: the patched netlist is
proved equal to the changed RTL afterwards.

The output is the patch that the layout stage applies: new cells and registers, their
connections, and the loads that move to the change's outputs (JSON, and the same as Tcl lists).
"""
import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import netlist  # noqa: E402


def fail(message):
    raise SystemExit(f"eco splice: {message}")


def simulate_pair(routed, probe, seed, width):
    random.seed(seed)
    values = {}
    key_index = {}
    routed.simulate(values, width, key_index)
    probe.simulate(values, width, key_index)


def verify(routed, probe, arguments, cells, holds, new_cells, registers, connections, rewires):
    """Apply the patch to the routed netlist's model and compare every endpoint with the target's,
    on patterns of a seed of their own."""
    instances = routed.instances
    for cell in new_cells:
        instances[cell["name"]] = (cell["master"], {})
    for register in registers:
        instances[register["name"]] = (register["master"], {})
    for item in connections:
        instances[item["instance"]][1][item["pin"]] = item["net"]
    for item in rewires:
        pins = instances[item["instance"]][1]
        if pins.get(item["pin"]) != item["old"]:
            fail(f"{item['instance']}/{item['pin']} is on {pins.get(item['pin'])}, not {item['old']}")
        pins[item["pin"]] = item["net"]
    routed.driver = {}
    routed.loads = {}
    for instance, (master, pins) in instances.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if net is None:
                continue
            if cell is not None and pin in cell.outputs or cell is None and pin.split("[")[0] in netlist.OUTPUT_PINS:
                routed.driver[net] = (instance, pin)
            else:
                routed.loads.setdefault(net, []).append((instance, pin))
    for target_net, source in routed.module.assigns:
        routed.driver[target_net] = ("=assign", source)
    target = eco_patch.Design(arguments.target, cells, holds)
    skips = [re.compile(pattern) for pattern in arguments.skip]
    for seed in (arguments.seeds[1] + 100, arguments.seeds[1] + 101):
        random.seed(seed)
        values = {}
        key_index = {}
        routed.simulate(values, arguments.width, key_index)
        target.simulate(values, arguments.width, key_index)
        routed_ends = routed.endpoints()
        differ = []
        compared = 0
        for key, (_, _, net) in sorted(target.endpoints().items()):
            if any(pattern.search(key) for pattern in skips):
                continue
            if key not in routed_ends:
                fail(f"the patched netlist has no endpoint {key}")
            compared += 1
            if routed.value[routed_ends[key][2]] != target.value[net]:
                differ.append(key)
        print(f"eco splice: seed {seed}: {compared} endpoints compared with the changed RTL's netlist, "
              f"{len(differ)} differ")
        for key in differ[:20]:
            print(f"eco splice: differs {key}")
        if differ:
            fail(f"the patched netlist differs from {arguments.target} at {len(differ)} endpoints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--probe", required=True, help="netlist of the probe synthesis")
    parser.add_argument("--change", required=True, help="netlist of the change module")
    parser.add_argument("--splice", required=True, help="splice description (JSON)")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both designs")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seeds", type=int, nargs=2, default=[1, 2])
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--target", help="netlist synthesized from the changed RTL, to compare the patched netlist with")
    parser.add_argument("--skip", action="append", default=[], help="endpoint key pattern that is not compared")
    parser.add_argument("--out", required=True, help="patch as JSON, and beside it as Tcl")
    arguments = parser.parse_args()

    spec = json.loads(Path(arguments.splice).read_text())
    cells = eco_patch.read_liberty(arguments.liberty)
    eco_patch.compile_cells(cells)
    holds = {f"port:{port}": int(value) for port, value in (item.split("=") for item in arguments.hold)}
    routed = eco_patch.Design(arguments.routed, cells, holds)
    probe = eco_patch.Design(arguments.probe, cells, holds)
    modules = netlist.connect(netlist.read([arguments.change]))
    if spec["module"] not in modules:
        fail(f"{arguments.change} has no module {spec['module']}")
    change = modules[spec["module"]]
    change.instances = {name.lstrip("\\"): value for name, value in change.instances.items()}

    # port bits of the change and what each one joins
    port_bits = {}
    for port, direction in change.ports.items():
        for bit in change.bits(port):
            port_bits[bit] = direction
    joins = spec["ports"]
    for bit in port_bits:
        if bit not in joins:
            fail(f"port bit {bit} of {spec['module']} has no join in {arguments.splice}")
    for bit in joins:
        if bit not in port_bits:
            fail(f"{arguments.splice} joins {bit}, which {spec['module']} does not have")

    def register_pin_net(instance, pin):
        if instance not in routed.instances:
            fail(f"no register {instance} in {arguments.routed}")
        net = routed.instances[instance][1].get(pin)
        if net is None:
            fail(f"{instance}/{pin} is not connected in {arguments.routed}")
        return net

    # find the probed nets on two independent pattern sets
    probed = {bit: join["probe"] for bit, join in joins.items() if "probe" in join}
    found = {}
    inverted = set()
    missing = []
    for round_index, seed in enumerate(arguments.seeds):
        simulate_pair(routed, probe, seed, arguments.width)
        by_value = {}
        for net, value in routed.value.items():
            if net is not None:
                by_value.setdefault(value, []).append(net)
        mask = (1 << arguments.width) - 1
        for bit, probe_bit in sorted(probed.items()):
            if probe_bit not in probe.value:
                fail(f"the probe netlist has no {probe_bit}")
            value = probe.value[probe_bit] ^ (mask if joins[bit].get("complement") else 0)
            support = probe.support[probe_bit]

            # Nets on the same sources first; else nets of the same value whose cone reads more
            # sources, as a routed cone with a redundant input does.
            def matching(wanted):
                nets = [net for net in by_value.get(wanted, []) if net not in routed.port_bits]
                same = sorted(net for net in nets if routed.support[net] == support)
                wider = sorted(net for net in nets if routed.support[net] & support == support)
                return same or wider
            candidates = matching(value)
            complements = matching(value ^ mask)
            if round_index == 0:
                # Take the polarity that the port wants where a net has it, else its complement
                # through a new inverter.
                if candidates:
                    found[bit] = candidates
                elif complements:
                    found[bit] = complements
                    inverted.add(bit)
                else:
                    missing.append(f"no routed net carries {probe_bit} ({bit}) or its complement; "
                                   f"{len(by_value.get(value, []))} nets have its value on other supports")
                    continue
            elif bit in found:
                found[bit] = [net for net in found[bit] if net in (complements if bit in inverted else candidates)]
                if not found[bit]:
                    fail(f"the nets that carried {probe_bit} ({bit}) on the first patterns differ on the second")

        if missing:
            fail("; ".join(missing))

    # Among equal nets, take the one nearest the source: the driver whose inputs include none of
    # the other candidates (a buffer tree's root), then the one with the most loads.
    chosen = {}
    for bit, nets in found.items():
        candidate_set = set(nets)

        def rank(net):
            fed = any(input_net in candidate_set for input_net in routed.fanin(net))
            return (fed, -len(routed.loads.get(net, [])), net)
        chosen[bit] = sorted(nets, key=rank)[0]
        print(f"eco splice: {bit} = {'complement of ' if joins[bit].get('complement') else ''}{probed[bit]} on "
              f"{'an inverter of ' if bit in inverted else ''}{chosen[bit]} "
              f"({len(nets)} equal nets, {len(routed.loads.get(chosen[bit], []))} loads)")

    # the change's nets in the routed netlist
    new_registers = {}
    for name, register in spec["registers"].items():
        if name in routed.instances:
            fail(f"new register {name} is already in {arguments.routed}")
        new_registers[name] = register
    net_of = {}
    new_nets = []
    connections = []
    rewires = []
    register_nets = {}
    extra_cells = []

    def new_net(name):
        new_nets.append(name)
        return name

    for bit, join in sorted(joins.items()):
        direction = port_bits[bit]
        if "probe" in join and bit in inverted:
            net_of[bit] = new_net(f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', bit)}")
            name = f"{arguments.prefix}_inverter_{len(extra_cells)}"
            extra_cells.append({"name": name, "master": arguments.inverter, "from": f"complement of {chosen[bit]}"})
            connections.append({"instance": name, "pin": "A", "net": chosen[bit], "new": True})
            connections.append({"instance": name, "pin": "Y", "net": net_of[bit], "new": True})
        elif "probe" in join:
            net_of[bit] = chosen[bit]
        elif "net" in join:
            net_of[bit] = join["net"]
        elif "register" in join:
            net = register_pin_net(join["register"], join["pin"])
            if direction == "input":
                net_of[bit] = net
            else:
                # The register's input moves to the change's output; the old net feeds the change.
                net_of[bit] = new_net(f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', bit)}")
                rewires.append({"instance": join["register"], "pin": join["pin"], "old": net, "net": net_of[bit]})
        elif "new_register" in join:
            register = join["new_register"]
            if register not in new_registers:
                fail(f"{bit} joins {register}, which the description does not add")
            net_of[bit] = new_net(f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', register)}_{join['pin']}")
            register_nets[(register, join["pin"])] = net_of[bit]
        elif "replaces" in join or join.get("substitute"):
            net_of[bit] = new_net(f"{arguments.prefix}_{re.sub(r'[^A-Za-z0-9]+', '_', bit)}")
        else:
            fail(f"join of {bit} names no net")
    # An output that replaces an input's net takes every load of that net but the change's own.
    for bit, join in sorted(joins.items()):
        if "replaces" not in join:
            continue
        old = net_of.get(join["replaces"])
        if old is None or port_bits.get(join["replaces"]) != "input":
            fail(f"{bit} replaces {join['replaces']}, which is no input of the change")
        for instance, pin in routed.loads.get(old, []):
            rewires.append({"instance": instance, "pin": pin, "old": old, "net": net_of[bit]})
        if old in routed.port_bits:
            fail(f"{bit} replaces {old}, which is a port")
    # Substitutions: in the gates that read a family's nets (a net and every net equal to it or to
    # its complement), those nets move to the change's outputs. The region is the loads of the
    # 'within' family, and above them every gate whose output only they read and that depends on
    # another family's register.
    mask = (1 << arguments.width) - 1

    # Simulate a bit through its probe's net, complemented where the splice adds an inverter
    def simulated(bit):
        if "probe" in joins[bit] and bit in inverted:
            return routed.value[chosen[bit]] ^ mask, routed.support[chosen[bit]]
        return routed.value[net_of[bit]], routed.support[net_of[bit]]

    for substitution in spec.get("substitutions", []):
        family_net = {}
        family_support = 0
        for reference, (same_port, complement_port) in substitution["families"].items():
            value, support = simulated(reference)
            members = 0
            for net, other in routed.value.items():
                if net is None or routed.support.get(net) != support or net in routed.port_bits:
                    continue
                if other == value:
                    family_net[net] = net_of[same_port]
                    members += 1
                elif other == value ^ mask:
                    family_net[net] = net_of[complement_port]
                    members += 1
            if reference != substitution["within"]:
                family_support |= support
            print(f"eco splice: family of {reference}: {members} nets")
        within_value, within_support = simulated(substitution["within"])
        region = set()
        for net, replacement in family_net.items():
            if routed.support[net] != within_support or routed.value[net] not in (within_value, within_value ^ mask):
                continue
            for instance, pin in routed.loads.get(net, []):
                master, pins = routed.instances[instance]
                if routed.kind(master) != "logic":
                    fail(f"{instance}/{pin} reads {net} of the family of {substitution['within']} and is no gate")
                if any(pins.get(output) in family_net for output in cells[master].outputs):
                    continue
                region.add(instance)
        # Where synthesis has factored a family's term out of the within family's product, gates
        # below that product read the term again, directly or through a gate of its own. The
        # gates a few levels below the product join the region before it grows upward.
        frontier = set()
        for instance in region:
            master, pins = routed.instances[instance]
            frontier |= {pins.get(output) for output in cells[master].outputs} - {None}
        seen = set(frontier)
        for _ in range(substitution.get("levels_below", 0)):
            following = set()
            for net in frontier:
                for instance, _pin in routed.loads.get(net, []):
                    master, pins = routed.instances[instance]
                    if routed.kind(master) != "logic" or instance in region:
                        continue
                    if any(pins.get(output) in family_net for output in cells[master].outputs):
                        continue
                    region.add(instance)
                    following |= {pins.get(output) for output in cells[master].outputs} - {None}
            frontier = following - seen
            seen |= following
        grown = True
        while grown:
            grown = False
            for instance in list(region):
                master, pins = routed.instances[instance]
                for pin in cells[master].inputs:
                    net = pins.get(pin)
                    if net is None or net in family_net or not routed.support.get(net, 0) & family_support:
                        continue
                    driver = routed.driver.get(net)
                    if driver is None or driver[0] == "=assign" or driver[0] in region:
                        continue
                    if routed.kind(routed.instances[driver[0]][0]) != "logic":
                        continue
                    if all(load in region for load, _ in routed.loads.get(net, [])):
                        region.add(driver[0])
                        grown = True
        moved_pins = 0
        for instance in sorted(region):
            master, pins = routed.instances[instance]
            for pin in cells[master].inputs:
                net = pins.get(pin)
                if net in family_net:
                    rewires.append({"instance": instance, "pin": pin, "old": net, "net": family_net[net]})
                    moved_pins += 1
        print(f"eco splice: substitution within the family of {substitution['within']}: "
              f"{len(region)} gates, {moved_pins} pins moved")

    for rewire in rewires:
        print(f"eco splice: {rewire['instance']}/{rewire['pin']} moves from {rewire['old']} to {rewire['net']}")

    # the change's cells, each with a new name, and its inner nets
    inner = {}
    new_cells = []
    for index, (instance, (master, pins)) in enumerate(sorted(change.instances.items())):
        if master not in cells:
            fail(f"the change uses {master}, which no library given has")
        name = f"{arguments.prefix}_cell_{index}"
        new_cells.append({"name": name, "master": master, "from": instance})
        for pin, net in pins.items():
            if net is None:
                continue
            if net in ("1'b0", "1'b1", "'0", "'1"):
                fail(f"{instance}/{pin} of the change is tied to {net}")
            if net in port_bits:
                routed_net = net_of[net]
            else:
                if net not in inner:
                    inner[net] = new_net(f"{arguments.prefix}_net_{len(inner)}")
                routed_net = inner[net]
            connections.append({"instance": name, "pin": pin, "net": routed_net, "new": True})
    for target, source in change.assigns:
        fail(f"the change's netlist has an assignment {target} = {source}; map it to cells")

    # new registers: data input, output, clock
    registers = []
    for name, register in sorted(new_registers.items()):
        registers.append({"name": name, "master": register["master"]})
        for pin in ("D", "QN"):
            if (name, pin) not in register_nets:
                fail(f"new register {name} has no {pin} join")
            connections.append({"instance": name, "pin": pin, "net": register_nets[(name, pin)], "new": True})
        connections.append({"instance": name, "pin": "CLK", "net": register["clock"], "new": True})

    new_cells = extra_cells + new_cells
    if arguments.target:
        verify(routed, probe, arguments, cells, holds, new_cells, registers, connections, rewires)

    # Nets on the late paths of the change (the cone of the inputs marked late), which the layout
    # stage weights when it places the new cells at the centre of what they connect to.
    late = {bit for bit, join in joins.items() if join.get("late")}
    grown = True
    while grown:
        grown = False
        for instance, (master, pins) in change.instances.items():
            inputs = [pins.get(pin) for pin in cells[master].inputs]
            if any(net in late for net in inputs):
                for output in cells[master].outputs:
                    net = pins.get(output)
                    if net is not None and net not in late:
                        late.add(net)
                        grown = True
    weights = {}
    for net in late:
        routed_net = net_of.get(net) if net in port_bits else inner.get(net)
        if routed_net is not None:
            weights[routed_net] = spec.get("late_weight", 1)
    for bit in late & set(port_bits):
        if bit in inverted:
            weights[chosen[bit]] = spec.get("late_weight", 1)

    patch = {
        "cells": new_cells,
        "new_registers": registers,
        "nets": new_nets,
        "connections": connections,
        "rewires": rewires,
        "dead": [],
        "anchors": {bit: chosen[bit] for bit in chosen},
        "weights": weights,
    }
    for entry in registers:
        entry["database_name"] = eco_patch.instance_name(entry["name"])
    for item in connections + rewires:
        item["database_instance"] = eco_patch.instance_name(item["instance"])
        for field in ("net", "old"):
            if field in item:
                item[f"database_{field}"] = eco_patch.escape(item[field])
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")

    def braces(items):
        return " ".join("{" + str(item) + "}" for item in items)

    lines = [f"# Generated by scripts/eco_splice.py from {arguments.routed}, {arguments.change} and {arguments.splice}"]
    lines.append("set patch_cells [list " + " ".join(
        "[list " + braces([cell["name"], cell["master"]]) + "]" for cell in new_cells) + "]")
    lines.append("set patch_registers [list " + " ".join(
        "[list " + braces([entry["database_name"], entry["master"]]) + "]" for entry in registers) + "]")
    lines.append("set patch_nets [list " + braces(new_nets) + "]")
    lines.append("set patch_connections [list " + " ".join(
        "[list " + braces([item["database_instance"], item["pin"], item["database_net"]]) + "]"
        for item in connections) + "]")
    lines.append("set patch_rewires [list " + " ".join(
        "[list " + braces([item["database_instance"], item["pin"], item["database_old"], item["database_net"]]) + "]"
        for item in rewires) + "]")
    lines.append("set patch_weights [dict create " + " ".join(
        braces([eco_patch.escape(net), weight]) for net, weight in sorted(weights.items())) + "]")
    lines.append("set patch_ports [list]")
    lines.append("set patch_dead [list]")
    Path(arguments.out).with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    print(f"eco splice: {len(new_cells)} cells and {len(registers)} registers added, {len(rewires)} pins moved")


if __name__ == "__main__":
    main()
