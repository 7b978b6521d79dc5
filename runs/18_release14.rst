Run 18: release run of 1.4
==========================

A fresh clone of commit ``611c376`` ran ``make signoff SIGNOFF_FLAGS=--release`` at 8 threads in 80 minutes.
It rebuilt the layout from synthesis, ran the project's checks and the
hand-off of both grades, then the whole sign-off of
``signoff/batfish_pra.toml`` (grade 1289) and of
``signoff/batfish_pra_1406.toml`` (grade 1406), and the power breakdown of
each. The layout equals run 17c's byte for byte (DEF MD5 ``e4f0377f...``).

The end of each sign-off::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=59848 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11772 wire_length_um=6.5158e+05 power_mw=96.183 period_ns=0.7758 setup_slack_ns=0.063247 hold_slack_ns=0.009814 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=27.923
    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=59848 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11772 wire_length_um=6.5158e+05 power_mw=104.72 period_ns=0.7111 setup_slack_ns=0.019982 hold_slack_ns=0.009814 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=30.417
    SIGNOFF PASS batfish_pra_1406: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check passed in both. Every figure equals the recorded run 17 (``record``, 16 of 16). The
project's checks in the run passed, among them the floorplan, route, spare,
clock, loop (both grades), equivalence, scan shift and hand-off checks, the
reset check from random starts 1 to 30 and the port comparison, and each
check shown failing on a bad input failed as it must. Both power breakdowns
agree with their reports within 0.1%.

CI (``.ci/run``) passed on a clean clone of the same commit with an empty
home in 17.5 minutes. The strict comparison of release 1.1 with release 1.2
is not part of the run and stays listed.
