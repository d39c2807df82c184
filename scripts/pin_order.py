#!/usr/bin/env python3
"""Pin order of a layout, from the PINS section of its DEF."""
import argparse
import csv
import os
import re
import sys

# Orientation of a pin's shapes about its placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGE_TOLERANCE_UM = 0.01
EDGES = ("south", "east", "north", "west")
SUPPLY_USES = ("POWER", "GROUND")


def read_pins(path):
    """Die box, database units and one record a pin port, read up to the end of PINS."""
    units = None
    die = None
    statements = []
    with open(path) as layout:
        in_pins = False
        text = []
        for line in layout:
            if not in_pins:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            text.append(line)
            if line.rstrip().endswith(";"):
                statements.append(" ".join(text))
                text = []
    if units is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA line")
    if not statements:
        raise ValueError(f"{path}: no PINS section")

    pins = []
    for statement in statements:
        tokens = statement.replace(";", " ").split()
        name = tokens[1]
        fields = {"direction": "", "use": "SIGNAL"}
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "PORT":
                    if ports[-1]["shapes"] or ports[-1]["place"]:
                        ports.append({"shapes": [], "place": None})
                    index += 2
                    continue
                if keyword == "DIRECTION":
                    fields["direction"] = tokens[index + 2]
                elif keyword == "USE":
                    fields["use"] = tokens[index + 2]
                elif keyword == "LAYER":
                    # The two corners follow the first parenthesis, after any MASK or SPACING.
                    start = tokens.index("(", index)
                    corners = tokens[start:start + 8]
                    numbers = [int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])]
                    ports[-1]["shapes"].append((tokens[index + 2], numbers))
                elif keyword in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6]
                    ports[-1]["place"] = (x, y, orient)
            index += 1
        for port in ports:
            pins.append({"name": name, **fields, **port})
    return units, die, pins


def shapes_of(pin, units):
    """Each shape of a placed pin port as (layer, x1, y1, x2, y2) in um."""
    if pin["place"] is None:
        return []
    x, y, orient = pin["place"]
    turn = ORIENT[orient]
    result = []
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        corners = [turn(x1, y1), turn(x2, y2)]
        xs = [x + corner[0] for corner in corners]
        ys = [y + corner[1] for corner in corners]
        result.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
    return result


def edge_of(box, die):
    """The die edge that a shape touches, or interior."""
    _, x1, y1, x2, y2 = box
    left, bottom, right, top = die
    gaps = {"south": y1 - bottom, "north": top - y2, "west": x1 - left, "east": right - x2}
    edge = min(gaps, key=gaps.get)
    return edge if gaps[edge] <= EDGE_TOLERANCE_UM else "interior"


def supply_key(row):
    layer, x1, y1, x2, y2 = row["box"]
    upright = y2 - y1 > x2 - x1
    return (layer, upright, x1 + x2 if upright else y1 + y2, row["pin"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output", help="CSV file to write")
    args = parser.parse_args()

    # read the pins
    print(f"pin order: reading {args.def_file}")
    try:
        units, die_units, pins = read_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"pin order: FAIL {error}")
        return 1
    die = tuple(value / units for value in die_units)

    # place every shape on an edge
    rows = []
    unplaced = []
    for pin in pins:
        boxes = shapes_of(pin, units)
        if not boxes:
            unplaced.append(pin["name"])
            continue
        for box in boxes:
            edge = "supply" if pin["use"] in SUPPLY_USES else edge_of(box, die)
            rows.append({"pin": pin["name"], "direction": pin["direction"], "use": pin["use"],
                         "edge": edge, "box": box})
    if unplaced:
        print(f"pin order: FAIL {len(unplaced)} pins without a placed shape, such as {unplaced[0]}")
        return 1

    # Number the pins along each edge: west to east on the south and north edges, south to north on
    # the west and east edges. Supply straps follow by layer, upright ones west to east and level
    # ones south to north.
    ordered = []
    for edge in EDGES + ("interior", "supply"):
        along = [row for row in rows if row["edge"] == edge]
        if edge in ("west", "east"):
            along.sort(key=lambda row: (row["box"][2] + row["box"][4], row["box"][1]))
        elif edge == "supply":
            along.sort(key=supply_key)
        else:
            along.sort(key=lambda row: (row["box"][1] + row["box"][3], row["box"][2]))
        for order, row in enumerate(along, start=1):
            row["order"] = order
            ordered.append(row)
        if along:
            print(f"pin order: {edge}: {len(along)} shapes")

    # write the table
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w", newline="") as table:
        table.write(f"# Generated by scripts/pin_order.py from {os.path.basename(args.def_file)}; "
                    f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, coordinates in um from its "
                    "lower left corner.\n")
        writer = csv.writer(table)
        writer.writerow(["edge", "order", "pin", "direction", "use", "layer",
                         "x_um", "y_um", "x1_um", "y1_um", "x2_um", "y2_um"])
        for row in ordered:
            layer, x1, y1, x2, y2 = row["box"]
            writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["use"], layer,
                             f"{(x1 + x2) / 2:.3f}", f"{(y1 + y2) / 2:.3f}",
                             f"{x1:.3f}", f"{y1:.3f}", f"{x2:.3f}", f"{y2:.3f}"])
    signals = sum(1 for row in ordered if row["use"] not in SUPPLY_USES)
    print(f"pin order: wrote {args.output}, {signals} signal pins and "
          f"{len(ordered) - signals} supply shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
