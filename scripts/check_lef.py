#!/usr/bin/env python3
"""Hand-off LEF: pin edges, obstructions and supply pins."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import PIN_SIDES  # noqa: E402

EDGE_TOLERANCE_UM = 0.001
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}
        self.obstructions = Counter()


def parse(path):
    abstract = Abstract()
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if abstract.name:
                sys.exit(f"check_lef: FAIL, {path}:{number}: a second MACRO {words[1]}")
            abstract.name = words[1]
        elif keyword == "SIZE":
            abstract.size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            abstract.pins[words[1]] = pin
            layer = None
        elif keyword == "OBS":
            in_obs = True
            layer = None
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in abstract.pins:
            pin = None
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                sys.exit(f"check_lef: FAIL, {path}:{number}: unparsed line {line.strip()!r}")
            if len(box) != 4 or layer is None:
                sys.exit(f"check_lef: FAIL, {path}:{number}: unparsed line {line.strip()!r}")
            if in_obs:
                abstract.obstructions[layer] += 1
            elif pin is not None:
                pin["rects"].append((layer, box))
            else:
                sys.exit(f"check_lef: FAIL, {path}:{number}: a shape outside any pin or OBS")
    if abstract.name is None or abstract.size is None:
        sys.exit(f"check_lef: FAIL, {path}: no MACRO with a SIZE")
    return abstract


def edges_of(box, width, height):
    x1, y1, x2, y2 = box
    found = set()
    if abs(y2 - height) <= EDGE_TOLERANCE_UM:
        found.add("north")
    if abs(y1) <= EDGE_TOLERANCE_UM:
        found.add("south")
    if abs(x1) <= EDGE_TOLERANCE_UM:
        found.add("west")
    if abs(x2 - width) <= EDGE_TOLERANCE_UM:
        found.add("east")
    return found


def netlist_ports(path, module):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        sys.exit(f"check_lef: FAIL, no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = set()
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", help="hand-off netlist whose top ports the LEF must list")
    args = parser.parse_args()

    abstract = parse(args.lef)
    width, height = abstract.size
    print(f"check_lef: {args.lef}, MACRO {abstract.name}, {width:.3f} x {height:.3f} um, {len(abstract.pins)} pins")
    failures = []

    # Signal pins on their edges
    signals = {name: pin for name, pin in abstract.pins.items() if name not in SUPPLIES}
    placed = defaultdict(list)
    for name, pin in sorted(signals.items()):
        sides = [side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)]
        if len(sides) != 1:
            failures.append(f"{name} matches {len(sides)} edge rules")
            continue
        if not pin["rects"]:
            failures.append(f"{name} has no shape")
            continue
        touched = set()
        for layer, box in pin["rects"]:
            touched |= edges_of(box, width, height)
        if touched != {sides[0]}:
            failures.append(f"{name} touches {' and '.join(sorted(touched)) or 'no edge'}, not the {sides[0]} edge alone")
            continue
        placed[sides[0]].append((name, pin))
    for pattern, side in PIN_SIDES:
        if not any(re.fullmatch(pattern, name) for name in signals):
            failures.append(f"no pin matches the {side} rule {pattern}")
    for side in ("north", "south", "west", "east"):
        pins = placed[side]
        if not pins:
            continue
        layers = Counter(layer for _, pin in pins for layer, _ in pin["rects"])
        along = [box[0] if side in ("north", "south") else box[1] for _, pin in pins for _, box in pin["rects"]]
        across = [box[2] if side in ("north", "south") else box[3] for _, pin in pins for _, box in pin["rects"]]
        axis = "x" if side in ("north", "south") else "y"
        print(f"check_lef: {side}, {len(pins)} pins on {', '.join(f'{layer} ({count})' for layer, count in sorted(layers.items()))},"
              f" {axis} {min(along):.3f} to {max(across):.3f} um")
        groups = defaultdict(list)
        for name, pin in pins:
            groups[re.sub(r"\[\d+\]$", "", name)].append(pin)
        for group, members in groups.items():
            starts = [box[0] if axis == "x" else box[1] for pin in members for _, box in pin["rects"]]
            ends = [box[2] if axis == "x" else box[3] for pin in members for _, box in pin["rects"]]
            print(f"check_lef:   {group}, {len(members)} on {' '.join(sorted({layer for pin in members for layer, _ in pin['rects']}))},"
                  f" {axis} {min(starts):.3f} to {max(ends):.3f} um")

    # Top ports of the netlist against the pins
    if args.netlist:
        ports = netlist_ports(args.netlist, abstract.name)
        missing = sorted(ports - set(signals))
        extra = sorted(set(signals) - ports)
        print(f"check_lef: {len(ports)} ports in {args.netlist}, {len(missing)} without a pin, {len(extra)} pins without a port")
        if missing or extra:
            failures.append(f"netlist and LEF disagree, such as {(missing + extra)[0]}")

    # Supply pins and obstructions
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None or pin["use"] != use or not pin["rects"]:
            failures.append(f"no {name} pin of USE {use} with shapes")
            continue
        layers = Counter(layer for layer, _ in pin["rects"])
        print(f"check_lef: {name}, USE {use}, {len(pin['rects'])} shapes on {', '.join(sorted(layers))}")
    if not abstract.obstructions:
        failures.append("no OBS shapes")
    else:
        print(f"check_lef: OBS, {sum(abstract.obstructions.values())} shapes on {', '.join(sorted(abstract.obstructions))}")

    if failures:
        for failure in failures[:10]:
            print(f"check_lef:   {failure}")
        print(f"check_lef: FAIL, {len(failures)} faults")
        sys.exit(1)
    print(f"check_lef: PASS, {len(signals)} signal pins on their edges, OBS, VDD and VSS present")


if __name__ == "__main__":
    main()
