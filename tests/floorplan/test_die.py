#!/usr/bin/env python3
"""The die-outline checks of scripts/check_floorplan.py on known outlines.

Run 07's die, 220.806 x 139.86 um (1.579:1, the core alone at 1.6:1), must
fail the aspect check; an outline at 1.6:1 within the area goal must pass,
and one over the goal must fail the area check.
"""
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from check_floorplan import die_items  # noqa: E402

CASES = [
    # width, height, expected (aspect ok, area ok)
    (220.806, 139.86, (False, True)),
    (222.048, 138.78, (True, True)),
    (224.0, 140.0, (True, False)),
]

failures = 0
for width, height, expected in CASES:
    got = tuple(ok for ok, _ in die_items(width, height, 1.6))
    for (ok, text), want in zip(die_items(width, height, 1.6), expected):
        print(f"test_die: {'pass' if ok else 'fail'} (expected {'pass' if want else 'fail'}) {text}")
    if got != expected:
        failures += 1
print(f"test_die: {len(CASES) - failures} of {len(CASES)} outlines judged as expected")
sys.exit(1 if failures else 0)
