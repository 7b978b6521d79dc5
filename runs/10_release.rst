Release 1.0
===========

Release 1.0 is the layout of run 08 at commit ``99eef03``. A fresh clone of
that commit, with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow from synthesis to GDS at 8 threads, the
project's own checks, then ``signoff run signoff/batfish_pra.toml
--release``, under which an open item fails. It took 28 min 17 s and built
the same DEF, byte for byte, as the recorded run of ``a24888a``.

The project's own checks::

    check_floorplan: PASS
    check_route: PASS
    check_clock: PASS, port registers within 38.8 ps of the mean, SS insertion delay within 400 ps
    clock-check-bad: rejected as it must be
    check_loops: PASS, 8 loop checks, every bit on its own register, no exception, slack positive
    loop-report-bad: renamed register rejected as it must be
    equiv: PASS, build/batfish_pra/6_final.v equals the RTL with scan_en at 0
    scan-sim: passed
    sim-unit: pra_mul_fixed_tb passed
    sim-xcheck: random passed

The sign-off summary::

    signoff run signoff/batfish_pra.toml --release
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed, 1238 s
    PASS  drc          3 of 3 items passed, 544 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=66265 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11779 wire_length_um=6.4577e+05 power_mw=103.71 period_ns=0.7758 setup_slack_ns=0.011211 hold_slack_ns=0.012586 timed_endpoints=74408 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of
the recorded run and found them equal. ``make handoff`` on the recorded run's
layout built the views that ``doc/integration.rst`` describes.

The DRC check was also run alone on the release layout with three other
draws of 65 windows (``signoff run --only drc --seed N``). Each passed with no
marker outside the rules that stock blocks break::

    --seed 1: PASS  drc  3 of 3 items passed, 214 s (33360 stock markers, not judged)
    --seed 2: PASS  drc  3 of 3 items passed, 231 s (35768 stock markers, not judged)
    --seed 3: PASS  drc  3 of 3 items passed, 264 s (32011 stock markers, not judged)

The draws may overlap, so the four cover at most 260 of the 322 windows.

What stays open at this release:

- ``LANES`` below 8 is specified but not built.
- The SRAMs have typical views only, so every path through them and the
  power and IR figures are estimates.
- DRC is drawn on samples of windows (65 of 322), not the whole die.
- The sign-off mutants check lists six survivors, five of which the project's
  own assertions and unit bench catch.
- No routing rule holds the market-data bus to M6.
