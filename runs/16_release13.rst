Run 16: release run of 1.3
==========================

A fresh clone of commit ``09ca15d`` ran ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads in 88 minutes. It rebuilt release 1.2 from synthesis, ran the
project's checks, the hand-off and the whole sign-off of
``signoff/batfish_pra.toml``, then built ECO 2 on that layout, ran its checks,
its hand-off, the port comparison and the whole sign-off of
``signoff/batfish_pra_eco2.toml``. Both layouts equal those of the working
copy byte for byte: release 1.2's DEF has MD5 ``61482a98...`` as in run 13,
and ECO 2's DEF has MD5 ``5f47277e...`` as in run 15.

The end of each sign-off::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=60896 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11608 wire_length_um=6.2986e+05 power_mw=94.942 period_ns=0.7758 setup_slack_ns=0.0161 hold_slack_ns=0.009086 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=26.701
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=61016 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11608 wire_length_um=6.305e+05 power_mw=94.944 period_ns=0.7758 setup_slack_ns=0.0161 hold_slack_ns=0.009086 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=26.702
    SIGNOFF PASS batfish_pra_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock check is not applicable in both because the clone lay outside the
project's folder. ``signoff lock`` passes in the working copy, and the
recorded run 15 passed it. The project's checks in the run all passed, and
each check shown failing on a bad input failed as it must. The strict
comparison of release 1.1 with release 1.2 is not part of the run and stays
listed.
