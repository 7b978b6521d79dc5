#!/usr/bin/env python3
"""Bump feed points for the static IR-drop check, as [power] sources lines.

Each rail is fed from 16 um square bumps on a square grid of 43.2 um centred
on the die, the two rails offset by half a pitch. A bump sits over the M9
strap of its rail nearest to its grid point. A bump feeds its strap at five points
spread over its height. With --balanced the two grids are centred on the die
together, a quarter pitch either side of its centre, so that both rails keep the
same count of bumps and the same reach to the edges. Prints TOML for the [power]
table of the level's sign-off configuration, signoff/batfish_pra.toml or
signoff/batfish_pra_l4.toml.
"""
import argparse
import re
import sys

BUMP_PITCH_UM = 43.2
BUMP_SIZE_UM = 16.0
POINTS = 5


def m9_straps(def_path):
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                if x1 == x2:
                    straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2)))
    return straps


def die_size(def_path):
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                x1, y1, x2, y2 = (int(value) / units for value in match.groups())
                return x2 - x1, y2 - y1
    sys.exit(f"bump_sources: no DIEAREA in {def_path}")


def grid(length, index, balanced):
    if balanced:
        start = (length / 2 + (index - 0.5) * BUMP_PITCH_UM / 2) % BUMP_PITCH_UM
    else:
        count = int(length // BUMP_PITCH_UM)
        start = (length - count * BUMP_PITCH_UM) / 2 + index * BUMP_PITCH_UM / 2
    positions = []
    position = start
    while position <= length:
        positions.append(position)
        position += BUMP_PITCH_UM
    return positions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="def", help="routed DEF")
    parser.add_argument("--balanced", action="store_true", help="centre both rails' grids on the die together")
    args = parser.parse_args()
    def_path = args.def_file
    straps = m9_straps(def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources: no vertical M9 strap of {net} in {def_path}")
    width, height = die_size(def_path)
    print(f"bump_sources: {def_path}, die {width:.1f} x {height:.1f} um", file=sys.stderr)

    # Centre the rails' square grids on the die, the second offset by half a pitch
    for index, net in enumerate(("VDD", "VSS")):
        points = []
        for y in grid(height, index, args.balanced):
            for x in grid(width, index, args.balanced):
                strap = min(straps[net], key=lambda item: abs(item[0] - x))
                for k in range(POINTS):
                    offset = -BUMP_SIZE_UM / 2 + k * BUMP_SIZE_UM / (POINTS - 1)
                    point_y = min(max(y + offset, strap[1]), strap[2])
                    points.append((strap[0], point_y))
        print(f"bump_sources: {net} {len(points) // POINTS} bumps", file=sys.stderr)
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
