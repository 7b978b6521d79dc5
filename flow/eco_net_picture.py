#!/usr/bin/env python3
"""Picture of a metal-only ECO: its rerouted nets and spares over the layout."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from eco_picture import SCALE, components, draw, lef_sizes, write_png  # noqa: E402

BACKGROUND = (0, 0, 0)
CELL = (55, 55, 55)
MACRO = (120, 130, 80)
SPARE = (60, 110, 160)
USED = (255, 220, 40)
TIED = (40, 220, 255)
LAYER_COLORS = {"M1": (255, 120, 120), "M2": (255, 60, 60), "M3": (80, 255, 80), "M4": (255, 140, 0),
                "M5": (200, 80, 255), "M6": (255, 255, 255), "M7": (0, 200, 200)}


def net_segments(path, names):
    """Wire segments of the named nets in the NETS section, by layer."""
    segments = []
    inside = False
    current = None
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "") if match.group(1).replace("\\", "") in names else None
            if current is None:
                continue
            wire = re.search(r"(?:ROUTED|NEW)\s+(M\d)\s+(.*)$", line)
            if not wire:
                continue
            layer = wire.group(1)
            points = []
            # Patches are given relative to the point before them
            path = re.sub(r"RECT\s*\([^)]*\)", " ", wire.group(2))
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", path):
                last = points[-1] if points else (0, 0)
                points.append((float(x) if x != "*" else last[0], float(y) if y != "*" else last[1]))
            for start, end in zip(points, points[1:]):
                segments.append((layer, start[0] / units, start[1] / units, end[0] / units, end[1] / units))
    return segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--nets", required=True, help="list of the rerouted nets")
    parser.add_argument("--used", required=True, help="spares used and function pins tied")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    used = set()
    tied = set()
    for line in open(args.used):
        words = line.split()
        if len(words) >= 2 and words[0] == "spare":
            used.add(words[1])
        elif len(words) == 2 and words[0] == "tied":
            tied.add(words[1].rsplit("/", 1)[0])
    print(f"eco_net_picture: reading {args.final}, {len(names)} nets, {len(used)} spares used")
    die, final = components(args.final)
    _, start = components(args.start)
    moved = [name for name, cell in final.items() if start.get(name) != cell]
    if moved or len(start) != len(final):
        raise SystemExit(f"eco_net_picture: {len(moved)} cells differ from the start, such as {moved[:1]}")

    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(cell):
        master, x, y, orient = cell
        w, h = sizes.get(master, (0.2, 0.27))
        return (x, y, x + w, y + h)

    # Draw the cells, the spares, then the rerouted wires and the used cells on top
    for name, cell in final.items():
        if cell[0].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        color = MACRO if "fakeram" in cell[0] else (SPARE if name.startswith("spare_") else CELL)
        draw(pixels, width, height, box(cell), color)
    segments = net_segments(args.final, names)
    for layer, x0, y0, x1, y1 in segments:
        draw(pixels, width, height, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), LAYER_COLORS.get(layer, (255, 255, 255)))
    for name in used:
        draw(pixels, width, height, box(final[name]), USED, grow=2)
    for name in tied:
        draw(pixels, width, height, box(final[name]), TIED, grow=2)
    write_png(args.png, pixels)
    print(f"eco_net_picture: {len(segments)} wire segments, spares used in yellow, tied cells in cyan, {args.png}")


if __name__ == "__main__":
    main()
