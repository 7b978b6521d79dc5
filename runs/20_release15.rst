Run 20: release 1.5
===================

A fresh clone of commit ``eb4128b`` ran ``make
signoff SIGNOFF_FLAGS=--release THREADS=8`` in 88 minutes. It built both
levels from a clean checkout side by side, ran their own checks and
hand-off views, the shared checks and the three configurations with the
release bars::

    release14-check: netlist 3ef6e03e7b01de02645b8e9bba8b6a3e, DEF e4f0377f9e44750f36a03fad341e0b40
    release14-check: PASS, release 1.4 rebuilt byte for byte
    SIGNOFF PASS batfish_pra: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_1406: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batfish_pra_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lock, goals and record passed in each (record 16 of 16). The derivative's
routed DEF came out with MD5 ``dae56dda...``, the same as run 19b's. The
power breakdowns of the three configurations agreed with the sign-off's
totals within 0.1%.

CI (``.ci/run`` with an empty home) passed on a clean clone of ``eb4128b``
in 17.7 minutes, with both levels' flows side by side.
