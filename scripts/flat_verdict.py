#!/usr/bin/env python3
"""Flat timing verdict"""
import argparse
import csv
import os
import re
import sys

SLICES = 8
SUMMARY = re.compile(r"^flat: worst (setup|hold) (-?[\d.]+) ps, total (-?[\d.]+) ps$")

# Sign-off holds the registers on each level's port paths to 30 ps from that level's mean clock
# arrival on ASAP7, the tighter of its two figures. A boundary pair has one such register at each
# level, so launch and capture may differ by twice that.
SKEW_LIMIT_PS = 60.0

# what is judged at each corner: setup at SS, hold at both
JUDGED = {"ss": ("setup", "hold"), "ff": ("hold",)}


class Verdict:
    def __init__(self):
        self.failures = 0

    def check(self, condition, message):
        print(f"{'pass' if condition else 'FAIL'}  {message}")
        if not condition:
            self.failures += 1


def read_corner(folder, corner, verdict):
    """Summary figures from the session's log and the boundary table; missing parts fail."""
    log = os.path.join(folder, f"{corner}.log")
    table = os.path.join(folder, corner, "boundary.tsv")
    summary = {}
    rows = []
    if not os.path.exists(log) or not os.path.exists(table):
        verdict.check(False, f"{corner}: session output missing ({log}, {table})")
        return summary, rows
    for line in open(log):
        match = SUMMARY.match(line.strip())
        if match:
            summary[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append(row)
    verdict.check(set(summary) == {"setup", "hold"}, f"{corner}: setup and hold summaries read from {log}")
    checks = {(row["slice"], row["check"]) for row in rows}
    verdict.check(len(checks) == 2 * SLICES, f"{corner}: {len(checks)} of {2 * SLICES} boundary rows in {table}")
    return summary, rows


def number(text):
    return float(text) if text not in ("", None) else None


def judge_timing(folder, corners, verdict):
    for corner in corners:
        summary, rows = read_corner(folder, corner, verdict)
        for check, (worst, total) in sorted(summary.items()):
            judged = check in JUDGED[corner]
            line = f"{corner}: {check} worst {worst:.1f} ps, total {total:.1f} ps"
            if judged:
                verdict.check(worst >= 0.0, line)
            else:
                print(f"info  {line} (not judged at this corner)")
        for row in rows:
            if row["check"] not in JUDGED[corner]:
                continue
            slack = number(row["worst_slack_ps"])
            if slack is None:
                verdict.check(False, f"{corner}: {row['slice']} {row['check']} has no boundary path")
                continue
            verdict.check(slack >= 0.0, f"{corner}: {row['slice']} boundary {row['check']} {slack:.1f} ps over "
                                        f"{row['paths']} endpoints, worst {row['worst_from']} -> {row['worst_to']}")


def judge_skew(folder, corners, verdict, clocks):
    verdict.check(clocks == "propagated", f"clocks are {clocks}, so skew comes from trees"
                  + ("" if clocks == "propagated" else " only once they are built"))
    for corner in corners:
        _, rows = read_corner(folder, corner, verdict)
        by_slice = {}
        for row in rows:
            skew = number(row["largest_skew_ps"])
            if skew is None or int(row["register_pairs"]) == 0:
                verdict.check(False, f"{corner}: {row['slice']} {row['check']} has no register pair at the boundary")
                continue
            if row["slice"] not in by_slice or abs(skew) > abs(by_slice[row["slice"]][0]):
                by_slice[row["slice"]] = (skew, row)
        for slice_name, (skew, row) in sorted(by_slice.items()):
            verdict.check(abs(skew) <= SKEW_LIMIT_PS,
                          f"{corner}: {slice_name} boundary skew {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f}) "
                          f"over {row['register_pairs']} register pairs, {row['skew_from']} -> {row['skew_to']}")
        if by_slice:
            worst = max(by_slice.values(), key=lambda item: abs(item[0]))
            print(f"      {corner}: largest boundary skew {worst[0]:.1f} ps at {worst[1]['slice']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--check", choices=("timing", "skew"), required=True)
    parser.add_argument("--corners", default="ss,ff")
    parser.add_argument("--inputs", help="file that names the databases the sessions read")
    parser.add_argument("--clocks", help="file that says whether the clocks were ideal or propagated")
    args = parser.parse_args()
    verdict = Verdict()
    corners = args.corners.split(",")
    if args.inputs:
        print(f"      inputs {open(args.inputs).read().strip()}")
    try:
        if args.check == "timing":
            judge_timing(args.folder, corners, verdict)
        else:
            judge_skew(args.folder, corners, verdict, open(args.clocks).read().strip() if args.clocks else "unknown")
    except (OSError, KeyError, ValueError) as error:
        verdict.check(False, f"cannot read the sessions' output: {error}")
    name = "flat timing" if args.check == "timing" else "boundary skew"
    print(f"{name}: {'FAIL' if verdict.failures else 'PASS'} ({verdict.failures} failed)")
    return 1 if verdict.failures else 0


if __name__ == "__main__":
    sys.exit(main())
