#!/usr/bin/env python3
# Remove ports from a gate netlist
import argparse
import re
import sys


def remove_ports(text, module, ports):
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\s*\(", text)
    if not start:
        sys.exit(f"remove_ports: no module {module}")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:body_end]

    # Drop the names from the port list and keep each as a wire of the same width.
    names = [name.strip() for name in header.split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        sys.exit(f"remove_ports: {module} has no port {', '.join(sorted(missing))}")
    for port in ports:
        declaration = re.compile(r"\b(?:input|output|inout)(\s*(?:\[[^\]]*\])?\s*)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no declaration of {port}")
    new_header = ",\n    ".join(kept)
    return text[:start.end()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Remove ports from the top module of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()
    with open(arguments.netlist) as file:
        text = file.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as file:
        file.write(text)
    print(f"remove_ports: {', '.join(arguments.port)} removed from {arguments.top} in {arguments.output}")


if __name__ == "__main__":
    main()
