#!/usr/bin/env python3
"""Metal-only ECO from the spare cells."""

import argparse
import json
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_cones import Netlist, Simulator, endpoints, read_liberty  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+?)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d+)_tie_(low|high)$")
SUFFIX = "_ASAP7_75t_R"

# Slow-corner stage delay of each spare type: ps, and ps per fF of load
DRIVE = {"INVx1": (15, 7), "BUFx2": (35, 4), "NAND2xp5": (20, 12), "NOR2xp33": (25, 17), "AOI21xp5": (25, 15),
         "OAI21xp5": (25, 14), "AOI22xp5": (30, 16), "OAI22xp5": (30, 16), "XOR2xp5": (40, 20), "AO22x1": (45, 6)}
WIRE_FF_PER_UM = 0.2
PIN_FF = 0.6


def log(text):
    print(f"spare-eco: {text}", flush=True)


# Signatures with leaves of several densities
# Plain random leaves never reach a wide zero or ones detect, so each block of
# vectors sets a leaf bit with another probability.

class BiasedSimulator(Simulator):
    BLOCKS = (("and", 1), ("and", 2), ("and", 3), ("and", 5), ("and", 7), ("or", 3), ("or", 5), ("or", 7))

    def leaf(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        width = self.vectors // len(self.BLOCKS)
        value = 0
        for index, (kind, depth) in enumerate(self.BLOCKS):
            word = generator.getrandbits(width)
            for _ in range(depth - 1):
                other = generator.getrandbits(width)
                word = word & other if kind == "and" else word | other
            value |= word << (index * width)
        return value


def read_places(path):
    places = {}
    with open(path) as handle:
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
    return places


def single_input_function(cell):
    inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
    outputs = [info["function"] for info in cell["pins"].values() if info["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] is None:
        return None
    function = outputs[0].replace(" ", "").strip("()")
    if function == inputs[0]:
        return "buffer"
    if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
        return "inverter"
    return None


# Cone: the changed endpoints and the new logic between reused nets

def cone(args):
    cells = read_liberty(args.liberty)
    log(f"{len(cells)} cells read from {len(args.liberty)} Liberty files")
    start = Netlist(args.start, cells)
    synth = Netlist(args.synth, cells)
    log(f"start {len(start.insts)} instances, synthesis {len(synth.insts)} instances")
    held = {"scan_en": 0}
    start_sim = BiasedSimulator(start, args.seed, args.vectors, held)
    synth_sim = BiasedSimulator(synth, args.seed, args.vectors, held)
    mask = (1 << args.vectors) - 1

    # Compare every endpoint
    scan_pins = {"SI", "SE"}
    start_ends = endpoints(start, scan_pins)
    synth_ends = endpoints(synth, scan_pins)
    changed = []
    for key, net in sorted(synth_ends.items()):
        if key[0] == "<port>" and key[1].startswith("scan_out"):
            continue
        if key not in start_ends:
            raise SystemExit(f"spare-eco: {key[0]}/{key[1]} is new, which a metal-only change can't add")
        if synth_sim.value(net) != start_sim.value(start_ends[key]):
            changed.append(key)
    start_flops = {inst for inst, (master, _) in start.insts.items() if master.startswith("SDFH") and not inst.startswith("spare_")}
    synth_flops = {inst for inst, (master, _) in synth.insts.items() if master.startswith("DFFHQN")}
    if start_flops != synth_flops:
        raise SystemExit(f"spare-eco: the registers differ, {len(synth_flops - start_flops)} new and "
                         f"{len(start_flops - synth_flops)} gone")
    if not changed:
        raise SystemExit("spare-eco: no endpoint changed")
    log(f"{len(changed)} endpoints changed of {len(synth_ends)}")

    # Group the changed endpoints by their new function
    groups = defaultdict(list)
    for key in changed:
        groups[synth_sim.value(synth_ends[key])].append(key)
    log(f"{len(groups)} new functions")

    # Climb each group's start nets through buffers while the whole fanout stays in the group
    def fanout_ends(net, seen=None):
        found = set()
        for inst, pin in start.loads.get(net, []):
            if inst == "<port>":
                found.add(("<port>", pin))
                continue
            master, pins = start.insts[inst]
            kind = single_input_function(start.cells[master]) if master in start.cells else None
            if kind == "buffer":
                output = [n for p, n in pins.items() if start.cells[master]["pins"][p]["direction"] == "output"][0]
                found |= fanout_ends(output)
            else:
                found.add((inst, pin))
        return found

    targets = []
    for signature, keys in groups.items():
        members = set(keys)
        roots = set()
        for key in keys:
            net = start_ends[key]
            while True:
                inst, pin = start.drivers[net]
                if inst == "<port>":
                    break
                master, pins = start.insts[inst]
                if single_input_function(start.cells[master]) != "buffer":
                    break
                above = [n for p, n in pins.items() if start.cells[master]["pins"][p]["direction"] == "input"][0]
                if not fanout_ends(above) <= members:
                    break
                net = above
            roots.add(net)
        covered = set()
        for root in roots:
            covered |= fanout_ends(root)
        if covered != members:
            raise SystemExit(f"spare-eco: the roots of a group reach {len(covered)} endpoints, not its {len(members)}")
        synth_net = synth_ends[keys[0]]
        for root in sorted(roots):
            targets.append({"root": root, "synth": synth_net, "driver": list(start.drivers[root]),
                            "endpoints": sorted(f"{i}/{p}" for i, p in fanout_ends(root))})
        log(f"function of {len(keys)} endpoints drives {len(roots)} start nets: {', '.join(sorted(roots))}")

    # Index reusable start nets by signature and by complement
    clock_like = set()
    for inst, (master, pins) in start.insts.items():
        cell = start.cells.get(master)
        if cell and (cell["sequential"] or cell["macro"]):
            for pin, info in cell["pins"].items():
                if info["clock"] and pin in pins:
                    clock_like.add(pins[pin])
    root_drivers = {target["driver"][0] for target in targets}
    by_signature = {}
    for net, (inst, pin) in start.drivers.items():
        if net in clock_like or inst == "<port>" or inst.startswith("spare_") or inst in root_drivers:
            continue
        master = start.insts[inst][0]
        cell = start.cells.get(master)
        if cell is None or cell["sequential"] or cell["macro"] or master.startswith("TIE"):
            continue
        if len(start.loads.get(net, [])) > args.reuse_fanout:
            continue
        by_signature.setdefault(start_sim.value(net), []).append(net)
    log(f"{len(by_signature)} start functions indexed for reuse")

    # Map the new function down to reused nets and register outputs
    inputs = {}
    statements = []
    mapped = {}

    def input_port(net, inverted):
        key = (net, inverted)
        if key not in inputs:
            inputs[key] = f"cut_{len(inputs)}"
        return inputs[key]

    def map_net(net):
        if net in mapped:
            return mapped[net]
        inst, pin = synth.drivers[net]
        if inst == "<port>":
            mapped[net] = input_port(pin, False)
            return mapped[net]
        master, pins = synth.insts[inst]
        cell = cells[master]
        if cell["sequential"] or cell["macro"]:
            target = start.insts[inst][1].get(pin)
            if target is None:
                raise SystemExit(f"spare-eco: {inst}/{pin} is open in the start")
            mapped[net] = input_port(target, False)
            return mapped[net]
        signature = synth_sim.value(net)
        for value, inverted in ((signature, False), (signature ^ mask, True)):
            candidates = by_signature.get(value)
            if candidates:
                mapped[net] = input_port(sorted(candidates)[0], inverted)
                return mapped[net]
        function = cell["pins"][pin]["function"]
        for other_pin, info in cell["pins"].items():
            if info["direction"] == "input" and other_pin in pins:
                function = re.sub(rf"\b{re.escape(other_pin)}\b", "{" + other_pin + "}", function)
        operands = {p: map_net(n) for p, n in pins.items() if cell["pins"].get(p, {}).get("direction") == "input"}
        name = f"node_{len(statements)}"
        mapped[net] = name
        expression = function.format(**operands).replace("!", "~").replace("*", "&").replace("+", "|")
        statements.append((name, expression, inst, master))
        return name

    outputs = {}
    for index, target in enumerate(targets):
        outputs[f"out_{index}"] = map_net(target["synth"])
    log(f"{len(statements)} synthesized cells in the cone, {len(inputs)} reused nets")

    # Write the cone as a module for mapping onto the spare types
    with open(args.verilog, "w") as handle:
        handle.write("// Cone of ECO logic, written by flow/spare_eco.py\n")
        ports = [name for name in inputs.values()] + list(outputs)
        handle.write(f"module eco_cone ({', '.join(ports)});\n")
        for name in inputs.values():
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output {name};\n")
        for name, _, _, _ in statements:
            handle.write(f"  wire {name};\n")
        for key, name in inputs.items():
            if key[1]:
                handle.write(f"  wire {name}_n = ~{name};\n")
        for name, expression, _, _ in statements:
            for key, port in inputs.items():
                if key[1]:
                    expression = re.sub(rf"\b{port}\b", f"{port}_n", expression)
            handle.write(f"  assign {name} = {expression};\n")
        for name, source in outputs.items():
            inverted = [key for key, port in inputs.items() if port == source and key[1]]
            handle.write(f"  assign {name} = {source + '_n' if inverted else source};\n")
        handle.write("endmodule\n")

    summary = {
        "start": args.start,
        "synth": args.synth,
        "endpoints_changed": [f"{inst}/{pin}" for inst, pin in changed],
        "targets": targets,
        "inputs": {port: {"net": net, "inverted": inverted} for (net, inverted), port in inputs.items()},
        "outputs": {name: targets[int(name.split("_")[1])]["root"] for name in outputs},
        "cone_cells": [{"name": inst, "master": master} for _, _, inst, master in statements],
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)

    # List the cone's ends by driver pin, for their times in the start
    def driver_pin(net):
        inst, pin = start.drivers[net]
        return pin if inst == "<port>" else f"{inst}/{pin}"

    with open(args.ends, "w") as handle:
        handle.write("# Ends of the ECO cone, written by flow/spare_eco.py\n")
        handle.write("set cone_inputs {\n")
        for (net, _), port in inputs.items():
            handle.write(f"  {{{port} {{{driver_pin(net)}}}}}\n")
        handle.write("}\nset cone_outputs {\n")
        for name in outputs:
            root = targets[int(name.split("_")[1])]["root"]
            handle.write(f"  {{{name} {{{driver_pin(root)}}}}}\n")
        handle.write("}\n")
    log(f"cone {args.verilog}, summary {args.json}, ends {args.ends}")


# Spares: each logic type on a spare of its own type or of a wider one with tied pins

def truth_table(function, pins, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(zip(pins, values))))


def substitutions(cells, types):
    """Every way to build each spare type's function on each spare type, one pin per input."""
    info = {}
    for kind in types:
        cell = cells[kind + SUFFIX]
        inputs = sorted(p for p, pin in cell["pins"].items() if pin["direction"] == "input")
        output, function = [(p, pin["function"]) for p, pin in cell["pins"].items() if pin["direction"] == "output"][0]
        info[kind] = (inputs, output, function)
    table = defaultdict(list)
    for logic, (logic_inputs, _, logic_function) in info.items():
        rows = [tuple((row >> bit) & 1 for bit in range(len(logic_inputs))) for row in range(1 << len(logic_inputs))]
        expected = [truth_table(logic_function, logic_inputs, row) for row in rows]
        for spare, (spare_inputs, spare_output, spare_function) in info.items():
            if len(spare_inputs) < len(logic_inputs):
                continue
            choices = logic_inputs + ["low", "high"]

            def assignments(index, used):
                if index == len(spare_inputs):
                    if len(used) == len(logic_inputs):
                        yield []
                    return
                for choice in choices:
                    if choice in used:
                        continue
                    for rest in assignments(index + 1, used | ({choice} if choice in logic_inputs else set())):
                        yield [choice] + rest

            for assignment in assignments(0, frozenset()):
                good = True
                for row, want in zip(rows, expected):
                    values = dict(zip(logic_inputs, row))
                    spare_values = [values.get(choice, 1 if choice == "high" else 0) for choice in assignment]
                    if truth_table(spare_function, spare_inputs, spare_values) != want:
                        good = False
                        break
                if good:
                    table[logic].append({"spare": spare, "pins": dict(zip(spare_inputs, assignment)),
                                         "output": spare_output})
    return table, info


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip().strip("{}").split()
    return settings


def place(args):
    summary = json.load(open(args.cone))
    cells = read_liberty(args.liberty)
    start = Netlist(args.start, cells)
    mapped = Netlist(args.mapped, cells)
    places = read_places(args.def_file)
    settings = read_settings(args.settings)
    mix = settings["spare_mix"]
    types = [mix[index] for index in range(0, len(mix), 2) if mix[index] != "SDFHx1"]
    table, info = substitutions(cells, types)
    log(f"{sum(len(options) for options in table.values())} ways to build {len(table)} types on the spares")

    # Spares, their clusters, pins and ties
    spares = {}
    for inst, (master, pins) in start.insts.items():
        match = SPARE.match(inst)
        if not match or match.group(2) == "SDFHx1":
            continue
        kind = master[:-len(SUFFIX)]
        for pin, net in pins.items():
            if cells[master]["pins"][pin]["direction"] == "output" and net is not None:
                raise SystemExit(f"spare-eco: spare {inst} already drives {net}")
        spares[inst] = {"kind": kind, "cluster": int(match.group(1)), "pins": pins, "place": places[inst]}
    ties = {}
    for net in start.drivers:
        match = TIE_NET.match(net)
        if match:
            ties[(int(match.group(1)), match.group(2))] = net
    log(f"{len(spares)} logic spares in {len({s['cluster'] for s in spares.values()})} clusters")

    # Cells of the mapped cone
    logic = {}
    for inst, (master, pins) in mapped.insts.items():
        kind = master[:-len(SUFFIX)]
        if kind not in table:
            raise SystemExit(f"spare-eco: mapped cell {inst} is a {master}, which no spare builds")
        logic[inst] = {"kind": kind, "pins": pins}
    inputs = summary["inputs"]
    outputs = summary["outputs"]
    for name, entry in inputs.items():
        if entry["inverted"]:
            raise SystemExit(f"spare-eco: cut {name} is an inverted reuse, which the mapping must absorb")

    # Where each net of the cone is pinned outside the spares
    def start_pins(net):
        found = []
        for inst, _ in [start.drivers.get(net, (None, None))] + start.loads.get(net, []):
            if inst and inst in places:
                found.append(places[inst])
        return found

    fixed = {}
    for port, entry in inputs.items():
        fixed[port] = start_pins(entry["net"])
    for port, root in outputs.items():
        fixed[port] = [places[inst] for inst, _ in start.loads.get(root, []) if inst in places]
    nets = defaultdict(list)
    for inst, cell in logic.items():
        for pin, net in cell["pins"].items():
            nets[net].append(inst)

    def net_cost(net, where):
        points = [where[inst] for inst in nets[net]]
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        cost = max(xs) - min(xs) + max(ys) - min(ys)
        if net in fixed and fixed[net]:
            middle = ((max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2)
            cost += min(abs(x - middle[0]) + abs(y - middle[1]) for x, y in fixed[net])
        return cost

    # Estimate the worst slack of the cone from a stage delay that grows with the driven wire
    times = {}
    with open(args.times) as handle:
        for line in handle:
            port, kind, value = line.split()
            times[port] = float(value)
    driver_place = {}
    for port, entry in inputs.items():
        inst = start.drivers[entry["net"]][0]
        driver_place[port] = places.get(inst, (0, 0))
    cell_outputs = {}
    for inst, cell in logic.items():
        master = mapped.insts[inst][0]
        cell_outputs[inst] = [n for p, n in cell["pins"].items() if cells[master]["pins"][p]["direction"] == "output"][0]
    drivers_of = {net: inst for inst, net in cell_outputs.items()}
    topological = []
    done = set()

    def visit(inst):
        if inst in done:
            return
        done.add(inst)
        for pin, net in logic[inst]["pins"].items():
            if net in drivers_of and net != cell_outputs[inst]:
                visit(drivers_of[net])
        topological.append(inst)
    for inst in sorted(logic):
        visit(inst)

    chosen_now = {}

    def worst_slack(where):
        arrival = {}
        for inst in topological:
            latest = 0.0
            for pin, net in logic[inst]["pins"].items():
                if net == cell_outputs[inst]:
                    continue
                if net in inputs:
                    x, y = driver_place[net]
                    distance = (abs(x - where[inst][0]) + abs(y - where[inst][1])) / args.dbu
                    latest = max(latest, times[net] + args.wire_ps * distance)
                else:
                    latest = max(latest, arrival[net])
            net = cell_outputs[inst]
            length = net_cost(net, where) / args.dbu
            fanout = len(nets[net]) - 1 + (len(fixed.get(net, [])) if net in outputs else 0)
            intrinsic, per_ff = DRIVE.get(spares[chosen_now[inst]]["kind"], (35, 15))
            arrival[net] = latest + intrinsic + per_ff * (WIRE_FF_PER_UM * length + PIN_FF * fanout)
        return min(times[port] - arrival[port] for port in outputs)

    def total(where):
        wire = sum(net_cost(net, where) for net in nets) / args.dbu
        return wire - args.slack_weight * min(worst_slack(where), args.slack_goal)

    # Bound the nets that change pins before any spare is chosen
    # Each cone cell drives one net, each reused net gains loads, each cluster
    # gives two tie nets, and the roots' old drivers let their input nets go.
    let_go = sum(sum(1 for p, n in start.insts[start.drivers[root][0]][1].items()
                     if start.cells[start.insts[start.drivers[root][0]][0]]["pins"][p]["direction"] == "input" and n)
                 for root in outputs.values())
    bound = len(logic) + len(inputs) + 2 * args.max_clusters + let_go
    log(f"nets that may change pins: {len(logic)} cone outputs, {len(inputs)} reused nets, "
        f"{2 * args.max_clusters} tie nets, {let_go} inputs of the old drivers, at most {bound}")

    # Place greedily from the fixed ends, then improve by moves and swaps
    order = sorted(logic)
    where = {}
    chosen = {}
    for inst in order:
        anchors = [point for net in logic[inst]["pins"].values() for point in fixed.get(net, [])]
        if not anchors:
            anchors = [point for point in where.values()] or [(0, 0)]
        centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        best = None
        for spare, data in spares.items():
            if spare in chosen.values() or not any(o["spare"] == data["kind"] for o in table[logic[inst]["kind"]]):
                continue
            distance = abs(data["place"][0] - centre[0]) + abs(data["place"][1] - centre[1])
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            raise SystemExit(f"spare-eco: no spare left for {inst} ({logic[inst]['kind']})")
        chosen[inst] = best[1]
        where[inst] = spares[best[1]]["place"]
    chosen_now.update(chosen)
    cost = total(where)
    log(f"greedy choice of {len(chosen)} spares, cost {cost:.1f}, worst slack estimate {worst_slack(where):.1f} ps")
    # Anneal over moves to free spares and swaps of like choices
    generator = random.Random(args.seed)
    compatible = {inst: [spare for spare, data in spares.items()
                         if data["kind"] in {o["spare"] for o in table[logic[inst]["kind"]]}] for inst in order}
    greedy_clusters = len({spares[taken]["cluster"] for taken in chosen.values()})
    best = (cost if greedy_clusters <= args.max_clusters else math.inf, dict(chosen))
    temperature = args.temperature
    steps = args.steps
    for step in range(steps):
        inst = generator.choice(order)
        spare = generator.choice(compatible[inst])
        if spare == chosen[inst]:
            continue
        holder = next((other for other, taken in chosen.items() if taken == spare), None)
        if holder is not None and chosen[inst] not in compatible[holder]:
            continue
        trial_chosen = dict(chosen)
        trial_chosen[inst] = spare
        if holder is not None:
            trial_chosen[holder] = chosen[inst]
        if len({spares[taken]["cluster"] for taken in trial_chosen.values()}) > args.max_clusters:
            continue
        trial = {name: spares[taken]["place"] for name, taken in trial_chosen.items()}
        chosen_now.clear()
        chosen_now.update(trial_chosen)
        trial_cost = total(trial)
        if trial_cost < cost or generator.random() < math.exp((cost - trial_cost) / max(temperature, 1e-6)):
            chosen = trial_chosen
            where = trial
            cost = trial_cost
            if cost < best[0]:
                best = (cost, dict(chosen))
        temperature = args.temperature * (1 - (step + 1) / steps)
        if (step + 1) % (steps // 5) == 0:
            log(f"step {step + 1}: cost {cost:.1f}, best {best[0]:.1f}")
    chosen = best[1]
    clusters = {spares[taken]["cluster"] for taken in chosen.values()}
    if len(clusters) > args.max_clusters:
        raise SystemExit(f"spare-eco: the choice spans {len(clusters)} clusters, over {args.max_clusters}")
    chosen_now.clear()
    chosen_now.update(chosen)
    where = {name: spares[taken]["place"] for name, taken in chosen.items()}
    cost = total(where)
    log(f"annealed: cost {cost:.1f}, worst slack estimate {worst_slack(where):.1f} ps")

    # Connect each chosen spare, with its unused pins on the cluster's ties
    new_nets = {}
    for net in nets:
        if net in inputs:
            continue
        if net in outputs:
            new_nets[net] = outputs[net]
        else:
            new_nets[net] = f"{args.prefix}_{net}".replace("[", "_").replace("]", "")
    for net in list(new_nets):
        if net in mapped.ports and net not in outputs:
            raise SystemExit(f"spare-eco: cone port {net} is neither a cut nor an output")

    def start_net(net):
        return inputs[net]["net"] if net in inputs else new_nets[net]

    connect = []
    used = []
    for inst in order:
        spare = chosen[inst]
        data = spares[spare]
        options = [o for o in table[logic[inst]["kind"]] if o["spare"] == data["kind"]]

        def changes(option):
            count = 0
            for pin, choice in option["pins"].items():
                if choice in ("low", "high") and data["pins"].get(pin) == ties[(data["cluster"], choice)]:
                    continue
                count += 1
            return count
        # Keep every tied pin of a spare on one tie net, then move the fewest pins
        # Two tie nets on neighbouring pins left end-of-line markers that the router could not clear.
        option = min(options, key=lambda option: (len({c for c in option["pins"].values() if c in ("low", "high")}),
                                                   changes(option)))
        for pin, choice in sorted(option["pins"].items()):
            if choice in ("low", "high"):
                target = ties[(data["cluster"], choice)]
            else:
                target = start_net(logic[inst]["pins"][choice])
            if data["pins"].get(pin) != target:
                connect.append((spare, pin, target, data["pins"].get(pin)))
        output_net = [net for pin, net in logic[inst]["pins"].items()
                      if cells[mapped.insts[inst][0]]["pins"][pin]["direction"] == "output"][0]
        connect.append((spare, option["output"], start_net(output_net), None))
        used.append({"spare": spare, "kind": data["kind"], "cluster": data["cluster"], "builds": logic[inst]["kind"],
                     "place_um": [round(v / args.dbu, 3) for v in data["place"]],
                     "pins": {pin: (choice if choice in ("low", "high") else start_net(logic[inst]["pins"][choice]))
                              for pin, choice in option["pins"].items()}})

    # Take each root from its old driver, and sweep the cells left without loads
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for spare, pin, target, previous in connect:
        if previous is not None:
            loads[previous].discard((spare, pin))
        if pin != "Y":
            loads.setdefault(target, set()).add((spare, pin))
    disconnect = []
    dead = []
    queue = []
    for root in outputs.values():
        inst, pin = start.drivers[root]
        disconnect.append((inst, pin, root))
        queue.append(inst)
    tied = []
    while queue:
        inst = queue.pop(0)
        if inst in dead:
            continue
        master, pins = start.insts[inst]
        cell = start.cells[master]
        if cell["sequential"] or cell["macro"] or master.startswith("TIE") or inst.startswith("spare_"):
            continue
        outputs_of = [(p, n) for p, n in pins.items() if cell["pins"][p]["direction"] == "output" and n]
        roots_driven = [n for _, n in outputs_of if n in outputs.values()]
        if any(loads.get(n) for _, n in outputs_of if n not in roots_driven):
            continue
        dead.append(inst)
        for p, n in outputs_of:
            if n not in roots_driven:
                disconnect.append((inst, p, n))
        near = min(ties.items(), key=lambda item: abs(places[start.drivers[item[1]][0]][0] - places[inst][0])
                   + abs(places[start.drivers[item[1]][0]][1] - places[inst][1]) + (0 if item[0][1] == "low" else 1))
        for p, n in sorted(pins.items()):
            if cell["pins"][p]["direction"] != "input" or n is None:
                continue
            loads[n].discard((inst, p))
            tied.append((inst, p, ties[(near[0][0], "low")], n))
            driver = start.drivers.get(n, ("<port>",))[0]
            if driver != "<port>" and not loads[n]:
                queue.append(driver)
    log(f"{len(dead)} function cells left without loads: {', '.join(dead)}")

    # Nets whose pins change
    touched = set()
    for spare, pin, target, previous in connect:
        touched.add(target)
        if previous:
            touched.add(previous)
    for inst, pin, net in disconnect:
        touched.add(net)
    for inst, pin, tie, previous in tied:
        touched.update((tie, previous))
    if len(touched) > bound:
        raise SystemExit(f"spare-eco: {len(touched)} nets change pins, over the bound of {bound}")
    log(f"{len(connect)} pin connections, {len(disconnect)} outputs let go, {len(tied)} inputs tied, "
        f"{len(touched)} nets change pins")

    # Write the plan
    def quote(name):
        return "{" + name + "}"

    with open(args.plan, "w") as plan:
        plan.write("# Metal-only ECO plan, written by flow/spare_eco.py\n\n")
        plan.write("set eco_new_nets {\n")
        for net in sorted(set(new_nets.values()) - set(outputs.values())):
            plan.write(f"  {quote(net)}\n")
        plan.write("}\n\nset eco_disconnect {\n")
        for inst, pin, net in disconnect:
            plan.write(f"  {{{quote(inst)} {pin} {quote(net)}}}\n")
        plan.write("}\n\nset eco_connect {\n")
        for spare, pin, target, _ in connect:
            plan.write(f"  {{{quote(spare)} {pin} {quote(target)}}}\n")
        for inst, pin, tie, _ in tied:
            plan.write(f"  {{{quote(inst)} {pin} {quote(tie)}}}\n")
        plan.write("}\n\nset eco_nets {\n")
        for net in sorted(touched):
            plan.write(f"  {quote(net)}\n")
        plan.write("}\n")

    # Spares left by type and by cluster
    taken = {entry["spare"] for entry in used}
    left_by_type = defaultdict(int)
    left_by_cluster = defaultdict(int)
    for spare, data in spares.items():
        if spare not in taken:
            left_by_type[data["kind"]] += 1
            left_by_cluster[data["cluster"]] += 1
    report = {
        "cone_cells": len(logic),
        "cone_by_type": dict(sorted(defaultdict(int, {k: sum(1 for c in logic.values() if c["kind"] == k)
                                                     for k in {c["kind"] for c in logic.values()}}).items())),
        "spares_used": used,
        "spares_used_by_type": dict(sorted(defaultdict(int, {k: sum(1 for u in used if u["kind"] == k)
                                                            for k in {u["kind"] for u in used}}).items())),
        "clusters_used": sorted({u["cluster"] for u in used}),
        "spares_left_by_type": dict(sorted(left_by_type.items())),
        "spares_left_by_cluster": {str(k): v for k, v in sorted(left_by_cluster.items())},
        "cells_dead": dead,
        "inputs_tied": [f"{inst}/{pin}" for inst, pin, _, _ in tied],
        "outputs_let_go": [f"{inst}/{pin}" for inst, pin, _ in disconnect],
        "nets_changed": sorted(touched),
        "nets_changed_count": len(touched),
        "nets_rerouted_bound": bound,
        "wire_estimate_um": round(sum(net_cost(net, where) for net in nets) / args.dbu, 1),
        "slack_estimate_ps": round(worst_slack(where), 1),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(args.used, "w") as handle:
        handle.write("# Spare cells that ECO logic uses, written by flow/spare_eco.py\n")
        for entry in used:
            handle.write(f"spare {entry['spare']} {entry['builds']}\n")
        for inst, pin, _, _ in tied:
            handle.write(f"tied {inst}/{pin}\n")
    log(f"plan {args.plan}, report {args.report}, used spares {args.used}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cone", help="find the changed logic and write it as a module")
    step.add_argument("--start", required=True, help="netlist of the routed start database")
    step.add_argument("--synth", required=True, help="netlist of the changed RTL")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--vectors", type=int, default=8192)
    step.add_argument("--seed", default="1")
    step.add_argument("--reuse-fanout", type=int, default=12, help="most loads of a reused start net")
    step.add_argument("--verilog", required=True, help="cone module to write")
    step.add_argument("--json", required=True, help="cone summary to write")
    step.add_argument("--ends", required=True, help="Tcl list of the cone's end pins to write")
    step = commands.add_parser("place", help="choose spares for the mapped cone and write the plan")
    step.add_argument("--cone", required=True, help="cone summary")
    step.add_argument("--mapped", required=True, help="cone mapped onto the spare types")
    step.add_argument("--start", required=True, help="netlist of the routed start database")
    step.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--settings", required=True, help="flow settings with the spare mix")
    step.add_argument("--prefix", default="eco")
    step.add_argument("--dbu", type=int, default=1000)
    step.add_argument("--steps", type=int, default=60000, help="annealing steps")
    step.add_argument("--max-clusters", type=int, default=8, help="most spare clusters the cone may use")
    step.add_argument("--temperature", type=float, default=40, help="starting temperature of the anneal")
    step.add_argument("--seed", default="1")
    step.add_argument("--times", required=True, help="arrival and required times of the cone's ports")
    step.add_argument("--wire-ps", type=float, default=1, help="delay per um from a reused net's driver")
    step.add_argument("--slack-weight", type=float, default=4, help="um of wire worth a ps of slack")
    step.add_argument("--slack-goal", type=float, default=150, help="slack estimate beyond which wire alone counts")
    step.add_argument("--plan", required=True, help="Tcl plan to write")
    step.add_argument("--report", required=True, help="JSON report to write")
    step.add_argument("--used", required=True, help="list of the spares used")
    arguments = parser.parse_args()
    if arguments.command == "cone":
        cone(arguments)
    else:
        place(arguments)
