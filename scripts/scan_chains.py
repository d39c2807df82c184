#!/usr/bin/env python3
"""Scan chain trace and cut"""
import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7")


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top

    def trace(self, chain):
        """Walk back from scan_out[chain]; gives the flops in shift order, the inversions and a fault or None."""
        stack = []
        module = self.modules[self.top]
        prefix = ""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        for _ in range(100000):
            if net is None or net.startswith("'"):
                return flops[::-1], inversions, f"reaches {net or 'an open pin'} after {len(flops)} flops"
            driver = module.drivers(self.modules).get(net)
            if driver is None:
                if net.split("[")[0] not in module.ports:
                    return flops[::-1], inversions, f"net {prefix}{net} has no driver after {len(flops)} flops"
                if not stack:
                    if net != f"scan_in[{chain}]":
                        return flops[::-1], inversions, f"reaches input {net}"
                    return flops[::-1], inversions, None
                module, prefix, pins = stack.pop()
                net = pins.get(net)
                continue
            instance, pin = driver
            if instance == "=assign":
                net = pin
                continue
            cell, pins = module.instances[instance]
            if cell in self.modules:
                stack.append((module, prefix, pins))
                module = self.modules[cell]
                prefix = f"{prefix}{instance}/"
                net = pin
                continue
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(prefix + instance)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(cell) and pin == "Y":
                net = pins.get("A")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = pins.get("A")
            else:
                return flops[::-1], inversions, f"{prefix}{instance} ({cell}) pin {pin} drives the chain"
        return flops[::-1], inversions, "chain does not end"

    def scan_flops(self, module=None):
        module = module or self.modules[self.top]
        count = 0
        for cell, _ in module.instances.values():
            if cell in self.modules:
                count += self.scan_flops(self.modules[cell])
            elif SCAN_FLOP.match(cell):
                count += 1
        return count


def load(paths, top):
    modules = netlist.connect(netlist.read(paths))
    if top not in modules:
        raise netlist.NetlistError(f"no module {top} in {' '.join(paths)}")
    return Tracer(modules, top)


def chain_count(tracer):
    ports = tracer.modules[tracer.top]
    if "scan_out" not in ports.ranges:
        raise netlist.NetlistError(f"{tracer.top} has no scan_out bus")
    high, low = ports.ranges["scan_out"]
    return abs(high - low) + 1


def trace_command(args):
    print(f"scan chains: reading {' '.join(args.netlist)}")
    tracer = load(args.netlist, args.top)
    chains = chain_count(tracer)
    faults = 0
    broken = 0
    total = 0
    lengths = []
    with open(args.table, "w") as table:
        for chain in range(chains):
            flops, inversions, fault = tracer.trace(chain)
            if fault:
                broken += 1
                print(f"scan chains: FAIL chain {chain} {fault}")
            total += len(flops)
            lengths.append(len(flops))
            table.write(f"{(inversions % 2) << 16 | len(flops):05x}\n")
    flops = tracer.scan_flops()
    print(f"scan chains: {chains} chains of {min(lengths)} to {max(lengths)} flops, {total} on chains, "
          f"{flops} scan flops in {args.top}")
    if total != flops:
        print(f"scan chains: FAIL {flops - total} scan flops are on no chain")
        faults += 1
    if max(lengths) > args.limit:
        print(f"scan chains: FAIL longest chain {max(lengths)} is over {args.limit}")
        faults += 1
    faults += broken
    print(f"scan chains: {'FAIL' if faults else 'PASS'} {chains - broken} of {chains} chains traced")
    return 1 if faults else 0


def cut_command(args):
    """Write a copy of the netlist with one flop's scan input left open."""
    chain, position = (int(word) for word in open(args.case).read().split()[1::2][:2])
    tracer = load([args.netlist], args.top)
    flops, _, fault = tracer.trace(chain)
    if fault or position >= len(flops):
        print(f"scan cut: FAIL chain {chain} cannot be cut at flop {position}")
        return 1
    instance = flops[position]
    text = open(args.netlist).read()
    found = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if not found:
        print(f"scan cut: FAIL {instance} not found in the text")
        return 1
    start = found.start()
    end = text.index(");", start)
    statement = re.sub(r"\.SI\([^()]*\)", ".SI()", text[start:end])
    open(args.output, "w").write(text[:start] + statement + text[end:])
    print(f"scan cut: chain {chain} opened at flop {position} ({instance}) into {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist", nargs="+")
    trace.add_argument("--top", required=True)
    trace.add_argument("--table", required=True, help="one hex word a chain: inversion bit 16, length below")
    trace.add_argument("--limit", type=int, default=400)
    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("case")
    cut.add_argument("output")
    cut.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        return {"trace": trace_command, "cut": cut_command}[args.command](args)
    except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan chains: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
