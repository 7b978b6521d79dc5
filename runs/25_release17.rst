Run 25: release 1.7
===================

A fresh clone of commit ``d7e0365`` ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` in 107 minutes. It built the three levels
from a clean checkout side by side, ran their own checks and hand-off views,
``release16-check``, the shared checks and the four configurations with the
release bars::

    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_1406: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, goals and record passed in each (record 16 of 16). Release 1.6's
netlists and routed DEFs came out with release 1.6's MD5s::

    build/batfish_pra/1_synth.v: OK
    build/batfish_pra_l4/1_synth.v: OK
    build/batfish_pra/6_final.def: OK
    build/batfish_pra_l4/6_final.def: OK
    release16-check: PASS

The wide-bank block's netlist and routed DEF equal run 24's (MD5
``927d27c7...`` and ``836c24f0...``). The power breakdowns of the four
configurations and the comparison of the wide-bank block with the four-lane
block agreed with the sign-off's totals within 0.1%.

CI (``.ci/run`` with an empty home) passed on a clean clone of ``d7e0365``
in 22.2 minutes with the three levels' flows side by side and nothing else
running, and earlier on ``96105e1`` in 23.2 minutes beside a sign-off run.
