Run 21: area recovery (release 1.6)
===================================

Release 1.6 takes register area out of the packet ring and the lanes and
puts both blocks on outlines derived again from their own synthesis at 62%
(``doc/plan.rst``, Area recovery). Every layout below ran at 8 threads. The
reports behind the figures are in ``runs/21_area/``.

Synthesis
---------

``make unit-area`` synthesizes the design a second time with each unit kept
apart and sums the LEF area under each unit. On release 1.5's RTL the units
sum to 8,964.5 um2 at eight lanes against 8,865.5 um2 flat, and to
7,011.0 um2 at four lanes against 6,900.9 um2. The lanes hold 47% of the
eight-lane block, and a lane carries 288 registers of record and 54 of
product beside its arithmetic.

.. list-table:: Synthesis, flat, by LEF area
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - RTL
     - Eight lanes, um2
     - Rows
     - Four lanes, um2
     - Rows
   * - Release 1.5
     - 8,865.5
     - 490
     - 6,900.9
     - 462
   * - Packet ring of 8 alone
     - 8,715.7
     -
     - 6,589.3
     -
   * - Product from stage 4 alone
     - 8,749.9
     -
     - 6,828.9
     -
   * - Open flag in the lane alone
     - 8,530.8
     -
     - 6,719.3
     -
   * - First release 1.6 RTL, open flag from gap flags (``93290d6``)
     - 8,276.3
     - 482
     - 6,371.4
     - 454
   * - Release 1.6 (``2e19d75``)
     - 8,188.3
     - 481
     - 6,301.3
     - 453

The savings do not add, because synthesis sizes the whole netlist against
its worst estimated path (the clock was out of reach by 113 ps on release
1.5's RTL and 48 ps on release 1.6's). Synthesis at maximum effort gave
8,894.9 um2 on release 1.5's RTL, 29.4 um2 more, and was not taken.

The first RTL formed the open flag from three flags of the remaining
quantity less the quotient. Planted faults in two of its arms passed every
locked test, because below fill-all A' < T' and every share is below its
remaining quantity. The flag became "remaining quantity not zero, below
fill-all", which saved another 88 um2 and left no logic that the lanes'
range cannot reach.

Layout
------

====  ======  ==========================================  ======  =====  ======  ==========
Run   Block   Change                                      Setup   Hold   Cells   Port skew
                                                                                 at SS
====  ======  ==========================================  ======  =====  ======  ==========
21a   8       first RTL, derived outline, groups of 64    +0.7    +10.3  74,370  +35.7 FAIL
21b   4       first RTL, derived outline, groups of 32    +13.8   +9.5   54,842  -43.2 FAIL
21c   8       21a with groups of 32                       +6.3    +10.0  74,695  +28.0
21d   4       21b with early gates held by arrival        +17.4   +10.7  55,039  -27.4
21e   8       release 1.6 RTL                             +5.2    +8.7   72,819  -28.5
21f   4       release 1.6 RTL                             +25.5   +11.0  55,032  -27.5
21g   8       21e with the spare clusters moved           +0.4    +10.3  76,181  +27.7
====  ======  ==========================================  ======  =====  ======  ==========

Setup at SS (711.1 ps at eight lanes, 775.8 ps at four) and hold at FF are
the flow's own figures after routing, in ps. Port skew is the worst distance
of a port register from the port registers' mean at SS by ``make
clock-check``, against 35.6 ps at eight lanes and 38.8 ps at four. Runs 21g
and 21f are release 1.6.

Run 21a failed the port skew at 711.1 ps. The market-data stage-2 registers
in the east strip came out up to 34.9 ps after the mean, and 65 port
registers lay more than the 31.3 ps that release 1.4's margin of 4.3 ps
leaves. With groups of 64 each stage-2 clone drove its registers through a
buffer level. Groups of 32, as the four-lane block already had, put them at
+28.0 ps (run 21c), and both blocks now take 32 from ``flow/settings.tcl``.

Run 21b failed at four lanes although its groups were 32. Four of the 16
stage-1 clones, moved one tree level early, came 15 ps ahead of the others
(gate clock at -109 ps against -81 to -96 ps from the mean), because their
leaf buffer had the longest delay, and their 128 registers arrived 43.2 ps
before the mean. The clock tree script now times each leaf buffer's input
and leaves on its leaf a gate whose leaf input comes more than 10 ps before
the median (``early_gate_window``). In run 21d seven gates stayed, and the
worst port register came to -27.4 ps. At eight lanes no gate stays.

.. code-block:: text

   clock: u_md_pipe.u_gate1.u_cell_clone1 stays on clkbuf_leaf_34_clock_tap_1, whose input at 197.9 ps is 16.4 ps before the median
   check_clock: ss, 1568 port registers from 278.9 to 326.2 ps, spread 47.3 ps, worst -27.4 ps from the mean

Run 21e failed the project's spare check. Two regions of its 6 x 4 map with
a quarter of their area free held no cluster. One had its free area in a
5 um strip between the market-data strip and the first level bank, which the
lattice's 9 x 9 search did not hit, and in the other legalizing carried the
cluster over the region's edge.

.. code-block:: text

   check_spares: MISS every region with 25% free area or more holds a cluster, 2 empty: 03 22

The spare step now counts a region as held only by a cluster 3 um inside it
and moves the nearest cluster that no region needs into each empty one, on a
0.5 um grid (run 21g). The placement moved, and the flow's setup slack at
711.1 ps fell to +0.4 ps on the residue unit's cap paths, which sign-off
times at +9.1 ps.

Four-lane equivalence first stopped on run 21f: timing repair had copied
the NAND2 that drives one clock gate clone's enable, so the clone's enable
net was no longer its gate's. The preparation now accepts the same cell
function on the same inputs (``tools/equiv_ports.py``), and a copy of the
netlist with that driver turned into a NOR2 is still rejected.

The floorplans:

.. code-block:: text

   floorplan: cells 8188.3 um2, macros 8730.1 um2
   floorplan: core 210.38 x 129.87 um at 61.9%
   floorplan: die 214.704 x 134.190 um, 28811.1 um2, aspect 1.6000
   floorplan: centre column needs 121.9 um of the 129.9 um core height, named cells only

   floorplan: cells 6301.3 um2, macros 8730.1 um2
   floorplan: core 198.29 x 122.31 um at 62.0%
   floorplan: die 202.608 x 126.630 um, 25656.3 um2, aspect 1.6000
   floorplan: ingress gap 76.00 um, 6.21 um between the pairs of each half
   floorplan: centre column needs 117.0 um of the 122.3 um core height, named cells only

Sign-off
--------

Each configuration ran the whole sign-off with ``--record``.

.. code-block:: text

   SIGNOFF PASS batfish_pra_1406: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS batfish_pra_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against releases 1.4 and 1.5
----------------------------

Release 1.4's figures are run 17c and its sign-off, release 1.5's run 19b
and its sign-off. Standard-cell area after placement and routing excludes
taps and fill. Hold cells and tree buffers count the ``hold`` and ``clkbuf``
cells of the routed DEF (``runs/21_area/area_by_kind.txt``, releases 1.4 and
1.5 rebuilt at ``eb4128b``).

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - ``batfish_pra`` 1.4
     - ``batfish_pra`` 1.6
     - ``batfish_pra_l4`` 1.5
     - ``batfish_pra_l4`` 1.6
   * - Die, um
     - 222.048 x 138.780
     - 214.704 x 134.190
     - 206.496 x 129.060
     - 202.608 x 126.630
   * - Die area, um2
     - 30,815.8
     - 28,811.1 (goal 29,000)
     - 26,650.4
     - 25,656.3 (goal 25,657)
   * - Core, um
     - 217.73 x 134.46
     - 210.38 x 129.87
     - 202.18 x 124.74
     - 198.29 x 122.31
   * - Utilization at the floorplan, after routing
     - 60.1%, 70.0%
     - 61.9%, 72.1%
     - 62.0%, 71.4%
     - 62.0%, 71.1%
   * - Standard cells at synthesis, um2
     - 8,865.5
     - 8,188.3
     - 6,900.9
     - 6,301.3
   * - Standard cells after placement, after routing, um2
     - 10,896.4, 11,772.2
     - 9,954.1, 10,978.3
     - 8,556.0, 9,265.3
     - 7,809.5, 8,517.2
   * - Cells at synthesis, after routing
     - 59,848, 77,377
     - 57,239, 76,181
     - 45,488, 59,088
     - 41,985, 55,032
   * - Hold cells, tree buffers, clock gate cells
     - 4,914, 2,155, 287
     - 5,014, 1,534, 474
     - 3,501, 1,429, 457
     - 4,255, 1,362, 400
   * - Setup at SS (sign-off)
     - +63.2 ps at 775.8 ps, +20.0 ps at 711.1 ps
     - +73.8 ps at 775.8 ps, +9.1 ps at 711.1 ps
     - +22.6 ps
     - +33.6 ps
   * - Hold at FF, at SS (sign-off)
     - +9.8, +24.1 ps
     - +9.9, +26.9 ps
     - +8.9, +22.4 ps
     - +10.8, +27.1 ps
   * - Residue loop setup at SS
     - +144.1 ps, +79.4 ps at 711.1 ps
     - +116.9 ps, +52.2 ps at 711.1 ps
     - +52.4 ps
     - +82.4 ps
   * - Total loop setup at SS
     - +117.3 ps, +52.6 ps at 711.1 ps
     - +116.5 ps, +51.8 ps at 711.1 ps
     - +76.0 ps
     - +101.4 ps
   * - Residue, total loop hold at SS and FF
     - +73.1, +77.8 ps; +32.6, +33.6 ps
     - +87.4, +70.4 ps; +39.1, +31.2 ps
     - +85.5, +68.9 ps; +40.3, +29.3 ps
     - +77.8, +78.7 ps; +36.5, +34.4 ps
   * - Port skew at SS, clock check and sign-off
     - 31.3, 26.9 ps
     - 27.7, 26.0 ps (bar 35.6)
     - 31.6, 31.7 ps
     - 27.5, 26.4 ps (bar 38.8)
   * - Latest register at SS
     - 380.0 ps
     - 370.2 ps
     - 317.1 ps
     - 368.5 ps
   * - Worst clock gate enable at SS
     - +70.0 ps, +34.3 ps at 711.1 ps
     - +87.4 ps, +54.7 ps at 711.1 ps
     - +81.4 ps
     - +74.3 ps
   * - SLVT share of routed cells
     - 22.6%
     - 24.1%
     - 19.7%
     - 18.2%
   * - Logic power, TT workload
     - 27.92 mW, 30.42 mW at 711.1 ps
     - 26.45 mW, 28.81 mW at 711.1 ps
     - 23.37 mW
     - 21.44 mW
   * - Flops, clock tree, combinational
     - 13.00, 8.41, 6.53 mW
     - 11.26, 8.70, 6.49 mW; 12.27, 9.48, 7.06 mW at 711.1 ps
     - 10.10, 7.80, 5.48 mW
     - 8.94, 7.05, 5.45 mW
   * - Energy a level
     - 2.12 nJ at both grades
     - 2.01 nJ at both grades
     - 2.30 nJ
     - 2.11 nJ
   * - IR drop VDD, VSS
     - 1.41%, 1.40%; 1.54%, 1.53% at 711.1 ps
     - 1.81%, 1.92%; 1.97%, 2.09% at 711.1 ps
     - 2.02%, 1.85%
     - 1.70%, 1.52%
   * - Cycles a level
     - 98
     - 98
     - 127
     - 127

Figures at one grade are at 775.8 ps. Energy a level is the logic power
times the cycles a level and the period. Utilization after routing counts
standard cells without taps and fill, and the macros.

The SRAM figures in power and IR drop rest on typical views and the locked
SRAM power, so they are estimates.

What was not done
-----------------

The four-lane block's routed layout has 4,255 hold cells against release
1.5's 3,501. The change was not traced. The residue loop at 711.1 ps keeps
+52.2 ps against release 1.4's +79.4 ps, and the eight-lane setup slack at
711.1 ps is +9.1 ps against +20.0 ps, both on the residue unit in the
allocation-bank channel of the smaller die. The ECO scripts did not run on
these databases.
