#!/usr/bin/env python3
"""Write the frozen.except list of an ECO configuration from the ECO stage's reports."""

import argparse
import json
import re
import sys
from pathlib import Path

BEGIN = "except = ["
END = "]"


def register_name(name):
    """Name a register as the frozen check prints it: no escapes, no synthesis suffix."""
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="ECO configuration to rewrite")
    parser.add_argument("--build", required=True, help="ECO build folder")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--check", action="store_true", help="only compare, and fail on a difference")
    args = parser.parse_args()

    build = Path(args.build)
    cones = json.loads((build / "reports" / "eco_cones.json").read_text())
    removed = (build / "reports" / "eco_removed.txt").read_text().split()
    successors = (build / "reports" / "eco_scan_successors.txt").read_text().split()

    registers = sorted({register_name(name) for name in cones["registers_new"]})
    prefixes = sorted({re.sub(r"\[.*$", "", name) for name in registers})
    changed = sorted({register_name(item.rsplit("/", 1)[0]) for item in cones["endpoints_changed"]})
    groups = [
        ("new cells of the patch", [f"{args.prefix}_*"]),
        ("new registers, which are new clock sinks on existing leaves", [f"{prefix}*" for prefix in prefixes]),
        ("registers whose data cone the patch replaces", changed),
        ("start cells that the replaced cones leave without loads", sorted(name.replace("\\", "") for name in removed)),
        ("registers whose scan input now comes from a new register", sorted(register_name(name) for name in successors)),
    ]

    lines = [BEGIN]
    for reason, names in groups:
        lines.append(f"  # {reason}")
        lines.extend(f'  "{name}",' for name in names)
    lines.append(END)
    block = "\n".join(lines)

    config = Path(args.config)
    text = config.read_text()
    match = re.search(r"^except = \[\n.*?^\]$", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"eco_except: FAIL, no except list in {config}")
    total = sum(len(names) for _, names in groups)
    if args.check:
        if match.group(0) != block:
            sys.exit(f"eco_except: FAIL, the except list of {config} differs from the ECO reports in {build}")
        print(f"eco_except: ok, {total} names in {config} agree with {build}")
        return
    config.write_text(text[:match.start()] + block + text[match.end():])
    print(f"eco_except: {total} names written into {config}")


if __name__ == "__main__":
    main()
