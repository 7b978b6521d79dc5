#!/usr/bin/env python3
"""Hold a placed batfish_pra DEF and the flow settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

# Expected pin sides of the specification
PIN_SIDES = [
    (r"clk|rst_n|in_valid|in_ready|in_data\[\d+\]|scan_en|scan_in\[\d+\]", "north"),
    (r"out_valid|out_ready|out_data\[\d+\]|scan_out\[\d+\]", "south"),
    (r"md_in_valid|md_in_data\[\d+\]", "west"),
    (r"md_out_valid|md_out_data\[\d+\]", "east"),
]
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Spare cells stay off the scan chains and are counted apart
SPARE_PREFIX = "spare_"
UTILIZATION_TOLERANCE = 0.5
# The outline is the die, which the LEF gives to chip integration
DIE_ASPECT_TOLERANCE = 0.002
DIE_AREA_FIGURE = "die_area_um2"
DEFAULT_LEVEL = "batfish_pra"


class Design:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)


def unescape(name):
    return name.replace("\\", "")


def sections(path):
    """Yield (section, statement words) for each statement of the DEF, ended by ';'."""
    section = None
    words = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None or not words:
                head = stripped.split()[0]
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = head
                    continue
                if head == "END" and section and stripped.split()[1:2] == [section]:
                    section = None
                    continue
            words.extend(stripped.split())
            if words[-1] == ";" or words[-1].endswith(";"):
                yield section, words
                words = []


def read_def(path):
    design = Design()
    for section, words in sections(path):
        if section is None:
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                design.die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                design.rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]), int(words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = unescape(words[1]), words[2]
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            design.components[name] = (master, place)
        elif section == "PINS" and words[0] == "-":
            name = unescape(words[1])
            place = None
            for key in ("PLACED", "FIXED", "FIRM"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]))
            design.pins[name] = place
        elif section == "NETS" and words[0] == "-":
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((unescape(words[at + 1]), words[at + 2]))
                at += 4
            design.nets[unescape(words[1])] = connections
        elif section == "SPECIALNETS" and words[0] == "-":
            net = words[1]
            for at, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED") and at + 1 < len(words):
                    design.special_layers[net].add(words[at + 1])
    return design


def read_sizes(lef_paths):
    sizes = {}
    master = None
    for path in lef_paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


def read_settings(paths):
    """Settings of one or more files, a later file's value over an earlier one's."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def level_settings(paths, level):
    """The settings files with the level's own after them, release 1.4's unless another level is named."""
    own = f"flow/{level}.tcl"
    return list(paths) + ([own] if own not in paths else [])


def die_area_goal(path):
    """Tightest die-area goal of a sign-off configuration and the files that it includes."""
    goals = []
    pending = [path]
    while pending:
        with open(pending.pop(), "rb") as text:
            config = tomllib.load(text)
        goals += [float(goal["max"]) for goal in config.get("goal", []) if goal.get("figure") == DIE_AREA_FIGURE and "max" in goal]
        if "include" in config:
            pending.append(config["include"])
    return min(goals) if goals else None


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, text):
        print(f"check_floorplan: {'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses += 1


def core_box(design, settings):
    margin = round(float(settings["die_margin"]) * design.units)
    x0, y0, x1, y1 = design.die
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def area_of(design, sizes, box):
    cells = macros = 0.0
    for master, place in design.components.values():
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height
        elif not PHYSICAL.match(master):
            cells += width * height
    core = (box[2] - box[0]) * (box[3] - box[1]) / design.units ** 2
    return cells, macros, core


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, place) in design.components.items():
        if master.startswith("fakeram") and place:
            width, height = sizes[master]
            boxes[name] = (place[0], place[1], place[0] + round(width * design.units), place[1] + round(height * design.units), place[2])
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(design, point):
    x0, y0, x1, y1 = design.die
    distances = {"west": point[0] - x0, "east": x1 - point[0], "south": point[1] - y0, "north": y1 - point[1]}
    return min(distances, key=distances.get)


def layer_range(text):
    low, high = text.split("-")
    return int(low.lstrip("M")), int(high.lstrip("M"))


def trace_chains(design, chains):
    """Follow each chain from scan_in[i] through SI and QN pins, and any buffers repair put between them, to scan_out[i]."""
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def reach(net, chain):
        """Scan inputs and the scan output that a net reaches through buffers and inverters, with inversions."""
        inputs, end = [], None
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    end = inversions
                elif pin == "SI":
                    inputs.append((inst, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", design.components.get(inst, ("",))[0]):
                    inverting = design.components[inst][0].startswith("INV")
                    output = pin_net.get((inst, "Y"))
                    if output:
                        pending.append((output, inversions + inverting))
        return inputs, end

    lengths = []
    inversions = []
    visited = set()
    for chain in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        flips = 0
        while True:
            if net is None:
                return lengths, inversions, f"chain {chain} ends without reaching scan_out[{chain}]"
            inputs, end = reach(net, chain)
            if len(inputs) == 1 and end is None:
                inst, extra = inputs[0]
                if inst in visited:
                    return lengths, inversions, f"chain {chain} loops at {inst}"
                visited.add(inst)
                length += 1
                flips += extra + 1
                net = pin_net.get((inst, "QN"))
            elif not inputs and end is not None:
                flips += end
                break
            else:
                return lengths, inversions, f"chain {chain} forks or breaks on net {net}"
        lengths.append(length)
        inversions.append(flips)
    return lengths, inversions, None


def die_items(width, height, aspect, area_goal):
    """Checks of the die outline: aspect ratio within 0.2% and area within the goal."""
    ratio = width / height
    area = width * height
    return [
        (abs(ratio - aspect) <= DIE_ASPECT_TOLERANCE * aspect,
         f"die {width:.3f} x {height:.3f} um, aspect {ratio:.4f} against {aspect} +- {100 * DIE_ASPECT_TOLERANCE:.1f}%"),
        (area_goal is not None and area <= area_goal,
         f"die area {area:.1f} um2 against " + (f"at most {area_goal:.1f} um2" if area_goal is not None else f"no {DIE_AREA_FIGURE} goal")),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="DEF written right after the floorplan")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings (Tcl)")
    parser.add_argument("--level", default=DEFAULT_LEVEL, help="level, whose own settings and sign-off configuration are read")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = read_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(platform, "fakeram*.lef")))
    settings = read_settings(level_settings(args.settings, args.level))
    report = Report()

    print(f"check_floorplan: reading {args.floorplan}")
    floorplan = read_def(args.floorplan)
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)
    core = core_box(placed, settings)

    # Utilization at the floorplan
    cells, macros, core_area = area_of(floorplan, sizes, core_box(floorplan, settings))
    target = 100 * float(settings["core_utilization"])
    utilization = 100 * (cells + macros) / core_area
    report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                f"floorplan utilization {utilization:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2) against {target:.0f}% +- {UTILIZATION_TOLERANCE:.1f}")
    width = (core[2] - core[0]) / placed.units
    height = (core[3] - core[1]) / placed.units
    print(f"check_floorplan: core {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
    die_width = (placed.die[2] - placed.die[0]) / placed.units
    die_height = (placed.die[3] - placed.die[1]) / placed.units
    area_goal = die_area_goal(f"signoff/{args.level}.toml")
    for ok, text in die_items(die_width, die_height, float(settings["die_aspect"]), area_goal):
        report.item(ok, text)

    # Macros: count, orientation, inside the core, keep-outs
    boxes = macro_boxes(placed, sizes)
    expected = int(settings["level_bank_count"]) + 4
    report.item(len(boxes) == expected, f"{len(boxes)} macros placed, {expected} expected")
    allowed = settings["macro_orientations"].split()
    for name, box in sorted(boxes.items()):
        orientation = ORIENTATIONS.get(box[4], box[4])
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        report.item(orientation in allowed and inside, f"macro {name} {orientation}, {'inside' if inside else 'outside'} the core")

    halo = round(float(settings["macro_halo"]) * placed.units)
    keepouts = {name: (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1) for name, box in boxes.items()}
    intruders = 0
    for name, (master, place) in placed.components.items():
        if master.startswith("fakeram") or not place or master not in sizes:
            continue
        width_cell, height_cell = sizes[master]
        cell_box = (place[0], place[1], place[0] + round(width_cell * placed.units), place[1] + round(height_cell * placed.units))
        if any(overlaps(cell_box, keepout) for keepout in keepouts.values()):
            intruders += 1
    report.item(intruders == 0, f"keep-outs of {settings['macro_halo']} um around every macro, {intruders} cells inside them")

    # Pin sides
    for pattern, side in PIN_SIDES:
        ports = [name for name in placed.pins if re.fullmatch(pattern, name)]
        wrong = [name for name in ports if placed.pins[name] is None or side_of(placed, placed.pins[name]) != side]
        report.item(ports and not wrong, f"{len(ports)} pins on the {side} edge" + (f", {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))

    # Layers in the settings and in the grid
    signal = layer_range(settings["signal_layers"])
    clock = layer_range(settings["clock_layers"])
    report.item(1 <= signal[0] and signal[1] <= 7 and 1 <= clock[0] and clock[1] <= 7,
                f"signal layers {settings['signal_layers']} and clock layers {settings['clock_layers']} within M1 to M7")
    mesh = settings["mesh_layers"].split()
    grid_layers = placed.special_layers.get("VDD", set()) | placed.special_layers.get("VSS", set())
    report.item(mesh == ["M8", "M9"] and {"M8", "M9"} <= grid_layers,
                f"power mesh on {' and '.join(mesh)}, grid layers {' '.join(sorted(grid_layers))}")

    # Scan chains
    chains = int(settings["scan_chains"])
    flops = [name for name, (master, place) in placed.components.items() if master.startswith("SDFH") and not name.startswith(SPARE_PREFIX)]
    spare_flops = [name for name, (master, place) in placed.components.items() if master.startswith("SDFH") and name.startswith(SPARE_PREFIX)]
    plain = [name for name, (master, place) in placed.components.items() if re.match(r"DFF", master)]
    report.item(not plain, f"{len(flops)} scan flops and {len(spare_flops)} spare flops, {len(plain)} flops without scan")
    lengths, inversions, fault = trace_chains(placed, chains)
    if fault:
        report.item(False, f"scan chains: {fault}")
    else:
        report.item(len(lengths) == chains and sum(lengths) == len(flops),
                    f"{len(lengths)} scan chains of {min(lengths)} to {max(lengths)} flops cover {sum(lengths)} of {len(flops)} scan flops")
        odd = [chain for chain, flips in enumerate(inversions) if flips % 2]
        print(f"check_floorplan: note chains {' '.join(map(str, odd)) or 'none'} invert from scan_in to scan_out")

    verdict = "PASS" if report.misses == 0 else f"FAIL, {report.misses} missed"
    print(f"check_floorplan: {verdict}")
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
