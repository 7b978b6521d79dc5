#!/usr/bin/env python3
"""Derates in the clock-tree and clock-to-output arcs of a hand-off Liberty view.

This script edits the view that write_timing_model generates. The writer puts the
block's derates into the setup, hold, pulse-width and period checks, but it writes
the clock-tree and clock-to-output arcs from underated delays, whatever form the
set_timing_derate commands take. Every delay on those paths carries the same
early and late factor, so the script scales their delay tables by it and leaves
the transition tables alone. It then holds every scaled arc to the derated
arrival that the timer gave in the same session.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_summary import Table, arcs, parse, pins_of, templates_of  # noqa: E402

CLOCK = "clk"
TOLERANCE_PS = 1.0
DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell_delay|net_delay|cell_check)\s*(.*)$")
LOAD = re.compile(r"^set_load\s+(\S+)\s+\[all_outputs\]\s*$")
DELAY_TABLES = ("cell_rise", "cell_fall")
NUMBER_LIST = re.compile(r'"([^"]*)"')


def fail(message):
    print(f"view_derate: FAIL, {message}")
    sys.exit(1)


def read_sdc(path):
    """Design-wide derate of each side and the output load, from the view's SDC."""
    design = {}
    objects = []
    load = None
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if line.startswith("set_timing_derate"):
            match = DERATE.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed derate {line!r}")
            side, value, kind, targets = match.groups()
            if kind == "cell_check" and not targets:
                fail(f"{path}:{number}: a check derate on every cell, which the view's checks would need")
            if targets:
                objects.append(line)
            else:
                design[(side, kind)] = float(value)
        elif line.startswith("set_load"):
            match = LOAD.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed load {line!r}")
            load = float(match.group(1))
        elif line.startswith(("set_driving_cell", "set_input_transition")):
            fail(f"{path}:{number}: a driver or transition on the inputs, which the arrivals do not assume")
    factors = {}
    for side in ("early", "late"):
        cell, net = design.get((side, "cell_delay")), design.get((side, "net_delay"))
        if cell is None or net is None or cell != net:
            fail(f"{path}: {side} derate of cells {cell} and nets {net}, not one factor")
        factors[side] = cell
    if load is None:
        fail(f"{path}: no set_load on all outputs")
    return factors, objects, load


def side_of(group_lines):
    timing_type = None
    conditioned = False
    for line in group_lines:
        words = line.split()
        if words[:2] == ["timing_type", ":"]:
            timing_type = words[2].rstrip(";")
        elif words[:1] == ["sdf_cond"]:
            conditioned = True
    if timing_type == "max_clock_tree_path":
        return "late"
    if timing_type == "min_clock_tree_path":
        return "early"
    if timing_type in ("rising_edge", "falling_edge"):
        return "early" if conditioned else "late"
    return None


def scale_values(text, factor):
    def scaled(match):
        return '"' + ",".join(f"{float(value) * factor:.3f}" for value in match.group(1).split(",")) + '"'
    return NUMBER_LIST.sub(scaled, text)


def scale_group(group_lines, factor):
    """Scale the delay tables of one timing group, counting what it changed."""
    output = []
    table = None
    in_values = False
    count = 0
    for line in group_lines:
        stripped = line.strip()
        head = re.match(r"(\w+)\s*\(", stripped)
        if head and stripped.endswith("{"):
            table = head.group(1)
        elif stripped == "}":
            table = None
        if table in DELAY_TABLES and (stripped.startswith("values") or in_values):
            line = scale_values(line, factor)
            in_values = not stripped.endswith(");")
            count += 1 if stripped.startswith("values") else 0
        output.append(line)
    return output, count


def apply(args):
    factors, objects, _ = read_sdc(args.sdc)
    print(f"view_derate: {args.raw}, late {factors['late']}, early {factors['early']} from {args.sdc}")
    for line in objects:
        if "-cell_check" in line:
            print(f"view_derate:   not applied, checks inside the block: {line}")
        else:
            print(f"view_derate:   not applied, held by the arrival check: {line}")
    lines = Path(args.raw).read_text().splitlines()
    if not lines or "library" not in " ".join(lines[:3]):
        fail(f"{args.raw}: no library header")

    # Buffer each timing group, then scale its delay tables by its side
    output = [lines[0], f"/* Clock-tree and clock-to-output delays scaled by scripts/view_derate.py:"
                        f" late {factors['late']}, early {factors['early']} */"]
    group = None
    depth = 0
    scaled = {"late": 0, "early": 0}
    for line in lines[1:]:
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{\s*$", line):
            group = [line]
            depth = 1
            continue
        if group is None:
            output.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            side = side_of(group)
            if side:
                group, count = scale_group(group, factors[side])
                if count != 2:
                    fail(f"{args.raw}: a {side} arc with {count} delay tables")
                scaled[side] += 1
            output.extend(group)
            group = None
    if group is not None:
        fail(f"{args.raw}: ends inside a timing group")
    if not scaled["late"] or not scaled["early"]:
        fail(f"{args.raw}: no late or no early arc to scale")
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"view_derate: {scaled['late']} late and {scaled['early']} early arcs scaled into {args.out}")


def read_arrivals(path):
    arrivals = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["pin", "arc", "rise_ps", "fall_ps"]:
        fail(f"{path}: no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        try:
            values = (float(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line {line!r}")
        if len(fields) != 4 or max(abs(value) for value in values) > 1e6:
            fail(f"{path}:{number}: no arrival in {line!r}")
        arrivals[(fields[0], fields[1])] = values
    return arrivals


def check(args):
    _, _, load = read_sdc(args.sdc)
    arrivals = read_arrivals(args.arrivals)
    library = parse(args.view)
    templates = templates_of(library)
    cells = library.children("cell")
    if len(cells) != 1:
        fail(f"{args.view}: {len(cells)} cells")
    pins = pins_of(cells[0])
    print(f"view_derate: {args.view} against {args.arrivals}, clk edge 0 ps, {load:g} fF plus each pin's own")

    # Evaluate each arc where the timer measured its arrival
    faults = []
    worst = {}
    for (pin_name, arc), timer in sorted(arrivals.items()):
        pin = pins.get(pin_name)
        if pin is None:
            faults.append(f"{pin_name} is not in the view")
            continue
        point = {"input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0))}
        if arc in ("max_clock_tree_path", "min_clock_tree_path"):
            found = arcs(pin, arc)
            kind = "insertion"
        else:
            found = [timing for timing in arcs(pin, "rising_edge")
                     if timing.attributes.get("related_pin") == CLOCK and ("sdf_cond" in timing.attributes) == (arc == "early")]
            kind = f"{arc} output"
        if len(found) != 1:
            faults.append(f"{pin_name} has {len(found)} {arc} arcs")
            continue
        for table_kind, measured in zip(DELAY_TABLES, timer):
            tables = found[0].children(table_kind)
            if len(tables) != 1:
                faults.append(f"{pin_name} {arc} has no {table_kind}")
                continue
            value = Table(tables[0], templates).at(point)
            difference = value - measured
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, pin_name, table_kind, value, measured)
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{pin_name} {arc} {table_kind}: view {value:.2f} ps, timer {measured:.2f} ps")
    for kind, (difference, pin_name, table_kind, value, measured) in sorted(worst.items()):
        print(f"view_derate: {kind:13} largest difference {difference:+.2f} ps at {pin_name} {table_kind}"
              f" (view {value:.2f}, timer {measured:.2f})")
    if faults:
        for fault in faults[:10]:
            print(f"view_derate:   {fault}")
        fail(f"{len(faults)} arcs differ from the timer by more than {TOLERANCE_PS} ps")
    print(f"view_derate: PASS, {2 * len(arrivals)} delays within {TOLERANCE_PS} ps of the timer")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    scaler = commands.add_parser("apply", help="scale the raw view's clock-tree and clock-to-output delays")
    scaler.add_argument("raw")
    scaler.add_argument("--sdc", required=True, help="the SDC that the view was written with")
    scaler.add_argument("--out", required=True)
    checker = commands.add_parser("check", help="hold a view's arcs to the timer's derated arrivals")
    checker.add_argument("view")
    checker.add_argument("--sdc", required=True)
    checker.add_argument("--arrivals", required=True, help="arrivals that flow/handoff.tcl recorded")
    args = parser.parse_args()
    if args.command == "apply":
        apply(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
