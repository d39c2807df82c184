#!/usr/bin/env python3
"""Bump feed points of the top's supply rails."""
import argparse
import re
import sys
import tomllib

BUMP_PITCH = 40.0
PAD_SIZE = 16.0
POINT_STEP = 4.0


def m9_straps(def_file):
    """Return {net: [(x_centre, y_low, y_high)]} of the M9 straps in a DEF."""
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    wire = re.compile(r"(?:NEW|ROUTED)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    units = 1000.0
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            match = wire.search(line)
            if match and net in straps:
                x = int(match.group(2))
                y_low = int(match.group(3))
                y_high = int(match.group(5)) if match.group(5) != "*" else y_low
                straps[net].append((x / units, min(y_low, y_high) / units, max(y_low, y_high) / units))
    return straps


def feed_points(def_file):
    """Place one rail's bumps BUMP_PITCH apart, on its M9 straps that lie that far apart and from half a
    pitch in from the die's edge, the other rail's half a pitch higher, and feed each bump at points
    along the strap under its pad."""
    straps = m9_straps(def_file)
    points = {}
    for offset, net in ((0.0, "VDD"), (BUMP_PITCH / 2, "VSS")):
        if not straps[net]:
            raise SystemExit(f"power sources: FAIL no M9 straps of {net} in {def_file}")
        points[net] = []
        last_x = None
        for x, y_low, y_high in sorted(straps[net]):
            if last_x is not None and x - last_x < BUMP_PITCH - 0.001:
                continue
            last_x = x
            centre = max(y_low, 0.0) + BUMP_PITCH / 2 + offset
            while centre + PAD_SIZE / 2 <= y_high:
                steps = int(PAD_SIZE / POINT_STEP)
                for step in range(steps + 1):
                    points[net].append((round(x, 3), round(centre - PAD_SIZE / 2 + step * POINT_STEP, 3)))
                centre += BUMP_PITCH
    return points


def write_toml(points):
    print("[power]")
    for net, entries in points.items():
        print(f"sources.{net} = [")
        for first in range(0, len(entries), 5):
            print("  " + " ".join(f'["M9", {x}, {y}],' for x, y in entries[first:first + 5]))
        print("]")


def write_vsrc(toml_file, stem, volts):
    with open(toml_file, "rb") as source:
        config = tomllib.load(source)
    sources = config.get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        if net not in sources:
            raise SystemExit(f"power sources: FAIL {toml_file} has no power.sources.{net}")
        with open(f"{stem}_{net}.csv", "w") as out:
            for layer, x, y in sources[net]:
                out.write(f"{x},{y},1.0,{volts if net == 'VDD' else 0.0}\n")
        print(f"power sources: {len(sources[net])} points of {net} in {stem}_{net}.csv")


def check_toml(toml_file, def_file):
    with open(toml_file, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    expected = feed_points(def_file)
    failed = 0
    for net, points in expected.items():
        given = sorted((x, y) for layer, x, y in sources.get(net, []))
        if given != sorted(points):
            print(f"power sources: FAIL {toml_file} gives {len(given)} points of {net}, "
                  f"the M9 straps of {def_file} call for {len(points)} others")
            failed += 1
        else:
            print(f"power sources: {net} matches, {len(points)} points")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    toml_command = commands.add_parser("toml", help="print the [power] sources for a layout's M9 straps")
    toml_command.add_argument("def_file")
    vsrc_command = commands.add_parser("vsrc", help="write the router's source files from a sign-off configuration")
    vsrc_command.add_argument("toml_file")
    vsrc_command.add_argument("stem")
    vsrc_command.add_argument("--volts", type=float, default=0.7)
    check_command = commands.add_parser("check", help="hold a configuration's sources to a layout's M9 straps")
    check_command.add_argument("toml_file")
    check_command.add_argument("def_file")
    args = parser.parse_args()
    if args.command == "toml":
        write_toml(feed_points(args.def_file))
    elif args.command == "check":
        return check_toml(args.toml_file, args.def_file)
    else:
        write_vsrc(args.toml_file, args.stem, args.volts)
    return 0


if __name__ == "__main__":
    sys.exit(main())
