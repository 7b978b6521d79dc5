#!/usr/bin/env python3
"""Resolved hand-off constraints, and their port slacks against the originals."""

import argparse
import math
import pathlib
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
DELAY = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (-?\d+(?:\.\d+)?) (\S.*)$")
SOURCE = re.compile(r"^source\s+(\S+)\s*$")
TOLERANCE_PS = 0.01
MODES = {"func": "functional", "shift": "scan shift"}


def fail(message):
    print(f"handoff_sdc: FAIL, {message}")
    sys.exit(1)


def read_figures(path):
    figures = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{path}:{number}: unparsed line {line!r}")
        figures[fields[0]] = fields[1].strip()
    for key in ("corner", "reference", "late_ps", "early_ps", "mean_ps"):
        if key not in figures:
            fail(f"{path}: no {key}")
    for key in ("late_ps", "early_ps", "mean_ps"):
        try:
            value = float(figures[key])
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            fail(f"{path}: {key} is {figures[key]!r}")
        figures[key] = value
    return figures


def flatten(path, root, depth=0):
    """The lines of an SDC, without its title, with every project file that it sources in place."""
    if depth > 4:
        fail(f"{path}: sources nest too deep")
    text = (root / path).read_text().splitlines()
    while text and (text[0].startswith("# batfish_pra") or not text[0].strip()):
        text.pop(0)
    lines = []
    for line in text:
        match = SOURCE.match(line)
        if match and match.group(1) != HELPER:
            if not (root / match.group(1)).is_file():
                fail(f"{path}: sources {match.group(1)}, which is not a project file")
            lines.extend(flatten(match.group(1), root, depth + 1))
        else:
            lines.append(line)
    return lines


def resolve(args):
    root = pathlib.Path(args.root)
    figures = read_figures(args.figures)
    corner = figures["corner"]
    late = figures["late_ps"]
    early = figures["early_ps"]
    reference = figures["reference"]
    if figures.get("sdc") != args.sdc:
        fail(f"{args.figures} was measured with {figures.get('sdc')}, not {args.sdc}")
    print(f"handoff_sdc: {args.mode} at {corner.upper()}, reference {reference},"
          f" late {late:.3f} ps, early {early:.3f} ps, mean {figures['mean_ps']:.3f} ps")

    # Replace the helper by the arrivals at its register
    output = [
        f"# batfish_pra {MODES[args.mode]} constraints at {corner.upper()}",
        f"# Written by scripts/handoff_sdc.py from {args.sdc} on the routed layout,",
        f"# for use with batfish_pra_{corner}.lib. The clock arrival differs at each corner.",
        "",
    ]
    replaced = 0
    helper_seen = False
    for line in flatten(args.sdc, root):
        if line.strip() == f"source {HELPER}":
            helper_seen = True
            continue
        if line.strip() == "set outside [at_mean_arrival clk]":
            if not helper_seen:
                fail(f"{args.sdc}: at_mean_arrival before the helper is sourced")
            output += [
                f"# At {corner.upper()} the mean is {figures['mean_ps']:.3f} ps, and the register nearest it is",
                f"# {reference}.",
                f"# The delays below count from the edge at clk. Input delays add that register's",
                f"# clock arrival and output delays take it off, {late:.3f} ps (late) for -max",
                f"# and {early:.3f} ps (early) for -min.",
            ]
            continue
        match = DELAY.match(line)
        if match:
            command, side, delay, rest = match.groups()
            arrival = late if side == "max" else early
            value = float(delay) + arrival if command == "set_input_delay" else float(delay) - arrival
            output.append(f"{command} -clock clk -{side} {value:.3f} {rest}")
            replaced += 1
            continue
        code = line.split("#", 1)[0]
        if "$outside" in code or "at_mean_arrival" in code or "mean_clock_arrival" in code or HELPER in code:
            fail(f"{args.sdc}: unparsed line {line!r}")
        output.append(line)
    if not helper_seen or not replaced:
        fail(f"{args.sdc}: no port delay counted from the mean arrival")
    while output and not output[-1].strip():
        output.pop()
    pathlib.Path(args.out).write_text("\n".join(output) + "\n")
    print(f"handoff_sdc: {replaced} port delays resolved into {args.out}")


def read_slacks(path):
    slacks = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["port", "direction", "setup_ps", "hold_ps"]:
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 4 or fields[0] in slacks:
            fail(f"{path}:{number}: unparsed line {line!r}")
        slacks[fields[0]] = (fields[1], fields[2], fields[3])
    if "(design)" not in slacks or len(slacks) < 2:
        fail(f"{path}: cut short")
    return slacks


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def compare(args):
    original = read_slacks(args.original)
    resolved = read_slacks(args.resolved)
    print(f"handoff_sdc: comparing {args.resolved} with {args.original}")
    faults = []
    largest = 0.0
    timed = 0
    for port in sorted(set(original) | set(resolved)):
        if port not in original or port not in resolved:
            faults.append(f"{port} is timed in one file only")
            continue
        if original[port][0] != resolved[port][0]:
            faults.append(f"{port} is {original[port][0]} in one file and {resolved[port][0]} in the other")
            continue
        for check, before, after in zip(("setup", "hold"), original[port][1:], resolved[port][1:]):
            first, second = number(before), number(after)
            if first is None or second is None:
                if before != after:
                    faults.append(f"{port} {check} slack {before} against {after}")
                continue
            timed += 1
            difference = abs(first - second)
            largest = max(largest, difference)
            if difference > TOLERANCE_PS:
                faults.append(f"{port} {check} slack {before} ps against {after} ps")
    ports = len(original) - 1
    print(f"handoff_sdc: {ports} ports, {timed} slacks compared, largest difference {largest:.4f} ps")
    if faults or not timed:
        for fault in faults[:10]:
            print(f"handoff_sdc:   {fault}")
        fail(f"{len(faults)} slacks differ by more than {TOLERANCE_PS} ps" if faults else "no slack to compare")
    print(f"handoff_sdc: PASS, every port slack within {TOLERANCE_PS} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("resolve", help="write an SDC with the mean-arrival call replaced by numbers")
    writer.add_argument("--sdc", required=True, help="original mode SDC, relative to the project root")
    writer.add_argument("--mode", required=True, choices=sorted(MODES))
    writer.add_argument("--figures", required=True, help="reference register figures from port_timing.tcl")
    writer.add_argument("--out", required=True)
    writer.add_argument("--root", default=".")
    checker = commands.add_parser("compare", help="fail where two port slack lists differ")
    checker.add_argument("original")
    checker.add_argument("resolved")
    args = parser.parse_args()
    if args.command == "resolve":
        resolve(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
