#!/usr/bin/env python3
"""Cells of the densest bins of a DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from density_map import read_def, read_lef_sizes  # noqa: E402

SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")


def kind_of(name, master):
    if re.match(r"hold\d+$", name):
        return "hold cells"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if re.match(r"(clkbuf_|clock_)", name):
        return "clock-tree buffers"
    if re.match(r"(load_slew|rebuffer|split|wire|max_length)\d+$", name):
        return "repair buffers"
    unit = re.sub(r"\$_\w+$", "", name.replace("\\", ""))
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    if "." in unit:
        return unit
    return "logic without a unit name"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um, as in density_map.py")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="look only at bins inside this window, in um")
    parser.add_argument("--threshold", type=float, default=0.99, help="density of a listed bin")
    parser.add_argument("--names", type=Path, help="write the listed cells' names here, one a line")
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not path.is_file():
            sys.exit(f"density_cells: FAIL, no file {path}")
    sizes = read_lef_sizes(args.lef)
    die, cells = read_def(args.def_path)
    if not cells:
        sys.exit(f"density_cells: FAIL, no placed component in {args.def_path}")
    print(f"density_cells: {len(cells)} components in {args.def_path}")

    # Spread each cell's area over its bins, as the density map does
    area = Counter()
    members = {}
    macro_bins = set()
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"density_cells: FAIL, no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if not master.startswith("fakeram") and SKIPPED.match(master):
            continue
        for line in range(int((y - die[1]) / args.bin), int((y + height - die[1]) / args.bin) + 1):
            for column in range(int((x - die[0]) / args.bin), int((x + width - die[0]) / args.bin) + 1):
                if master.startswith("fakeram"):
                    macro_bins.add((column, line))
                    continue
                left = max(x, die[0] + column * args.bin)
                right = min(x + width, die[0] + (column + 1) * args.bin)
                bottom = max(y, die[1] + line * args.bin)
                top = min(y + height, die[1] + (line + 1) * args.bin)
                if right > left and top > bottom:
                    area[(column, line)] += (right - left) * (top - bottom)
                    members.setdefault((column, line), []).append((name, master, (right - left) * (top - bottom)))

    # Pick the full bins inside the window
    full = args.bin * args.bin
    picked = []
    for (column, line), used in area.items():
        if (column, line) in macro_bins or used / full < args.threshold:
            continue
        x, y = die[0] + column * args.bin, die[1] + line * args.bin
        if args.window and not (args.window[0] <= x and x + args.bin <= args.window[2]
                                and args.window[1] <= y and y + args.bin <= args.window[3]):
            continue
        picked.append((column, line))
    if not picked:
        sys.exit(f"density_cells: FAIL, no bin at {args.threshold:.2f} or more in the window")
    picked.sort(key=lambda bin: (bin[1], bin[0]))
    for column, line in picked:
        x, y = die[0] + column * args.bin, die[1] + line * args.bin
        print(f"density_cells: bin {column},{line} from ({x:.2f}, {y:.2f}) um, density {area[(column, line)] / full:.3f}")

    # Sort the cells of those bins by kind and by master
    listed = {}
    for bin in picked:
        for name, master, share in members[bin]:
            listed.setdefault(name, [master, 0.0])[1] += share
    kinds = Counter()
    kind_area = Counter()
    masters = Counter()
    for name, (master, share) in listed.items():
        kinds[kind_of(name, master)] += 1
        kind_area[kind_of(name, master)] += share
        masters[master] += 1
    print(f"density_cells: {len(picked)} bins, {sum(area[bin] for bin in picked):.1f} of {len(picked) * full:.1f} um2 used, {len(listed)} cells")
    print(f"{'cells by name or kind':40s} {'cells':>6s} {'um2 in the bins':>16s}")
    for kind, number in kinds.most_common():
        print(f"{kind:40s} {number:6d} {kind_area[kind]:16.2f}")
    print(f"{'cells by master':40s} {'cells':>6s}")
    for master, number in masters.most_common():
        print(f"{master:40s} {number:6d}")

    if args.names:
        with open(args.names, "w") as handle:
            for name in sorted(listed):
                handle.write(f"{name} {listed[name][0]}\n")
        print(f"density_cells: {len(listed)} names written to {args.names}")


if __name__ == "__main__":
    main()
