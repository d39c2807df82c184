#!/usr/bin/env python3
"""Print the source files of a design description."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design.json or designs/NAME.json")
    parser.add_argument("--part", choices=["rtl", "bench", "plusargs"], default="rtl")
    args = parser.parse_args()
    with open(args.design) as handle:
        design = json.load(handle)

    # pick the requested list
    if args.part == "rtl":
        names = design["files"]
    elif args.part == "bench":
        names = design["bench"]["files"]
    else:
        names = design["bench"]["plusargs"]
    if not names:
        print(f"design_files: {args.design} lists no {args.part}", file=sys.stderr)
        return 1
    print("\n".join(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
