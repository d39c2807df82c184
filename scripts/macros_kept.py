#!/usr/bin/env python3
"""Compare the places of the macros in two DEF files of one design: a late change keeps them.

Every component whose master is named by --macro (a pattern) must stand in both files with the
same master, location and orientation. A file without such a component fails, so that a renamed
or missing macro is not read as a kept one.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macros(path, pattern):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and pattern.search(match.group(2)):
                    found[match.group(1)] = match.group(2, 4, 5, 6)
    if not found:
        raise SystemExit(f"macros kept: FAIL, no macro in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the changed layout")
    parser.add_argument("--macro", default=r"^fakeram", help="master name pattern of the macros")
    arguments = parser.parse_args()
    pattern = re.compile(arguments.macro)
    start = macros(arguments.start, pattern)
    final = macros(arguments.final, pattern)
    changed = [name for name in sorted(set(start) | set(final)) if start.get(name) != final.get(name)]
    for name in changed:
        print(f"macros kept: {name} was {start.get(name)}, is {final.get(name)}")
    if changed:
        print(f"macros kept: FAIL, {len(changed)} of {len(start)} macros differ")
        sys.exit(1)
    print(f"macros kept: PASS, {len(start)} macros in the same places")


if __name__ == "__main__":
    main()
