Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1 (run 11), at commit ``5b217cc``. A fresh
clone of that commit, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0 from synthesis to GDS,
ran the project's own checks and ``signoff run signoff/batfish_pra.toml
--release``, then built ECO 1 on release 1.0's routed database, ran the same
checks on the ECO layout and ``signoff run signoff/batfish_pra_eco1.toml
--release``. It took 52 minutes at 8 threads, on eight cores of its own.

Both layouts came out byte for byte as in runs 08 and 11 (DEF MD5
``c53a7af6c8b2490b151e600d826644aa`` for release 1.0 and
``039913c09e24047a0e4437b205d28a8a`` for ECO 1). The end of each sign-off
report::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=66265 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11779 wire_length_um=6.4577e+05 power_mw=103.71 period_ns=0.7758 setup_slack_ns=0.011211 hold_slack_ns=0.012586 timed_endpoints=74408 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  frozen       8 of 8 items passed, 215 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=65274 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11810 wire_length_um=6.5233e+05 power_mw=103.86 period_ns=0.7758 setup_slack_ns=0.011176 hold_slack_ns=0.010192 timed_endpoints=74600 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS batfish_pra_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures are those of run 11: setup +11.2 ps and hold +10.2 ps,
against release 1.0's +11.2 ps and +12.6 ps. The project's own checks, run by
the same ``make signoff`` ahead of each sign-off, all passed on both layouts:
floorplan and route checks, the clock check and its bad-input run, the loop
reports at SS and FF and their bad-input run, equivalence, scan shift through
all 16 chains, and the simulator's unit benches and reset check.

The continuous-integration script, run on a clean clone of the same commit
with an empty home folder, passed in 17 minutes and built the same two
DEFs.

Earlier release runs
--------------------

A release run of ``e3cc47f`` (51 minutes) also ended in SIGNOFF PASS for both
configurations, with the same two DEFs and the same figures lines. The case
files ``stalled`` and ``midreset`` (``runs/11_eco1.rst``) were added after it,
which changed the ECO's testbench but not its RTL, so the release was run
again on the commit above.

A first release run, from a fresh clone of ``6fd0356``, built the same two
layouts and passed every check of both configurations but one: the record
check of the ECO configuration failed, because ``runs/signoff.csv`` held no
row of ``batfish_pra_eco1`` at that commit::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for batfish_pra_eco1: run once with --record, and commit it
    SIGNOFF FAIL batfish_pra_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The rows of the recorded run were committed in ``211ca9e``, and the release
run was made again on the commit above.
