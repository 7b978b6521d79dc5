#!/usr/bin/env python3
"""Hold cells of a routed DEF by the pins they serve."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HOLD_NAME = re.compile(r"hold\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Fault(Exception):
    pass


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        if not path.is_file():
            raise Fault(f"no LEF {path}")
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    return directions


def read_def(path):
    if not path.is_file():
        raise Fault(f"no DEF {path}")
    text = path.read_text()
    for section in ("COMPONENTS", "NETS"):
        if f"\n{section} " not in text:
            raise Fault(f"{path} has no {section} section")

    # Read the masters
    body = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    masters = {}
    for entry in body.split(";")[1:]:
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            masters[words[1].replace("\\", "")] = words[2]
    if not masters:
        raise Fault(f"{path} lists no component")

    # Read each net's pins, up to its wiring
    body = text[text.index("\nNETS "):text.index("END NETS")]
    nets = {}
    for entry in body.split(";")[1:]:
        head = entry.split("+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
    if not nets:
        raise Fault(f"{path} lists no net")
    return masters, nets


def group_name(inst):
    """Name a register group: bit indices and the synthesis suffix taken off."""
    name = re.sub(r"\$_\w+$", "", inst)
    name = re.sub(r"\[\d+\]", "[*]", name)
    if re.fullmatch(r"_\d+_|\w*?\d+", name):
        return "unnamed logic"
    return name


def logic_group(inst, masters, nets, net_of, directions, depth=4):
    """Name unnamed logic by the register group that most of its fanout reaches within a few levels."""
    reached = Counter()
    level = [inst]
    seen = {inst}
    for _ in range(depth):
        following = []
        for cell in level:
            for pin, direction in directions[masters[cell]].items():
                if direction != "OUTPUT" or (cell, pin) not in net_of:
                    continue
                for sink, sink_pin in nets[net_of[(cell, pin)]]:
                    if sink == "PIN" or sink in seen or (sink, sink_pin) == (cell, pin):
                        continue
                    seen.add(sink)
                    group = group_name(sink)
                    if group == "unnamed logic" or HOLD_NAME.match(sink):
                        following.append(sink)
                    else:
                        reached[group] += 1
        if reached:
            break
        level = following
    if not reached:
        return "unnamed logic"
    return "logic to " + reached.most_common(1)[0][0]


def trace(path, directions, master_pattern):
    masters, nets = read_def(path)
    hold_cells = [inst for inst in masters if HOLD_NAME.match(inst) and re.match(master_pattern, masters[inst])]
    print(f"hold_cells: {path}, {len(masters)} components, {len(nets)} nets, {len(hold_cells)} hold cells")

    # Index each pin's net, and each net's driver
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if net not in driver:
                    driver[net] = ("PIN", pin)
                continue
            master = masters.get(inst)
            if master is None:
                raise Fault(f"net {net} names {inst}, which is no component")
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                raise Fault(f"no direction for pin {pin} of {master}")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)

    # Follow each chain forward to the pins that it serves
    served = Counter()
    by_master = Counter(masters[cell] for cell in hold_cells)
    sources = Counter()
    for cell in hold_cells:
        output = net_of.get((cell, "Y"))
        if output is None:
            raise Fault(f"hold cell {cell} has no output net")
        pending = [output]
        ends = set()
        while pending:
            net = pending.pop()
            for inst, pin in nets[net]:
                if (inst, pin) == driver.get(net):
                    continue
                if HOLD_NAME.match(inst):
                    pending.append(net_of[(inst, "Y")])
                elif inst == "PIN":
                    ends.add(("port " + pin, ""))
                elif group_name(inst) == "unnamed logic":
                    ends.add((logic_group(inst, masters, nets, net_of, directions), pin))
                else:
                    ends.add((group_name(inst), pin))
        if not ends:
            raise Fault(f"hold cell {cell} serves no pin")
        for end in ends:
            served[end] += 1 / len(ends)

        # Walk back to the chain's source
        source = driver.get(net_of.get((cell, "A")))
        while source and HOLD_NAME.match(source[0]):
            source = driver.get(net_of.get((source[0], "A")))
        if source is None:
            raise Fault(f"hold cell {cell} has no driver")
        sources["port " + source[1] if source[0] == "PIN" else group_name(source[0])] += 1

    # Sum the served pins by unit, data and scan inputs apart
    by_unit = Counter()
    for (group, pin), count in served.items():
        unit = group.removeprefix("logic to ").split(".")[0].split("[")[0]
        kind = pin if pin in ("D", "SI") else "logic" if pin else "port"
        by_unit[f"{unit} {kind}"] += count
    return len(hold_cells), served, by_unit, by_master, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_paths", type=Path, nargs="+", help="one DEF, or two to compare")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--top", type=int, default=25, help="groups listed")
    parser.add_argument("--master", default="", help="count only hold cells whose master matches this pattern")
    args = parser.parse_args()
    if len(args.def_paths) > 2:
        parser.error("give one DEF, or two to compare")

    try:
        directions = read_pin_directions(args.lef)
        results = [trace(path, directions, args.master) for path in args.def_paths]
    except Fault as fault:
        sys.exit(f"hold_cells: FAIL, {fault}")

    # Print the served pins of each DEF side by side, largest change first
    columns = [str(path) for path in args.def_paths]
    for title, index in (("served pin", 1), ("unit and pin", 2), ("master", 3), ("chain source", 4)):
        keys = set().union(*(result[index] for result in results))
        rows = []
        for key in keys:
            counts = [result[index].get(key, 0) for result in results]
            label = f"{key[0]}/{key[1]}" if isinstance(key, tuple) and key[1] else (key[0] if isinstance(key, tuple) else key)
            rows.append((label, counts))
        if len(results) == 2:
            rows.sort(key=lambda row: (-abs(row[1][1] - row[1][0]), row[0]))
        else:
            rows.sort(key=lambda row: (-row[1][0], row[0]))
        print(f"\nhold cells by {title}: " + " | ".join(columns) + (" | change" if len(results) == 2 else ""))
        for label, counts in rows[:args.top]:
            change = f" {counts[1] - counts[0]:+9.1f}" if len(results) == 2 else ""
            print(f"  {label:60s}" + "".join(f" {count:9.1f}" for count in counts) + change)
    print("\nhold_cells: " + ", ".join(f"{result[0]} hold cells in {path}" for result, path in zip(results, columns)))


if __name__ == "__main__":
    main()
