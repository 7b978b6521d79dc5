#!/usr/bin/env python3
"""Bump feed points for the static IR-drop check, as [power] sources lines.

Each rail is fed from 16 um square bumps on a square grid of 43.2 um, the two
rails offset by half a pitch, each bump centred over an M9 strap of its rail. A bump feeds its strap at five points
spread over its height. Prints TOML for signoff/batfish_pra.toml.
"""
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


def main():
    def_path = sys.argv[1]
    straps = m9_straps(def_path)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bump_sources: no vertical M9 strap of {net} in {def_path}")
    width = max(x for values in straps.values() for x, _, _ in values)
    height = max(top for values in straps.values() for _, _, top in values)
    print(f"bump_sources: {def_path}, {width:.1f} x {height:.1f} um", file=sys.stderr)

    # Place each rail on a square grid, the second offset by half a pitch
    for index, net in enumerate(("VDD", "VSS")):
        shift = index * BUMP_PITCH_UM / 2
        points = []
        y = BUMP_PITCH_UM / 4 + shift
        while y < height:
            x = BUMP_PITCH_UM / 4 + shift
            while x < width:
                strap = min(straps[net], key=lambda item: abs(item[0] - x))
                if abs(strap[0] - x) <= BUMP_PITCH_UM / 4:
                    for k in range(POINTS):
                        offset = -BUMP_SIZE_UM / 2 + k * BUMP_SIZE_UM / (POINTS - 1)
                        point_y = min(max(y + offset, strap[1]), strap[2])
                        points.append((strap[0], point_y))
                x += BUMP_PITCH_UM
            y += BUMP_PITCH_UM
        print(f"bump_sources: {net} {len(points) // POINTS} bumps", file=sys.stderr)
        body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
