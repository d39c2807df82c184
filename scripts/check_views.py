#!/usr/bin/env python3
"""Timing view corner check."""
import argparse
import re
import statistics
import sys

# A view's median clock-to-output must lie at least this much below the next slower view's.
STEP = 0.10


def parse_args():
    parser = argparse.ArgumentParser(description="Hold a block's timing views to their corners.")
    parser.add_argument("slow", help="view of the slow corner")
    parser.add_argument("typical", help="view of the typical corner")
    parser.add_argument("fast", help="view of the fast corner")
    return parser.parse_args()


def first_value(group, table):
    match = re.search(table + r"\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\"", group)
    if not match:
        return None
    return float(match.group(1).split(",")[0])


def closing(text, start):
    """Give the index of the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise SystemExit("views: FAIL, unbalanced braces")


def groups(text, name):
    """Give the argument and body of each group of a kind, at any depth."""
    for match in re.finditer(r"\b" + name + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        start = match.end() - 1
        yield match.group(1), text[start + 1:closing(text, start)]


def read_view(path):
    """Give the late clock-to-output of each output pin, and the clock tree path delays."""
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"views: FAIL, cannot read {path}: {error}")
    outputs = {}
    tree = {}
    for pin, body in groups(text, "pin"):
        for _, arc in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
            kind = kind.group(1) if kind else ""
            value = first_value(arc, "cell_rise")
            if value is None:
                continue
            if kind == "rising_edge" and "sdf_cond" not in arc:
                outputs[pin] = max(outputs.get(pin, value), value)
            elif kind in ("max_clock_tree_path", "min_clock_tree_path"):
                tree[kind] = value
    if not outputs:
        raise SystemExit(f"views: FAIL, no clock-to-output arc in {path}")
    return outputs, tree


def main():
    args = parse_args()
    medians = {}
    failures = 0

    # read each view
    for corner in ("slow", "typical", "fast"):
        path = getattr(args, corner)
        outputs, tree = read_view(path)
        medians[corner] = statistics.median(outputs.values())
        latency = ", ".join(f"{kind} {value:.1f} ps" for kind, value in sorted(tree.items())) or "no clock tree path"
        print(f"views: {corner}: {len(outputs)} outputs, median clock-to-output {medians[corner]:.1f} ps, {latency}")

    # compare neighbouring corners
    for slower, faster in (("slow", "typical"), ("typical", "fast")):
        bound = medians[slower] * (1.0 - STEP)
        if medians[faster] > bound:
            print(f"views: FAIL, the {faster} view's clock-to-output ({medians[faster]:.1f} ps) is not below "
                  f"{bound:.1f} ps, {STEP:.0%} under the {slower} view's")
            failures += 1
        else:
            print(f"views: PASS, {faster} below {slower}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
