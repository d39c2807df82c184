#!/usr/bin/env python3
"""Design description of revision B, derived from revision A's."""
import argparse
import json
import sys


def moved(names, old, new):
    return [new + name[len(old):] if name.startswith(old) else name for name in names]


def with_test(run, after, new):
    words = run.split()
    for index, word in enumerate(words):
        if word.startswith("+test="):
            tests = word[len("+test="):].split(",")
            if after in tests:
                tests.insert(tests.index(after) + 1, new)
                words[index] = "+test=" + ",".join(tests)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json or designs/NAME.json of revision A")
    parser.add_argument("output", help="the description of revision B to write")
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL copy")
    parser.add_argument("--tb", help="folder of the patched testbench copy, once there is a patch")
    parser.add_argument("--add-test", action="append", default=[], metavar="AFTER=NEW",
                        help="a test of the patched testbench, run after AFTER in the same run")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)

    # point every RTL file at the patched copy, the top's RTL in the slice's bench too
    design["files"] = moved(design["files"], "rtl/", args.rtl.rstrip("/") + "/")
    bench = design["bench"]
    bench["files"] = moved(bench["files"], "rtl/", args.rtl.rstrip("/") + "/")
    if args.tb:
        bench["files"] = moved(bench["files"], "tb/", args.tb.rstrip("/") + "/")

    # add the patched testbench's own tests to the runs of revision A
    for pair in args.add_test:
        after, _, new = pair.partition("=")
        runs = [with_test(run, after, new) for run in bench["plusargs"]]
        if runs == bench["plusargs"]:
            print(f"eco_designs: no run of {args.source} has the test {after}", file=sys.stderr)
            return 1
        bench["plusargs"] = runs

    if not any(name.startswith(args.rtl) for name in design["files"]):
        print(f"eco_designs: {args.source} names no file under rtl/", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_designs: wrote {args.output} from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
