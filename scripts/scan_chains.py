#!/usr/bin/env python3
"""Scan chain trace of a netlist"""

import argparse
import gzip
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# Spare flops stay off the chains and are counted apart
SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\S")


def progress(text):
    print(f"scan_chains: {text}", flush=True)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.has_latch = False


# Liberty functions

def expression(text):
    """Parse a Liberty function into a callable of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def any_of():
        terms = [all_of()]
        while peek() in ("+", "|"):
            take()
            terms.append(all_of())
        return lambda values: any(term(values) for term in terms)

    def all_of():
        factors = [either()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(either())
        return lambda values: all(factor(values) for factor in factors)

    def either():
        operands = [negation()]
        while peek() == "^":
            take()
            operands.append(negation())
        return lambda values: sum(operand(values) for operand in operands) % 2 == 1

    def negation():
        if peek() == "!":
            take()
            inner = negation()
            return lambda values: not inner(values)
        node = primary()
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = any_of()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
            return node
        if token in ("0", "1"):
            return lambda values: token == "1"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unparsed function '{text}'")
        return lambda values: bool(values[token])

    node = any_of()
    if peek() is not None:
        raise ValueError(f"unparsed function '{text}'")
    return node


def read_liberty(paths):
    """Read pin directions, functions and flop states of every cell."""
    cells = {}
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)")
    attribute = re.compile(r"^\s*(direction|function|next_state)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lines:
            for line in lines:
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None:
                        pin = name.strip()
                    elif kind == "ff" and cell is not None:
                        cell.state = [part.strip() for part in name.split(",")]
                        pin = None
                    elif kind == "latch" and cell is not None:
                        cell.has_latch = True
                        pin = None
                    continue
                match = attribute.match(line)
                if not match or cell is None:
                    continue
                key, value = match.groups()
                if key == "next_state":
                    cell.next_state = value
                elif pin is not None and key == "direction":
                    cell.directions.setdefault(pin, value)
                elif pin is not None and key == "function":
                    cell.functions.setdefault(pin, value)
    return cells


def classify(cell):
    """Name a cell's part in a shift path (flop, buffer or other), the pin it passes through, and its inversion."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]

    # Flops whose SE pin selects SI
    if cell.state and cell.next_state and {"SE", "SI"} <= set(inputs) and len(outputs) == 1 and outputs[0] in cell.functions:
        output = outputs[0]
        state = expression(cell.next_state)
        function = expression(cell.functions.get(output, ""))
        seen = set()
        for scan_data in (0, 1):
            for values in ({pin: 0 for pin in inputs}, {pin: 1 for pin in inputs}):
                values.update(SE=1, SI=scan_data)
                stored = state(values)
                result = function({cell.state[0]: stored, cell.state[1]: not stored})
                seen.add((scan_data, int(result)))
        if seen == {(0, 0), (1, 1)}:
            return "flop", output, 0
        if seen == {(0, 1), (1, 0)}:
            return "flop", output, 1
        return "other", None, 0

    # Single-input cells without state
    if len(inputs) == 1 and len(outputs) == 1 and not cell.state and not cell.has_latch and outputs[0] in cell.functions:
        function = expression(cell.functions[outputs[0]])
        results = (function({inputs[0]: 0}), function({inputs[0]: 1}))
        if results == (False, True):
            return "buffer", inputs[0], 0
        if results == (True, False):
            return "buffer", inputs[0], 1
    return "other", None, 0


# Netlist

class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.instances = {}
        self.nets = defaultdict(list)


def bus_bits(name, width_range):
    if width_range is None:
        return [name]
    high, low = (int(part) for part in width_range[1:-1].split(":"))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    """Read a flat structural netlist: ports, and instances with their pin connections."""
    netlist = Netlist()
    tokens = TOKEN.findall(Path(path).read_text())
    position = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < count:
        token = tokens[position]
        if token == "module":
            netlist.name = tokens[position + 1]
            position = statement_end(position) + 1
        elif token in ("input", "output", "inout"):
            end = statement_end(position)
            width = tokens[position + 1] if tokens[position + 1].startswith("[") else None
            for name in tokens[position + (2 if width else 1):end]:
                if name != ",":
                    for bit in bus_bits(name, width):
                        netlist.ports[bit] = token
            position = end + 1
        elif token in ("wire", "assign"):
            if token == "assign":
                raise ValueError(f"assign statement at token {position}: not a flat cell netlist")
            position = statement_end(position) + 1
        elif token == "endmodule":
            position += 1
        else:
            # Instance: CELL NAME ( .PIN(NET), .PIN({NET, ...}) );
            master = token
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                raise ValueError(f"unparsed statement at '{master} {name}'")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise ValueError(f"unparsed connection of {name} at '{tokens[position]}'")
                pin = tokens[position + 1]
                position += 3
                concatenation = tokens[position] == "{"
                nets = []
                while tokens[position] != ")":
                    if tokens[position] not in ("{", "}", ","):
                        nets.append(tokens[position])
                    position += 1
                position += 1
                if concatenation:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif nets:
                    pins[pin] = nets[0]
            if tokens[position + 1] != ";":
                raise ValueError(f"unparsed end of instance {name}")
            position += 2
            netlist.instances[name] = (master, pins)
            for pin, net in pins.items():
                netlist.nets[net].append((name, pin))
    return netlist


def direction(cells, master, pin):
    cell = cells.get(master)
    if cell is None:
        return None
    return cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))


# Chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.flop_inversions = 0
        self.fault = None

    @property
    def inverting(self):
        return (self.inverters + self.flop_inversions) % 2


def trace(netlist, cells, kinds, index):
    """Walk from scan_out back to scan_in through buffers, inverters and the SI pins of scan flops."""
    chain = Chain(index)
    net = f"scan_out[{index}]"
    visited = set()
    while chain.fault is None:
        if netlist.ports.get(net) == "input":
            if net != f"scan_in[{index}]":
                chain.fault = f"starts at input {net}"
            break
        if net in visited:
            chain.fault = f"loops at net {net}"
            break
        visited.add(net)

        drivers = [(name, pin) for name, pin in netlist.nets.get(net, [])
                   if direction(cells, netlist.instances[name][0], pin) != "input"]
        if len(drivers) != 1:
            found = ", ".join(f"{name}/{pin}" for name, pin in drivers) or "none"
            chain.fault = f"has net {net} with drivers: {found}"
            break
        name, pin = drivers[0]
        master, pins = netlist.instances[name]
        kind, through, inverting = kinds.get(master, ("other", None, 0))
        if kind == "flop" and pin == through:
            chain.flops.append(name)
            chain.flop_inversions += inverting
            net = pins.get("SI")
        elif kind == "buffer":
            chain.buffers += 1 - inverting
            chain.inverters += inverting
            net = pins.get(through)
        else:
            chain.fault = f"passes through {master} {name}/{pin}"
        if net is None:
            chain.fault = f"has an open input at {name}"
    chain.flops.reverse()
    return chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the flow stitched")
    parser.add_argument("--out", required=True, help="folder for the chain table and the bench header")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Read the cells and the netlist
    cells = read_liberty(args.liberty)
    kinds = {name: classify(cell) for name, cell in cells.items()}
    progress(f"read {len(cells)} cells from {len(args.liberty)} Liberty files")
    netlist = read_netlist(args.netlist)
    masters = defaultdict(int)
    for master, _ in netlist.instances.values():
        masters[master] += 1
    progress(f"read {args.netlist}: module {netlist.name}, {len(netlist.instances)} instances, {len(netlist.nets)} nets")

    # Give pinless cells that the Liberty lacks an empty model
    faults = []
    physical = sorted(master for master in masters if master not in cells)
    for master in physical:
        connected = [name for name, (cell, pins) in netlist.instances.items() if cell == master and pins]
        if connected:
            faults.append(f"{master} has no Liberty view but {len(connected)} instances connect pins")
    with open(out / "physical.v", "w") as models:
        for master in physical:
            models.write(f"module {master};\nendmodule\n")
    progress(f"{len(physical)} physical cell types without pins: {' '.join(physical) or 'none'}")

    # Check the scan ports against the flow's chain count
    for bus in ("scan_in", "scan_out"):
        width = sum(1 for port in netlist.ports if port.startswith(f"{bus}["))
        if width != args.chains:
            faults.append(f"{bus} has {width} bits, the flow stitched {args.chains} chains")

    # Count flops that no chain can reach
    all_scan_flops = {name for name, (master, _) in netlist.instances.items() if kinds.get(master, ("",))[0] == "flop"}
    spare_flops = {name for name in all_scan_flops if name.startswith(SPARE_PREFIX)}
    scan_flops = all_scan_flops - spare_flops
    plain = [name for name, (master, _) in netlist.instances.items()
             if master in cells and cells[master].state and name not in all_scan_flops]
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0]}")

    # Trace every chain
    owner = {}
    chains = []
    for index in range(args.chains):
        chain = trace(netlist, cells, kinds, index)
        if chain.fault:
            faults.append(f"chain {index} {chain.fault}, {len(chain.flops)} flops before scan_out[{index}]")
        for flop in chain.flops:
            if flop in owner:
                faults.append(f"chain {index} shares {flop} with chain {owner[flop]}")
            owner.setdefault(flop, index)
        polarity = "inverting" if chain.inverting else "non-inverting"
        progress(f"chain {index}: {len(chain.flops)} flops, {chain.buffers} buffers, {chain.inverters} inverters, {polarity}")
        chains.append(chain)

    # Every scan flop sits on exactly one chain, and no spare flop on any
    orphans = sorted(scan_flops - set(owner))
    if orphans:
        faults.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
    chained_spares = sorted(spare_flops & set(owner))
    if chained_spares:
        faults.append(f"{len(chained_spares)} spare flops on a chain, first {chained_spares[0]}")
    progress(f"{len(owner)} of {len(scan_flops)} scan flops on {args.chains} chains, {len(spare_flops)} spare flops apart")

    # Write the chain table and the order of every chain
    with open(out / "chains.tsv", "w") as summary:
        summary.write("chain\tlength\tinverting\tbuffers\tinverters\tfirst\tlast\n")
        for chain in chains:
            first, last = (chain.flops[0], chain.flops[-1]) if chain.flops else ("-", "-")
            summary.write(f"{chain.index}\t{len(chain.flops)}\t{chain.inverting}\t{chain.buffers}\t{chain.inverters}\t{first}\t{last}\n")
    with open(out / "chain_order.txt", "w") as order:
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                order.write(f"{chain.index} {position} {flop}\n")

    # Write the bench header
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    inverting = ", ".join(f"1'b{chain.inverting}" for chain in chains)
    with open(out / "scan_chains.svh", "w") as header:
        header.write(f"localparam int CHAINS = {args.chains};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverting}}};\n")

    for fault in faults:
        progress(f"FAIL {fault}")
    progress(f"{'FAIL' if faults else 'ok'}, {len(faults)} faults, {time.time() - start:.1f} s, table {out / 'chains.tsv'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
