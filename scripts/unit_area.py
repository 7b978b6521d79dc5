#!/usr/bin/env python3
"""Standard-cell area of a synthesized netlist by unit, with LEF sizes.

Reads a netlist that keeps some modules apart (or a flat one) and the ASAP7
cell and macro LEFs of the flow's platform, and prints one row a unit
instance of the top, with its cells, registers and area, then the cells at
the top itself, and the total. Instances of one module under an indexed
generate name (g_lane[0] ... g_lane[7]) are summed into one row, also where
synthesis wrote variants of the module for them. Macros are
reported apart and never count as standard cells.

A cell whose master is neither a module of the netlist nor in a LEF stops
the script, so no area goes uncounted.

    python3 scripts/unit_area.py NETLIST [--flat-total NETLIST] [--rst]

With --def it reads a placed or routed DEF instead, whose netlist is flat, and
sorts the cells by the unit that their names carry and by the kind of cell
that the flow added (hold cells, clock-tree buffers, port buffers, spares).
Cells that synthesis left without a unit name form a row of their own.

    python3 scripts/unit_area.py --def DEF
"""

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

MACROS = tuple(os.environ.get("FLOW_MACROS", "").split())
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")


def lef_sizes():
    """Return {master: (width, height)} from the platform's cell and macro LEFs."""
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("unit_area: FLOW_HOME is not set")
    if not MACROS:
        sys.exit("unit_area: FLOW_MACROS names no macros")
    lef_dir = os.path.join(home, "platforms", "asap7", "lef")
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    files += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    if len(files) < 4:
        sys.exit(f"unit_area: cell LEFs missing in {lef_dir}")
    sizes = {}
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"unit_area: {path} missing")
        macro = None
        with open(path) as handle:
            for line in handle:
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


def read_netlist(path):
    """Return ({module: [(master, instance)]}, top) from a structural netlist."""
    modules = {}
    order = []
    current = None
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*(#\(.*)?\($")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = re.match(r"module\s+([^\s(]+)", stripped).group(1)
                modules[current] = []
                order.append(current)
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if not order:
        sys.exit(f"unit_area: no module in {path}")
    children = {master for body in modules.values() for master, _ in body if master in modules}
    tops = [name for name in order if name not in children]
    if len(tops) != 1:
        sys.exit(f"unit_area: {len(tops)} top modules in {path}: {tops}")
    return modules, tops[0]


def sum_module(name, modules, sizes, memo):
    """Return (cells, registers, register area, area, macro area) of a module and all below it."""
    if name in memo:
        return memo[name]
    cells = registers = 0
    register_area = area = macro_area = 0.0
    for master, _ in modules[name]:
        if master in modules:
            sub = sum_module(master, modules, sizes, memo)
            cells += sub[0]
            registers += sub[1]
            register_area += sub[2]
            area += sub[3]
            macro_area += sub[4]
            continue
        if master not in sizes:
            sys.exit(f"unit_area: master {master} in module {name} is in no LEF")
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height
            continue
        cells += 1
        area += width * height
        if REGISTER.match(master):
            registers += 1
            register_area += width * height
    memo[name] = (cells, registers, register_area, area, macro_area)
    return memo[name]


def read_def(path):
    """Return [(instance, master)] of the COMPONENTS section of a placed or routed DEF."""
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                components.append((words[1].replace("\\", ""), words[2]))
    if not components:
        sys.exit(f"unit_area: no components in {path}")
    return components


def kind_of(instance, master):
    """Sort a cell of a flat layout by what put it there."""
    if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
        return "taps and fill"
    if instance.startswith("spare_"):
        return "spare cells"
    if re.match(r"^(clkbuf_|clock_|.*_early$)", instance):
        return "clock-tree buffers"
    if master.startswith("ICG"):
        return "clock gates"
    if re.match(r"^hold\d+$", instance):
        return "hold cells"
    if re.match(r"^(input|output)\d+$", instance):
        return "port buffers"
    unit = instance.split(".")[0]
    if re.match(r"^(u_|g_)", unit) and "." in instance:
        return re.sub(r"\[\d+\]", "[*]", unit)
    return "logic without a unit name"


def report_def(path, sizes):
    """Print the standard-cell area of a placed or routed DEF by unit name and by kind of cell."""
    rows = defaultdict(lambda: [0, 0.0])
    for instance, master in read_def(path):
        if master not in sizes:
            sys.exit(f"unit_area: master {master} of {instance} is in no LEF")
        if master in MACROS:
            continue
        width, height = sizes[master]
        row = rows[kind_of(instance, master)]
        row[0] += 1
        row[1] += width * height
    order = sorted((key for key in rows if key != "taps and fill"), key=lambda key: -rows[key][1])
    total = [sum(rows[key][0] for key in order), sum(rows[key][1] for key in order)]
    width = max(len(key) for key in rows)
    print(f"{'cells by name or kind'.ljust(width)}  {'cells':>7}  {'area um2':>9}")
    for key in order + ["taps and fill"] * ("taps and fill" in rows):
        print(f"{key.ljust(width)}  {rows[key][0]:>7,}  {rows[key][1]:>9,.1f}")
    print(f"\nunit_area: {path}: {total[0]:,} cells, {total[1]:.1f} um2 of standard cells without taps and fill")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="a synthesized netlist, or with --def a placed or routed DEF")
    parser.add_argument("--flat-total", help="a flat netlist whose total to reconcile against")
    parser.add_argument("--def", dest="def_file", action="store_true",
                        help="read a DEF and sort its cells by unit name and kind")
    parser.add_argument("--rst", action="store_true", help="print an RST list-table")
    args = parser.parse_args()

    if args.def_file:
        report_def(args.netlist, lef_sizes())
        return

    sizes = lef_sizes()
    modules, top = read_netlist(args.netlist)
    memo = {}
    rows = defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
    glue = [0, 0, 0.0, 0.0]
    for master, name in modules[top]:
        if master in modules:
            cells, registers, register_area, area, macro_area = sum_module(master, modules, sizes, memo)
            if macro_area:
                sys.exit(f"unit_area: unit {name} holds macros")
            row = rows[(re.sub(r"\[\d+\]", "[*]", name), re.sub(r"(\$\d+|__\w+)$", "", master))]
            row[0] += 1
            row[1] += cells
            row[2] += registers
            row[3] += register_area
            row[4] += area
            continue
        if master not in sizes:
            sys.exit(f"unit_area: master {master} at the top is in no LEF")
        if master in MACROS:
            continue
        width, height = sizes[master]
        glue[0] += 1
        glue[2] += width * height
        if REGISTER.match(master):
            glue[1] += 1
            glue[3] += width * height

    total = sum_module(top, modules, sizes, {})
    lines = []
    header = ("unit", "module", "copies", "cells", "registers", "register area um2", "area um2", "share")
    body = []
    for (unit, master), (copies, cells, registers, register_area, area, _) in sorted(rows.items(), key=lambda item: -item[1][4]):
        body.append((unit, master, str(copies), f"{cells:,}", f"{registers:,}", f"{register_area:,.1f}", f"{area:,.1f}", f"{100 * area / total[3]:.1f}%"))
    body.append(("(top)", top, "1", f"{glue[0]:,}", f"{glue[1]:,}", f"{glue[3]:,.1f}", f"{glue[2]:,.1f}", f"{100 * glue[2] / total[3]:.1f}%"))
    body.append(("total", "", "", f"{total[0]:,}", f"{total[1]:,}", f"{total[2]:,.1f}", f"{total[3]:,.1f}", "100.0%"))
    if args.rst:
        lines.append(".. list-table::")
        lines.append("   :header-rows: 1")
        lines.append("")
        for row in (header,) + tuple(body):
            lines.append("   * - " + row[0])
            lines.extend("     - " + cell for cell in row[1:])
    else:
        widths = [max(len(row[i]) for row in (header,) + tuple(body)) for i in range(len(header))]
        for row in (header,) + tuple(body):
            lines.append("  ".join(cell.ljust(width) if i < 2 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))))
    print("\n".join(lines))
    print(f"\nunit_area: {args.netlist}: {total[0]:,} cells, {total[3]:.1f} um2 of standard cells, {total[4]:.1f} um2 of macros")

    if args.flat_total:
        flat_modules, flat_top = read_netlist(args.flat_total)
        flat = sum_module(flat_top, flat_modules, sizes, {})
        print(f"unit_area: flat {args.flat_total}: {flat[0]:,} cells, {flat[3]:.1f} um2; "
              f"the units' sum is {total[3] - flat[3]:+.1f} um2 ({100 * (total[3] - flat[3]) / flat[3]:+.2f}%) from it")


if __name__ == "__main__":
    main()
