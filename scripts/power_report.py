#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import hashlib
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DEFAULT_LIMITS = REPOSITORY / "signoff" / "batfish_pra.limits.toml"
DEFAULT_LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

# Agreement with the report, as a share of its power_mw
TOLERANCE = 0.001

SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DF[FHL]|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_NAME = re.compile(r"^hold\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input|output)\d+$")
DELAY_CELL = re.compile(r"^HB\d")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
FLOP_SUFFIX = re.compile(r"\$_\w+$")
GENERATE_INDEX = re.compile(r"^(g_\w+)\[\d+\]$")

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)

CLASSES = ("SRAM", "flip-flop", "clock gate", "clock buffer", "hold cell", "other logic", "tap", "filler")


class InputError(Exception):
    pass


def progress(text):
    print(f"power_report: {text}", file=sys.stderr, flush=True)


def need_file(path, what):
    if not Path(path).is_file():
        raise InputError(f"{what} file {path} does not exist")


# LEF views

def read_lef(path, views):
    macro = None
    pin = None
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                views.setdefault(macro, {"area": None, "kind": "CORE", "outputs": set()})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                views[macro]["kind"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and pin is None:
                try:
                    views[macro]["area"] = float(words[1]) * float(words[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unparsed SIZE line {line.strip()!r}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = BIT_INDEX.sub("", words[1])
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                views[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and BIT_INDEX.sub("", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None


def read_views(lef_dir, cells):
    views = {}
    for name in CELL_LEFS:
        path = Path(lef_dir) / name
        need_file(path, "cell LEF")
        read_lef(path, views)

    # Read each macro from its own LEF
    for cell in sorted(cells - set(views)):
        path = Path(lef_dir) / f"{cell}.lef"
        if path.is_file():
            read_lef(path, views)
    missing = sorted(cell for cell in cells if cell not in views or views[cell]["area"] is None)
    if missing:
        raise InputError(f"no LEF view with a size in {lef_dir} for {', '.join(missing[:5])}")
    return views


# Structural netlist

def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, mark = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield "name", escaped, match.start()
        elif word is not None:
            yield "name", word, match.start()
        elif constant is not None:
            yield "constant", constant, match.start()
        elif number is not None:
            yield "number", number, match.start()
        else:
            yield "mark", mark, match.start()


def statements_of(text, path):
    statement = []
    for token in tokens_of(text):
        if token[0] == "name" and token[1] == "endmodule" and not statement:
            yield [token]
        elif token[0] == "mark" and token[1] == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise InputError(f"{path}: the netlist ends inside a statement")


def unparsed(path, text, statement, why):
    line = text.count("\n", 0, statement[0][2]) + 1
    raise InputError(f"{path}:{line}: unparsed statement ({why}): "
                     + " ".join(token[1] for token in statement)[:120])


def bus_bits(statement, position):
    """Return the bit indices of an optional [msb:lsb] range and the position after it."""
    values = [token[1] for token in statement[position:position + 5]]
    if values[:1] == ["["]:
        if len(values) < 5 or values[2] != ":" or values[4] != "]":
            return None, position
        first, last = int(values[1]), int(values[3])
        step = 1 if last >= first else -1
        return list(range(first, last + step, step)), position + 5
    return [None], position


def connection_bits(tokens):
    """Return the nets of one pin connection, most significant bit first."""
    values = [token[1] for token in tokens]
    kinds = [token[0] for token in tokens]
    if not values:
        return []
    if values[0] == "{" and values[-1] == "}":
        bits = []
        for part in " ".join(values[1:-1]).split(","):
            words = part.split()
            if not words:
                return None
            bits.extend(single_bit(words))
        return bits
    if kinds[0] == "constant" and len(values) == 1:
        return [""]
    return single_bit(values)


def single_bit(words):
    if len(words) == 1:
        return [""] if "'" in words[0] else [words[0]]
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return [f"{words[0]}[{words[2]}]"]
    raise InputError(f"connection {' '.join(words)!r} is not a net, a bit of a bus or a constant")


def read_netlist(path):
    need_file(path, "netlist")
    text = Path(path).read_text()
    module = None
    modules = 0
    ports = {}
    instances = {}

    for statement in statements_of(text, path):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            modules += 1
            if len(statement) < 2:
                unparsed(path, text, statement, "module name")
            if modules > 1:
                raise InputError(f"{path}: holds more than one module, and this report reads a flat netlist")
            module = statement[1][1]
            continue
        if head == "endmodule":
            continue
        if head in ("input", "output", "inout"):
            bits, position = bus_bits(statement, 1)
            if bits is None:
                unparsed(path, text, statement, "port range")
            for token in statement[position:]:
                if token[1] == ",":
                    continue
                if token[0] != "name":
                    unparsed(path, text, statement, "port name")
                for bit in bits:
                    ports[token[1] if bit is None else f"{token[1]}[{bit}]"] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            unparsed(path, text, statement, "assign statements are not traced")

        # Instance
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name" \
                or statement[2][1] != "(" or statement[-1][1] != ")":
            unparsed(path, text, statement, "not an instance")
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        end = len(statement) - 1
        while position < end:
            if statement[position][1] == ",":
                position += 1
                continue
            if position + 3 > end or statement[position][1] != "." or statement[position + 2][1] != "(":
                unparsed(path, text, statement, "pin connection")
            pin = statement[position + 1][1]
            depth = 1
            close = position + 3
            while close < end and depth:
                if statement[close][1] == "(":
                    depth += 1
                elif statement[close][1] == ")":
                    depth -= 1
                close += 1
            if depth:
                unparsed(path, text, statement, f"pin {pin} is not closed")
            try:
                bits = connection_bits(statement[position + 3:close - 1])
            except InputError as error:
                unparsed(path, text, statement, str(error))
            if bits is None:
                unparsed(path, text, statement, f"pin {pin}")
            pins[pin] = bits
            position = close
        if name in instances:
            unparsed(path, text, statement, f"instance {name} appears twice")
        instances[name] = (cell, pins)

    if module is None:
        raise InputError(f"{path}: no module found")
    return module, ports, instances


# Placed DEF

def read_def(path):
    need_file(path, "DEF")
    components = {}
    declared = None
    units = None
    die = None
    digest = hashlib.sha256()
    inside = False
    with open(path, "rb") as raw:
        for chunk in iter(lambda: raw.read(1 << 22), b""):
            digest.update(chunk)
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    raise InputError(f"{path}:{number}: unparsed UNITS line")
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise InputError(f"{path}:{number}: unparsed DIEAREA line")
                die = numbers
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise InputError(f"{path}:{number}: unparsed COMPONENTS line")
                declared = int(words[1])
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise InputError(f"{path}:{number}: unparsed component line {line.strip()!r}")
                components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if declared is None or units is None or die is None:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} instances and lists {len(components)}")
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units / units
    return components, die_area, digest.hexdigest()


# Per-instance power and the run report

def read_power(path):
    need_file(path, "power")
    power = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) and value >= 0.0 for value in values):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            internal, switching, leakage, total = values
            if abs(total - internal - switching - leakage) > 1e-9 + 1e-6 * total:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: instance {fields[0]} is listed twice")
            power[fields[0]] = (fields[1], internal, switching, leakage)
    if not power:
        raise InputError(f"{path}: lists no instance")
    return power


def read_report(path):
    need_file(path, "report")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures section")
    missing = [name for name in REPORT_FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    workload = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item.get("text", "")
    return report, workload


def read_locked_power(path):
    need_file(path, "limits")
    try:
        with open(path, "rb") as raw:
            limits = tomllib.load(raw)
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: not TOML ({error})")
    locked = limits.get("power", {}).get("macro_mw")
    if not isinstance(locked, dict) or not locked:
        raise InputError(f"{path}: no [power] macro_mw table")
    return locked


# Clock network

def trace_clock(instances, views, clock_port):
    """Follow the clock from its port through buffers and clock gates to the flops and SRAMs."""
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        outputs = views[cell]["outputs"]
        for pin, bits in pins.items():
            for bit in bits:
                if not bit:
                    continue
                if pin in outputs:
                    if bit in drivers:
                        raise InputError(f"net {bit} is driven by {drivers[bit]} and {name}")
                    drivers[bit] = name
                else:
                    loads[bit].append((name, pin))

    branch_of = {}
    endpoints = {}
    pending = [(clock_port, "free")]
    seen = set()
    while pending:
        net, branch = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if CLOCK_GATE.match(cell) and pin == "CLK":
                branch_of[name] = branch
                pending.extend((bit, name) for bit in pins.get("GCLK", []) if bit)
            elif SEQUENTIAL.match(cell) and pin == "CLK":
                endpoints[name] = branch
            elif views[cell]["kind"].startswith("BLOCK"):
                endpoints[name] = branch
            elif CLOCK_BUFFER.match(cell) and len(views[cell]["outputs"]) == 1:
                branch_of[name] = branch
                output = next(iter(views[cell]["outputs"]))
                pending.extend((bit, branch) for bit in pins.get(output, []) if bit)
            else:
                raise InputError(f"the clock reaches {name}/{pin} ({cell}), which this report does not trace")
    if not endpoints:
        raise InputError(f"the clock port {clock_port} reaches no flop")
    return branch_of, endpoints


# Breakdown of one run

def unit_of(name):
    # Spare cells stand together, apart from the units of the function
    if name.startswith("spare_"):
        return "spares"
    return name.split(".")[0]


def register_of(name):
    parts = BIT_INDEX.sub("", FLOP_SUFFIX.sub("", name)).split(".")
    return ".".join([GENERATE_INDEX.sub(r"\1[*]", part) for part in parts[:-1]] + parts[-1:])


def add(table, key, **values):
    entry = table.setdefault(key, defaultdict(int))
    for field, value in values.items():
        entry[field] += value


def analyse(label, paths, lef_dir, clock_port):
    for what, path in paths.items():
        need_file(path, "DEF" if what == "def" else what)
    progress(f"{label}: reading {paths['netlist']}")
    module, ports, instances = read_netlist(paths["netlist"])
    progress(f"{label}: {len(instances):,} instances in module {module}")
    progress(f"{label}: reading {paths['def']}")
    components, die_area, def_digest = read_def(paths["def"])
    progress(f"{label}: reading {paths['power']}")
    power = read_power(paths["power"])
    progress(f"{label}: reading {paths['report']} and {paths['limits']}")
    report, workload = read_report(paths["report"])
    figures = report["figures"]
    locked = read_locked_power(paths["limits"])
    views = read_views(lef_dir, {cell for cell, _ in instances.values()})

    # Hold the four inputs to one database
    faults = []
    if report.get("top") != module:
        faults.append(f"the report's top {report.get('top')!r} is not the netlist's module {module}")
    recorded = [digest for source, digest in report.get("inputs", {}).items() if source.endswith(".def")]
    if recorded and def_digest not in recorded:
        faults.append(f"{paths['def']} is not the DEF that the report's run read (its sha256 differs)")
    elif recorded:
        progress(f"{label}: the DEF is the one that the report's run read (same sha256)")
    else:
        progress(f"{label}: the report lists no DEF, so the DEF is not held to it")
    if clock_port not in ports:
        faults.append(f"the netlist has no port {clock_port}")
    unplaced = [name for name in instances if name not in components]
    unlisted = [name for name in components if name not in instances]
    other_master = [name for name in instances if name in components and components[name] != instances[name][0]]
    for names, what in ((unplaced, "netlist instances missing from the DEF"),
                        (unlisted, "DEF components missing from the netlist"),
                        (other_master, "instances with another cell in the DEF")):
        if names:
            faults.append(f"{len(names)} {what}, such as {names[0]}")
    unknown = [name for name in power if name not in instances]
    unpowered = [name for name in instances if name not in power]
    other_cell = [name for name in power if name in instances and power[name][0] != instances[name][0]]
    for names, what in ((unknown, "instances in the power file missing from the netlist"),
                        (unpowered, "netlist instances missing from the power file"),
                        (other_cell, "instances with another cell in the power file")):
        if names:
            faults.append(f"{len(names)} {what}, such as {names[0]}")
    if faults:
        raise InputError("; ".join(faults))

    progress(f"{label}: tracing the clock from port {clock_port}")
    branch_of, endpoints = trace_clock(instances, views, clock_port)

    # Classify every instance
    class_of = {}
    for name, (cell, _) in instances.items():
        kind = views[cell]["kind"]
        if kind.startswith("BLOCK"):
            class_of[name] = "SRAM"
        elif kind == "CORE WELLTAP":
            class_of[name] = "tap"
        elif kind == "CORE SPACER":
            class_of[name] = "filler"
        elif CLOCK_GATE.match(cell):
            class_of[name] = "clock gate"
        elif SEQUENTIAL.match(cell):
            class_of[name] = "flip-flop"
        elif name in branch_of:
            class_of[name] = "clock buffer"
        elif HOLD_NAME.match(name):
            class_of[name] = "hold cell"
        else:
            class_of[name] = "other logic"

    # Sum power by class
    classes = {name: {"cells": 0, "area_um2": 0.0, "internal_mw": 0.0, "switching_mw": 0.0,
                      "leakage_mw": 0.0, "power_mw": 0.0} for name in CLASSES}
    for name, (cell, internal, switching, leakage) in power.items():
        entry = classes[class_of[name]]
        entry["cells"] += 1
        entry["area_um2"] += views[cell]["area"]
        entry["internal_mw"] += internal * 1e3
        entry["switching_mw"] += switching * 1e3
        entry["leakage_mw"] += leakage * 1e3
        entry["power_mw"] += (internal + switching + leakage) * 1e3

    # Add the locked SRAM power
    sram_cells = {}
    for name, klass in class_of.items():
        if klass == "SRAM":
            sram_cells[instances[name][0]] = sram_cells.get(instances[name][0], 0) + 1
    missing = sorted(cell for cell in sram_cells if cell not in locked)
    if missing:
        raise InputError(f"{paths['limits']}: [power] macro_mw has no entry for {', '.join(missing)}")
    locked_mw = sum(locked[cell] * count for cell, count in sram_cells.items())

    def group(members, report_figure, extra=0.0):
        entry = {"instances": sum(classes[name]["cells"] for name in members)}
        for field in ("internal_mw", "switching_mw", "leakage_mw"):
            entry[field] = sum(classes[name][field] for name in members)
        entry["total_mw"] = sum(classes[name]["power_mw"] for name in members) + extra
        entry["report_mw"] = report_figure
        return entry

    groups = {
        "SRAM views": group(["SRAM"], None),
        "SRAM locked power": {"instances": sum(sram_cells.values()), "internal_mw": None, "switching_mw": None,
                              "leakage_mw": None, "total_mw": locked_mw, "report_mw": None},
        "SRAMs": group(["SRAM"], figures["macro_power_mw"], locked_mw),
        "Flip-flops": group(["flip-flop"], figures["sequential_power_mw"]),
        "Clock tree": group(["clock gate", "clock buffer"], figures["clock_power_mw"]),
        "Combinational": group(["hold cell", "other logic"], figures["combinational_power_mw"]),
        "Total": group(["SRAM", "flip-flop", "clock gate", "clock buffer", "hold cell", "other logic"],
                       figures["power_mw"], locked_mw),
    }
    logic = ["flip-flop", "clock gate", "clock buffer", "hold cell", "other logic"]
    groups["Logic leakage"] = {"instances": groups["Total"]["instances"] - sum(sram_cells.values()),
                               "internal_mw": None, "switching_mw": None,
                               "leakage_mw": sum(classes[name]["leakage_mw"] for name in logic),
                               "total_mw": sum(classes[name]["leakage_mw"] for name in logic), "report_mw": None}
    groups["Logic power"] = group(logic, figures["power_mw"] - figures["macro_power_mw"])

    # Compare the sums with the report
    scale = figures["power_mw"]
    checks = []
    pairs = [("power_mw", groups["Total"]["total_mw"]),
             ("macro_power_mw", groups["SRAMs"]["total_mw"]),
             ("sequential_power_mw", groups["Flip-flops"]["total_mw"]),
             ("clock_power_mw", groups["Clock tree"]["total_mw"]),
             ("combinational_power_mw", groups["Combinational"]["total_mw"]),
             ("internal_power_mw", sum(entry["internal_mw"] for entry in classes.values())),
             ("switching_power_mw", sum(entry["switching_mw"] for entry in classes.values())),
             ("leakage_power_mw", sum(entry["leakage_mw"] for entry in classes.values()))]
    for figure, ours in pairs:
        difference = (ours - figures[figure]) / scale
        checks.append({"figure": figure, "breakdown_mw": ours, "report_mw": figures[figure],
                       "difference_percent": 100.0 * difference,
                       "status": "pass" if abs(difference) <= TOLERANCE else "fail"})

    # Break the flops down by unit, register and clock branch
    units = {}
    registers = {}
    gates = {name: {"flops": 0, "flop_mw": 0.0, "buffers": 0, "buffer_mw": 0.0, "gate_uw": 0.0,
                    "idle_flops": 0, "srams": 0} for name, (cell, _) in instances.items() if CLOCK_GATE.match(cell)}
    clock = {key: 0 for key in ("free_flops", "gated_flops", "unclocked_flops", "free_buffers", "gated_buffers",
                                "free_srams", "gated_srams")}
    clock.update({key: 0.0 for key in ("free_flop_mw", "gated_flop_mw", "unclocked_flop_mw", "free_buffer_mw",
                                       "gated_buffer_mw", "gate_mw")})
    for name, klass in class_of.items():
        cell, internal, switching, leakage = power[name]
        total_mw = (internal + switching + leakage) * 1e3
        branch = endpoints.get(name, branch_of.get(name))
        if klass == "flip-flop":
            idle = 1 if switching == 0.0 else 0
            kind = "unclocked" if branch is None else "free" if branch == "free" else "gated"
            clock[f"{kind}_flops"] += 1
            clock[f"{kind}_flop_mw"] += total_mw
            add(units, unit_of(name), flops=1, gated_flops=int(kind == "gated"), power_mw=total_mw)
            add(registers, register_of(name), flops=1, power_mw=total_mw, internal_mw=internal * 1e3,
                switching_mw=switching * 1e3, idle_flops=idle)
            registers[register_of(name)].setdefault("branches", set()).add(branch or "none")
            if kind == "gated":
                gates[branch]["flops"] += 1
                gates[branch]["flop_mw"] += total_mw
                gates[branch]["idle_flops"] += idle
        elif klass == "clock buffer":
            kind = "free" if branch == "free" else "gated"
            clock[f"{kind}_buffers"] += 1
            clock[f"{kind}_buffer_mw"] += total_mw
            if kind == "gated":
                gates[branch]["buffers"] += 1
                gates[branch]["buffer_mw"] += total_mw
        elif klass == "clock gate":
            clock["gate_mw"] += total_mw
            gates[name]["gate_uw"] += total_mw * 1e3
        elif klass == "SRAM" and branch is not None:
            kind = "free" if branch == "free" else "gated"
            clock[f"{kind}_srams"] += 1
            if kind == "gated":
                gates[branch]["srams"] += 1
    clock["gates"] = len(gates)
    for entry in units.values():
        entry["uw_per_flop"] = 1e3 * entry["power_mw"] / entry["flops"]
    for entry in registers.values():
        entry["uw_per_flop"] = 1e3 * entry["power_mw"] / entry["flops"]
        branches = entry.pop("branches")
        if branches == {"free"}:
            entry["clock"] = "free"
        elif "free" in branches or "none" in branches:
            entry["clock"] = "mixed"
        elif len(branches) == 1:
            entry["clock"] = branches.pop().removesuffix(".u_cell")
        else:
            entry["clock"] = f"{len(branches)} gates"

    # Count hold and delay cells
    hold = defaultdict(lambda: {"cells": 0, "power_mw": 0.0, "area_um2": 0.0})
    delay_names = defaultdict(int)
    for name, (cell, _) in instances.items():
        if class_of[name] == "hold cell":
            entry = hold[cell.split("_")[0]]
            entry["cells"] += 1
            entry["power_mw"] += sum(power[name][1:]) * 1e3
            entry["area_um2"] += views[cell]["area"]
        if DELAY_CELL.match(cell):
            source = ("hold cells (hold*)" if HOLD_NAME.match(name) else "port buffers (input*, output*)"
                      if PORT_BUFFER_NAME.match(name) else "other names")
            delay_names[source] += 1

    return {
        "label": label,
        "inputs": {key: str(value) for key, value in paths.items()},
        "workload": workload,
        "module": module,
        "die_area_um2": die_area,
        "report": {name: figures[name] for name in REPORT_FIGURES},
        "locked_mw": {cell: locked[cell] for cell in sram_cells},
        "groups": groups,
        "checks": checks,
        "units": {name: dict(entry) for name, entry in units.items()},
        "registers": {name: dict(entry) for name, entry in registers.items()},
        "clock": clock,
        "clock_gates": gates,
        "classes": classes,
        "hold_cells": {name: dict(entry) for name, entry in hold.items()},
        "delay_cells": dict(delay_names),
    }


# Tables

def formatted(value, style):
    if value is None:
        return ""
    if style == "count":
        return f"{int(round(value)):,}"
    if style == "mw":
        return f"{value:.3f}"
    if style == "uw":
        return f"{value:.2f}"
    if style == "area":
        return f"{value:,.1f}"
    if style == "percent":
        return f"{value:+.3f}"
    return str(value)


def build_table(title, first, runs, rows_of, order, columns, note=""):
    """Lay out one table, with before and after columns when two runs are given."""
    headings = [first]
    if len(runs) == 1:
        headings += [heading for _, heading, _, _ in columns]
    else:
        for _, heading, _, compared in columns:
            if compared:
                headings += [f"{heading} {run['label']}" for run in runs]
        headings.append("Change mW")
    rows = []
    for label in order:
        cells = [label]
        entries = [rows_of(run).get(label) for run in runs]
        if len(runs) == 1:
            cells += [formatted(entries[0].get(key) if entries[0] else None, style) for key, _, style, _ in columns]
        else:
            for key, _, style, compared in columns:
                if compared:
                    cells += [formatted(entry.get(key) if entry else None, style) for entry in entries]
            power_key = next(key for key, _, style, compared in columns if style == "mw" and compared)
            values = [entry.get(power_key) if entry else None for entry in entries]
            cells.append(formatted(values[1] - values[0], "mw") if None not in values else "")
        rows.append(cells)
    return {"title": title, "headings": headings, "rows": rows, "note": note}


def ordered(runs, rows_of, key=None, limit=None):
    labels = []
    for run in reversed(runs):
        names = list(rows_of(run))
        if key:
            names.sort(key=lambda name: -rows_of(run)[name][key])
        for name in names[:limit]:
            if name not in labels:
                labels.append(name)
        if limit:
            break
    return labels


def tables_of(runs, top):
    tables = []

    # Power by group
    group_names = ["SRAM views", "SRAM locked power", "SRAMs", "Flip-flops", "Clock tree", "Combinational",
                   "Total", "Logic leakage", "Logic power"]
    tables.append(build_table(
        "Power by group", "Group", runs, lambda run: run["groups"], group_names,
        [("instances", "Instances", "count", True), ("internal_mw", "Internal mW", "mw", False),
         ("switching_mw", "Switching mW", "mw", False), ("leakage_mw", "Leakage mW", "mw", False),
         ("total_mw", "Power mW", "mw", True), ("report_mw", "Report mW", "mw", False)],
        "SRAMs hold their views' power plus the locked power.macro_mw. Combinational includes the hold cells. "
        "Logic power is every group but the SRAMs, and its report figure is power_mw less macro_power_mw."))

    # Agreement with the report
    tables.append(build_table(
        "Agreement with the report", "Figure", runs,
        lambda run: {check["figure"]: check for check in run["checks"]},
        [check["figure"] for check in runs[-1]["checks"]],
        [("breakdown_mw", "Breakdown mW", "mw", True), ("report_mw", "Report mW", "mw", False),
         ("difference_percent", "Difference % of power_mw", "percent", False), ("status", "Status", "text", False)]))

    # Flops by unit
    tables.append(build_table(
        "Flip-flops by unit", "Unit", runs, lambda run: run["units"],
        ordered(runs, lambda run: run["units"], "power_mw"),
        [("flops", "Flops", "count", True), ("gated_flops", "Gated flops", "count", False),
         ("power_mw", "Power mW", "mw", True), ("uw_per_flop", "uW per flop", "uw", True)],
        "A unit is the top-level instance that the flop's name begins with, and the spare flops form one."))

    # Register groups
    tables.append(build_table(
        f"Register groups, top {top} by power", "Register", runs, lambda run: run["registers"],
        ordered(runs, lambda run: run["registers"], "power_mw", top),
        [("flops", "Flops", "count", True), ("power_mw", "Power mW", "mw", True),
         ("internal_mw", "Internal mW", "mw", False), ("switching_mw", "Output switching mW", "mw", True),
         ("idle_flops", "Idle flops", "count", False), ("uw_per_flop", "uW per flop", "uw", False),
         ("clock", "Clock", "text", False)],
        "A register is a flop name without its bit index, with the lane and slice indices folded to [*]. "
        "The data part is the output switching power, the power of the nets that the flops drive. Internal power "
        "holds the clock pin's power together with that of the data pins, and the per-instance file does not "
        "split them. An idle flop's output never toggled in the workload."))

    # Clock structure
    def clock_rows(run):
        clock = run["clock"]
        rows = {
            "Flops on the free clock": {"count": clock["free_flops"], "power_mw": clock["free_flop_mw"]},
            "Flops behind clock gates": {"count": clock["gated_flops"], "power_mw": clock["gated_flop_mw"]},
            "Clock gates": {"count": clock["gates"], "power_mw": clock["gate_mw"]},
            "Clock buffers on the free clock": {"count": clock["free_buffers"], "power_mw": clock["free_buffer_mw"]},
            "Clock buffers behind clock gates": {"count": clock["gated_buffers"],
                                                 "power_mw": clock["gated_buffer_mw"]},
            "SRAM clock pins on the free clock": {"count": clock["free_srams"], "power_mw": None},
            "SRAM clock pins behind clock gates": {"count": clock["gated_srams"], "power_mw": None},
        }
        if clock["unclocked_flops"]:
            rows["Flops off the clock"] = {"count": clock["unclocked_flops"], "power_mw": clock["unclocked_flop_mw"]}
        return rows
    tables.append(build_table(
        "Clock structure", "Item", runs, clock_rows, ordered(runs, clock_rows),
        [("count", "Count", "count", True), ("power_mw", "Power mW", "mw", True)],
        "The clock is followed from the clk port through the clock buffers and clock gates, so each flop hangs "
        "either on the free clock or on one clock gate's GCLK. "
        "Buffer power includes the switching power of the clock nets that they drive."))

    tables.append(build_table(
        "Clock gates", "Clock gate", runs, lambda run: run["clock_gates"],
        ordered(runs, lambda run: run["clock_gates"], "flop_mw"),
        [("flops", "Flops", "count", True), ("flop_mw", "Flop mW", "mw", True), ("idle_flops", "Idle flops",
                                                                                   "count", False),
         ("buffers", "Buffers", "count", True), ("buffer_mw", "Buffer mW", "mw", False),
         ("gate_uw", "Gate uW", "uw", False)]))

    # Cells by class
    def class_rows(run):
        rows = {name: dict(run["classes"][name], leakage_uw=run["classes"][name]["leakage_mw"] * 1e3)
                for name in CLASSES}
        rows["Total"] = {field: sum(entry[field] for entry in run["classes"].values())
                         for field in ("cells", "area_um2", "power_mw")}
        rows["Total"]["leakage_uw"] = sum(entry["leakage_mw"] for entry in run["classes"].values()) * 1e3
        return rows
    tables.append(build_table(
        "Cells by class", "Class", runs, class_rows, list(CLASSES) + ["Total"],
        [("cells", "Cells", "count", True), ("area_um2", "Area um2", "area", True),
         ("leakage_uw", "Leakage uW", "uw", True), ("power_mw", "Power mW", "mw", True)],
        "Hold cells are the instances that the hold repair names hold<N>. SRAM power is the views' own, without "
        "the locked power. Area is the LEF size of each cell, against a die of "
        + ", ".join(f"{run['die_area_um2']:,.0f} um2 ({run['label']})" for run in runs) + "."))

    def hold_rows(run):
        rows = {f"{cell} named hold<N>": entry for cell, entry in sorted(run["hold_cells"].items())}
        for source, count in sorted(run["delay_cells"].items()):
            if not source.startswith("hold"):
                rows[f"HB delay cells among {source}"] = {"cells": count}
        return rows
    tables.append(build_table(
        "Hold and delay cells", "Cells", runs, hold_rows, ordered(runs, hold_rows),
        [("cells", "Cells", "count", True), ("area_um2", "Area um2", "area", False),
         ("power_mw", "Power mW", "mw", True)]))
    return tables


def render_rst(table):
    lines = [f".. list-table:: {table['title']}", "   :header-rows: 1", ""]
    for row in [table["headings"]] + table["rows"]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    if table["note"]:
        lines += ["", table["note"]]
    return "\n".join(lines)


def render_text(table):
    rows = [table["headings"]] + table["rows"]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [table["title"], "=" * len(table["title"])]
    for index, row in enumerate(rows):
        lines.append("  ".join([row[0].ljust(widths[0])]
                               + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if table["note"]:
        lines += ["", table["note"]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--netlist", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the sign-off read")
    parser.add_argument("--limits", default=str(DEFAULT_LIMITS), help="limits with [power] macro_mw")
    parser.add_argument("--label", default="after", help="column name of this run")
    parser.add_argument("--before-power", help="instances.tsv of the run to compare with")
    parser.add_argument("--before-report", help="report.json of the run to compare with")
    parser.add_argument("--before-netlist", help="netlist of the run to compare with")
    parser.add_argument("--before-def", help="DEF of the run to compare with")
    parser.add_argument("--before-limits", help="limits of the run to compare with (default --limits)")
    parser.add_argument("--before-label", default="before", help="column name of the run to compare with")
    parser.add_argument("--lef-dir", default=str(DEFAULT_LEF_DIR), help="folder of the cell and SRAM LEF views")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--top", type=int, default=25, help="register groups to list")
    parser.add_argument("--format", choices=("rst", "text"), default="rst")
    parser.add_argument("--json", help="write every figure to this file")
    args = parser.parse_args()
    if args.top < 1:
        parser.error("--top takes a positive count")

    before = [args.before_power, args.before_report, args.before_netlist, args.before_def]
    if any(before) and not all(before):
        parser.error("--before-power, --before-report, --before-netlist and --before-def go together")
    runs_in = []
    if all(before):
        runs_in.append((args.before_label, {"power": args.before_power, "report": args.before_report,
                                            "netlist": args.before_netlist, "def": args.before_def,
                                            "limits": args.before_limits or args.limits}))
    runs_in.append((args.label, {"power": args.power, "report": args.report, "netlist": args.netlist,
                                 "def": args.def_file, "limits": args.limits}))

    try:
        runs = [analyse(label, paths, args.lef_dir, args.clock_port) for label, paths in runs_in]
    except (InputError, OSError) as error:
        progress(f"FAIL {error}")
        return 1

    # Print the tables
    render = render_rst if args.format == "rst" else render_text
    for run in runs:
        print(f"{run['label']}: {run['inputs']['power']}, {run['workload'] or 'no workload text in the report'}")
    print()
    print("\n\n".join(render(table) for table in tables_of(runs, args.top)))

    if args.json:
        Path(args.json).write_text(json.dumps({"runs": runs}, indent=1, sort_keys=False) + "\n")
        progress(f"wrote {args.json}")

    # Fail on a breakdown that misses the report
    failed = [f"{run['label']}: {check['figure']} {check['breakdown_mw']:.4f} mW against the report's "
              f"{check['report_mw']:.4f} mW ({check['difference_percent']:+.3f}% of power_mw)"
              for run in runs for check in run["checks"] if check["status"] != "pass"]
    for failure in failed:
        progress(f"FAIL {failure}")
    if failed:
        progress(f"FAIL ({len(failed)}), the groups do not add up to the report within {100 * TOLERANCE:.1f}%")
        return 1
    progress("PASS, every group agrees with the report within "
             f"{100 * TOLERANCE:.1f}% of power_mw on {', '.join(run['label'] for run in runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
