#!/usr/bin/env python3
"""Port-register skew and insertion delay at each corner."""

import argparse
import csv
import math
import pathlib
import statistics
import sys

# Sign-off port-skew bar on ASAP7, 5% of the period
PORT_SKEW_SHARE = 0.05
# Longest flop clock arrival at SS, so the 5% clock-path derate stays within 20 ps
INSERTION_LIMIT_PS = 400.0

CORNERS = ("ss", "tt", "ff")
KINDS = ("flop", "port flop", "gate", "port gate", "macro", "port macro")
HEADER = ["pin", "kind", "arrival_ps"]


def read_arrivals(path):
    rows = []
    faults = []
    with open(path, newline="") as text:
        lines = list(csv.reader(text))
    if not lines or lines[0] != HEADER:
        return rows, [f"{path}: header is not {','.join(HEADER)}"]
    for number, fields in enumerate(lines[1:], start=2):
        if len(fields) != 3 or fields[1] not in KINDS:
            faults.append(f"{path}:{number}: unparsed line {','.join(fields)!r}")
            continue
        try:
            arrival = float(fields[2])
        except ValueError:
            arrival = math.nan
        if not math.isfinite(arrival):
            faults.append(f"{path}:{number}: no arrival for {fields[0]}")
            continue
        rows.append((fields[0], fields[1], arrival))
    if not rows:
        faults.append(f"{path}: no clock pin listed")
    return rows, faults


def check_corner(corner, rows, limit):
    failures = []
    flops = [arrival for _, kind, arrival in rows if kind in ("flop", "port flop")]
    ports = [(pin, arrival) for pin, kind, arrival in rows if kind in ("port flop", "port macro")]
    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in KINDS}
    listed = ", ".join(f"{kind} {count}" for kind, count in counts.items() if count)
    print(f"check_clock: {corner}, {len(rows)} clock pins ({listed})")
    if not flops or not ports:
        return [f"{corner} lists no flop or no port register"]

    # Insertion delay over the flops
    latest = max(flops)
    print(f"check_clock: {corner}, insertion delay min {min(flops):.1f} mean {statistics.mean(flops):.1f}"
          f" max {latest:.1f} ps over {len(flops)} flops")
    if corner == "ss" and latest > INSERTION_LIMIT_PS:
        failures.append(f"{corner} insertion delay {latest:.1f} ps over {INSERTION_LIMIT_PS:.0f} ps")

    # Port registers against the mean of every clock pin
    mean = statistics.mean(arrival for _, _, arrival in rows)
    earliest = min(arrival for _, arrival in ports)
    last = max(arrival for _, arrival in ports)
    worst_pin, worst = max(ports, key=lambda port: abs(port[1] - mean))
    print(f"check_clock: {corner}, mean arrival {mean:.1f} ps over all clock pins")
    print(f"check_clock: {corner}, {len(ports)} port registers from {earliest:.1f} to {last:.1f} ps,"
          f" spread {last - earliest:.1f} ps, worst {worst - mean:+.1f} ps from the mean at {worst_pin}")
    over = [pin for pin, arrival in ports if abs(arrival - mean) > limit]
    if over:
        failures.append(f"{corner} {len(over)} of {len(ports)} port registers more than {limit:.1f} ps"
                        f" from the mean {mean:.1f} ps, worst {worst_pin} at {worst - mean:+.1f} ps")

    # Clock gates on port paths, outside the port-register bar
    for pin, kind, arrival in rows:
        if kind == "port gate":
            print(f"check_clock: {corner}, port gate {pin} at {arrival:.1f} ps, {arrival - mean:+.1f} ps from the mean")

    # SRAM clock pins against the flops
    flop_mean = statistics.mean(flops)
    for pin, kind, arrival in rows:
        if kind.endswith("macro"):
            print(f"check_clock: {corner}, {kind} {pin} at {arrival:.1f} ps, {arrival - flop_mean:+.1f} ps from the flop mean")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with clock_ss.csv, clock_tt.csv and clock_ff.csv")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps, the shortest grade's")
    args = parser.parse_args()
    limit = PORT_SKEW_SHARE * args.period
    folder = pathlib.Path(args.folder)
    failures = []
    pin_counts = {}

    for corner in CORNERS:
        path = folder / f"clock_{corner}.csv"
        if not path.is_file():
            failures.append(f"{corner} has no arrival list {path}")
            continue
        print(f"check_clock: reading {path}")
        rows, faults = read_arrivals(path)
        failures.extend(faults)
        if faults:
            continue
        pin_counts[corner] = len(rows)
        failures.extend(check_corner(corner, rows, limit))

    # Compare the pin lists of the corners
    if len(set(pin_counts.values())) > 1:
        failures.append("corners list different numbers of clock pins: "
                        + ", ".join(f"{corner} {count}" for corner, count in pin_counts.items()))

    for failure in failures:
        print(f"check_clock: FAIL {failure}")
    if failures:
        print(f"check_clock: FAIL ({len(failures)})")
        return 1
    print(f"check_clock: PASS, port registers within {limit:.1f} ps of the mean,"
          f" SS insertion delay within {INSERTION_LIMIT_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
