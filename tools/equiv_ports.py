#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, turning the named output ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header
    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"equiv_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.ports:
        # Drop the port from the header list
        if port not in names:
            sys.exit(f"equiv_ports: {port} is not a port of {args.top}")
        names.remove(port)

        # Declare it as a wire instead of an output
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"equiv_ports: {port} is not declared as an output")
        print(f"equiv_ports: {port} removed")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
