#!/usr/bin/env python3
"""The die-outline checks of scripts/check_floorplan.py on known outlines.

Run 07's die, 220.806 x 139.86 um (1.579:1, the core alone at 1.6:1), must
fail the aspect check; an outline at 1.6:1 within the area goal must pass,
and one over the goal must fail the area check. Each level's goal is read
from its sign-off configuration, so release 1.4's outline must fail the
eight-lane goal of release 1.6 and release 1.5's the four-lane one. The
wide-bank block's outline must pass its own goal, and one row more must fail it.
"""
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import die_area_goal, die_items  # noqa: E402

GOALS = {level: die_area_goal(os.path.join(ROOT, "signoff", f"{level}.toml")) for level in ("batfish_pra", "batfish_pra_l4", "batfish_pra_l4_wide")}
print(f"test_die: die-area goals {', '.join(f'{level} {goal} um2' for level, goal in GOALS.items())}")

CASES = [
    # level, width, height, expected (aspect ok, area ok)
    ("batfish_pra", 220.806, 139.86, (False, False)),
    ("batfish_pra", 214.704, 134.19, (True, True)),
    ("batfish_pra", 222.048, 138.78, (True, False)),
    ("batfish_pra_l4", 202.608, 126.63, (True, True)),
    ("batfish_pra_l4", 206.496, 129.06, (True, False)),
    ("batfish_pra_l4_wide", 203.04, 126.9, (True, True)),
    ("batfish_pra_l4_wide", 203.472, 127.17, (True, False)),
]

failures = 0
for level, width, height, expected in CASES:
    items = die_items(width, height, 1.6, GOALS[level])
    for (ok, text), want in zip(items, expected):
        print(f"test_die: {level} {'pass' if ok else 'fail'} (expected {'pass' if want else 'fail'}) {text}")
    if tuple(ok for ok, _ in items) != expected:
        failures += 1
print(f"test_die: {len(CASES) - failures} of {len(CASES)} outlines judged as expected")
sys.exit(1 if failures else 0)
