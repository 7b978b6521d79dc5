#!/usr/bin/env python3
"""Clock tree levels of a routed DEF by tap."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_cells import HOLD_NAME, Fault, read_def, read_pin_directions  # noqa: E402


def read_arrivals(path):
    """Return the register and clock gate pins of a clock report (make clock-check) with their arrival in ps."""
    if not path.is_file():
        raise Fault(f"no clock report {path}")
    arrivals = {}
    gates = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            inst, pin = row["pin"].replace("\\", "").rsplit("/", 1)
            if "flop" in row.get("kind", ""):
                arrivals[(inst, pin)] = float(row["arrival_ps"])
            elif "gate" in row.get("kind", ""):
                gates[inst] = float(row["arrival_ps"])
    if not arrivals:
        raise Fault(f"{path} lists no register clock pin")
    return arrivals, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", type=Path)
    parser.add_argument("clock_csv", type=Path, help="clock_CORNER.csv of make clock-check")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--group", action="append", default=[], help="register name pattern to place against the mean")
    parser.add_argument("--gates", help="clock gate name pattern, whose registers are listed by gate with their hold cells")
    args = parser.parse_args()

    try:
        directions = read_pin_directions(args.lef)
        masters, nets = read_def(args.def_path)
        arrivals, gate_arrivals = read_arrivals(args.clock_csv)
    except Fault as fault:
        sys.exit(f"clock_levels: FAIL, {fault}")
    print(f"clock_levels: {args.def_path}, {len(arrivals)} register clock pins in {args.clock_csv}")

    # Index each pin's net and each net's driver
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst != "PIN" and directions.get(masters[inst], {}).get(pin) == "OUTPUT":
                driver[net] = inst

    # Walk each register's clock up to the pin
    def chain_of(inst, pin):
        chain = []
        while True:
            source = driver.get(net_of.get((inst, pin)))
            if source is None:
                return chain
            chain.append(source)
            inst, pin = source, "CLK" if masters[source].startswith("ICG") else "A"
            if len(chain) > 40:
                raise Fault(f"clock of {inst} loops")

    by_tap = defaultdict(list)
    below = defaultdict(Counter)
    ahead = defaultdict(Counter)
    chains = {}
    free = Counter()
    gated = defaultdict(set)
    try:
        for (inst, pin), arrival in arrivals.items():
            if inst not in masters:
                raise Fault(f"register {inst} of the clock report is not in {args.def_path}")
            chain = chain_of(inst, pin)
            taps = [cell for cell in chain if cell.startswith("clock_tap_buffer_")]
            if len(taps) != 1:
                raise Fault(f"register {inst} hangs under {len(taps)} tap buffers")
            tap = taps[0].removeprefix("clock_tap_buffer_")
            level = chain.index(taps[0])
            by_tap[tap].append(arrival)
            gate = next((cell for cell in chain[:level] if masters[cell].startswith("ICG")), None)
            if gate is None:
                free[tap] += 1
            else:
                gated[tap].add(gate)
            below[tap][level] += 1
            ahead[tap][len(chain) - level - 1] += 1
            chains[(inst, pin)] = chain
    except Fault as fault:
        sys.exit(f"clock_levels: FAIL, {fault}")

    # Print the registers of each tap, with the buffer levels below the tap and ahead of it
    everything = list(arrivals.values())
    mean = statistics.mean(everything)
    print(f"clock_levels: registers from {min(everything):.1f} to {max(everything):.1f} ps, mean {mean:.1f} ps")
    for tap in sorted(by_tap):
        values = by_tap[tap]
        levels = ", ".join(f"{level}: {count}" for level, count in sorted(below[tap].items()))
        trunk = ", ".join(f"{level}: {count}" for level, count in sorted(ahead[tap].items()))
        print(f"tap {tap}: {len(values)} registers, {min(values):.1f} to {max(values):.1f} ps, mean {statistics.mean(values):.1f} ps;"
              f" cells below the tap {{{levels}}}; cells from the pin to the tap {{{trunk}}}")
        print(f"tap {tap}: {len(gated[tap])} clock gates and {free[tap]} ungated registers below it")

    # Print the latest register's clock path
    latest = max(arrivals, key=arrivals.get)
    print(f"latest register {latest[0]}/{latest[1]} at {arrivals[latest]:.1f} ps, {len(chains[latest])} cells from the pin:")
    for cell in reversed(chains[latest]):
        loads = len(nets[net_of[(cell, "GCLK" if masters[cell].startswith("ICG") else "Y")]]) - 1
        print(f"  {cell} {masters[cell]}, fanout {loads}")

    # Place each named group against the mean
    for pattern in args.group:
        values = [arrival for (inst, pin), arrival in arrivals.items() if re.match(pattern, inst)]
        if not values:
            sys.exit(f"clock_levels: FAIL, no register matches {pattern}")
        print(f"group {pattern}: {len(values)} registers at {statistics.mean(values) - mean:+.1f} ps from the mean"
              f" ({min(values) - mean:+.1f} to {max(values) - mean:+.1f})")

    # List the registers of each matching gate, with the hold cells in line with their data pins
    if args.gates:
        by_gate = defaultdict(list)
        for (inst, pin), chain in chains.items():
            gate = next((cell for cell in chain if masters[cell].startswith("ICG")), None)
            if gate is None or not re.match(args.gates, gate):
                continue
            hold = 0
            source = driver.get(net_of.get((inst, "D")))
            while source and HOLD_NAME.match(source):
                hold += 1
                source = driver.get(net_of.get((source, "A")))
            by_gate[gate].append((arrivals[(inst, pin)] - mean, hold))
        if not by_gate:
            sys.exit(f"clock_levels: FAIL, no register under a gate that matches {args.gates}")
        for gate in sorted(by_gate, key=lambda name: gate_arrivals.get(name, 0.0)):
            rows = by_gate[gate]
            print(f"gate {gate}: clock at {gate_arrivals.get(gate, float('nan')):.1f} ps, {len(rows)} registers at"
                  f" {statistics.mean(row[0] for row in rows):+.1f} ps from the mean,"
                  f" {statistics.mean(row[1] for row in rows):.2f} hold cells at each data pin")


if __name__ == "__main__":
    main()
