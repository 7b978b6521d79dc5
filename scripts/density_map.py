#!/usr/bin/env python3
"""Placement density map of a DEF as a PNG."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return [v / units for v in die], cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(density):
    # Ramp from dark blue through green and yellow to red at full
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
    density = max(0.0, min(1.0, density))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if density <= high:
            share = (density - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um")
    parser.add_argument("--scale", type=int, default=6, help="pixels a bin")
    parser.add_argument("--png", type=Path, required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells = read_def(args.def_path)
    if not cells:
        sys.exit(f"density_map: FAIL, no placed component in {args.def_path}")
    columns = int((die[2] - die[0]) / args.bin) + 1
    lines = int((die[3] - die[1]) / args.bin) + 1
    area = [[0.0] * columns for _ in range(lines)]
    macro = [[False] * columns for _ in range(lines)]

    # Spread each cell's area over the bins it covers
    missing = set()
    counted = 0
    for name, master, x, y, orient in cells:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        is_macro = master.startswith("fakeram")
        if not is_macro and re.match(r"(FILLER|TAPCELL|DECAP)", master):
            continue
        counted += 1
        first_column, last_column = int((x - die[0]) / args.bin), int((x + width - die[0]) / args.bin)
        first_line, last_line = int((y - die[1]) / args.bin), int((y + height - die[1]) / args.bin)
        for line in range(max(first_line, 0), min(last_line, lines - 1) + 1):
            for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                if is_macro:
                    macro[line][column] = True
                    continue
                left = max(x, die[0] + column * args.bin)
                right = min(x + width, die[0] + (column + 1) * args.bin)
                bottom = max(y, die[1] + line * args.bin)
                top = min(y + height, die[1] + (line + 1) * args.bin)
                if right > left and top > bottom:
                    area[line][column] += (right - left) * (top - bottom)
    if missing:
        sys.exit(f"density_map: FAIL, no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")

    # Draw north up, macros grey
    rows = []
    full = args.bin * args.bin
    peak = 0.0
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            density = area[line][column] / full
            peak = max(peak, density) if not macro[line][column] else peak
            rgb = (150, 150, 150) if macro[line][column] else colour(density)
            row.extend(rgb * args.scale)
        for _ in range(args.scale):
            rows.append(row)
    write_png(args.png, columns * args.scale, lines * args.scale, rows)
    print(f"density_map: {counted} cells in {columns} x {lines} bins of {args.bin} um, peak {peak:.2f}, wrote {args.png}")


if __name__ == "__main__":
    main()
