Run 27: release 1.8
===================

A fresh clone of commit ``462e8e2`` ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in 197 minutes. It built the three levels
from a clean checkout side by side, ran their own checks and hand-off views,
``release-check``, the shared checks and the four configurations with the
release bars::

    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_1406: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, goals and record passed in each (record 16 of 16). The sign-off's
worst setup and hold and its logic power are those of release 1.7 to the
last digit (for example +73.8 ps and +9.9 ps at 775.8 ps and 26.446 mW on
the eight-lane block), because the layouts did not change and the SRAM paths
are not the worst ones. The three netlists and routed DEFs came out with
their release 1.6 and 1.7 MD5s::

    build/batfish_pra/1_synth.v: OK
    build/batfish_pra_l4/1_synth.v: OK
    build/batfish_pra/6_final.def: OK
    build/batfish_pra_l4/6_final.def: OK
    build/batfish_pra_l4_wide/1_synth.v: OK
    build/batfish_pra_l4_wide/6_final.def: OK
    release-check: PASS

Each level's checks ran ``make sram-timing`` and its failing run, and the
shift-mode bench. The SRAM-input figures equal those of run 26 on the same
layouts, for example at eight lanes::

    sram: func ff grade 1406, worst hold slack 17.4 ps at ..., library hold time 55.00 ps
    sram: func ss grade 1406, worst setup slack 83.4 ps at ..., library setup time 55.00 ps
    sram-timing-bad: rejected as it must be
    sim-shift: seed 1 passed

CI (``.ci/run`` with an empty home) passed on a clean clone of ``462e8e2``
in 40.3 minutes, while the release run's sign-off ran beside it, and on
another clean clone in 32.6 minutes with nothing else running.

The sign-off's audit of the functional constraints took about 32 minutes in
each configuration, and the release run 197 minutes against run 25's 107.
Whether the check derate slows that audit was not traced.
