Release 1.2
===========

Release 1.2 is commit ``17d66ce``. A fresh clone of that commit, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release``. It rebuilt
the layout from synthesis to GDS, ran the project's own checks (floorplan,
spare cells, route, route usage, clock check and its bad-input run, loop
reports and their bad-input runs, equivalence, scan shift through all 16
chains, the simulator's unit benches and reset check, the hand-off views with
the pin check and the derate check and their bad-input runs, the clock gates'
enable timing), then ``signoff run signoff/batfish_pra.toml --release`` and
the power breakdown. It took 47 minutes at 8 threads, on eight cores of its
own, and ended in SIGNOFF PASS.

The DEF came out byte for byte as that of run 13 (MD5
``61482a984a4c5497aa56f6a0ab918e2e``), so every figure of
``13_release12.rst`` holds for the release. The end of the sign-off report::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=60896 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11608 wire_length_um=6.2986e+05 power_mw=94.942 period_ns=0.7758 setup_slack_ns=0.0161 hold_slack_ns=0.009086 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=26.701
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clone, which lay outside the
project's folder. The working copy's ``signoff lock`` passed on the same
files, and so did the lock check of the recorded run 13.

A first release run, of commit ``a99d733``, stopped in the routing stage: the
routed repair had changed no cell and so wrote no marker report, which the
ECO stage's stamp reads. The working build had read a report left from an
earlier run. Commit ``17d66ce`` keeps the first route's markers in that case
and built the same layout.

The continuous-integration script, run on a clean clone of the same commit
with an empty home folder, passed in 14 minutes and built the same DEF.
