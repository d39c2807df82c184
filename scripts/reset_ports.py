#!/usr/bin/env python3
"""Ports and control-output checks of the reset bench"""
import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")
PARAMETER = re.compile(r"^\s*parameter\s+int\s+(\w+)\s*=\s*(.+?)\s*,?\s*$")
DOC_ROW = re.compile(r"^\s*\* - ``(\w+)(?:\[[^\]]*\])?``\s*\n\s*- (in|out)\s*\n\s*- (\d+)\s*$", re.M)
DRIVEN_BY_BENCH = {"clk", "pclk", "rst_n", "presetn"}


def read_ports(path, module):
    text = open(path).read()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {module} in {path}")
    ports = []
    parameters = []
    for line in text[start.end():text.index(");", start.end())].splitlines():
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        match = PARAMETER.match(line)
        if match:
            parameters.append((match.group(1), match.group(2)))
    return ports, parameters


def doc_outputs(path):
    """Single-bit outputs of the port tables, with coreN written out for the four ports."""
    names = set()
    for name, direction, width in DOC_ROW.findall(open(path).read()):
        if direction != "out" or width != "1":
            continue
        if name.startswith("coreN"):
            names.update(name.replace("coreN", f"core{port}") for port in range(4))
        else:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("--module", required=True)
    parser.add_argument("--doc", help="take the control outputs from this document's port tables")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        ports, parameters = read_ports(args.rtl, args.module)
        outputs = {name for direction, width, name in ports if direction == "output" and not width}
        if args.doc:
            listed = doc_outputs(args.doc)
            missing = sorted(listed - outputs)
            if not listed or missing:
                print(f"reset ports: FAIL {args.doc} lists {len(listed)} control outputs, "
                      f"not in {args.module}: {missing}")
                return 1
            outputs = listed
    except (OSError, ValueError) as error:
        print(f"reset ports: FAIL {error}")
        return 1
    if not outputs:
        print(f"reset ports: FAIL no control outputs found for {args.module}")
        return 1

    # declare every port, inputs held at 0, and check each control output
    with open(args.output, "w") as out:
        # The module's own parameters size some ports, so the bench declares them with their defaults.
        for name, value in parameters:
            out.write(f"localparam int {name} = {value};\n")
        for direction, width, name in ports:
            if name in DRIVEN_BY_BENCH:
                continue
            if direction == "input":
                out.write(f"logic {width} {name} = '0;\n")
            else:
                out.write(f"wire {width} {name};\n")
        out.write("\ntask automatic check_controls(input int cycle);\n")
        for name in sorted(outputs):
            out.write(f"  if ($isunknown({name})) report_unknown(\"{name}\", cycle);\n")
        out.write("endtask\n")
        out.write("\ntask automatic check_ready_low(input int cycle);\n")
        for name in sorted(name for name in outputs if name.endswith(("_ready", "pready"))):
            out.write(f"  if ({name} !== 1'b0) report_ready(\"{name}\", cycle);\n")
        out.write("endtask\n")
        out.write(f"localparam int CONTROL_OUTPUTS = {len(outputs)};\n")
    print(f"reset ports: {len(ports)} ports of {args.module}, {len(outputs)} control outputs checked: "
          + " ".join(sorted(outputs)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
