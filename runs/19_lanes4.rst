Run 19: the four-lane derivative
================================

``batfish_pra_l4`` is the engine at ``LANES`` = 4 on its own outline at
775.8 ps, built by ``make l4`` into ``build/batfish_pra_l4`` from the same
flow files as release 1.4. The plan is in ``doc/plan.rst`` (Four-lane
derivative). Every run below is at 8 threads.

First synthesis and outline
---------------------------

Synthesis at grade 1289 gave 45,488 cells (14,627 registers) and 6,900.9 um2
of standard cells by LEF area, against 59,848 cells and 8,865.5 um2 for
release 1.4 at 8 lanes. With 8,730.1 um2 of macros at 62% the core needs
(6,900.9 + 8,730.1) / 0.62 = 25,211 um2, which a 1.6:1 die with the 2.16 um
inset reaches at 462 rows:

.. code-block:: text

   floorplan: cells 6900.9 um2, macros 8730.1 um2
   floorplan: core 202.18 x 124.74 um at 62.0%
   floorplan: die 206.496 x 129.060 um, 26650.4 um2, aspect 1.6000
   floorplan: ingress gap 76.00 um, 8.16 um between the pairs of each half
   floorplan: centre column needs 121.8 um of the 124.7 um core height

With release 1.4's arrangement, the pairs at a quarter and three quarters of
each half, the gap between the inner pairs is about 61.5 um and the column
needs 129.0 um. ``make l4-column-check-bad`` runs that floorplan and stops
with "core too low for the centre column". The gap of 76 um leaves 2.9 um
(about 10 rows) in hand. At 80 um the spare clusters between the pairs of
each half no longer fit (``check_spares`` failed on two band regions).

The first global route failed (GRT-0116): the outer pairs close up to the
market-data strips, and the placer put the port buffers and the stage-2
inverters under the band, so 1,603 nets left each strip through 1,557
tracks. ``strip_port_cells`` in ``flow/batfish_pra_l4.tcl`` holds them in
the strips, and global routing then had no edge short of tracks.

Layout
------

====  ===================================  =======  ======  ======  =======  =========  ==========
Run   Change                               Setup    Hold    Cells   Hold     Tree       Port skew
                                                                    cells    buffers    at SS
====  ===================================  =======  ======  ======  =======  =========  ==========
19a   first layout, gate groups of 64      +14.4    +8.8    58,743  3,579    1,730      -42.1 FAIL
19b   gate groups of 32                    +15.5    +9.0    59,088  3,501    1,433      -31.6
19c   trial: 19b with RVT clock gates      +14.5    +8.3    59,782  3,761    1,061      +37.5
19d   trial: 19a, stage 1 not early        +16.8    +9.1    59,681  3,998    1,730      +50.4 FAIL
====  ===================================  =======  ======  ======  =======  =========  ==========

Setup at SS and hold at FF are the flow's own figures after routing, in ps.
Port skew is the worst distance of a port register from the port registers'
mean at SS by ``make clock-check`` (bar 38.8 ps). Tree buffers count the
``clkbuf`` cells of the routed DEF.

In run 19a the 128 registers of the market-data stage 1 under its early gate
arrived 42.1 ps ahead of the mean. The stage-1 gate clones over 64
registers could not sit inside the west strip's fence and were placed at its
foot with one or two buffer levels below them, so their registers spread
from 291 to 342 ps. Taking stage 1 off the early tap (run 19d) moved them
late instead (+50.4 ps) and added 419 hold cells. Groups of 32 (run 19b)
halve each clone's load, the tree builder balances the shallower gated
branches against the free ones, and the worst port register is 31.6 ps from
the mean, 7.2 ps inside the bar.

Release 1.4's tree has 372 more buffers than release 1.3's. Its runs show
where they came in: run 17a, the flow at 711.1 ps alone, kept 1,785 tree
buffers, and run 17b, which took every clock gate in SLVT and synthesized
at high effort, had 2,158. On the derivative the gate cell alone explains
the same step: run 19c, run 19b's placement and settings with RVT gates,
builds 1,052 tree buffers (847 at the leaves) where 19b builds 1,428 (1,124
at the leaves), 376 more with SLVT gates. Nearly every gated net has a buffer
below its gate in both runs (436 and 438 of 457), so the extra buffers are
further levels below the SLVT gates, whose shorter delay the tree builder
makes up for when it balances the gated branches against the free ones.
What inside the tree builder sets that choice was not traced further. The
RVT gates of run 19c would take the buffers back out, but their registers
spread to +37.5 ps from the mean, 1.3 ps inside the bar, so the derivative
keeps the SLVT gates of release 1.4 with run 19b's groups.

Sign-off
--------

``signoff run signoff/batfish_pra_l4.toml --record`` at ``3964d68`` on run
19b (DEF MD5 ``dae56dda...``)::

    PASS  slack        36 of 36 items passed, 172 s
    PASS  clocks       port_skew/func/SS/clk 0.031674 ns (at most 0.03879)
    PASS  ir           drop/VDD 2.0183 % (at most 3), drop/VSS 1.8469 % (at most 3)
    PASS  goals        bench_level_cycles 127 (at most 136), die_area_um2 26650 (at most 26651),
                       logic_power_mw 23.373 (at most 25.1)
    SIGNOFF PASS batfish_pra_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutant check passed with six survivors. Survivors 24, 91, 101 and 102
are release 1.4's. Survivor 26 (a sum bit of the fixed-width product's
first group stuck at 1) changes the estimate by less than one unit, which
the correction absorbs at the ports; the unit bench ``pra_mul_fixed_tb``
compares the estimate itself and fails on the same change planted by hand
(2,690 of 8,238 vectors). Survivor 106 drops the reset of the sequencer's
``allocating`` flag, which every path reads only together with a row in
flight, so no port shows it; the assertion ``allocating_state`` does, but
mutants run without assertions.

Against release 1.4
-------------------

Figures at 775.8 ps. Release 1.4's are those of run 17c
(``runs/17_speed_grade.rst``) and its sign-off at ``f04fba6``, the
derivative's those of run 19b and its sign-off at ``3964d68``. Loops and
gate enables come from ``make loop-report`` and ``make gate-timing``, skew
and insertion delay from ``make clock-check``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``batfish_pra`` (release 1.4)
     - ``batfish_pra_l4``
   * - Die, core
     - 30,816 um2, 217.728 x 134.46 um
     - 26,650 um2, 202.18 x 124.74 um
   * - Utilization at the floorplan
     - 60.1% (release 1.1's outline)
     - 62.0%
   * - Synthesized cells, placed cells
     - 59,860, 77,377
     - 45,488, 59,088
   * - Hold cells, tree buffers, clock gate cells
     - 4,914, 2,155, 287
     - 3,501, 1,433, 457
   * - Setup at SS, hold at FF (sign-off)
     - +63.2 ps, +9.8 ps
     - +22.6 ps, +8.9 ps
   * - Residue loop, SS setup, SS hold, FF hold
     - +144.1, +73.1, +32.6 ps
     - +52.4, +85.5, +40.3 ps
   * - Total loop, SS setup, SS hold, FF hold
     - +117.3, +77.8, +33.6 ps
     - +76.0, +68.9, +29.3 ps
   * - Worst gate enable at SS
     - +70.0 ps
     - +81.4 ps
   * - Port-register skew at SS (clock-check, sign-off)
     - 31.3, 26.9 ps
     - 31.6, 31.7 ps
   * - Insertion delay at SS, latest and mean register
     - 380.0, 347.1 ps
     - 317.1, 303.0 ps
   * - SLVT share
     - 22.6%
     - 19.7%
   * - Logic power on ``test=workload,seed=6``
     - 27.92 mW
     - 23.37 mW
   * - Flops, clock tree, combinational and hold cells
     - 13.00, 8.41, 6.52 mW
     - 10.10, 7.80, 5.48 mW
   * - Cycles a level, energy a level
     - 98, 2.12 nJ
     - 127, 2.30 nJ
   * - IR drop, VDD and VSS
     - 1.41% (VDD)
     - 2.02%, 1.85%

The energy a level is the logic power times the cycles a level times the
period. The derivative's flops and clock draw less because it has 4,000
fewer registers and half the lanes. Per level it spends 8% more, because
the free-clock part (the tree's upper levels, the valid and state flops and
leakage) runs for 127 cycles in place of 98. The residue loop keeps less
margin than in release 1.4, which was closed at 711.1 ps and carries that
sizing at 775.8 ps. The derivative's path was not traced further, since it
is single-cycle with 52.4 ps in hand.

Pictures
--------

``batfish_pra_l4_clock.png`` is the routed layout with its macros and clock
wires on M4 to M7, ``batfish_pra_l4_placed.png`` the placed cells and
``batfish_pra_l4_density.png`` the cell density of the routed DEF in 2.16 um
bins (``make l4-picture`` at ``3964d68``). The four lanes sit under the
level-bank pairs, the allocation-bank pair in the centre column and the
fill banks on the south edge, as at 8 lanes.

Not run
-------

Runs 19c and 19d were judged at routing and by ``make clock-check`` only.
The router's own congestion peak of 131% near the inner west pair was read
from the global route's report; the detailed router left two violations,
which the marker ECO cleared.
