#!/usr/bin/env python3
"""Threshold-voltage mix of a placed design."""
import argparse
import re
import sys

FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(1)

            # leave out macros and the physical cells that no logic uses
            if master.startswith(("TAPCELL", "FILLER", "DECAP", "fakeram")):
                continue
            name = flavour(master)
            if name:
                counts[name] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of cells")
    args = parser.parse_args()
    print(f"vt_mix: reading {args.def_file}")
    counts = count(args.def_file)
    total = sum(counts.values())
    if total == 0:
        print("vt_mix: FAIL no standard cells found")
        return 1

    # report every flavour, then hold SLVT to its limit
    for name, number in counts.items():
        print(f"vt_mix: {name} {number} cells, {100.0 * number / total:.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > args.slvt_limit:
        print(f"vt_mix: FAIL SLVT {share:.1f}% is over {args.slvt_limit:.0f}%")
        return 1
    print(f"vt_mix: PASS SLVT {share:.1f}% within {args.slvt_limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
