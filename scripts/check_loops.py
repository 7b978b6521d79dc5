#!/usr/bin/env python3
"""Residue and total loop timing reports."""

import argparse
import pathlib
import re
import sys

LOOPS = ("residue", "total")
CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")
PATH_TYPES = {"setup": "max", "hold": "min"}

HEAD_KEYS = ("loop", "register", "corner", "mode", "parasitics", "clock")
CONSTRAINT_LINE = re.compile(
    r"(source|exception|constant|derate|disabled): .+"
    r"|  line \d+: .+"
    r"|exceptions in force: (none|\d+)"
    r"|loop pins: \d+"
    r"|disabled arcs in the design: \d+"
    r"|disabled arcs in the loop: (none|\d+)")
FROM_LINE = re.compile(r"from (\S+) to (\S+) slack (-?\d+\.\d+) depth (\d+) launch (-?\d+\.\d+) capture (-?\d+\.\d+)")
NUMBERS = r"((?:\s+-?\d+(?:\.\d+)?)+)"
ROW = re.compile(NUMBERS + r"\s+(.*)")
PIN = re.compile(r"[\^v] (\S+) \((\S+)\)")
FIXED_ROWS = ("clock clk (rise edge)", "clock source latency", "clock uncertainty", "clock reconvergence pessimism",
              "library setup time", "library hold time", "data required time", "data arrival time")
NET = re.compile(r"\s+\S+ \(net\)")
TABLE_HEAD = re.compile(r"Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description")


class ReportError(Exception):
    pass


def bit_of(name, register):
    match = re.fullmatch(re.escape(register) + r"\[(\d+)\](\$\S*)?", name)
    return int(match.group(1)) if match else None


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(lines, start_number, path_name):
    """Parse one path from its Startpoint line to its slack line."""
    path = {"rows": [], "line": start_number}
    fields = {"Startpoint": None, "Endpoint": None, "Path Group": None, "Path Type": None}
    index = 0
    for key in fields:
        text = lines[index] if index < len(lines) else ""
        if not text.startswith(key + ": "):
            raise ReportError(f"{path_name}:{start_number + index}: expected {key}, found {text!r}")
        fields[key] = text[len(key) + 2:].split(" (")[0]
        index += 1
    path.update(start=fields["Startpoint"], end=fields["Endpoint"], type=fields["Path Type"])
    while index < len(lines):
        text = lines[index]
        number = start_number + index
        index += 1
        if not text.strip() or TABLE_HEAD.fullmatch(text.strip()) or re.fullmatch(r"-+", text):
            continue
        if NET.fullmatch(text):
            continue
        match = ROW.fullmatch(text)
        if not match:
            raise ReportError(f"{path_name}:{number}: unparsed line {text!r}")
        values = [float(value) for value in match.group(1).split()]
        description = match.group(2)
        pin = PIN.fullmatch(description)
        slack = re.fullmatch(r"slack \((MET|VIOLATED)\)", description)
        if pin:
            path["rows"].append(("pin", pin.group(1), values))
        elif description in FIXED_ROWS:
            path["rows"].append((description, None, values))
        elif slack:
            path["slack"] = values[-1]
            path["met"] = slack.group(1) == "MET"
            return path, index
        else:
            raise ReportError(f"{path_name}:{number}: unparsed line {text!r}")
    raise ReportError(f"{path_name}:{start_number}: path from {path['start']} has no slack line")


def path_figures(path, check, period, path_name):
    """Check the edges and the arithmetic of one path, and count its cell arcs."""
    faults = []
    edges = [values for kind, _, values in path["rows"] if kind == "clock clk (rise edge)"]
    arrivals = [values[-1] for kind, _, values in path["rows"] if kind == "data arrival time"]
    required = [values[-1] for kind, _, values in path["rows"] if kind == "data required time"]
    if len(edges) != 2 or not arrivals or not required:
        raise ReportError(f"{path_name}:{path['line']}: path from {path['start']} lacks its clock edges or times")
    capture_edge = period if check == "setup" else 0.0
    if abs(edges[0][-1]) > 0.005 or abs(edges[1][-1] - capture_edge) > 0.005:
        faults.append(f"{path_name}:{path['line']}: {check} path launched at {edges[0][-1]:.2f} and captured at"
                      f" {edges[1][-1]:.2f} ps, not 0 and {capture_edge:.2f}")
    difference = required[0] - arrivals[0] if check == "setup" else arrivals[0] - required[0]
    if abs(difference - path["slack"]) > 0.015:
        faults.append(f"{path_name}:{path['line']}: slack {path['slack']:.2f} is not the difference {difference:.2f}")

    # Count cell arcs from the launch clock pin to the data arrival
    depth = 0
    previous = None
    started = False
    for kind, pin, _ in path["rows"]:
        if kind == "data arrival time":
            break
        if kind != "pin":
            continue
        instance = instance_of(pin)
        if not started and instance == path["start"]:
            started = True
        elif started and instance == previous:
            depth += 1
        previous = instance
    if not started or depth == 0:
        faults.append(f"{path_name}:{path['line']}: no data path from {path['start']} found")
    return depth, faults


def read_report(report_path, loop, corner):
    """Parse one loop report and return its figures and faults."""
    name = str(report_path)
    lines = report_path.read_text().splitlines()
    if not lines or lines[-1] != "end of report":
        raise ReportError(f"{name}: no 'end of report' line, so the report is cut short")
    head = {}
    sections = {}
    current = None
    number = 0
    while number < len(lines) - 1:
        text = lines[number]
        number += 1
        if not text.strip():
            continue
        section = re.fullmatch(r"section: (\w+)", text)
        if section:
            current = section.group(1)
            if current in sections:
                raise ReportError(f"{name}:{number}: section {current} appears twice")
            sections[current] = {"lines": [], "froms": [], "paths": []}
            continue
        if current is None:
            key, _, value = text.partition(": ")
            if key not in HEAD_KEYS or not value:
                raise ReportError(f"{name}:{number}: unparsed line {text!r}")
            head[key] = value
            continue
        if current == "constraints":
            if not CONSTRAINT_LINE.fullmatch(text):
                raise ReportError(f"{name}:{number}: unparsed line {text!r}")
            sections[current]["lines"].append(text)
            continue
        if current not in CHECKS:
            raise ReportError(f"{name}:{number}: unknown section {current}")
        match = FROM_LINE.fullmatch(text)
        if match:
            sections[current]["froms"].append(match.groups())
            continue
        if text.startswith("Startpoint: "):
            path, used = parse_path(lines[number - 1:-1], number, name)
            sections[current]["paths"].append(path)
            number += used - 1
            continue
        raise ReportError(f"{name}:{number}: unparsed line {text!r}")

    missing = [key for key in HEAD_KEYS if key not in head]
    if missing:
        raise ReportError(f"{name}: head lacks {', '.join(missing)}")
    for section in ("constraints",) + CHECKS:
        if section not in sections:
            raise ReportError(f"{name}: no section {section}")
    if head["loop"] != loop or head["corner"] != corner:
        raise ReportError(f"{name}: reports loop {head['loop']} at {head['corner']}, not {loop} at {corner}")
    register_match = re.fullmatch(r"(\S+), (\d+) bits", head["register"])
    period_match = re.fullmatch(r"clk, period (\d+\.\d+)", head["clock"])
    if not register_match or not period_match or not head["mode"].startswith("func,"):
        raise ReportError(f"{name}: head lines for register, clock or mode are not as expected")
    return head, sections, register_match.group(1), int(register_match.group(2)), float(period_match.group(1))


def check_constraints(name, lines):
    faults = []
    values = dict(line.split(": ", 1) for line in lines if not line.startswith("  "))
    if values.get("exceptions in force") != "none":
        listed = [line for line in lines if line.startswith("exception: ")]
        faults.append(f"{name}: path exceptions in force: {'; '.join(listed) or values.get('exceptions in force')}")
    if values.get("disabled arcs in the loop") != "none":
        listed = [line for line in lines if line.startswith("disabled: ")]
        faults.append(f"{name}: disabled arcs in the loop: {'; '.join(listed) or values.get('disabled arcs in the loop')}")
    if "loop pins" not in values or int(values["loop pins"]) == 0:
        faults.append(f"{name}: no loop pins were checked against the disabled arcs")

    # Look for 5% derates, early and late, on both cells and nets
    covered = set()
    for line in lines:
        match = re.fullmatch(r"derate: set_timing_derate (.*)", line)
        if not match or "[" in match.group(1):
            continue
        options = match.group(1).split()
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
        for side, factor in (("early", 0.95), ("late", 1.05)):
            if f"-{side}" in options and abs(float(options[-1]) - factor) < 1e-6:
                covered.update((side, kind) for kind in kinds)
    absent = {(side, kind) for side in ("early", "late") for kind in ("cell", "net")} - covered
    if absent:
        faults.append(f"{name}: no 5% derate for {', '.join(f'{side} {kind}' for side, kind in sorted(absent))}")
    return faults


def check_section(name, check, section, register, width, period):
    """Check one setup or hold section and return its worst slack, depth and faults."""
    faults = []
    every_bit = set(range(width))

    # Worst path from each bit
    starts = set()
    for start, end, slack, depth, _, _ in section["froms"]:
        start_bit, end_bit = bit_of(start, register), bit_of(end, register)
        if start_bit is None or end_bit is None:
            faults.append(f"{name} {check}: path from {start} to {end} leaves the register {register}")
            continue
        starts.add(start_bit)
    if starts != every_bit:
        faults.append(f"{name} {check}: paths start from bits {sorted(starts)}, not every bit of {width}")

    # Worst path into each bit, in full
    paths = section["paths"]
    if not paths:
        return None, None, faults + [f"{name} {check}: no path"]
    ends = set()
    worst = None
    for path in paths:
        start_bit, end_bit = bit_of(path["start"], register), bit_of(path["end"], register)
        if start_bit is None or end_bit is None:
            faults.append(f"{name}:{path['line']}: {check} path from {path['start']} to {path['end']}"
                          f" is not between bits of {register}")
            continue
        ends.add(end_bit)
        if path["type"] != PATH_TYPES[check]:
            faults.append(f"{name}:{path['line']}: path type {path['type']} in the {check} section")
        depth, path_faults = path_figures(path, check, period, name)
        faults.extend(path_faults)
        if not path["met"] or path["slack"] <= 0:
            faults.append(f"{name}:{path['line']}: {check} slack {path['slack']:.2f} ps from {path['start']}"
                          f" to {path['end']}")
        if worst is None or path["slack"] < worst[0]:
            worst = (path["slack"], depth, path)
    if ends != every_bit:
        faults.append(f"{name} {check}: paths end at bits {sorted(ends)}, not every bit of {width}")

    # Compare the two lists
    if section["froms"] and worst is not None:
        from_worst = min(float(row[2]) for row in section["froms"])
        if abs(from_worst - worst[0]) > 0.011:
            faults.append(f"{name} {check}: worst slack {worst[0]:.2f} of the full paths differs from"
                          f" {from_worst:.2f} of the paths from each bit")
    if worst is None:
        return None, None, faults
    return worst[0], worst[1], faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with LOOP_CORNER.rpt for each loop and corner")
    parser.add_argument("--loops", nargs="+", default=list(LOOPS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()
    folder = pathlib.Path(args.folder)
    failures = []
    rows = []

    for loop in args.loops:
        for corner in args.corners:
            report_path = folder / f"{loop}_{corner}.rpt"
            if not report_path.is_file():
                failures.append(f"{loop} {corner}: no report {report_path}")
                continue
            print(f"check_loops: reading {report_path}")
            try:
                head, sections, register, width, period = read_report(report_path, loop, corner)
            except ReportError as error:
                failures.append(str(error))
                continue
            failures.extend(check_constraints(str(report_path), sections["constraints"]["lines"]))
            for check in CHECKS:
                slack, depth, faults = check_section(str(report_path), check, sections[check], register, width, period)
                failures.extend(faults)
                paths = len(sections[check]["paths"])
                rows.append((loop, corner, check, register, paths, slack, depth))

    # Summary table
    print()
    print(f"{'loop':8} {'corner':6} {'check':5} {'paths':>5} {'worst slack (ps)':>16} {'cell arcs':>9}  register")
    for loop, corner, check, register, paths, slack, depth in rows:
        slack_text = f"{slack:.2f}" if slack is not None else "none"
        depth_text = str(depth) if depth is not None else "-"
        print(f"{loop:8} {corner:6} {check:5} {paths:5d} {slack_text:>16} {depth_text:>9}  {register}")
    print("cell arcs: on the worst path, from the launch clock pin to the data pin, clock to output included")
    print()

    for failure in failures:
        print(f"check_loops: FAIL {failure}")
    if failures:
        print(f"check_loops: FAIL ({len(failures)})")
        return 1
    print(f"check_loops: PASS, {len(rows)} loop checks, every bit on its own register, no exception, slack positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
