First whole sign-off
====================

The routed layout of run 03b (commit ``a3574a8`` for the flow, RTL of
``b868851``) went through the whole sign-off once. 25 checks passed, and
power, ir, drc and record failed::

    PASS  slack        36 of 36 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  gatesim      24 of 24 items passed, 518 s
    FAIL  drc          3 of 5 items passed, 577 s
            fail rule/M6.W.2: 85 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    ERROR power        0 of 1 items passed, 137 s
            error run: power.workload is plusargs, or one of the bench's runs: ...
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL batfish_pra (not signed off): 25 passed; failed: power, ir, drc, record

Power and ir did not run, because the configuration named the workload run
without its seed. It now names ``test=workload,seed=6``. The record check
needs a first ``--record`` run.

DRC
---

Every marker sat on a stacked via from an M5 strap up to an M8 strap. The
grid generator sized the via array to the whole crossing, 0.12 um by 1.6 um,
so the M6 and M7 landing shapes of the stack were 1.54 um tall. M6 runs
horizontally and may be at most 0.64 um wide across its direction, so each
stack broke M6.W.2, and where the V6 and V7 arrays did not line up V7 lost its
enclosure. The M5 to M8 connections of both grids are now limited to four
rows of cuts (``-max_rows 4`` in ``flow/pdn.tcl``), which makes the landing
shapes 0.29 um tall.

==============================  ============  ============
Sign-off drc                    Before        After
==============================  ============  ============
rule/M6.W.2                     85            0
rule/V7.M7.EN.1                 14            0
Markers in stock-block rules    29,227        26,759
Windows checked                 65 of 322     65 of 322
==============================  ============  ============

The fix was run on a copy of the layout with the new grid before the main
build was redone. The deck checks a sample of 65 windows, so the other 257
were not checked in either run.

Mutant survivors
----------------

The mutant bars pass (93% of 30, 80% of 20 in control logic) with six
survivors. Each was planted by hand in a copy of the RTL and compared with the
unchanged RTL port by port over all twelve runs and 156 more seeds. None
changes a port in any cycle, so no test through the ports can catch them.

==  ==========================================  ===========================================
#   Change                                      Why no port sees it
==  ==========================================  ===========================================
15  Lane 2 clock gate always open               The flops behind it have no reset and only
                                                valid-qualified outputs are used, so it only
                                                costs power
26  Bit 2 of a partial column sum of the        Adds at most 0.25 unit to the estimate, which
    fixed-width product stuck at 1              stays within one unit of the floor, and the
                                                correction step restores the exact quotient
90  Pass state enters its drain one cycle       Row issue does not depend on the state, and
    early                                       the drain acts only on the last write
96  Leftover row quantities load every cycle    The residue unit uses them only with their
                                                valid bit
98  Reciprocal busy never clears                It only holds the unit's clock gate open
99  Descriptor minimum lot reloads every        The slot cannot change between its capture
    cycle                                       and its release
==  ==========================================  ===========================================

Not checked by sign-off, and run by the project's own scripts instead: the
scan shift through every chain (``make scan-sim``), the four-state reset
check (``make sim-xcheck``) and the floorplan and scan targets
(``make check``).
