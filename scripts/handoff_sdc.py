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
GRADE_VARIABLE = "PRA_GRADE"
BUDGETS = re.compile(r"(\w+)\s+\{([^{}]*)\}")
VARIABLE = re.compile(r"\$(\w+)")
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
    for key in ("corner", "grade", "reference", "late_ps", "early_ps", "mean_ps"):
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


def statement(lines, start):
    """The lines of the Tcl command that begins at lines[start], up to its balanced closing brace."""
    depth = 0
    for end in range(start, len(lines)):
        code = "" if lines[end].lstrip().startswith("#") else lines[end]
        depth += code.count("{") - code.count("}")
        if depth == 0:
            return lines[start:end + 1], end + 1
    fail(f"unbalanced braces from {lines[start]!r}")


def select_grade(lines, grade, sdc):
    """Replace the speed-grade selection by the chosen grade's numbers.

    The SDC picks its grade from the environment and sets the period and port budgets from a
    table. The table rows are read here, the selection is dropped, and every use of the
    budget variables becomes that grade's number.
    """
    text = "\n".join(lines)
    if GRADE_VARIABLE not in text:
        return lines, None
    if grade is None:
        fail(f"{sdc}: reads {GRADE_VARIABLE}, and no --grade was given")
    output = []
    table = None
    values = {}
    position = 0
    while position < len(lines):
        line = lines[position]
        stripped = line.strip()
        if stripped.startswith("if {[info exists ::env(" + GRADE_VARIABLE + ")]}"):
            _, position = statement(lines, position)
            while output and output[-1].lstrip().startswith("#"):
                output.pop()
            output.append(f"# Speed grade {grade}")
            values["grade"] = grade
            continue
        if stripped.startswith("array set grade_budget {"):
            block, position = statement(lines, position)
            body = " ".join(block)
            body = body[body.index("{") + 1:body.rindex("}")]
            table = {name: row.split() for name, row in BUDGETS.findall(body)}
            if not table:
                fail(f"{sdc}: unparsed grade table {body!r}")
            continue
        if stripped.startswith("if {![info exists grade_budget($grade)]}"):
            _, position = statement(lines, position)
            continue
        if stripped.startswith("lassign $grade_budget($grade) "):
            names = stripped.split()[2:]
            if table is None or "grade" not in values:
                fail(f"{sdc}: {stripped!r} before the grade and its table")
            if grade not in table:
                fail(f"{sdc}: no grade {grade} in its table, which has {' '.join(sorted(table))}")
            if len(table[grade]) != len(names):
                fail(f"{sdc}: grade {grade} has {len(table[grade])} budgets for {len(names)} names")
            values.update(zip(names, table[grade]))
            print("handoff_sdc: grade " + grade + ", " + ", ".join(f"{name} {value}" for name, value in zip(names, table[grade])))
            position += 1
            continue
        if "grade_budget" in stripped or GRADE_VARIABLE in stripped:
            fail(f"{sdc}: unparsed grade line {line!r}")
        output.append(VARIABLE.sub(lambda match: values.get(match.group(1), match.group(0)), line))
        position += 1
    if "period" not in values:
        fail(f"{sdc}: reads {GRADE_VARIABLE} but sets no period from it")
    return output, values


def resolve(args):
    root = pathlib.Path(args.root)
    figures = read_figures(args.figures)
    corner = figures["corner"]
    late = figures["late_ps"]
    early = figures["early_ps"]
    reference = figures["reference"]
    if figures.get("sdc") != args.sdc:
        fail(f"{args.figures} was measured with {figures.get('sdc')}, not {args.sdc}")
    if figures["grade"] != args.grade:
        fail(f"{args.figures} was measured at grade {figures['grade']}, not {args.grade}")
    print(f"handoff_sdc: {args.mode} at {corner.upper()}, grade {args.grade}, reference {reference},"
          f" late {late:.3f} ps, early {early:.3f} ps, mean {figures['mean_ps']:.3f} ps")
    lines, grade_values = select_grade(flatten(args.sdc, root), args.grade, args.sdc)

    # Replace the helper by the arrivals at its register
    if grade_values:
        output = [
            f"# batfish_pra {MODES[args.mode]} constraints, grade {args.grade}, at {corner.upper()}",
            f"# Written by scripts/handoff_sdc.py from {args.sdc} with {GRADE_VARIABLE}={args.grade}",
            f"# on the routed layout, for use with {args.liberty}. The clock arrival differs at each corner.",
        ]
    else:
        output = [
            f"# batfish_pra {MODES[args.mode]} constraints at {corner.upper()}",
            f"# Written by scripts/handoff_sdc.py from {args.sdc} on the routed layout, for use with",
            f"# {args.liberty} at either speed grade, since no grade enters these constraints.",
            "# The clock arrival differs at each corner.",
        ]
    output.append("")
    replaced = 0
    helper_seen = False
    assigned = set()
    for line in lines:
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
            unset = [name for name in VARIABLE.findall(rest) if name not in assigned]
            if unset:
                fail(f"{args.sdc}: ${unset[0]} is not set in the resolved file, in {line!r}")
            arrival = late if side == "max" else early
            value = float(delay) + arrival if command == "set_input_delay" else float(delay) - arrival
            output.append(f"{command} -clock clk -{side} {value:.3f} {rest}")
            replaced += 1
            continue
        code = line.split("#", 1)[0]
        if "$outside" in code or "at_mean_arrival" in code or "mean_clock_arrival" in code or HELPER in code:
            fail(f"{args.sdc}: unparsed line {line!r}")
        unset = [name for name in VARIABLE.findall(code) if name not in assigned]
        if unset:
            fail(f"{args.sdc}: ${unset[0]} is not set in the resolved file, in {line!r}")
        match = re.match(r"^\s*set\s+(\w+)\s", code)
        if match:
            assigned.add(match.group(1))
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
    writer.add_argument("--grade", required=True, help="speed grade that the figures were measured at")
    writer.add_argument("--figures", required=True, help="reference register figures from port_timing.tcl")
    writer.add_argument("--liberty", required=True, help="name of the Liberty view that goes with the file")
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
