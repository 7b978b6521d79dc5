#!/usr/bin/env python3
"""Router markers and slack of the routed design, against signoff/pending."""
import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/batfish_pra")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--drc", help="router report to count, by default the routing ECO's")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    pending = pending_keys(pathlib.Path(args.pending))
    failures = 0

    # Count the router's markers in its last report
    drc = pathlib.Path(args.drc) if args.drc else build / "reports" / "5_4_eco_drc.rpt"
    if not drc.exists():
        print(f"check_route: FAIL no router report {drc}")
        return 1
    markers = len(re.findall(r"violation type", drc.read_text(), re.IGNORECASE))
    listed = "batfish_pra:routing" in pending
    print(f"check_route: router markers {markers}" + (" (listed in pending)" if markers and listed else ""))
    if markers and not listed:
        failures += 1

    # Read the final slack at SS and FF
    final = build / "reports" / "6_final_summary.txt"
    if not final.exists():
        print(f"check_route: FAIL no final summary {final}")
        return 1
    figures = summary(final)
    for name in ("setup_wns_ss", "hold_wns_ff", "hold_wns_ss"):
        if name not in figures:
            print(f"check_route: FAIL {name} missing from {final}")
            failures += 1
            continue
        value = figures[name]
        listed = "batfish_pra:slack" in pending
        state = "ok" if value >= 0 else ("listed in pending" if listed else "FAIL")
        print(f"check_route: {name} {value:+.1f} ps {state}")
        if value < 0 and not listed:
            failures += 1

    print("check_route: PASS" if failures == 0 else f"check_route: FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
