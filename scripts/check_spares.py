#!/usr/bin/env python3
"""Hold the spare cells of a batfish_pra DEF to the plan: mix, ties, scan and spread."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import DEFAULT_LEVEL, core_box, level_settings, macro_boxes, overlaps, read_def, read_settings, read_sizes

PREFIX = "spare_"
CLUSTER = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+?)(?:_\d+)?$")
TIES = {"TIELOx1": "low", "TIEHIx1": "high"}
# Spread map of the core, and the share of a unit's cells that makes a region its own
REGION_COLUMNS = 6
REGION_ROWS = 4
UNIT_SHARE = 0.10
# Spares per free um2 beside the units against the rest of the core
DENSITY_RATIO = 1.5
# A region with at least this share of free area must hold a cluster
SPREAD_FREE_SHARE = 0.25


def progress(text):
    print(f"check_spares: {text}", flush=True)


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, ok, text):
        progress(f"{'ok  ' if ok else 'MISS'} {text}")
        if not ok:
            self.misses += 1


def read_pins(lef_paths, masters):
    """Signal pin directions of the named masters."""
    pins = defaultdict(dict)
    master = pin = None
    for path in lef_paths:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1] if words[1] in masters else None
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[master].pop(pin, None)
                elif master and pin and words[:2] == ["END", pin]:
                    pin = None
    return pins


def read_regions(path):
    """Boxes of the REGIONS section."""
    boxes = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["REGIONS"]:
                inside = True
            elif words[:2] == ["END", "REGIONS"]:
                break
            elif inside:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                for at in range(0, len(numbers) - 3, 4):
                    boxes.append(tuple(numbers[at:at + 4]))
    return boxes


def free_area(box, keepouts, units):
    """Free area of a box in um2, sampled on a 0.5 um grid."""
    step = units // 2
    free = 0
    for x in range(box[0] + step // 2, box[2], step):
        for y in range(box[1] + step // 2, box[3], step):
            if not any(k[0] <= x < k[2] and k[1] <= y < k[3] for k in keepouts):
                free += 1
    return free * 0.25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="def", help="placed or routed DEF")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings (Tcl)")
    parser.add_argument("--level", default=DEFAULT_LEVEL, help="level, whose own settings are read after them")
    parser.add_argument("--used", help="spares and tied function pins of a metal-only ECO, as the ECO wrote them")
    args = parser.parse_args()

    settings = read_settings(level_settings(args.settings, args.level))
    try:
        clusters = int(settings["spare_clusters"])
        words = settings["spare_mix"].split()
        mix = {words[at]: int(words[at + 1]) for at in range(0, len(words), 2)}
        tie_high = set(settings["spare_tie_high"].split())
        units = settings["spare_units"].split()
        flavor = settings["spare_flavor"]
        halo = float(settings["macro_halo"])
    except (KeyError, ValueError, IndexError) as fault:
        progress(f"FAIL, spare settings missing or unreadable in {args.settings}: {fault}")
        return 1
    report = Report()

    # Read the spares that an ECO took into the logic and the function pins that it tied
    used = {}
    tied = set()
    if args.used:
        faults = []
        try:
            lines = open(args.used).read().splitlines()
        except OSError as fault:
            lines = []
            faults.append(str(fault))
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare" and len(words) == 3 and words[1] not in used:
                used[words[1]] = words[2]
            elif words[0] == "tied" and len(words) == 2 and "/" in words[1]:
                tied.add(tuple(words[1].rsplit("/", 1)))
            else:
                faults.append(f"line {number}: {line}")
        report.item(not faults and bool(used), f"{len(used)} spares used and {len(tied)} function pins tied, read from {args.used}"
                    + (f", unreadable: {faults[0]}" if faults else "") + ("" if used else ", no spare listed"))

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    sizes = read_sizes(lefs + glob.glob(os.path.join(platform, "fakeram*.lef")))
    progress(f"reading {args.def_file}")
    design = read_def(args.def_file)
    progress(f"{len(design.components)} components, {len(design.nets)} nets")

    # Group the spares by cluster and type
    spares = {name: entry for name, entry in design.components.items() if name.startswith(PREFIX)}
    members = defaultdict(list)
    types = Counter()
    odd_names = []
    wrong_flavor = []
    for name, (master, place) in sorted(spares.items()):
        match = CLUSTER.match(name)
        base, _, cell_flavor = master.rpartition("_")
        kind = base.replace("_ASAP7_75t", "")
        if not match or match.group(2) != kind:
            odd_names.append(name)
            continue
        members[int(match.group(1))].append(name)
        types[kind] += 1
        if cell_flavor != flavor:
            wrong_flavor.append(f"{name} ({master})")
    report.item(not odd_names, f"{len(spares)} cells named {PREFIX}*" + (f", {len(odd_names)} not named cluster_type_index, such as {odd_names[0]}" if odd_names else ""))
    report.item(not wrong_flavor, f"every spare in the {flavor} flavor" + (f", {len(wrong_flavor)} not, such as {wrong_flavor[0]}" if wrong_flavor else ""))

    # Count by type against the plan
    expected = {kind: count * clusters for kind, count in mix.items()}
    expected.update({kind: clusters for kind in TIES})
    for kind in list(expected) + sorted(set(types) - set(expected)):
        report.item(types[kind] == expected.get(kind, 0), f"{kind}: {types[kind]} against {expected.get(kind, 0)} planned")
    incomplete = [index for index, names in members.items()
                  if Counter(CLUSTER.match(name).group(2) for name in names) != Counter({**mix, **{kind: 1 for kind in TIES}})]
    report.item(len(members) == clusters and not incomplete,
                f"{len(members)} clusters against {clusters} planned" + (f", {len(incomplete)} without the full mix, such as spare_{incomplete[0]:02d}" if incomplete else ""))

    # Ties, open outputs and scan
    pins = read_pins(lefs, {master for master, _ in spares.values()})
    net_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            net_of[connection] = net
    tie_nets = {}
    for name, (master, _) in spares.items():
        kind = CLUSTER.match(name).group(2) if CLUSTER.match(name) else None
        if kind in TIES:
            tie_nets[name] = (net_of.get((name, "L" if kind == "TIELOx1" else "H")), TIES[kind])
    untied = []
    driven = []
    flops = []
    flop_faults = []
    for name, (master, _) in sorted(spares.items()):
        match = CLUSTER.match(name)
        if not match or match.group(2) in TIES:
            continue
        kind = match.group(2)
        sequential = kind.startswith("SDFH")
        if name in used:
            continue
        level = "low" if sequential else ("high" if kind in tie_high else "low")
        tie_name = f"spare_{match.group(1)}_{'TIELOx1' if level == 'low' else 'TIEHIx1'}"
        tie_net = tie_nets.get(tie_name, (None, None))[0]
        if master not in pins:
            untied.append(f"{name}: no pins for {master} in the LEF")
            continue
        for pin, direction in sorted(pins[master].items()):
            net = net_of.get((name, pin))
            if direction == "INPUT" and (net is None or net != tie_net):
                untied.append(f"{name}/{pin} on {net or 'no net'}, not on {tie_net or tie_name + ' (no net)'}")
                if sequential:
                    flop_faults.append(f"{name}/{pin} on {net or 'no net'}")
            elif direction == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
                driven.append(f"{name}/{pin} drives {net}")
                if sequential:
                    flop_faults.append(f"{name}/{pin} drives {net}")
        if sequential:
            flops.append(name)
    # Used spares: every input on a net, the output driving loads
    if args.used:
        faults = []
        for name, builds in sorted(used.items()):
            if name not in spares or not CLUSTER.match(name) or CLUSTER.match(name).group(2) in TIES:
                faults.append(f"{name} is no logic spare")
                continue
            master = spares[name][0]
            for pin, direction in sorted(pins.get(master, {}).items()):
                net = net_of.get((name, pin))
                if direction == "INPUT" and net is None:
                    faults.append(f"{name}/{pin} floats")
                elif direction == "OUTPUT" and (net is None or len(design.nets[net]) < 2):
                    faults.append(f"{name}/{pin} drives nothing")
        report.item(not faults, f"{len(used)} used spares with every input on a net and a driven load"
                    + (f", {len(faults)} faults, such as {faults[0]}" if faults else ""))
    report.item(not untied, f"every {'unused ' if used else ''}spare input on the tie net of its cluster" + (f", {len(untied)} not, such as {untied[0]}" if untied else ""))
    report.item(not driven, f"every {'unused ' if used else ''}spare output open" + (f", {len(driven)} not, such as {driven[0]}" if driven else ""))
    foreign = []
    for tie_name, (net, level) in sorted(tie_nets.items()):
        cluster = tie_name.rsplit("_", 1)[0] + "_"
        for inst, pin in design.nets.get(net, []) if net else []:
            if not inst.startswith(cluster) and (inst, pin) not in tied:
                foreign.append(f"{inst}/{pin} on {net}")
        if net is None:
            foreign.append(f"{tie_name} drives no net")
    report.item(not foreign, f"{len(tie_nets)} tie nets hold only their own cluster" + (f" and the {len(tied)} tied function pins" if tied else "") + (f", {len(foreign)} faults, such as {foreign[0]}" if foreign else ""))
    report.item(flops and not flop_faults,
                f"{len(flops)} spare flops off the scan chains and the clock, with CLK, D, SI and SE on the low tie and QN open"
                + (f", {len(flop_faults)} faults, such as {flop_faults[0]}" if flop_faults else ""))

    # Placement: inside the core, clear of the keep-outs
    core = core_box(design, settings)
    margin = round(halo * design.units)
    keepouts = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for box in macro_boxes(design, sizes).values()]
    keepouts += read_regions(args.def_file)
    unplaced = []
    intruders = []
    centres = {}
    for name, (master, place) in spares.items():
        if place is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        box = (place[0], place[1], place[0] + round(width * design.units), place[1] + round(height * design.units))
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        if not inside or any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    report.item(not unplaced, f"{len(spares) - len(unplaced)} spares placed" + (f", {len(unplaced)} not, such as {unplaced[0]}" if unplaced else ""))
    report.item(not intruders, f"{len(keepouts)} keep-outs of macros, halos and regions, {len(intruders)} spares in them or outside the core"
                + (f", such as {intruders[0]}" if intruders else ""))
    for index, names in members.items():
        placed = [spares[name][1] for name in names if spares[name][1]]
        if placed:
            centres[index] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))

    # Spread map: spares, clusters, free area and unit cells per region
    width = (core[2] - core[0]) / REGION_COLUMNS
    height = (core[3] - core[1]) / REGION_ROWS

    def region_of(x, y):
        column = min(REGION_COLUMNS - 1, max(0, int((x - core[0]) // width)))
        row = min(REGION_ROWS - 1, max(0, int((y - core[1]) // height)))
        return column, row

    regions = [(column, row) for row in range(REGION_ROWS) for column in range(REGION_COLUMNS)]
    boxes = {(c, r): (round(core[0] + c * width), round(core[1] + r * height), round(core[0] + (c + 1) * width), round(core[1] + (r + 1) * height))
             for c, r in regions}
    free = {region: free_area(boxes[region], keepouts, design.units) for region in regions}
    spare_count = Counter(region_of(place[0], place[1]) for _, place in spares.values() if place)
    cluster_count = Counter(region_of(*centre) for centre in centres.values())
    unit_count = {unit: Counter() for unit in units}
    for name, (master, place) in design.components.items():
        unit = name.split(".")[0]
        if unit in unit_count and place:
            unit_count[unit][region_of(place[0], place[1])] += 1
    unit_regions = set()
    for unit, counts in unit_count.items():
        total = sum(counts.values())
        report.item(total > 0, f"{unit}: {total} cells" + (", in regions " + " ".join(f"{c}{r}" for c, r in sorted(counts) if counts[(c, r)] >= UNIT_SHARE * total) if total else ""))
        unit_regions |= {region for region, count in counts.items() if total and count >= UNIT_SHARE * total}

    progress(f"spread map, {REGION_COLUMNS} x {REGION_ROWS} regions of {width / design.units:.1f} x {height / design.units:.1f} um, north on top: spares/clusters/free um2, * beside a unit")
    progress("     " + "".join(f"{column:>17}" for column in range(REGION_COLUMNS)))
    for row in reversed(range(REGION_ROWS)):
        cells = "".join(f"{('*' if (c, row) in unit_regions else '') + f'{spare_count[(c, row)]}/{cluster_count[(c, row)]}/{free[(c, row)]:.0f}':>17}" for c in range(REGION_COLUMNS))
        progress(f"row {row}{cells}")

    empty = [f"{c}{r}" for c, r in regions if free[(c, r)] >= SPREAD_FREE_SHARE * width * height / design.units ** 2 and not cluster_count[(c, r)]]
    report.item(not empty, f"every region with {100 * SPREAD_FREE_SHARE:.0f}% free area or more holds a cluster" + (f", {len(empty)} empty: {' '.join(empty)}" if empty else ""))
    near_spares = sum(spare_count[region] for region in unit_regions)
    near_free = sum(free[region] for region in unit_regions)
    far_spares = sum(spare_count.values()) - near_spares
    far_free = sum(free.values()) - near_free
    if near_free and far_free:
        near_density = 1000 * near_spares / near_free
        far_density = 1000 * far_spares / far_free
        report.item(far_density > 0 and near_density >= DENSITY_RATIO * far_density,
                    f"{near_density:.1f} spares per 1000 um2 free beside the units against {far_density:.1f} elsewhere, ratio at least {DENSITY_RATIO}")
    else:
        report.item(False, "no free area beside the units or elsewhere to compare")

    verdict = "PASS" if report.misses == 0 else f"FAIL, {report.misses} missed"
    progress(verdict)
    return 0 if report.misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
