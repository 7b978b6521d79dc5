#!/usr/bin/env python3
"""Clock insertion, input checks and clock-to-output of the hand-off Liberty views."""

import argparse
import bisect
import re
import statistics
import sys
from pathlib import Path

CELL = "batfish_pra"
CLOCK = "clk"

# Operating point: a clock edge of 40 ps at clk, 20 ps on the data inputs, 10 fF on each output
# A timer adds each output pin's own capacitance, which stands for the block's wire to its driver.
CLOCK_TRANSITION_PS = 40.0
DATA_TRANSITION_PS = 20.0
OUTPUT_LOAD_FF = 10.0

GROUPS = [
    ("book ingress", "input", r"in_valid|in_data\[\d+\]|rst_n"),
    ("out_ready", "input", r"out_ready"),
    ("market data in", "input", r"md_in_valid|md_in_data\[\d+\]"),
    ("scan_en", "input", r"scan_en"),
    ("scan_in", "input", r"scan_in\[\d+\]"),
    ("in_ready", "output", r"in_ready"),
    ("fill egress", "output", r"out_valid|out_data\[\d+\]"),
    ("market data out", "output", r"md_out_valid|md_out_data\[\d+\]"),
    ("scan_out", "output", r"scan_out\[\d+\]"),
]

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    print(f"liberty_summary: FAIL, {message}")
    sys.exit(1)


def tokens(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    words = tokens(path)
    position = 0

    def expect(symbol):
        nonlocal position
        if position >= len(words) or words[position] != symbol:
            found = words[position] if position < len(words) else "the end"
            fail(f"{path}: expected {symbol!r}, found {found!r} at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while position < len(words) and words[position] != ")":
            if words[position] != ",":
                values.append(unquote(words[position]))
            position += 1
        expect(")")
        return values

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            position += 1
            if position < len(words) and words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] != ";":
                    value.append(unquote(words[position]))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif position < len(words) and words[position] == "(":
                values = arguments()
                if position < len(words) and words[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        position += 1
                    group.attributes[name] = values
            else:
                fail(f"{path}: unparsed statement at {name!r}, token {position}")

    name = words[position] if words else None
    if name != "library":
        fail(f"{path}: does not start with a library group")
    position += 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    expect("}")
    return library


def numbers(values):
    return [float(value) for item in values for value in item.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}") or (template or {}).get(f"index_{axis}")
            variable = (template or {}).get(f"variable_{axis}")
            if index is not None and variable is not None:
                self.variables.append(variable)
                self.indices.append(numbers(index))
        self.values = numbers(group.attributes.get("values", []))
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size:
            fail(f"table of {len(self.values)} values for indices {[len(index) for index in self.indices]}")

    def at(self, point):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                fail(f"no operating point for {variable}")
            coordinates.append(point[variable])
        return interpolate(self.indices, self.values, coordinates)


def segment(index, value):
    """Neighbours and weight for linear interpolation, extrapolating past the ends."""
    if len(index) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
    lower = upper - 1
    return lower, upper, (value - index[lower]) / (index[upper] - index[lower])


def interpolate(indices, values, coordinates):
    if not indices:
        return values[0]
    if len(indices) == 1:
        lower, upper, weight = segment(indices[0], coordinates[0])
        return values[lower] + weight * (values[upper] - values[lower])
    columns = len(indices[1])
    row_low, row_high, row_weight = segment(indices[0], coordinates[0])
    column_low, column_high, column_weight = segment(indices[1], coordinates[1])

    def value(row, column):
        return values[row * columns + column]

    low = value(row_low, column_low) + column_weight * (value(row_low, column_high) - value(row_low, column_low))
    high = value(row_high, column_low) + column_weight * (value(row_high, column_high) - value(row_high, column_low))
    return low + row_weight * (high - low)


def templates_of(library):
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = {key: value for key, value in template.attributes.items()}
    return templates


def pins_of(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.children("pin"):
                pins[pin.args[0]] = pin
    return pins


def arcs(pin, timing_type):
    return [timing for timing in pin.children("timing") if timing.attributes.get("timing_type") == timing_type]


def corner_name(library, path):
    match = re.search(r"_(ss|tt|ff)$", library.args[0]) or re.search(r"_(ss|tt|ff)\.lib$", str(path))
    if not match:
        fail(f"{path}: no corner in the library name {library.args[0]}")
    return match.group(1)


def mode_name(library):
    return "shift" if re.search(r"_shift_(ss|tt|ff)$", library.args[0]) else "func"


def grade_name(library, mode, path):
    """The speed grade in a functional view's name; a shift view serves every grade."""
    match = re.search(r"_(\d{4})_(ss|tt|ff)$", library.args[0])
    if mode == "shift":
        if match:
            fail(f"{path}: a shift view named for grade {match.group(1)}")
        return "both"
    if not match:
        fail(f"{path}: no speed grade in the library name {library.args[0]}")
    return match.group(1)


def summarize(path):
    library = parse(path)
    templates = templates_of(library)
    cells = [cell for cell in library.children("cell") if cell.args[0] == CELL]
    if len(cells) != 1:
        fail(f"{path}: {len(cells)} cells named {CELL}")
    pins = pins_of(cells[0])
    corner = corner_name(library, path)
    mode = mode_name(library)
    grade = grade_name(library, mode, path)
    print(f"liberty_summary: {path}, library {library.args[0]}, {len(pins)} pins")
    point_check = {"related_pin_transition": CLOCK_TRANSITION_PS, "constrained_pin_transition": DATA_TRANSITION_PS}
    view = f"{mode} {corner}" if mode == "shift" else f"{mode} {grade} {corner}"
    result = {"corner": corner, "mode": mode, "grade": grade, "view": view, "groups": {}}

    # Clock insertion and minimum period
    clock = pins.get(CLOCK)
    if clock is None:
        fail(f"{path}: no pin {CLOCK}")
    insertion = {}
    for timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
        found = arcs(clock, timing_type)
        if found:
            tables = [Table(table, templates) for timing in found for table in timing.children("cell_rise")]
            if not tables:
                fail(f"{path}: {timing_type} of {CLOCK} without a rising table")
            insertion[timing_type] = [table.at({"input_net_transition": CLOCK_TRANSITION_PS}) for table in tables]
    result["insertion"] = (min(insertion["min_clock_tree_path"]), max(insertion["max_clock_tree_path"])) \
        if len(insertion) == 2 else None
    period = arcs(clock, "minimum_period")
    result["period"] = max(Table(table, templates).at({}) for timing in period for table in timing.groups) if period else None

    # Input checks and clock-to-output by interface
    claimed = {CLOCK}
    for label, direction, pattern in GROUPS:
        members = {name: pin for name, pin in pins.items() if re.fullmatch(pattern, name)}
        claimed |= set(members)
        if not members:
            fail(f"{path}: no pin of the group {label}")
        wrong = [name for name, pin in members.items() if pin.attributes.get("direction") != direction]
        if wrong:
            fail(f"{path}: {wrong[0]} is not an {direction}")
        figures = {"pins": len(members)}
        if direction == "input":
            for check in ("setup_rising", "hold_rising"):
                worst_by_pin = []
                for name, pin in members.items():
                    values = [Table(table, templates).at(point_check) for timing in arcs(pin, check)
                              for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                    if values:
                        worst_by_pin.append(max(values))
                figures[check] = worst_by_pin
        else:
            late, early = [], []
            for name, pin in members.items():
                load = OUTPUT_LOAD_FF + float(pin.attributes.get("capacitance", 0))
                point_delay = {"input_net_transition": CLOCK_TRANSITION_PS, "total_output_net_capacitance": load}
                for timing in arcs(pin, "rising_edge"):
                    if timing.attributes.get("related_pin") != CLOCK:
                        continue
                    values = [Table(table, templates).at(point_delay) for table in timing.groups
                              if table.kind in ("cell_rise", "cell_fall")]
                    if not values:
                        continue
                    if "sdf_cond" in timing.attributes:
                        early.append(min(values))
                    else:
                        late.append(max(values))
            figures["late"] = late
            figures["early"] = early
        result["groups"][label] = figures
    others = sorted(set(pins) - claimed)
    if others:
        fail(f"{path}: pins outside every group, such as {others[0]}")
    return result


def spread(values):
    if not values:
        return "none"
    return f"{statistics.median(values):7.1f} {max(values):7.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("libs", nargs="+", help="Liberty views, one a corner")
    args = parser.parse_args()

    results = [summarize(path) for path in args.libs]
    print(f"liberty_summary: at a clk transition of {CLOCK_TRANSITION_PS:.0f} ps, data transitions of"
          f" {DATA_TRANSITION_PS:.0f} ps and {OUTPUT_LOAD_FF:.0f} fF outside each output; times in ps")
    faults = []

    # Clock
    print("liberty_summary: view           insertion min max  minimum period")
    for result in results:
        insertion = "none in the view" if result["insertion"] is None else \
            f"{result['insertion'][0]:7.1f} {result['insertion'][1]:7.1f}"
        period = "none" if result["period"] is None else f"{result['period']:.1f}"
        print(f"liberty_summary: {result['view']:13}  {insertion:17}  {period}")

    # Inputs: typical (median) and worst pin
    print("liberty_summary: inputs            view           pins  setup typ worst  hold typ worst")
    for label, direction, _ in GROUPS:
        if direction != "input":
            continue
        for result in results:
            figures = result["groups"][label]
            setup, hold = figures["setup_rising"], figures["hold_rising"]
            print(f"liberty_summary: {label:17} {result['view']:13} {figures['pins']:5}  {spread(setup):15}  {spread(hold)}"
                  + ("" if len(setup) == figures["pins"] else f"  ({len(setup)} pins checked)"))
            # Each mode holds scan_en constant, and only the shift view must check scan_in
            optional = ("scan_en", "scan_in") if result["mode"] == "func" else ("scan_en",)
            if label not in optional and (len(setup) != figures["pins"] or len(hold) != figures["pins"]):
                faults.append(f"{result['view']} {label}: setup on {len(setup)} and hold on {len(hold)} of {figures['pins']} pins")

    # Outputs: typical and worst late arc, earliest early arc
    print("liberty_summary: outputs           view           pins  clock to output typ worst  earliest")
    for label, direction, _ in GROUPS:
        if direction != "output":
            continue
        for result in results:
            figures = result["groups"][label]
            late, early = figures["late"], figures["early"]
            earliest = f"{min(early):7.1f}" if early else "none"
            print(f"liberty_summary: {label:17} {result['view']:13} {figures['pins']:5}  {spread(late):25}  {earliest}")
            if len(late) != figures["pins"]:
                faults.append(f"{result['view']} {label}: clock-to-output on {len(late)} of {figures['pins']} pins")

    if faults:
        for fault in faults:
            print(f"liberty_summary:   {fault}")
        fail(f"{len(faults)} groups without their arcs")
    grades = sorted({result["grade"] for result in results if result["mode"] == "func"})
    print(f"liberty_summary: PASS, {len(GROUPS)} interface groups and {CLOCK} in {len(results)} views,"
          f" functional views of grade {' and '.join(grades) or 'none'}")


if __name__ == "__main__":
    main()
