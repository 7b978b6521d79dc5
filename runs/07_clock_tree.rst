Clock tree from the plan
========================

Run 07 replaces the tree builder's tree from a single root with the planned
structure: a trunk down the centre column, an early clock for the SRAMs, and
scan chains put in order by clock leaf. It starts from the placement of run
06, which did not change, and runs the clock, routing and finishing stages of
commit ``56e2595``.

Trunk and branches
------------------

A ``BUFx16f`` root under the ``clk`` pin drives the trunk to three ``BUFx16f``
taps in the centre column, at the middle of each third of the core height.
Every register, clock gate and SRAM goes to the tap of its third, and the
tree builder grows the branches from the taps under the 25 ps bound. The
builder added two repeaters on the trunk to the south tap and a buffer on the
port net ahead of the root. Four and two taps were also built on the same
placement and timed after the tree. Four taps took 1,042 clock buffers and two
took 1,006, against 759 for three, because each band's branches span the
full width and more bands repeat that span.

``batfish_pra_clock.png`` (``make picture``) shows the routed clock wires on
M4 to M7 over the macros: the trunk from the pin down the centre column, and
the branches of the three taps across the width.

The first early tap moved each SRAM's leaf buffer onto the tree net two
levels higher. Three level banks then loaded one ``BUFx6f`` net, whose edge
slowed to 69 ps, and the ingress flops below it came up to 30 ps late. That
put 79 port registers outside the port-skew bar at SS. The leaf buffers are
now fed from copies of the tree buffer three levels above them, placed beside
the original on its input net. A copy adds one pin to a net, and the flops
keep the arrival that the builder gave them.

===========================  ================  ================
``make clock-check``         Run 06            Run 07
===========================  ================  ================
Flop insertion at SS         354 to 396 ps     325 to 359 ps
Flop insertion at FF         185 to 212 ps     173 to 196 ps
Worst port register, SS      +29.3 ps          +16.9 ps
Worst port register, TT      +22.7 ps          +10.7 ps
Worst port register, FF      +18.9 ps          -10.7 ps
SRAM clock against flops,    -8 to +14 ps      -122 to -53 ps
SS
SRAM clock against flops,    -4 to +9 ps       -62 to -32 ps
FF
Clock buffers                790               759 and 7 copies
===========================  ================  ================

The arrivals carry the 5% late derate, and the bar is 5% of the period
(38.8 ps) from the mean arrival of all register clock pins. Fill bank 1 is
the earliest SRAM (-122 ps at SS), because its copy comes from a buffer near
the top of its branch.

Hold cells
----------

Hold cells were counted on the routed netlist by the load that they serve,
following each chain of hold cells to its end.

===========================  ========  ========
Hold cells                   Run 06    Run 07
===========================  ========  ========
SRAM inputs                  403       31
Scan inputs (shift)          3,830     648
Inputs at 0 ps minimum       1,219     1,766
Other                        469       241
Total                        5,921     2,686
===========================  ========  ========

Most of the hold cells of run 06 sat on the scan chains, not at the SRAMs as
the plan had assumed. The chains were stitched by place, so neighbours in a
chain often hung on different clock leaves, and the shift path from one flop
to the next missed hold by the skew between them. Ordering each chain by
clock leaf after the tree (40 to 71 leaves a chain) removed most of them. The
SRAM inputs keep at least 16.8 ps of hold at FF with 31 cells, and setup into
the SRAMs keeps at least 43.0 ps at SS (fill bank 1). The input ports took
more cells than before, because the mean arrival that their budgets count
from moved.

Market-data band
----------------

A run held the 2,087 nets of the market-data bus (stage 1 to stage 2 with
their repeaters) to M6 alone by a net routing rule. Detailed routing started
at 130,007 violations, 81,643 of them shorts on M6, against 8,739 without the
rule, and the run was stopped. The band over the level banks is 42 um high
and holds 656 M6 tracks, so 513 bus bits and the other nets there do not fit
on M6 alone. Without the rule the macros, which block M1 to M4, keep the bus
on M6 wherever it crosses a level bank, and it drops to M4 between the bank
pairs. ``scripts/route_usage.py`` gives the routed usage over the allocation
bank pair and the band, and the bus by layer:

=======  ===========  ===========  ============
Layer    AB pair      Band         Bus wire
=======  ===========  ===========  ============
M2       3.6%         9.3%         7.8%
M3       10.1%        18.2%        5.2%
M4       9.1%         29.2%        23.9%
M5       14.3%        21.7%        11.1%
M6       43.8%        53.6%        42.7%
M7       8.6%         14.2%        9.3%
=======  ===========  ===========  ============

80.0% of the bus's horizontal wire lies inside the band, and nearly all of
the rest runs within 16 um below it (y = 80 to 95.6 um). 1.2% of the bus
wire lies over the allocation-bank pair, at its top edge. The M6 map below
(``make route-usage``) has 12 x 8 tiles of 18.0 x 16.9 um, north at the top,
in percent of the tracks, with each row labelled by its lower edge in um.
The top two rows are the band, and columns 5 to 8 from the west span the
allocation-bank pair, which runs from y = 14 um up to the band::

    y 120.8   50  67  51  79  60  49  49  56  69  46  61  54
    y 103.8   41  56  48  79  56  39  33  45  66  48  61  42
    y  86.9    8  36  48  65  64  48  42  49  53  35  37  14
    y  69.9    2   7  13  16  24  30  31  30  15  16  10   3
    y  53.0    2   5   7  10  17  20  19  17   9   8  10   3
    y  36.0    1   4  10  11  24  24  40  36  12   9   5   1
    y  19.1    3   5  13  27  69  69  73  71  23  11   5   1
    y   2.2    1   5  24  28  59  62  65  60  10   9   3   0

The busiest M6 tiles outside the band lie over the south end of the
allocation banks and the egress strip between the fill banks (up to 73%),
where the lane and fill wires meet the pair. No tile is full. Usage counts wire
against the tracks in the region and does not subtract the power straps or
the macros' blockages. The script fails on a missing file, an unparsed
routed statement, a cut NETS section or a bus it cannot find, and it was seen
to fail on a DEF cut inside NETS and on one with a damaged routed point.

Routing
-------

=========================  ================  ================
Flow report                Run 06            Run 07
=========================  ================  ================
Setup at SS, after tree    +2.9 ps           +16.8 ps
Setup at SS, routed        +1.2 ps           +2.2 ps
Hold at FF, routed         +9.1 ps           +10.2 ps
Cells                      80,143            77,814
Cell area                  11,828.7 um2      11,721.9 um2
Router markers             0                 0
=========================  ================  ================

The first global route had no overflow. The incremental route after repair
started from an overflow of 1,399 and rerouted it, and ended with no gcell
edge short of tracks, though 8% of the die asks for over 115% of its tracks
(up to 138% near (57.0, 107.2) um, in the level-bank band), as in earlier
runs. Detailed routing closed it with no marker.

Sign-off
--------

The whole sign-off ran on the layout of run 07 with ``--record``, which
rewrote ``runs/signoff.csv``, and passed::

    PASS  slack        36 of 36 items passed, 255 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  power        3 of 3 items passed, 452 s
    PASS  routing      6 of 6 items passed, 547 s
    PASS  drc          3 of 3 items passed, 575 s
    PASS  ir           2 of 2 items passed, 600 s
    PASS  clocks       10 of 10 items passed, 1282 s
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      Run 06          Run 07
==========================  ==============  ==============
Setup slack, func SS        +7.5 ps         +7.0 ps
Hold slack, func FF         +8.1 ps         +10.1 ps
Setup slack, shift SS       +7.56 ns        +7.61 ns
Clock skew / port skew      38 / 28 ps      32 / 16.2 ps
Clock latency at SS (mean)  343 ps          314.5 ps
Placed cells                80,143          77,814
Wire length                 636,148 um      652,504 um
IR drop                     1.80%           1.66% (VSS)
Power (workload, TT)        102.6 mW        103.1 mW
DRC markers (non-stock)     0               0
Verdict                     PASS            PASS
==========================  ==============  ==============

The worst drop on each rail now sits at a clock buffer of the north band
(VDD at ``clkbuf_leaf_39_clock_tap_2``, VSS at one of the early copies).
The DRC deck ran on 65 of the die's 322 windows, and its markers are all in
rules that stock blocks break too. It was run again alone with ``--seed 1``,
``2`` and ``3`` (``signoff run --only drc``), each on 65 windows of its own
draw, and passed each time. The project's own checks passed on the same
layout: ``make scan-sim`` (16 chains of 1,102 or 1,103 flops, each shifted
through after the reorder), ``make clock-check`` and ``clock-check-bad``,
``make route-check`` and ``make route-usage``.
