#!/usr/bin/env python3
"""Routed track usage over the allocation banks and the market-data band."""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict, deque

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ALLOC_BANK = re.compile(r"g_alloc_bank\[\d+\]\.u_alloc_bank\.u_macro")
LEVEL_BANK = re.compile(r"g_level_(bank|wide\.g_bank)\[\d+\]\.u_level_bank\.u_macro")
STAGE1 = r"u_md_pipe\.(data1|valid1)\b"
STAGE2 = r"u_md_pipe\.(out_data|out_valid)\b"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROTATED = {"E", "W", "FE", "FW"}


class Fault(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Return layer directions and pitches, macro sizes and pin directions."""
    layers = {}
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        if not os.path.isfile(path):
            raise Fault(f"no LEF {path}")
        print(f"route_usage: reading {path}")
        layer = macro = pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if key == "LAYER" and macro is None and len(words) > 1:
                    layer = words[1]
                    layers.setdefault(layer, {})
                elif key == "MACRO":
                    macro = words[1]
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "END" and len(words) > 1:
                    if words[1] == layer:
                        layer = None
                    elif words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif layer and key == "DIRECTION":
                    layers[layer].setdefault("direction", words[1])
                elif layer and key == "PITCH":
                    layers[layer].setdefault("pitch", float(words[-2] if words[-1] == ";" else words[-1]))
                elif macro and pin is None and key == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif pin and key == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif pin and key == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[macro].pop(pin, None)
                    pin = None
    return layers, sizes, pins


def statements(text, line_number):
    """Yield the words of each statement up to the section's END line."""
    words = []
    for line in text:
        line_number[0] += 1
        stripped = line.split()
        if not stripped:
            continue
        if not words and stripped[0] == "END":
            return
        words.extend(stripped)
        if words[-1] == ";":
            yield words
            words = []
    raise Fault(f"section ends early at line {line_number[0]}")


def point(words, index, last):
    """Read '( x y [ext] )' at index, with '*' for the last value."""
    if words[index] != "(":
        raise ValueError
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def wire_segments(words):
    """Return the (layer, x0, y0, x1, y1) wire segments of one net's wiring."""
    segments = []
    paths = []
    for word in words:
        if word == "NEW":
            paths.append([])
        elif paths:
            paths[-1].append(word)
        else:
            paths.append([word])
    for path in paths:
        layer = path[0]
        index = 1
        last = None
        after_via = False
        while index < len(path):
            word = path[index]
            if word == "(":
                if after_via:
                    raise ValueError
                here, index = point(path, index, last or (None, None))
                if None in here:
                    raise ValueError
                if last is not None and here != last:
                    if here[0] != last[0] and here[1] != last[1]:
                        raise ValueError
                    segments.append((layer, *last, *here))
                last = here
            elif word in ("TAPER",):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                index += 7
            elif word == "VIRTUAL":
                last, index = point(path, index + 1, last)
            else:
                after_via = True
                index += 1
                if index < len(path) and path[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
    return segments


def read_def(path):
    """Return the DEF's rows, tracks, components and nets with their wires."""
    if not os.path.isfile(path):
        raise Fault(f"no DEF {path}")
    print(f"route_usage: reading {path}")
    design = {"units": 1000, "rows": [], "tracks": defaultdict(set), "components": {}, "nets": {}, "declared": None}
    line_number = [0]
    with open(path) as text:
        for line in text:
            line_number[0] += 1
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                design["units"] = int(words[3])
            elif key == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif key == "TRACKS":
                start, count, step, layer = int(words[2]), int(words[4]), int(words[6]), words[8]
                design["tracks"][(layer, words[1])].update(start + i * step for i in range(count))
            elif key == "COMPONENTS":
                for statement in statements(text, line_number):
                    master = statement[2]
                    place = next((i for i, word in enumerate(statement) if word in ("PLACED", "FIXED")), None)
                    where = None
                    if place is not None:
                        where = (int(statement[place + 2]), int(statement[place + 3]), statement[place + 5])
                    design["components"][unescape(statement[1])] = (master, where)
            elif key == "NETS":
                design["declared"] = int(words[1])
                for statement in statements(text, line_number):
                    name = unescape(statement[1])
                    plus = statement.index("+") if "+" in statement else len(statement) - 1
                    connections = []
                    index = 2
                    while index < plus:
                        if statement[index] != "(" or statement[index + 3:index + 4] != [")"]:
                            raise Fault(f"net {name}: unparsed connection near line {line_number[0]}")
                        connections.append((unescape(statement[index + 1]), statement[index + 2]))
                        index += 4
                    segments = []
                    wiring = None
                    for word in statement[plus:-1] + ["+"]:
                        if word == "+":
                            if wiring:
                                try:
                                    segments.extend(wire_segments(wiring[1:]))
                                except (ValueError, IndexError, TypeError):
                                    raise Fault(f"net {name}: unparsed {wiring[0]} statement near line {line_number[0]}")
                            wiring = None
                        elif wiring is not None:
                            wiring.append(word)
                        elif word in WIRING:
                            wiring = [word]
                    design["nets"][name] = (connections, segments)
                print(f"route_usage: {len(design['nets'])} nets read up to line {line_number[0]}")
    return design


def clipped(segment, box):
    """Length of a wire segment inside a box."""
    _, x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 < top:
            return 0
        return max(0, min(max(x0, x1), right) - max(min(x0, x1), left))
    if not left <= x0 < right:
        return 0
    return max(0, min(max(y0, y1), top) - max(min(y0, y1), bottom))


def bounding_box(design, sizes, pattern):
    boxes = []
    units = design["units"]
    for name, (master, where) in design["components"].items():
        if not pattern.fullmatch(name):
            continue
        if where is None or master not in sizes:
            raise Fault(f"{name} has no placement or no LEF size for {master}")
        width, height = (round(size * units) for size in sizes[master])
        if where[2] in ROTATED:
            width, height = height, width
        boxes.append((where[0], where[1], where[0] + width, where[1] + height))
    if not boxes:
        raise Fault(f"no component matches {pattern.pattern}")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)), len(boxes)


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Fault("the DEF has no ROW")
    ys = sorted({row[1] for row in rows})
    height = min((b - a for a, b in zip(ys, ys[1:])), default=None)
    if height is None:
        raise Fault("one row alone gives no row height")
    return (min(row[0] for row in rows), ys[0], max(row[0] + row[2] * row[3] for row in rows), ys[-1] + height)


def capacity(design, layers, layer, box):
    """Tracks of the preferred direction that cross the box, and their length."""
    direction = layers.get(layer, {}).get("direction")
    if direction not in ("HORIZONTAL", "VERTICAL"):
        raise Fault(f"layer {layer} has no direction in the LEF")
    left, bottom, right, top = box
    low, high, span, axis = (bottom, top, right - left, "Y") if direction == "HORIZONTAL" else (left, right, top - bottom, "X")
    tracks = design["tracks"].get((layer, axis))
    if tracks:
        count = sum(1 for track in tracks if low <= track < high)
    elif "pitch" in layers[layer]:
        count = int((high - low) / (layers[layer]["pitch"] * design["units"]))
    else:
        raise Fault(f"layer {layer} has neither tracks nor a pitch")
    return direction[0], count, count * span


def bus_nets(design, pins, stage1):
    """Nets from the stage-1 registers' outputs through buffers and inverters."""
    components = design["components"]
    repeaters = {master for master, directions in pins.items()
                 if sorted(directions.values()) == ["INPUT", "OUTPUT"]}
    outputs = {}
    for net, (connections, _) in design["nets"].items():
        for inst, pin in connections:
            master = components.get(inst, (None,))[0]
            if pins.get(master, {}).get(pin) == "OUTPUT":
                outputs[inst] = net
    found = set()
    queue = deque(net for inst, net in outputs.items() if re.match(stage1, inst))
    registers = sum(1 for inst in outputs if re.match(stage1, inst))
    while queue:
        net = queue.popleft()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design["nets"][net][0]:
            master = components.get(inst, (None,))[0]
            if master in repeaters and pins[master].get(pin) == "INPUT" and inst in outputs:
                queue.append(outputs[inst])
    return found, registers


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = f"{flow_home}/platforms/asap7/lef"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/batfish_pra/6_final.def")
    parser.add_argument("--lef", nargs="+", default=[
        f"{lef_dir}/asap7_tech_1x_201209.lef",
        *(f"{lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")),
        *(f"{lef_dir}/{macro}.lef" for macro in os.environ.get("FLOW_MACROS", "").split())],
        help="technology, cell and macro LEFs")
    parser.add_argument("--band", nargs=2, type=float, metavar=("Y0", "Y1"), help="market-data band in um")
    parser.add_argument("--stage1", default=STAGE1, help="pattern of the first market-data stage's registers")
    parser.add_argument("--stage2", default=STAGE2, help="pattern of the second stage's registers")
    parser.add_argument("--csv", help="write the table to this file")
    parser.add_argument("--map", nargs="+", default=[], metavar="LAYER", help="print a usage map of these layers")
    parser.add_argument("--tiles", nargs=2, type=int, default=(12, 8), metavar=("X", "Y"), help="tiles across and up the core")
    args = parser.parse_args()

    try:
        layers, sizes, pins = read_lef(args.lef)
        design = read_def(args.def_file)
        if design["declared"] is None:
            raise Fault("the DEF has no NETS section")
        if len(design["nets"]) != design["declared"]:
            raise Fault(f"NETS declares {design['declared']} nets, {len(design['nets'])} read")
        units = design["units"]

        # Find the rectangles
        core = core_box(design)
        alloc_pair, alloc_count = bounding_box(design, sizes, ALLOC_BANK)
        if args.band:
            band = (core[0], round(args.band[0] * units), core[2], round(args.band[1] * units))
            band_source = "from --band"
        else:
            level_row, level_count = bounding_box(design, sizes, LEVEL_BANK)
            band = (core[0], level_row[1], core[2], level_row[3])
            band_source = f"over {level_count} level banks"
        regions = [("core", core, "core rows"), ("ab_pair", alloc_pair, f"{alloc_count} allocation banks"),
                   ("md_band", band, band_source)]
        for name, box, source in regions:
            print(f"route_usage: {name} ({box[0] / units:.2f} {box[1] / units:.2f}) ({box[2] / units:.2f}"
                  f" {box[3] / units:.2f}) um, {source}")

        # Find the market-data bus
        bus, registers = bus_nets(design, pins, args.stage1)
        if not bus:
            raise Fault(f"no bus net found from registers matching {args.stage1}")
        stage2_inputs = sum(1 for net in bus for inst, pin in design["nets"][net][0]
                            if re.match(args.stage2, inst) and pins.get(design["components"][inst][0], {}).get(pin) == "INPUT")
        print(f"route_usage: bus of {len(bus)} nets from {registers} stage-1 registers, feeding {stage2_inputs} stage-2 register inputs")

        # Count the tracks in each rectangle
        tracks = {(name, layer): capacity(design, layers, layer, box) for name, box, _ in regions for layer in SIGNAL_LAYERS}
    except Fault as fault:
        print(f"route_usage: FAIL {fault}")
        return 1

    # Sum the wires of every net over each rectangle
    used = defaultdict(float)
    for _, segments in design["nets"].values():
        for segment in segments:
            if segment[0] in SIGNAL_LAYERS:
                for name, box, _ in regions:
                    used[(name, segment[0])] += clipped(segment, box)

    # Sum the bus wires by layer and by band
    bus_length = defaultdict(float)
    horizontal = 0
    in_band = 0
    for net in bus:
        for segment in design["nets"][net][1]:
            _, x0, y0, x1, y1 = segment
            bus_length[segment[0]] += abs(x1 - x0) + abs(y1 - y0)
            if y0 == y1:
                horizontal += abs(x1 - x0)
                in_band += clipped(segment, band)
    bus_total = sum(bus_length.values())

    # Print and keep the table
    rows = []
    print(f"{'region':10s} {'layer':5s} {'dir':3s} {'tracks':>7s} {'capacity_um':>12s} {'wire_um':>10s} {'usage':>7s}")
    for name, box, _ in regions:
        for layer in SIGNAL_LAYERS:
            direction, count, length = tracks[(name, layer)]
            wire = used[(name, layer)]
            percent = 100.0 * wire / length if length else math.nan
            print(f"{name:10s} {layer:5s} {direction:3s} {count:7d} {length / units:12.1f} {wire / units:10.1f} {percent:6.1f}%")
            rows.append((name, layer, wire / units, length / units, percent))
    print(f"{'bus':10s} {'layer':5s} {'wire_um':>10s} {'share':>7s}")
    for layer in sorted(bus_length):
        percent = 100.0 * bus_length[layer] / bus_total if bus_total else math.nan
        print(f"{'bus':10s} {layer:5s} {bus_length[layer] / units:10.1f} {percent:6.1f}%")
        rows.append(("bus_layer_share", layer, bus_length[layer] / units, bus_total / units, percent))
    band_share = 100.0 * in_band / horizontal if horizontal else math.nan
    print(f"route_usage: bus horizontal wire {horizontal / units:.1f} um, {in_band / units:.1f} um ({band_share:.1f}%) inside the band")
    rows.append(("bus_horizontal_in_band", "all", in_band / units, horizontal / units, band_share))

    # Print a map of each asked layer, north at the top
    columns, tile_rows = args.tiles
    left, bottom, right, top = core
    width = (right - left) / columns
    height = (top - bottom) / tile_rows
    for layer in args.map:
        if layer not in SIGNAL_LAYERS:
            print(f"route_usage: FAIL no signal layer {layer}")
            return 1
        wire = defaultdict(float)
        for _, segments in design["nets"].values():
            for segment in segments:
                if segment[0] != layer:
                    continue
                _, x0, y0, x1, y1 = segment
                first = max(0, int((min(x0, x1) - left) // width))
                last = min(columns - 1, int((max(x0, x1) - left) // width))
                low = max(0, int((min(y0, y1) - bottom) // height))
                high = min(tile_rows - 1, int((max(y0, y1) - bottom) // height))
                for column in range(first, last + 1):
                    for row in range(low, high + 1):
                        tile = (left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height)
                        wire[(column, row)] += clipped(segment, tile)
        print(f"route_usage: {layer} usage in {columns} x {tile_rows} tiles of {width / units:.1f} x {height / units:.1f} um, north at the top")
        for row in reversed(range(tile_rows)):
            cells = []
            for column in range(columns):
                tile = (left + column * width, bottom + row * height, left + (column + 1) * width, bottom + (row + 1) * height)
                _, _, length = capacity(design, layers, layer, tile)
                percent = 100.0 * wire[(column, row)] / length if length else math.nan
                cells.append(f"{percent:4.0f}")
                rows.append((f"map_{column}_{row}", layer, wire[(column, row)] / units, length / units, percent))
            print(f"route_usage: {layer} y {(bottom + row * height) / units:6.1f} " + " ".join(cells))

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["item", "layer", "length_um", "reference_um", "percent"])
            for row in rows:
                writer.writerow([row[0], row[1], f"{row[2]:.2f}", f"{row[3]:.2f}", f"{row[4]:.2f}"])
        print(f"route_usage: table written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
