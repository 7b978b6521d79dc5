#!/usr/bin/env python3
"""Netlist copy without some output ports"""

import argparse
import re
import sys


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FUNCTION = re.compile(r"^([A-Z]+\d*?)(?:x\w*)?_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(N?AND|N?OR|XN?OR)\d$")
OUTPUTS = ("Y", "GCLK", "QN", "Q", "CON", "SN")


def merge_clones(text):
    """Fold every clock gate clone into its gate, once its inputs are shown to be the gate's."""
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span())
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name

    # Follow a net back through buffers and inverters to the net that it copies, with its polarity
    def source(net):
        inverted = False
        for _ in range(100):
            if net not in driver:
                break
            cell = instances[driver[net]][0]
            if BUFFER.match(cell):
                net = instances[driver[net]][1]["A"]
            elif INVERTER.match(cell):
                net = instances[driver[net]][1]["A"]
                inverted = not inverted
            else:
                break
        return (net, inverted)

    # Describe a net by the function that drives it, so that a driver copied by timing repair
    # (the same cell function on the same inputs) counts as the same source
    def signature(net, depth=0):
        net, inverted = source(net)
        if depth == 3 or net not in driver:
            return (net, inverted)
        cell, pins, _ = instances[driver[net]]
        function = FUNCTION.match(cell)
        if not function or cell.startswith(("DFF", "SDF", "ICG")):
            return (net, inverted)
        inputs = [(pin, signature(value, depth + 1)) for pin, value in sorted(pins.items()) if pin not in OUTPUTS]
        if SYMMETRIC.match(function.group(1)):
            inputs = sorted((signature for _, signature in inputs), key=repr)
        return (function.group(1), tuple(inputs), inverted)

    spans = []
    renames = {}
    for name, (cell, pins, span) in instances.items():
        found = re.match(r"(.*)_clone\d+$", name)
        if not cell.startswith("ICG") or not found:
            continue
        gate = found.group(1)
        if gate not in instances:
            sys.exit(f"equiv_ports: clone {name} has no gate {gate}")
        gate_pins = instances[gate][1]
        for pin in ("CLK", "ENA", "SE"):
            if signature(pins[pin]) != signature(gate_pins[pin]):
                sys.exit(f"equiv_ports: clone {name} pin {pin} comes from {source(pins[pin])}, "
                         f"its gate's from {source(gate_pins[pin])}")
        renames[pins["GCLK"]] = gate_pins["GCLK"]
        spans.append(span)

    # Drop the clones and hang their loads on the gate's output
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net not in renames:
            return match.group(0)
        target = renames[net]
        return f".{match.group(1)}({target}{' ' if target.startswith(chr(92)) else ''})"
    text = PIN.sub(rename, text)
    print(f"equiv_ports: {len(spans)} clock gate clones folded into their gates")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist, turning the named output ports into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], dest="ports")
    parser.add_argument("--merge-clones", action="store_true",
                        help="fold each clock gate clone NAME_cloneN into NAME")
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
    if args.merge_clones:
        text = merge_clones(text)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
