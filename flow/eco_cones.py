#!/usr/bin/env python3
"""Functional ECO cones between a routed netlist and a resynthesized one."""

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)


def log(text):
    print(f"eco-cones: {text}", flush=True)


# Liberty: pin directions and output functions of every cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = cell_body(text, match.end())
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = cell_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = cell_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                width = bus_width(text, bus_body)
                for bit in range(width):
                    pins[f"{bus.group(1)}[{bit}]"] = {
                        "direction": direction.group(1) if direction else "input",
                        "function": None,
                        "clock": False,
                    }
            cells[name] = {
                "pins": pins,
                "sequential": bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body)),
                "macro": "fakeram" in name,
            }
    return cells


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def bus_width(text, bus_body):
    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", bus_body).group(1)
    definition = re.search(r"type\s*\(\s*\"?" + bus_type + r"\"?\s*\)\s*\{([^}]*)\}", text).group(1)
    return int(re.search(r"bit_width\s*:\s*(\d+)", definition).group(1))


def compile_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONE", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    return compile(expression.strip(), function, "eval")


# Verilog netlists: ports, instances and their pin connections

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.insts = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            self.parse(list(tokens_of(handle.read())))
        for inst, (master, pins) in self.insts.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = cell["pins"].get(pin, {}).get("direction", "input") if cell else "input"
                if direction == "output":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("<port>", port)
            else:
                self.loads[port].append(("<port>", port))

    def parse(self, tokens):
        index = 0
        while tokens[index] != ("name", "module"):
            index += 1
        while tokens[index] != ("symbol", ";"):
            index += 1
        index += 1
        while index < len(tokens):
            kind, value = tokens[index]
            if value == "endmodule":
                break
            statement = []
            while tokens[index] != ("symbol", ";"):
                statement.append(tokens[index])
                index += 1
            index += 1
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                self.declare(head, statement[1:])
            elif head == "assign":
                raise SystemExit(f"eco-cones: {self.path} has an assign statement, which is not read")
            else:
                self.instance(statement)

    def declare(self, kind, statement):
        width = None
        rest = statement
        if rest and rest[0] == ("symbol", "["):
            high = int(rest[1][1])
            low = int(rest[3][1])
            width = (high, low)
            rest = rest[5:]
        for token in rest:
            if token[0] != "name":
                continue
            if kind == "wire":
                continue
            if width:
                high, low = width
                self.widths[token[1]] = width
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{token[1]}[{bit}]"] = kind
            else:
                self.ports[token[1]] = kind

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ("symbol", "."):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ("symbol", "("):
                        depth += 1
                    elif token == ("symbol", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                nets = self.expression(statement[start:end])
                if len(nets) == 1 and not self.is_bus(master, pin):
                    pins[pin] = nets[0]
                elif nets:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.insts[name] = (master, pins)

    def is_bus(self, master, pin):
        cell = self.cells.get(master)
        return bool(cell) and f"{pin}[0]" in cell["pins"]

    def expression(self, tokens):
        nets = []
        index = 0
        while index < len(tokens):
            kind, value = tokens[index]
            if kind == "name":
                if index + 3 < len(tokens) + 1 and index + 1 < len(tokens) and tokens[index + 1] == ("symbol", "["):
                    nets.append(f"{value}[{tokens[index + 2][1]}]")
                    index += 4
                    continue
                if value in self.widths:
                    high, low = self.widths[value]
                    step = -1 if high >= low else 1
                    nets.extend(f"{value}[{bit}]" for bit in range(high, low + step, step))
                else:
                    nets.append(value)
            elif kind == "const":
                raise SystemExit(f"eco-cones: {self.path} has a constant {value}, which is not read")
            index += 1
        return nets


# Signatures: random simulation of every net from named leaves

class Simulator:
    def __init__(self, netlist, seed, vectors, held):
        self.netlist = netlist
        self.vectors = vectors
        self.mask = (1 << vectors) - 1
        self.seed = seed
        self.held = held
        self.values = {}
        self.functions = {}

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        return generator.getrandbits(self.vectors)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inst, pin = self.netlist.drivers.get(current, (None, None))
            if inst is None:
                raise SystemExit(f"eco-cones: net {current} in {self.netlist.path} has no driver")
            if inst == "<port>":
                self.values[current] = self.held.get(pin, self.leaf(f"port:{pin}")) & self.mask
                stack.pop()
                continue
            master, pins = self.netlist.insts[inst]
            cell = self.netlist.cells[master]
            if cell["macro"]:
                self.values[current] = self.leaf(f"macro:{inst}/{pin}")
                stack.pop()
                continue
            if cell["sequential"]:
                self.values[current] = self.leaf(f"reg:{inst}/{pin}")
                stack.pop()
                continue
            function = cell["pins"][pin]["function"]
            inputs = [p for p, info in cell["pins"].items() if info["direction"] == "input"]
            missing = [pins[p] for p in inputs if p in pins and pins[p] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.functions.get((master, pin))
            if code is None:
                code = compile_function(function)
                self.functions[(master, pin)] = code
            scope = {p: self.values[pins[p]] for p in inputs if p in pins}
            scope["ONE"] = self.mask
            scope["ZERO"] = 0
            self.values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# Endpoints: register data pins, macro and clock-gate inputs, output ports

def endpoints(netlist, scan_pins):
    found = {}
    for inst, (master, pins) in netlist.insts.items():
        cell = netlist.cells.get(master)
        if cell is None:
            continue
        if not (cell["sequential"] or cell["macro"]):
            continue
        for pin, net in pins.items():
            info = cell["pins"].get(pin)
            if info is None or info["direction"] != "input" or info["clock"] or pin in scan_pins or net is None:
                continue
            if pin == "clk" or pin == "CLK":
                continue
            found[(inst, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            found[("<port>", port)] = port
    return found


def balanced(signature, vectors, least):
    ones = bin(signature).count("1")
    return least <= ones <= vectors - least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database, for places")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--held", nargs="*", default=["scan_en=0"])
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--least", type=int, default=64, help="fewest ones or zeros of a reused net")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--reuse-fanout", type=int, default=8, help="most loads of a reused start net")
    parser.add_argument("--tap-loads", type=int, default=2, help="new loads on a start net that get their own buffer")
    parser.add_argument("--tap-cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    args = parser.parse_args()

    log(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    log(f"{len(cells)} cells read")

    log(f"reading {args.start}")
    start = Netlist(args.start, cells)
    log(f"reading {args.synth}")
    synth = Netlist(args.synth, cells)
    log(f"start {len(start.insts)} instances, synthesis {len(synth.insts)} instances")

    held = {}
    for item in args.held:
        name, value = item.split("=")
        held[name] = (1 << args.vectors) - 1 if value == "1" else 0
    start_sim = Simulator(start, args.seed, args.vectors, held)
    synth_sim = Simulator(synth, args.seed, args.vectors, held)

    # Compare every endpoint of the changed RTL with the start
    scan_pins = {"SI", "SE"}
    start_ends = endpoints(start, scan_pins)
    synth_ends = endpoints(synth, scan_pins)
    changed = []
    added = []
    for key, net in sorted(synth_ends.items()):
        if key[0] == "<port>" and any(key[1].startswith(port + "[") or key[1] == port for port in args.skip_ports):
            continue
        if key not in start_ends:
            if key[0] in start.insts:
                raise SystemExit(f"eco-cones: {key[0]}/{key[1]} has no counterpart pin in the start")
            added.append(key)
            continue
        if synth_sim.value(net) != start_sim.value(start_ends[key]):
            changed.append(key)
    removed = sorted(key for key in start_ends if key not in synth_ends and key[0] not in synth.insts
                     and key[0] != "<port>" and start.cells[start.insts[key[0]][0]]["sequential"]
                     and not start.insts[key[0]][0].startswith("ICG"))
    # Spare flops stand apart from the function and are no registers of the RTL
    start_flops = {inst for inst, (master, _) in start.insts.items() if master.startswith("SDFH") and not inst.startswith("spare_")}
    synth_flops = {inst for inst, (master, _) in synth.insts.items() if master.startswith("DFFHQN")}
    gone = sorted(start_flops - synth_flops)
    if gone:
        raise SystemExit(f"eco-cones: {len(gone)} registers of the start are not in the changed RTL, first {gone[:5]}")
    log(f"{len(changed)} endpoints changed, {len(added)} endpoints new")

    # Index the start's nets by signature, for reuse
    log("simulating the start netlist")
    by_signature = {}
    clock_like = set()
    for inst, (master, pins) in start.insts.items():
        cell = start.cells.get(master)
        if cell and (cell["sequential"] or cell["macro"]):
            for pin, info in cell["pins"].items():
                if info["clock"] and pin in pins:
                    clock_like.add(pins[pin])
    for net, (inst, pin) in start.drivers.items():
        if net in clock_like or inst == "<port>":
            continue
        master = start.insts[inst][0]
        cell = start.cells.get(master)
        if cell is None or cell["sequential"] or cell["macro"]:
            continue
        if master.startswith("TIE"):
            continue
        if len(start.loads.get(net, [])) > args.reuse_fanout:
            continue
        signature = start_sim.value(net)
        if balanced(signature, args.vectors, args.least):
            by_signature.setdefault(signature, []).append(net)

    # Places of the start's cells
    places = {}
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))

    def register_net(inst, pin):
        return start.insts[inst][1].get(pin)

    # Copy each changed or new endpoint's cone, cut where a start net has the same signature
    new_cells = []
    new_nets = {}
    reused = {}
    mapped = {}
    counter = [0]

    def fresh_net():
        counter[0] += 1
        name = f"{args.prefix}_net_{counter[0]}"
        new_nets[name] = True
        return name

    new_registers = sorted({key[0] for key in added if key[0] != "<port>"})
    register_outputs = {}
    for inst in new_registers:
        master, pins = synth.insts[inst]
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, {}).get("direction") == "output" and net is not None:
                register_outputs[net] = fresh_net()

    def anchor_of(key):
        inst = key[0]
        if inst in places:
            return places[inst]
        return None

    def map_net(net, anchor):
        if net in mapped:
            return mapped[net]
        if net in register_outputs:
            mapped[net] = ("new", register_outputs[net])
            return mapped[net]
        inst, pin = synth.drivers[net]
        if inst == "<port>":
            target = start_port_net(pin)
            mapped[net] = ("start", target)
            return mapped[net]
        master = synth.insts[inst][0]
        cell = cells[master]
        if cell["sequential"] or cell["macro"]:
            if inst not in start.insts:
                raise SystemExit(f"eco-cones: {inst} drives the cone but is not in the start")
            target = register_net(inst, pin)
            if target is None:
                raise SystemExit(f"eco-cones: {inst}/{pin} is unconnected in the start")
            mapped[net] = ("start", target)
            return mapped[net]
        signature = synth_sim.value(net)
        candidates = by_signature.get(signature)
        if candidates:
            target = nearest(candidates, anchor)
            reused[net] = target
            mapped[net] = ("start", target)
            return mapped[net]
        counter[0] += 1
        name = f"{args.prefix}_cell_{counter[0]}"
        connections = {}
        master_pins = synth.insts[inst][1]
        outputs = {}
        for other_pin, other_net in master_pins.items():
            if cell["pins"][other_pin]["direction"] == "output" and other_net is not None:
                outputs[other_pin] = other_net
        for other_pin, other_net in outputs.items():
            mapped[other_net] = ("new", fresh_net())
            connections[other_pin] = mapped[other_net][1]
        for other_pin, other_net in master_pins.items():
            if other_pin in outputs or other_net is None:
                continue
            connections[other_pin] = map_net(other_net, anchor)[1]
        new_cells.append({"name": name, "master": master, "pins": connections, "from": inst})
        return mapped[net]

    def start_port_net(port):
        loads = start.loads.get(port, [])
        if len(loads) == 1:
            inst, pin = loads[0]
            master = start.insts[inst][0]
            if master.startswith("BUF"):
                for other_pin, other_net in start.insts[inst][1].items():
                    if other_pin == "Y":
                        return other_net
        return port

    def nearest(candidates, anchor):
        if anchor is None or len(candidates) == 1:
            return sorted(candidates)[0]

        def distance(net):
            inst = start.drivers[net][0]
            place = places.get(inst)
            if place is None:
                return float("inf")
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(sorted(candidates), key=distance)

    reconnect = []
    for key in changed:
        inst, pin = key
        anchor = anchor_of(key)
        target = map_net(synth_ends[key], anchor)
        reconnect.append({"inst": inst, "pin": pin, "net": target[1], "kind": target[0]})

    registers = []
    for inst in new_registers:
        master, pins = synth.insts[inst]
        leaf_places = []
        connections = {}
        for pin, net in pins.items():
            info = cells[master]["pins"][pin]
            if info["direction"] == "output":
                connections[pin] = register_outputs[net]
            elif info["clock"]:
                connections[pin] = ("clock", net)
        registers.append({"name": inst, "master": master, "pins": connections, "data": pins})
    for register in registers:
        for pin, net in register["data"].items():
            info = cells[register["master"]]["pins"][pin]
            if info["direction"] == "input" and not info["clock"]:
                register["pins"][pin] = map_net(net, None)[1]

    # Peers on the same clock, for the clock leaf and the scan chain of each new register
    synth_clock = {}
    for inst, (master, pins) in synth.insts.items():
        if master.startswith("DFFHQN"):
            synth_clock[inst] = pins.get("CLK")
    peers = {}
    for register in registers:
        clock = register["pins"]["CLK"][1]
        module = register["name"].split(".")[0]
        peers[register["name"]] = sorted(
            inst for inst, net in synth_clock.items()
            if net == clock and inst in start_flops and inst.split(".")[0] == module)
        if not peers[register["name"]]:
            raise SystemExit(f"eco-cones: no register of the start shares the clock of {register['name']}")

    # Give a start net that takes several new loads a buffer of its own
    # The start nets are held in repair, so the new loads hang on a net that repair may buffer.
    new_loads = defaultdict(list)
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if net not in new_nets and cells[cell["master"]]["pins"][pin]["direction"] == "input":
                new_loads[net].append((cell, pin))
    taps = 0
    for net, pins in sorted(new_loads.items()):
        if len(pins) < args.tap_loads:
            continue
        taps += 1
        counter[0] += 1
        tapped = fresh_net()
        for cell, pin in pins:
            cell["pins"][pin] = tapped
        new_cells.append({"name": f"{args.prefix}_tap_{counter[0]}", "master": args.tap_cell,
                          "pins": {"A": net, "Y": tapped}, "from": "tap"})
    log(f"{taps} start nets feed their new loads through a buffer")

    # Write the plan
    def quote(name):
        return "{" + name + "}"

    with open(args.plan, "w") as plan:
        plan.write("# Functional ECO plan, written by flow/eco_cones.py\n")
        plan.write(f"# start {args.start}, changed RTL {args.synth}\n\n")
        plan.write("set eco_nets {\n")
        for name in sorted(new_nets):
            plan.write(f"  {quote(name)}\n")
        plan.write("}\n\nset eco_cells {\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(cell["pins"].items()))
            plan.write(f"  {{{quote(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        plan.write("}\n\nset eco_registers {\n")
        for register in registers:
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in sorted(register["pins"].items()) if pin != "CLK")
            peer_list = " ".join(quote(peer) for peer in peers[register["name"]])
            plan.write(f"  {{{quote(register['name'])} {register['master']} {{{pins}}} {{{peer_list}}}}}\n")
        plan.write("}\n\nset eco_reconnect {\n")
        for item in reconnect:
            plan.write(f"  {{{quote(item['inst'])} {item['pin']} {quote(item['net'])}}}\n")
        plan.write("}\n")

    # Count the start cells left without loads and the start nets whose pins change
    loads = {net: set(pins) for net, pins in start.loads.items()}
    touched = set()
    for cell in new_cells:
        for pin, net in cell["pins"].items():
            if net not in new_nets:
                loads.setdefault(net, set()).add((cell["name"], pin))
                touched.add(net)
    for register in registers:
        for pin, net in register["pins"].items():
            if pin != "CLK" and net not in new_nets:
                loads.setdefault(net, set()).add((register["name"], pin))
                touched.add(net)
    for item in reconnect:
        old = start_ends[(item["inst"], item["pin"])]
        loads[old].discard((item["inst"], item["pin"]))
        touched.add(old)
        if item["net"] not in new_nets:
            touched.add(item["net"])
    dead = set()
    queue = [item for item in reconnect]
    changed_any = True
    while changed_any:
        changed_any = False
        for net in list(touched):
            if loads.get(net) or net in start.ports:
                continue
            inst = start.drivers.get(net, (None,))[0]
            if inst in (None, "<port>") or inst in dead:
                continue
            master, pins = start.insts[inst]
            cell = start.cells.get(master)
            if cell is None or cell["sequential"] or cell["macro"]:
                continue
            outputs = [n for p, n in pins.items() if cell["pins"][p]["direction"] == "output" and n]
            if any(loads.get(n) for n in outputs):
                continue
            dead.add(inst)
            changed_any = True
            for p, n in pins.items():
                if cell["pins"][p]["direction"] == "input" and n:
                    loads[n].discard((inst, p))
                    touched.add(n)
    touched_start = {net for net in touched if net in start.drivers or net in start.loads}

    summary = {
        "start": args.start,
        "synth": args.synth,
        "endpoints_changed": [f"{inst}/{pin}" for inst, pin in changed],
        "endpoints_new": [f"{inst}/{pin}" for inst, pin in added],
        "registers_new": new_registers,
        "cells_new": len(new_cells),
        "cells_new_by_master": dict(sorted(count_masters(new_cells).items())),
        "nets_new": len(new_nets),
        "nets_reused": len(reused),
        "removed_endpoints": [f"{inst}/{pin}" for inst, pin in removed],
        "cells_dead": len(dead),
        "cells_dead_names": sorted(dead),
        "cells_dead_by_master": dict(sorted(count_masters([{"master": start.insts[i][0]} for i in dead]).items())),
        "start_nets_touched": len(touched_start),
    }
    with open(args.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    log(f"{len(new_registers)} new registers, {len(changed)} changed endpoints, "
        f"{len(new_cells)} new cells, {len(new_nets)} new nets, {len(reused)} start nets reused")
    log(f"{len(dead)} start cells left without loads, {len(touched_start)} start nets change pins")
    log(f"plan {args.plan}, summary {args.report}")


def count_masters(new_cells):
    counts = defaultdict(int)
    for cell in new_cells:
        counts[cell["master"]] += 1
    return counts


if __name__ == "__main__":
    main()
