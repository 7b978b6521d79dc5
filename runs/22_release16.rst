Run 22: release 1.6
===================

A fresh clone of commit ``f9b3f34`` ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` in 106 minutes, while CI ran
on a second clone. It built both levels from a clean checkout side by side,
ran their own checks and hand-off views, the shared checks and the three
configurations with the release bars::

    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_1406: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, goals and record passed in each (record 16 of 16). The synthesized netlist
and both routed DEFs came out with the same MD5 as runs 21g and 21f
(``1543e0b7...``, ``9e747590...`` and ``c943a719...``). The power breakdowns
of the three configurations agreed with the sign-off's totals within 0.1%.

CI (``.ci/run`` with an empty home) passed on a clean clone of ``f9b3f34``
in 23.5 minutes, with both levels' flows side by side and the release run
beside it on the same machine.
