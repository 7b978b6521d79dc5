Sign-off pass
=============

The whole sign-off ran on the layout of run 06 (commit ``6aae798``, RTL of
``b868851``), with the four-cut stacks and the denser power mesh, and passed.
It was run with ``--record``, which wrote ``runs/signoff.csv``. Lines from the
report::

    PASS  slack        36 of 36 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 409 s
    PASS  rtl          7 of 7 items passed, 607 s
    PASS  power        3 of 3 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 682 s
    PASS  gatesim      24 of 24 items passed, 728 s
    PASS  drc          3 of 3 items passed, 755 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  clocks       10 of 10 items passed, 1415 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      Run 04          Run 06
==========================  ==============  ==============
Setup slack, func SS        +8.9 ps         +7.5 ps
Hold slack, func FF         +5.7 ps         +8.1 ps
Setup slack, shift SS       +7.58 ns        +7.56 ns
Clock skew / port skew      29 / 21 ps      38 / 28 ps
Clock latency at SS         309 ps          343 ps
Placed cells                80,362          80,143
DRC markers (non-stock)     99              0
IR drop                     not run         1.80%
Power (workload, TT)        not run         102.6 mW
Verdict                     FAIL            PASS
==========================  ==============  ==============

Notes from the run, which are not failures: paths through the SRAMs are
estimates, since the macros have typical views only; the rtl check rests 1,499
of 54,831 compare points (lane partial products) on 20,000 random cycles; the
DRC deck ran on 65 of 322 windows; the mode shift was not searched for
crossings, since it only shifts the chains. The project's own scan shift
simulation, four-state reset check, floorplan check and equivalence check
passed on the same layout.
