#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"\b\w+_ASAP7_75t_(SL|L|R)\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_flavors(path):
    flavors = Counter()
    in_components = path.endswith(".def")
    with open(path) as text:
        for line in text:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not in_components or not line.lstrip().startswith("-"):
                    continue
                words = line.split()
                if len(words) < 3:
                    continue
                master = words[2]
            else:
                words = line.split()
                if len(words) < 2:
                    continue
                master = words[0]
            match = CELL.fullmatch(master)
            if match and not PHYSICAL.match(master):
                flavors[match.group(1)] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_mix: reading {args.design}")
    flavors = count_flavors(args.design)
    total = sum(flavors.values())
    if total == 0:
        print("vt_mix: FAIL, no ASAP7 standard cell found")
        return 1
    for flavor, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"vt_mix: {name:5s} {flavors[flavor]:7d} cells {100.0 * flavors[flavor] / total:5.1f}%")
    share = 100.0 * flavors["SL"] / total
    verdict = "PASS" if share <= args.max_slvt else "FAIL"
    print(f"vt_mix: {verdict}, SLVT {share:.1f}% of {total} cells against at most {args.max_slvt:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
