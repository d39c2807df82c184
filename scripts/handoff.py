#!/usr/bin/env python3
"""Hand-off folder: copies with their sources, the power table and the manifest."""
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import sys

RECORDS = ".records.tsv"

# Power of each SRAM macro by the specification (Targets, static IR drop), in mW
SRAM_MW = {"fakeram_256x128": 6.0, "fakeram7_256x32": 2.0, "fakeram7_64x28": 1.0}

# Sign-off figures given in the power table, in mW
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")


def file_date(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path)).strftime("%Y-%m-%d %H:%M")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def record(folder, path, text):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, RECORDS), "a") as records:
        records.write(f"{os.path.relpath(os.path.abspath(path), os.path.abspath(folder))}\t{' '.join(text.split())}\n")


def command_copy(args):
    """Copy a built file to its first name and link the others to that copy."""
    if not os.path.isfile(args.source):
        print(f"handoff: FAIL {args.source} is not built")
        return 1
    first = args.destinations[0]
    os.makedirs(os.path.dirname(os.path.abspath(first)), exist_ok=True)
    shutil.copyfile(args.source, first + ".part")
    os.replace(first + ".part", first)
    note = f"copied from {args.source} of {file_date(args.source)}"
    record(args.folder, first, note)
    for other in args.destinations[1:]:
        if os.path.exists(other):
            os.remove(other)
        os.link(first, other)
        record(args.folder, other, note)
    names = ", ".join(os.path.basename(name) for name in args.destinations)
    print(f"handoff: {names} from {args.source}")
    return 0


def command_record(args):
    if not os.path.isfile(args.file):
        print(f"handoff: FAIL {args.file} was not written")
        return 1
    record(args.folder, args.file, args.text)
    return 0


def count_macros(def_file, masters):
    """Instances of each master in the COMPONENTS section of a DEF."""
    counts = dict.fromkeys(masters, 0)
    pattern = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(def_file) as layout:
        inside = False
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    return counts


def signoff_figures(report_path, layouts):
    """Verdict, figures and whether the run read these layouts; None when there is no report."""
    if not os.path.isfile(report_path):
        return None
    with open(report_path) as source:
        report = json.load(source)
    inputs = report.get("inputs", {})
    same = []
    for layout in layouts:
        match = [digest for name, digest in inputs.items() if os.path.basename(name) == os.path.basename(layout)]
        same.append(bool(match) and match[0] == sha256(layout))
    return {"verdict": report.get("verdict", "unknown"), "figures": report.get("figures", {}),
            "same_layout": all(same), "date": file_date(report_path)}


def recorded_figures(table, level):
    figures = {}
    if os.path.isfile(table):
        with open(table) as source:
            for row in csv.DictReader(source):
                if row["name"] == level:
                    figures[row["figure"]] = row["value"]
    return figures


def command_power(args):
    """SRAM power by the specification's figures and the sign-off runs' power of each level."""
    rows = []
    slice_counts = count_macros(args.slice_def, SRAM_MW)
    slices = count_macros(args.top_def, ["l2_slice"])["l2_slice"]
    if not sum(slice_counts.values()) or not slices:
        print(f"handoff: FAIL found {sum(slice_counts.values())} SRAMs in {args.slice_def} "
              f"and {slices} slices in {args.top_def}")
        return 1
    for level, factor, source in (("l2_slice", 1, os.path.basename(args.slice_def)),
                                  ("l2_top", slices, f"{slices} slices of {os.path.basename(args.top_def)}")):
        total = 0.0
        for master, each in SRAM_MW.items():
            count = slice_counts[master] * factor
            total += count * each
            rows.append([level, f"SRAM {master}", f"{count * each:.1f}",
                         f"{count} macros at {each:g} mW each (specification), counted in {source}"])
        rows.append([level, "SRAM total", f"{total:.1f}", "sum of the rows above"])

    # Sign-off power of each level, from the run's own report
    for level, report_path, layouts in (("l2_slice", args.slice_report, [args.slice_gds]),
                                        ("l2_top", args.top_report, [args.top_gds])):
        run = signoff_figures(report_path, layouts)
        if run is None:
            rows.append([level, "sign-off power_mw", "not run", f"no report at {report_path}"])
        else:
            layout_note = "on this GDS" if run["same_layout"] else "on another GDS than this hand-off's"
            for figure in SIGNOFF_FIGURES:
                value = run["figures"].get(figure)
                shown = f"{value:.1f}" if isinstance(value, (int, float)) else "not reported"
                rows.append([level, f"sign-off {figure}", shown,
                             f"{report_path} of {run['date']}, verdict {run['verdict']}, {layout_note}"])
        recorded = recorded_figures(args.runs_table, level).get("power_mw")
        rows.append([level, "recorded power_mw", recorded if recorded else "not recorded",
                     f"{args.runs_table}, the last whole run recorded"])

    with open(args.output, "w", newline="") as table:
        table.write("# Generated by scripts/handoff.py power. Sign-off power is that of the testbench's "
                    "workload at TT; a slice's is one instance's.\n")
        writer = csv.writer(table)
        writer.writerow(["level", "figure", "mw", "basis"])
        writer.writerows(rows)
    for row in rows:
        print(f"handoff: power {row[0]} {row[1]}: {row[2]}")
    record(args.folder, args.output, f"written by scripts/handoff.py power from {args.slice_def}, {args.top_def}, "
                        f"{args.slice_report} and {args.top_report}")
    return 0


def command_manifest(args):
    """List every file of a revision with its size, digest and source; fail on a file without one."""
    records_path = os.path.join(args.folder, RECORDS)
    sources = {}
    if os.path.isfile(records_path):
        with open(records_path) as records:
            for line in records:
                name, _, text = line.rstrip("\n").partition("\t")
                sources[name] = text
    rows = []
    unexplained = []
    for folder, _, files in sorted(os.walk(args.folder)):
        for file in sorted(files):
            path = os.path.join(folder, file)
            name = os.path.relpath(path, args.folder)
            if file in (RECORDS, "MANIFEST.csv"):
                continue
            if name not in sources:
                unexplained.append(name)
            rows.append([name, os.path.getsize(path), sha256(path), sources.get(name, "")])
    if unexplained:
        print(f"handoff: FAIL {len(unexplained)} files without a source, such as {unexplained[0]}")
        return 1
    missing = [name for name in sources if not os.path.exists(os.path.join(args.folder, name))]
    if missing:
        print(f"handoff: FAIL {len(missing)} recorded files are missing, such as {missing[0]}")
        return 1
    with open(os.path.join(args.folder, "MANIFEST.csv"), "w", newline="") as table:
        table.write("# Generated by scripts/handoff.py manifest.\n")
        writer = csv.writer(table)
        writer.writerow(["file", "bytes", "sha256", "source"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files listed in {os.path.join(args.folder, 'MANIFEST.csv')}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the revision's hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("copy", help="copy a built file under one or more names")
    copy.add_argument("source")
    copy.add_argument("destinations", nargs="+")
    copy.set_defaults(run=command_copy)

    note = commands.add_parser("record", help="note how a written file was made")
    note.add_argument("file")
    note.add_argument("text")
    note.set_defaults(run=command_record)

    power = commands.add_parser("power", help="write the power table")
    power.add_argument("--slice-def", required=True)
    power.add_argument("--top-def", required=True)
    power.add_argument("--slice-gds", required=True)
    power.add_argument("--top-gds", required=True)
    power.add_argument("--slice-report", required=True)
    power.add_argument("--top-report", required=True)
    power.add_argument("--runs-table", required=True)
    power.add_argument("--output", required=True)
    power.set_defaults(run=command_power)

    manifest = commands.add_parser("manifest", help="list a revision's files")
    manifest.set_defaults(run=command_manifest)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
