#!/usr/bin/env python3
"""Kit cell models in every Vt flavour"""
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
PRIMITIVE = re.compile(r"^primitive\s+\w+.*?^endprimitive\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--skip", action="append", default=[], help="model file whose modules replace the kit's")
    args = parser.parse_args()

    # collect the modules that own models replace
    replaced = set()
    for path in args.skip:
        replaced.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    # read the kit's RVT files
    files = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        print(f"cell models: FAIL found {len(files)} kit model files in {args.kit}")
        return 1
    primitives = []
    modules = []
    for path in files:
        text = open(path).read()
        for primitive in PRIMITIVE.findall(text):
            if primitive.split()[1] not in {known.split()[1] for known in primitives}:
                primitives.append(primitive)
        modules += [(match.group(1), match.group(0)) for match in MODULE.finditer(text)]

    # write each module once for every flavour, and the padding cells as empty modules
    written = 0
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("\n".join(primitives) + "\n")
        for base, text in modules:
            for flavour in FLAVOURS:
                name = f"{base}_ASAP7_75t_{flavour}"
                if name in replaced:
                    continue
                out.write(text.replace(f"{base}_ASAP7_75t_R", name, 1) + "\n")
                written += 1
        for base in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                     "DECAPx6", "DECAPx10"):
            for flavour in FLAVOURS:
                out.write(f"module {base}_ASAP7_75t_{flavour};\nendmodule\n")
    print(f"cell models: {written} cells from {len(files)} kit files, {len(replaced)} replaced, into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
