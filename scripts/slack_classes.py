#!/usr/bin/env python3
"""Endpoint slack by class and unit."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# Port interfaces by port name
INTERFACES = [
    ("book ingress", re.compile(r"^(in_valid|in_data\[\d+\]|rst_n|in_ready)$")),
    ("fill egress", re.compile(r"^(out_valid|out_data\[\d+\]|out_ready)$")),
    ("market-data bus", re.compile(r"^md_(in|out)_(valid|data\[\d+\])$")),
    ("scan", re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")),
]

# Single-cycle loops, register name prefixes
LOOPS = [
    ("residue loop", "u_residue.remaining"),
    ("total loop", "u_ingress.u_prefix_tree.level_total"),
]


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def unit_of(instance):
    top = instance.split(".", 1)[0]
    return re.sub(r"\[\d+\]$", "[*]", top)


def read_masters(def_path):
    masters = {}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"slack_classes: FAIL, no components read from {def_path}")
    return masters


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return "other port"


def classify(end, start, masters):
    end_inst, start_inst = instance_of(end), instance_of(start)

    # Ports first, by interface
    if start_inst is None and start in masters:
        start_inst = start
    if end_inst is None:
        return f"output port, {interface_of(end)}", "ports"
    end_master = masters.get(end_inst, "")
    if start_inst is None:
        if end_master.startswith("ICG"):
            return f"clock-gate enable, {interface_of(start)} port", unit_of(end_inst)
        return f"input port, {interface_of(start)}", "ports"
    start_master = masters.get(start_inst, "")

    # Loops, start and end on the same register group
    for name, prefix in LOOPS:
        if end_inst.startswith(prefix) and start_inst.startswith(prefix):
            return name, unit_of(end_inst)

    # Macros and clock gates
    if end_master.startswith("fakeram"):
        return "SRAM input", unit_of(end_inst)
    if start_master.startswith("fakeram"):
        return "SRAM output", unit_of(start_inst)
    if end_master.startswith("ICG"):
        return "clock-gate enable", unit_of(end_inst)
    return "register to register", unit_of(end_inst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv", type=Path, help="sign-off timing table of one mode and corner (sta.tsv)")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF, for cell masters")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with slack below this, ps")
    parser.add_argument("--csv", type=Path, help="write the table here too")
    args = parser.parse_args()

    masters = read_masters(args.def_path)
    kinds = {"setup": {"setup", "output setup"}, "hold": {"hold", "output hold"}}[args.check]

    # Read every endpoint's slack
    groups = defaultdict(lambda: {"count": 0, "worst": None, "total": 0.0, "endpoints": 0, "path": ""})
    endpoints = 0
    with open(args.tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[2] not in kinds:
                continue
            if len(fields) != 7:
                sys.exit(f"slack_classes: FAIL, unparsed line: {line.strip()}")
            slack_ps = float(fields[4]) * 1000.0
            end, start = fields[5], fields[6]
            endpoints += 1
            key = classify(end, start, masters)
            group = groups[key]
            group["endpoints"] += 1
            if group["worst"] is None or slack_ps < group["worst"]:
                group["worst"] = slack_ps
                group["path"] = f"{start} -> {end}"
            if slack_ps < args.below:
                group["count"] += 1
                group["total"] += min(slack_ps, 0.0)
    if not endpoints:
        sys.exit(f"slack_classes: FAIL, no {args.check} slack rows in {args.tsv}")

    # Print the classes, worst first
    rows = sorted(groups.items(), key=lambda item: item[1]["worst"])
    header = ["class", "unit", "endpoints", f"below_{args.below:g}ps", "worst_ps", "tns_ps", "worst_path"]
    print(f"slack_classes: {args.check}, {endpoints} endpoints in {args.tsv}")
    print(f"{'class':34} {'unit':24} {'ends':>6} {'below':>6} {'worst':>8} {'tns':>9}")
    table = []
    for (name, unit), group in rows:
        print(f"{name:34} {unit:24} {group['endpoints']:6d} {group['count']:6d} {group['worst']:8.1f} {group['total']:9.1f}")
        table.append([name, unit, group["endpoints"], group["count"], f"{group['worst']:.1f}", f"{group['total']:.1f}",
                      group["path"]])
    failing = sum(group["count"] for group in groups.values())
    total = sum(group["total"] for group in groups.values())
    print(f"slack_classes: {failing} endpoints below {args.below:g} ps, {total:.1f} ps negative in all")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(table)


if __name__ == "__main__":
    main()
