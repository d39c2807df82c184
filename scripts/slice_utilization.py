#!/usr/bin/env python3
"""Slice utilization of the free core area"""
import argparse
import re
import sys

# Hold the placed slice to 60.1%, the figure of the placement (place.def of 2026-12-20 07:58, 60.0%)
# whose routed slice the router left with no violations (final of 08:06), rounded up to a tenth.
# A denser placement has not been seen to route. It is also well below 65%, where a block of this
# kit lost 130 ps in legalization (signoff help closing, asap7 at 20,000 cells and more). A routed
# slice is reported only, since whether it routed is the routing check's to judge.
LIMITS = {"placed": 0.601, "routed": None}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_def(path):
    design = {"rows": [], "components": []}
    section = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] == "ROW":
            # ROW name site x y orient DO count BY rows STEP step_x step_y
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]), float(words[11])))
        elif words[0] == "COMPONENTS":
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            section = False
        elif section:
            statement += words
            if words[-1] == ";":
                design["components"].append(statement)
                statement = []
    return design


def placement(words):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            return float(words[index + 2]), float(words[index + 3]), words[index + 5]
    return None


def union_area(boxes):
    """Area of a union of rectangles, by a grid of their edges."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(b[0] <= x0 and x1 <= b[2] and b[1] <= y0 and y1 <= b[3] for b in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def read_halo(path):
    match = re.search(r"^set row_halo \{([\d.]+) ([\d.]+)\}", open(path).read(), re.M)
    if not match:
        raise ValueError(f"no row_halo in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", default="flow/slice/settings.tcl", help="gives the macros' row halo")
    parser.add_argument("--stage", choices=sorted(LIMITS), required=True)
    args = parser.parse_args()

    print(f"utilization: reading {args.def_file}")
    try:
        halo_x, halo_y = read_halo(args.settings)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        units = design["units"]
        die = [value / units for value in design["die"]]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"utilization: FAIL cannot read the layout: {error}")
        return 1
    if not design["rows"] or not design["components"]:
        print("utilization: FAIL no rows or no components")
        return 1

    # The core is the die less the margin below the first row, on every side.
    margin = min(row[1] for row in design["rows"]) / units - die[1]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # sum the cells, and take the macros with their halos out of the core
    cell_area = 0.0
    cells = 0
    halos = []
    unknown = set()
    for words in design["components"]:
        master = words[2]
        lef = masters.get(master)
        if lef is None or lef["size"] is None:
            unknown.add(master)
            continue
        width, height = lef["size"]
        if lef["class"] == "BLOCK":
            place = placement(words)
            if place is None:
                print(f"utilization: FAIL macro {words[1]} is not placed")
                return 1
            x, y, orient = place[0] / units, place[1] / units, place[2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            halos.append((max(core[0], x - halo_x), max(core[1], y - halo_y),
                          min(core[2], x + width + halo_x), min(core[3], y + height + halo_y)))
        elif not master.startswith(PHYSICAL):
            cell_area += width * height
            cells += 1
    if unknown:
        print(f"utilization: FAIL {len(unknown)} masters not in the LEF files: {sorted(unknown)[:5]}")
        return 1
    blocked = union_area(halos)
    free = core_area - blocked
    heights = sorted({row[1] for row in design["rows"]})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0) / units
    rows = sum(count * step for _, _, count, _, step in design["rows"]) / units * row_height
    utilization = cell_area / free
    print(f"utilization: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(halos)} macros with halos "
          f"{halo_x} x {halo_y} um take {blocked:.1f} um2, {free:.1f} um2 free ({rows:.1f} um2 of rows)")
    print(f"utilization: {cells} standard cells, {cell_area:.1f} um2, {100 * utilization:.1f}% of the free area")
    limit = LIMITS[args.stage]
    if limit is None:
        print(f"utilization: {100 * utilization:.1f}% for a {args.stage} slice, reported and not judged")
        return 0
    if utilization > limit:
        print(f"utilization: FAIL {100 * utilization:.1f}% is over {100 * limit:.1f}% for a {args.stage} slice")
        return 1
    print(f"utilization: PASS {100 * utilization:.1f}% within {100 * limit:.1f}% for a {args.stage} slice")
    return 0


if __name__ == "__main__":
    sys.exit(main())
