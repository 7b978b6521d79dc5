#!/usr/bin/env python3
"""Picture of an ECO: the cells that it adds and removes over the start layout."""

import argparse
import glob
import os
import re
import struct
import zlib

SCALE = 5
BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (150, 160, 100)
ADDED = (255, 40, 40)
REMOVED = (40, 200, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def components(path):
    cells = {}
    die = None
    units = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                cells[match.group(1)] = (match.group(2), float(match.group(3)) / units,
                                         float(match.group(4)) / units, match.group(5))
    return die, cells


def draw(pixels, width, height, box, color, grow=0):
    x0, y0, x1, y1 = box
    left = max(0, int(x0 * SCALE) - grow)
    right = min(width - 1, int(x1 * SCALE) + grow)
    top = max(0, height - 1 - int(y1 * SCALE) - grow)
    bottom = min(height - 1, height - 1 - int(y0 * SCALE) + grow)
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            pixels[row][column] = color


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO layout")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes(sorted(glob.glob(os.path.join(platform, "*.lef"))))
    print(f"eco_picture: reading {args.start} and {args.final}")
    die, start = components(args.start)
    _, final = components(args.final)

    def physical(master):
        return master.startswith(("FILLER", "TAPCELL", "DECAP"))

    added = [name for name, cell in final.items() if name not in start and not physical(cell[0])]
    removed = [name for name, cell in start.items() if name not in final and not physical(cell[0])]

    width = int(die[0] * SCALE) + 1
    height = int(die[1] * SCALE) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def box(cell):
        master, x, y, orient = cell
        w, h = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (x, y, x + w, y + h)

    for name, cell in final.items():
        if physical(cell[0]):
            continue
        draw(pixels, width, height, box(cell), MACRO if "fakeram" in cell[0] else CELL)
    for name in removed:
        draw(pixels, width, height, box(start[name]), REMOVED, grow=1)
    for name in added:
        draw(pixels, width, height, box(final[name]), ADDED, grow=1)
    write_png(args.png, pixels)
    print(f"eco_picture: {len(added)} cells added in red, {len(removed)} removed in blue, {args.png}")


if __name__ == "__main__":
    main()
