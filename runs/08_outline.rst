Outline at 1.6:1
================

Run 08 puts the die, not the core, at 1.6:1 and closes the block again on
that floorplan. The RTL, the clock structure of run 07 (centre trunk, three
taps, early SRAM tap, chains in clock-leaf order) and every repair setting
but the last hold margin are unchanged. Each layout below was built by
``make`` at 8 threads from synthesis on, and timed by sign-off's own checks.

Outline
-------

Run 07 sized the core at 1.6:1, so its die was 220.806 x 139.86 um
(1.579:1). The floorplan now solves for the core height that puts the die,
core plus the 2.16 um ring on each side, at 1.6:1 and keeps the row count
whose core comes nearest 62%. The pin channels, macro positions, market-data
strips and bump grid follow from the outline by the same queries as before::

    floorplan: core 217.73 x 134.46 um at 62.0%
    floorplan: die 222.048 x 138.780 um, 30815.8 um2, aspect 1.6000
    floorplan: centre column needs 126.5 um of the 134.5 um core height

The floorplan check holds the die to 1.6:1 within 0.2% and to the 31,000 um2
goal of the locked limits. On run 07's floorplan it fails::

    check_floorplan: MISS die 220.806 x 139.860 um, aspect 1.5788 against 1.6 +- 0.2%

Router markers
--------------

Detailed routing and the repair after it left four ``Lef58EolKeepOut``
markers on M2, at two flops whose pins sit between a neighbour and the
rails::

    Violations left: 4 Lef58EolKeepOut on M2.
      2 at ( 145.68 29.54 ) - ( 145.71 29.56 ): pins or wires hemmed in by obstructions or supply wires
      2 at ( 165.50 77.60 ) - ( 165.53 77.62 ): pins or wires hemmed in by obstructions or supply wires

A new stage, ``flow/eco.tcl`` (``make eco``), reads the router's marker
report on the routed database, locks every other cell, moves the named cells
to a spot with two free sites on each side, and routes their nets again. It
cleared all four (10 nets rerouted, 0 violations) without a change in slack.
On the final mesh below the router left no marker and the stage had nothing
to do.

Hold at FF
----------

Sign-off read hold at FF as +8.9 ps, below run 07's +10.1 ps, where the
flow's own report read +10.6 ps. The worst path runs from ``in_data[9]``
into ``u_ingress.capture_data[9]``. The flow times both corners in one
session, and its reference register for the port budgets is the one that
fits both corners best, about 1.8 ps later at FF than the register that
sign-off takes with FF alone. Register-to-register paths agreed within
0.1 ps. The last repair on routed wires now aims at 13 ps instead of 5 ps.
About 40 endpoints were below it, and 32 cells were added.

IR drop on the top rows
-----------------------

With hold mended, sign-off read 2.51% of static drop on VDD (run 07: 1.58%),
at the top edge of the core::

    drop/VDD 2.515 % (at most 3), 17.6 mV at clkbuf_leaf_17_clock_tap_2 (66.042, 135.81)

The M8 and M9 mesh started at a fixed 2 um offset from the core's corner.
The new core is 1.08 um lower than run 07's, so the last VDD strap on M8
(centre 136.76 um) fell past the core's top edge (136.62 um) and was not
built, and the top rows lay 10.7 um from VDD on M8. The grid script now fits
as many strap pairs as each mesh layer takes and centres them on the core,
0.93 um from the edges on M8 and 4.76 um on M9. The bump feed points were
generated again from the routed DEF.

=====================  ==========  ==========  ===========  ==========
Sign-off figure        Run 07      08, first   08, hold     08, centred
                                               margin       mesh
=====================  ==========  ==========  ===========  ==========
Die (um)               220.806 x   222.048 x   222.048 x    222.048 x
                       139.86      138.78      138.78       138.78
Setup, SS              +7.0 ps     +15.4 ps    +15.4 ps     +11.2 ps
Hold, FF               +10.1 ps    +8.9 ps     +12.7 ps     +12.6 ps
IR drop, VDD / VSS     1.58 /      --          2.51 /       1.50 /
                       1.66%                   1.74%        1.62%
Placed cells           77,814      77,691      77,723       78,632
=====================  ==========  ==========  ===========  ==========

The figures of the three run-08 layouts come from ``signoff run --only``
with the slack check, and with the power and ir checks where IR is given.

Clean build and sign-off
------------------------

The last column's layout is the one signed off. One ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``a24888a``, with an
empty build folder, rebuilt it from synthesis to GDS, ran the project's own
checks and the whole sign-off, and took 26 min 12 s at 8 threads::

    check_floorplan: ok   die 222.048 x 138.780 um, aspect 1.6000 against 1.6 +- 0.2%
    check_floorplan: ok   die area 30816 um2 against at most 31000 um2
    check_route: PASS
    check_clock: PASS, port registers within 38.8 ps of the mean, SS insertion delay within 400 ps
    check_loops: PASS, 8 loop checks, every bit on its own register, no exception, slack positive
    equiv: PASS, build/batfish_pra/6_final.v equals the RTL with scan_en at 0
    scan-sim: passed
    PASS  slack        36 of 36 items passed, 213 s
    PASS  clocks       10 of 10 items passed, 1189 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 576 s
    figures: bench_level_cycles=98 synth_cells=66265 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11779 wire_length_um=6.4577e+05 power_mw=103.71 period_ns=0.7758 setup_slack_ns=0.011211 hold_slack_ns=0.012586 timed_endpoints=74408 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It built the same layout as the separate runs above, and the clock check and
sign-off now count the same 1,570 port registers.

The moved mesh changed the placement. After placement the design had 73,427
cells against 73,670, the tree and its repair added 3,756 against 2,773, and
the repair on routed wires 1,449 against 1,280, against the layout with the
hold margin alone. Setup margin fell from +15.4 ps to +11.2 ps and stays above
run 07's. A sign-off run on the first layout was stopped once the hold
margin had changed it.
