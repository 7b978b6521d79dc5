Integration notes
=================

``batfish_pra`` is a flat hard block in ASAP7 with one clock, ``clk``, at
775.8 ps or, in release 1.4's faster grade, 711.1 ps. It sits between the
book partition on its north edge and the egress receiver on its south edge,
and it carries the feed encoder's market-data bus from its west edge to the
gateway on its east edge. The ports and their behavior are specified in
interface.rst, and the block itself in plan.rst.

Release 1.8 keeps the three layouts of release 1.7 byte for byte. It times
the setup and hold checks of the SRAM inputs under the 10% SRAM derate
(SRAM estimates below), and its RTL checks run through scan shift (Scan).

Release 1.7 adds ``batfish_pra_l4_wide``, the four-lane engine with four
256x64 level banks, on an outline of its own. Its outline and pin figures
come from the floorplan and pin checks of its layout. Release 1.6 puts both
blocks on smaller outlines. Its figures come from runs 21g (eight lanes) and
21f (four lanes) and their sign-off (``runs/21_area.rst``). Release 1.5
added ``batfish_pra_l4``, the same engine at four lanes on a smaller
outline, with figures from run 19b (``runs/19_lanes4.rst``). Release 1.4's
figures come from run 17c (``runs/17_speed_grade.rst``). The sections after
Release 1.4 describe the releases before it. Their figures come from run 08,
the layout of commit ``a24888a``, unless another run is
named, and release 1.3's come from run 15 (``runs/15_eco2.rst``).



Release 1.7: the wide-bank derivative
-------------------------------------

Release 1.7 has three blocks. ``batfish_pra`` and ``batfish_pra_l4`` are
release 1.6's, and their netlists and routed layouts rebuild byte for byte
(``make release-check``). ``batfish_pra_l4_wide`` is ``batfish_pra_l4``
with four ``fakeram_256x64`` level banks, one for each lane, in place of
eight ``fakeram7_256x32``, for a chip that keeps fewer and wider SRAM
macros. It runs at 775.8 ps only. All three blocks carry the cell name
``batfish_pra`` and the same ports, so a chip uses one of them. At its ports
the derivative behaves as ``batfish_pra_l4`` in every cycle (interface.rst,
Wide-bank derivative).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``batfish_pra_l4`` (release 1.6)
     - ``batfish_pra_l4_wide``
   * - ``clk``
     - 775.8 ps
     - 775.8 ps
   * - Die
     - 202.608 x 126.630 um (25,656.3 um2)
     - 203.040 x 126.900 um (25,765.8 um2)
   * - Core, 2.16 um inside the die
     - 198.29 x 122.31 um, 453 rows
     - 198.72 x 122.58 um, 454 rows
   * - Macros
     - 12: eight ``fakeram7_256x32``, two ``fakeram_256x128``, two
       ``fakeram7_64x256``
     - 8: four ``fakeram_256x64``, two ``fakeram_256x128``, two
       ``fakeram7_64x256``
   * - Cycles a level, 256 orders and one leftover pass
     - 127
     - 127
   * - Hand-off views
     - ``build/batfish_pra_l4/handoff/``
     - ``build/batfish_pra_l4_wide/handoff/``

The outline is derived from the derivative's own synthesis at 62% and 1.6:1,
as for the other blocks. Its standard cells take 0.8% more area than those
of ``batfish_pra_l4`` and the macro area is the same, so the die is one row
taller and 0.432 um wider.

The outline and every pin position change. The edges, the order of the pins
along each edge and their layers are release 1.4's, from
``flow/pin_order.txt``, and the floorplan places the pins by query in its
own regions. A chip's routing to the block keeps its topology, and only the
pin coordinates move. ``clk`` stands at the north centre (x 101.520 um) on
M7, and the 16 scan ports of the north and south edges are spread from
x 8.364 to 194.652 um on M5.

.. list-table:: Pins of ``batfish_pra_l4_wide``
   :header-rows: 1
   :widths: 10 12 12 30 36

   * - Edge
     - Signal pins
     - Layers
     - Pins placed
     - Region of the data ports
   * - North
     - 277
     - M5, M7
     - x 8.364 to 194.652 um
     - x 76.032 to 126.988 um (``in_*``, ``rst_n``, ``scan_en``)
   * - South
     - 274
     - M5, M7
     - x 8.364 to 194.652 um
     - x 61.384 to 141.696 um (``out_*``)
   * - West
     - 513
     - M4, M6
     - y 82.716 to 124.716 um
     - y 82.656 to 124.740 um (``md_in_*``)
   * - East
     - 513
     - M4, M6
     - y 82.716 to 124.688 um
     - y 82.656 to 124.740 um (``md_out_*``)

The block has 1,577 signal pins. ``make wide-pin-check`` holds the
floorplan's pins to ``flow/pin_order.txt`` and to these regions, and ``make
wide-handoff`` runs the same check on the routed layout.

``make wide-handoff`` writes the views into
``build/batfish_pra_l4_wide/handoff/`` from the routed database, with the
recipe of ``make handoff`` (Hand-off views below) at grade 1289 only:

.. list-table:: Views of ``batfish_pra_l4_wide``
   :header-rows: 1
   :widths: 40 60

   * - View
     - File
   * - Layout
     - ``batfish_pra.gds``
   * - Abstract
     - ``batfish_pra.lef``
   * - Netlist, routed, chains stitched
     - ``batfish_pra.v``
   * - Parasitics
     - ``batfish_pra.spef``
   * - Timing, functional mode, with the block's derates
     - ``batfish_pra_1289_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Timing, shift mode, with the block's derates
     - ``batfish_pra_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Constraints, functional mode, resolved
     - ``batfish_pra_func_1289_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
   * - Constraints, shift mode, resolved
     - ``batfish_pra_shift_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
   * - Loop timing
     - ``loops/1289/``, with ``residue_ss.rpt``, ``residue_ff.rpt``,
       ``total_ss.rpt`` and ``total_ff.rpt``

The 256x64 macro has a typical timing view only, as the other three do, so
every SRAM figure of the derivative is an estimate. Its power at the full
access rate, 1.97 mW, is interpolated in word width between the 256x32 and
256x128 figures (plan.rst, Wide-bank derivative), and the level store takes
7.87 mW in place of 9.6 mW. The sign-off also charges each SRAM view a fixed
3.60 mW whatever its size, so the block's total falls by about 14.4 mW more
than that saving. Compare the blocks on the locked SRAM figures, not on the
difference of their totals. The power breakdown of the sign-off gives the
SRAM views' share and the locked figures in separate rows.


Release 1.6: smaller outlines
-----------------------------

Release 1.6 keeps both blocks, their ports, function, macros and memory map,
and puts each on a smaller outline derived from its own synthesis at 62%.
Both outlines and the pin positions change. The edges, the order of the
pins along each edge and their layers do not, so a chip's routing to the
block keeps its topology and only its pin coordinates move. Both blocks
still carry the cell name ``batfish_pra``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``batfish_pra``
     - ``batfish_pra_l4``
   * - ``clk``
     - 775.8 ps or 711.1 ps
     - 775.8 ps
   * - Die, release 1.6
     - 214.704 x 134.190 um (28,811 um2)
     - 202.608 x 126.630 um (25,656 um2)
   * - Die, releases 1.4 and 1.5
     - 222.048 x 138.780 um (30,816 um2)
     - 206.496 x 129.060 um (26,650 um2)
   * - Cycles a level, 256 orders and one leftover pass
     - 98
     - 127
   * - Configuration packets taken while egress is stalled
     - 17 (25 before)
     - 17 (25 before)
   * - Levels of 256 orders taken while egress is stalled
     - 8
     - 8
   * - Setup at SS, hold at FF and SS (sign-off)
     - +73.8, +9.9, +26.9 ps at 775.8 ps; setup +9.1 ps at 711.1 ps
     - +33.6, +10.8, +27.1 ps
   * - Logic power on the workload (TT)
     - 26.45 mW at 775.8 ps, 28.81 mW at 711.1 ps
     - 21.44 mW
   * - Hand-off views
     - ``build/batfish_pra/handoff/``
     - ``build/batfish_pra_l4/handoff/``

The packet ring holds 8 packets, not 16, so with ``out_ready`` low ingress
stops after 17 configuration packets where it took 25. A sender that needs
more packets in flight while egress is stalled must hold them itself
(``doc/interface.rst``, Egress backpressure and beat rate). Latency, cycles
a level and the egress beat rate are unchanged.

.. list-table:: Pin regions of release 1.6
   :header-rows: 1
   :widths: 22 12 33 33

   * - Ports
     - Edge
     - ``batfish_pra``
     - ``batfish_pra_l4``
   * - ``in_*``, ``rst_n``, ``scan_en``
     - north
     - x 81.864 to 132.820 um
     - x 75.816 to 126.772 um
   * - ``out_*``
     - south
     - x 67.216 to 147.528 um
     - x 61.168 to 141.480 um
   * - ``md_in_*``
     - west
     - y 89.952 to 132.030 um
     - y 82.368 to 124.470 um
   * - ``md_out_*``
     - east
     - y 89.952 to 132.030 um
     - y 82.368 to 124.470 um

``clk`` stands at the north centre on M7 and each chain port at the centre
of its sixteenth of the die's width on M5. ``make pin-check`` and ``make
l4-pin-check`` hold the pins to ``flow/pin_order.txt``, the list of release
1.4's edges, order and layers, and to the regions of the floorplan. ``make
handoff`` and ``make l4-handoff`` write the new views: GDS, LEF, routed
netlist, SPEF, Liberty of ``func`` (each grade) and ``shift`` at SS, TT and
FF with the block's derates, and the resolved SDC of each mode and corner.

Release 1.5: the four-lane derivative
-------------------------------------

Release 1.5 has two blocks. ``batfish_pra`` is release 1.4, unchanged, with
its netlist and layout rebuilt byte for byte. ``batfish_pra_l4`` is the
same engine with four lanes for partitions with less traffic, at 775.8 ps
only. Both blocks carry the cell name ``batfish_pra`` and the same ports, so
a chip uses one of them, not both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``batfish_pra``
     - ``batfish_pra_l4``
   * - ``clk``
     - 775.8 ps or 711.1 ps
     - 775.8 ps
   * - Die
     - 222.048 x 138.780 um
     - 206.496 x 129.060 um
   * - Port budgets, corners, derates
     - grade 1289 or 1406
     - grade 1289
   * - Cycles a level, 256 orders and one leftover pass
     - 98
     - 127
   * - Market-data bus, pin to pin
     - 2 cycles
     - 2 cycles
   * - Setup at SS, hold at FF and SS (sign-off)
     - +63.2, +9.8, +24.1 ps at 775.8 ps
     - +22.6, +8.9, +22.4 ps
   * - Latest register and mean at SS
     - 380.0, 347.1 ps
     - 317.1, 303.0 ps
   * - Logic power on the workload (TT)
     - 27.92 mW
     - 23.37 mW
   * - Hand-off views
     - ``build/batfish_pra/handoff/``
     - ``build/batfish_pra_l4/handoff/``

The derivative's ports, packet formats and reset behavior are those of
interface.rst. A level takes longer to come out and a sustained stream of
levels moves at 127 cycles a level in place of 98, so ``in_ready`` falls
sooner when the eight level slots fill. Nothing else changes at the ports.

Its pins sit on the same edges, in the same order along each edge and on
the same layers as release 1.4's, at places of their own. ``clk`` stands at
the north centre on M7 and the chain ports one per sixteenth of the die's
width on M5.

.. list-table:: Pin regions of ``batfish_pra_l4``
   :header-rows: 1
   :widths: 30 18 52

   * - Ports
     - Edge
     - Span along the edge
   * - ``in_*``, ``rst_n``, ``scan_en``
     - north
     - x 77.760 to 128.716 um, over the allocation-bank pair
   * - ``out_*``
     - south
     - x 63.112 to 143.424 um, between the fill banks
   * - ``md_in_*``
     - west
     - y 84.816 to 126.900 um, beside the level-bank band
   * - ``md_out_*``
     - east
     - y 84.816 to 126.900 um, beside the level-bank band

``make l4-handoff`` writes the derivative's views as ``make handoff`` does
release 1.4's (Hand-off views below), with grade 1289 only: the GDS, LEF,
routed netlist, SPEF, Liberty of ``func`` and ``shift`` at SS, TT and FF,
the resolved SDC of each mode and corner, and the loop reports. ``make
l4-pin-check`` holds its pins to the order list
``flow/batfish_pra_l4_pins.txt`` (``flow/pin_order.txt`` since release 1.6)
and to the floorplan's regions.

Release 1.4
-----------

Release 1.4 is release 1.3's function on release 1.3's outline, pins and
pin order, rebuilt from the RTL so that one layout meets two speed grades.
Use the grade of your clock:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Grade 1289
     - Grade 1406
   * - ``clk``
     - 775.8 ps (1.2890625 GHz)
     - 711.1 ps (1.40625 GHz)
   * - Book ingress, ``rst_n``, ``in_ready``
     - 310 ps
     - 285 ps
   * - Fill egress, ``out_ready``
     - 350 ps
     - 321 ps
   * - Market-data bus in and out
     - 390 ps
     - 358 ps
   * - Setup slack at SS, worst
     - +63.2 ps
     - +20.0 ps
   * - Hold slack at FF and SS, worst
     - +9.8 and +24.1 ps
     - +9.8 and +24.1 ps
   * - Logic power on the workload (TT)
     - 27.92 mW
     - 30.42 mW
   * - Functional timing views and constraints
     - ``batfish_pra_1289_CORNER.lib``, ``batfish_pra_func_1289_CORNER.sdc``
     - ``batfish_pra_1406_CORNER.lib``, ``batfish_pra_func_1406_CORNER.sdc``

The minimum port delays stay 0 ps in both grades, and the budgets count from
the mean clock arrival at the registers, as before. Status 3 for a level
with A = 0 is part of the RTL now, so the fill header is release 1.3's. No
latency moved: the lanes, the throughput of 98 cycles a level and the
two-cycle market-data bus are release 1.3's, cycle for cycle at every port
(``make compare``).

What changed for you:

- the insertion delay. The latest register is clocked 380.0 ps after
  ``clk`` at SS, against 355.2 ps, and the mean arrival is 347.1 ps. Every
  clock gate is an SLVT cell now.
- the hand-off names carry the grade (Hand-off views below). The functional
  views of the two grades are the same apart from the library name, because
  no arc of the block depends on the period or the port budgets. Time the
  block with the resolved SDC of your grade.
- the spares. The layout was rebuilt, so all 960 spare cells in their 60
  clusters are free again, and the names that ECO 2 used (Release 1.3 below)
  are unconnected spares in release 1.4.

The die, the pins with their layers, shapes and places, the pin order, the
macros and their places are release 1.3's. ``make pin-check`` compares the
hand-off LEF with release 1.2's pins.


Release 1.3
-----------

Release 1.3 is release 1.2 with ECO 2, made in metal only. A level with a
valid count and A = 0 is answered with status 3 in its fill header, where
release 1.2 gives status 0 (interface.rst, Fill header). If your error
handling reads the status, take 3 as a level that crossed with no aggressor
quantity. Its fills are zero, as before. ``make eco-handoff`` builds the
views of release 1.3 in ``build/batfish_pra_eco2/handoff/``, with the same
names as those of release 1.2.

The logic was built from 28 of the block's spare gates beside the ingress's
header registers, each named ``spare_NN_TYPE_K``:

- cluster 12: ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``, ``NOR2xp33_1``,
  ``INVx1_1``, ``AOI21xp5_0``, ``OAI21xp5_0``, ``AOI22xp5_0``, ``OAI22xp5_0``
- cluster 13: ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``, ``AOI21xp5_0``,
  ``AOI22xp5_0``, ``OAI22xp5_0``, ``OAI21xp5_0``
- cluster 21: ``AOI21xp5_0``, ``AOI22xp5_0``, ``NOR2xp33_0``
- cluster 22: ``NAND2xp5_0``, ``NAND2xp5_1``, ``OAI21xp5_0``
- cluster 59: ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``, ``NOR2xp33_1``,
  ``OAI21xp5_0``, ``OAI22xp5_0``

812 spare cells remain: 119 INVx1, 60 BUFx2, 112 NAND2xp5, 114 NOR2xp33, 57
AOI21xp5, 56 OAI21xp5, 57 AOI22xp5, 57 OAI22xp5, 60 XOR2xp5, 60 AO22x1 and
all 60 SDFHx1. Clusters 12, 13, 21, 22 and 59 keep 4, 6, 10, 10 and 7 of
their 13 spare gates and their flop, and every other cluster keeps all of
its spares (plan.rst, Spare cells). The two cells that drove the status bits before stay in
place, unloaded, with their inputs tied. The netlist and the SPEF show the
used spares as connected cells and 69 nets with new wiring.

What stays as in release 1.2:

- every cell and its place, the fill, and so every base layer. No cell was
  added, removed, moved or resized, which the ECO's sign-off holds
  (``[frozen]`` with ``base_layers``, ``placement`` and ``clock_tree``).
- the outline, every pin with its layer, shape and place, and the pin order.
  ``make eco-pin-check`` compares the ECO's hand-off LEF with release 1.2's
  and passed on 1,577 signal pins.
- the port budgets, the clock tree and its insertion delays, and the power.
  The Liberty views equal release 1.2's within 0.1 ps (``in_ready`` clock to
  output at SS, 607.4 ps against 607.3 ps), and the logic power on the
  workload is 26.70 mW in both.

Release 1.2
-----------

Release 1.2 is a power re-spin of release 1.1 with the same function. Its
logic power on the sign-off workload (``test=workload,seed=6`` at TT) is
26.7 mW against release 1.1's 35.6 mW, and the block's total with the SRAMs
is 94.9 mW against 103.9 mW (run 13, ``runs/13_release12.rst``). The static
IR drop is 1.43% (VSS). The saving
comes from clock gates over the data registers that release 1.1 kept on the
free clock, so the current drawn at the clock edge falls with it. Budget the
block's supply with the new figure.

The block also carries 60 clusters of spare cells for metal-only fixes, 840
spare gates and flops and 120 tie cells, all named ``spare_*``. Their inputs
are tied and their outputs open, no spare flop is on a scan chain or on the
clock, and they are counted apart from the function's cells
(``doc/plan.rst``, Spare cells). You need do nothing about them. They appear
in the netlist and in the SPEF as unconnected cells.

What stays as in release 1.1:

- the outline, 222.048 x 138.780 um, and every pin with its name, direction,
  layer, shape and place, so also the order of the pins along each edge.
  ``make handoff`` compares the hand-off LEF with release 1.1's pins and fails
  on any difference (see Outline and pins).
- the port budgets of both modes and the limits that the block relies on.
  The resolved constraints differ from release 1.1's only in their numbers,
  because the mean register arrival moves with the clock tree. Take the
  resolved files of the release that you integrate.

What changes in the views:

- The Liberty views now carry the block's derates in their clock-tree and
  clock-to-output arcs as well as in their checks (see Timing views). Leave
  the block's instance out of your own cell derate, or those arcs are derated
  twice.
- Each corner has a second Liberty view, of the shift mode,
  ``batfish_pra_shift_ss.lib`` to ``batfish_pra_shift_ff.lib``.

On release 1.1's layout the derates move the views' figures as below, at a
40 ps edge on ``clk`` and 10 fF outside each output.

========================================  ==================  ==================
Figure (Liberty, SS)                      Without derates     With derates
========================================  ==================  ==================
Clock insertion, earliest and latest      253.7, 360.1 ps     241.0, 378.1 ps
``in_ready`` clock to output              625.4 ps            656.7 ps
Fill egress clock to output, worst        617.0 ps            647.8 ps
Fill egress clock to output, earliest     493.7 ps            469.0 ps
Market data out clock to output, worst    564.5 ps            592.8 ps
========================================  ==================  ==================

The setup and hold checks, the minimum period and the pulse widths are the
same in both. Both columns were read by ``scripts/liberty_summary.py``, which
now adds each output pin's own capacitance to the 10 fF, as a timer does, so
release 1.1's worst fill egress arc reads 617.0 ps here and 616.1 ps in the
table of release 1.1.


Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which puts the pro-rata residue R into
bits 215:192 of every fill header (interface.rst, Fill header). Release 1.0
gives 0 there. The ECO was made on release 1.0's routed database (run 11), so
for you it changes only that field and the views that carry its logic.
``make eco-handoff`` builds the views of release 1.1 in
``build/batfish_pra_eco1/handoff/``, with the same names as those of release
1.0.

What stays as in release 1.0:

- the outline, the pins, their layers, shapes and order
  (``scripts/check_lef.py`` reads the same 1,579 pins on the same edges)
- the port budgets and the limits that the block relies on. The resolved
  constraints of release 1.1 differ only in their numbers, because the mean
  register arrival moved by under 0.2 ps and another register now lies
  nearest it (at SS the late arrival is 360.494 ps against 360.385 ps). Take
  the resolved files of the release that you integrate.
- the clock tree, its buffers and its taps, so the insertion delays and the
  port-register skew below hardly move
- the bump pattern and the power grid

What changes:

=====================================  ===================  ===================
Item                                   Release 1.0          Release 1.1
=====================================  ===================  ===================
Fill header, bits 215:192              0                    R
Registers                              17,636               17,684
Fill egress clock to output, worst     608.4, 417.9,        616.1, 424.5,
(Liberty, SS, TT, FF)                  307.8 ps             314.1 ps
``out_ready`` setup (Liberty, SS)      13.1 ps              17.1 ps
Latest clock insertion (Liberty, SS)   358.4 ps             360.1 ps
Port-register skew (sign-off, FF)      17.4 ps              17.3 ps
Longest scan chain                     1,103 flops          1,147 flops
Power on the workload (TT)             103.7 mW             103.9 mW
Static IR drop, VSS                    1.62%                1.62%
=====================================  ===================  ===================

Release 1.1's figures come from run 11 (``runs/11_eco1.rst``): the views
that ``make eco-handoff`` built and the sign-off run of
``signoff/batfish_pra_eco1.toml`` on the same layout. The clock-to-output
change comes from the clock leaves that took new registers, which now arrive
up to 7.7 ps later at SS. The LEF pins are the same as release 1.0's, and
only its obstructions change, where the new wires run.

The new registers hang on existing clock leaves, so the clock pin sees 48
more sinks. The longest scan chain is chain 6, with 1,147 flops where release
1.0 had 1,103, so a full shift takes 1,147 cycles of the 100 MHz shift clock.


Outline and pins
----------------

The LEF gives a ``CLASS BLOCK`` macro of 222.048 x 138.780 um (1.6:1, core
217.73 x 134.46 um) with 1,577 signal pins, each on the edge that
interface.rst names. ``scripts/check_lef.py`` read the pins below from the LEF
of run 08.

.. list-table:: Pins in the LEF (run 08)
   :header-rows: 1
   :widths: 10 36 18 36

   * - Edge
     - Ports
     - Layers
     - Place along the edge (um)
   * - North
     - ``clk``
     - M7
     - x 111.04 to 111.07
   * - North
     - ``in_data[255:0]``, ``in_valid``, ``in_ready``, ``rst_n``,
       ``scan_en``
     - M5, M7
     - x 85.63 to 136.48
   * - North
     - ``scan_in[15:0]``
     - M5
     - x 8.98 to 213.10, one over each chain
   * - South
     - ``out_data[255:0]``, ``out_valid``, ``out_ready``
     - M5, M7
     - x 71.42 to 146.90
   * - South
     - ``scan_out[15:0]``
     - M5
     - x 8.98 to 213.10
   * - West
     - ``md_in_data[511:0]``, ``md_in_valid``
     - M4, M6
     - y 94.66 to 136.63
   * - East
     - ``md_out_data[511:0]``, ``md_out_valid``
     - M4, M6
     - y 94.66 to 136.61

``VDD`` and ``VSS`` each have 20 vertical M9 straps, 2.0 um wide at a pitch of
10.8 um for each rail, over the full height. The M8 shapes of the two supply
pins are the ends of the 13 horizontal M8 straps of each rail at the edges.
The obstructions cover M1 to M9 shape by shape (18,473 rectangles), so you can
route over the block only where its own M8 and M9 mesh leaves room. Another
56,691 obstruction rectangles lie on the threshold-voltage implant layers.

``make pin-check`` compares the pins of the hand-off LEF with release 1.1's,
and ``make handoff`` runs the same comparison after it writes the LEF. The
check reads the outline, the name, direction, use, layer and shape of every
pin, the 172 supply shapes, and the order of the signal pins along each edge,
from west to east on the north and south edges and from south to north on the
west and east edges. A shape may differ by at most 0.5 nm. The reference,
``tests/cases/pins/release11.pins``, was written by ``scripts/check_pins.py``
from the LEF that ``make eco-handoff`` built in a checkout of commit
``5b217cc``, and its header gives the command. The LEF of release 1.1 itself
passes::

    check_pins: north, 277 pins in the released order
    check_pins: south, 274 pins in the released order
    check_pins: west, 513 pins in the released order
    check_pins: east, 513 pins in the released order
    check_pins: PASS, outline, 1577 signal pins and 172 supply shapes as released

``make pin-check-bad`` moves ``out_data[17]`` by 0.768 um along the south edge
in a copy of the LEF, and passes only if the check rejects it. On release
1.1's LEF::

    check_pins:   out_data[17] moved by +0.768, +0.000 um to 75.648 0 75.68 0.069
    check_pins:   south order differs from place 28: out_data[55] out_data[76] out_data[5], released out_data[17] out_data[55] out_data[76]
    check_pins: FAIL, 2 differences from the released pins
    pin-check-bad: rejected as it must be


Clock
-----

``clk`` enters on M7 at the centre of the north edge. The block's tree runs
from a root buffer under the pin down a trunk in the centre column to three
taps, and every register, clock gate and SRAM hangs on it. The SRAMs are on
an early tap. At FF their clock pins arrive 22 to 44 ps before the mean of the
flops, so the earliest sink in the block is an SRAM.

.. list-table:: Clock insertion from the ``clk`` pin (run 08 unless named)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Liberty view, all sinks, no derate, 40 ps edge at ``clk``
     - 253.7 to 358.4 ps
     - 184.2 to 262.5 ps
     - 143.4 to 206.7 ps
   * - Liberty view of release 1.2's flow on release 1.1's layout, early and
       late derates, 40 ps edge at ``clk``
     - 241.0 to 378.1 ps
     - 175.0 to 275.7 ps
     - 136.3 to 217.0 ps
   * - Flops with the 5% late derate (``make clock-check``)
     - 344.1 to 373.8 ps
     - 244.0 to 270.3 ps
     - 187.6 to 212.1 ps
   * - Mean arrival at the registers (sign-off)
     - 330.2 ps
     - 235.0 ps
     - 181.8 ps
   * - Worst port register from that mean (sign-off)
     - 16.5 ps
     - 17.1 ps
     - 17.4 ps

The port-register skew limit is 38.8 ps (5% of the period). If you balance
your tree to the block, use the Liberty view's clock-tree arcs of the same
corner. They carry the block's derates, the earliest sink at the early factor
(0.95) and the latest at the late one (1.05), so their spread is wider than
the tree's own. A timer reports them as the block's internal latency and does
not derate them again.


Port budgets
------------

Each interface has one budget for the neighbour, counted from the mean clock
arrival at the block's registers (SRAMs and clock gates left out). Minimum
delays are 0 ps. The block expects each input to be driven at least as
strongly as ``BUFx4_ASAP7_75t_R`` and each output to see no more than 10 fF,
and every output comes straight from a register.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 20 48 10 22

   * - Interface
     - Ports
     - Edge
     - Neighbour's delay
   * - Book ingress
     - ``in_valid``, ``in_data[255:0]``, ``rst_n`` in, ``in_ready`` out
     - N
     - 310 ps
   * - Fill egress
     - ``out_valid``, ``out_data[255:0]`` out, ``out_ready`` in
     - S
     - 350 ps
   * - Market data
     - ``md_in_valid``, ``md_in_data[511:0]`` in (W), ``md_out_valid``,
       ``md_out_data[511:0]`` out (E)
     - W, E
     - 390 ps
   * - Scan, shift mode
     - ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - N, S
     - 2.0 ns

These are grade 1289's budgets. Grade 1406 takes 285, 321 and 358 ps, and the
scan budgets are the same in both (Release 1.4).

The block's own constraints find the mean at run time, with a procedure of the
sign-off tool, which you do not have. ``make handoff`` therefore writes
resolved constraints, with numbers in place of that call, for each mode and
corner: ``batfish_pra_func_ss.sdc`` to ``batfish_pra_shift_ff.sdc``. Use the
file of the corner that you time, with the Liberty view of the same corner.
The mean moves by 149 ps from SS to FF. Because the resolved delays are plain
offsets, the FF file read at SS moves the port slacks by the difference of
the reference arrivals, 164.3 ps on setup and 134.3 ps on hold, which leaves
-37.9 ps of setup (``out_data``) and -75.3 ps of hold (``out_ready``).

Sign-off measures the port delays from the register whose clock arrives
nearest the mean, and OpenSTA takes that register's late arrival on setup
paths and its early arrival on hold paths. The resolved files do the same in
numbers: each -max delay of an input adds the late arrival, each -min delay of
an input adds the early arrival, and outputs subtract them. At SS the book
ingress inputs, for example, get ``-max 670.385`` (310 + 360.385) and
``-min 300.226``.

.. list-table:: Figures of the resolved SDC (run 08, both modes)
   :header-rows: 1
   :widths: 16 40 14 15 15

   * - Corner
     - Register nearest the mean
     - Mean
     - Late
     - Early
   * - SS
     - ``g_lane[1].u_lane.remaining4[12]$_DFF_P_/CLK``
     - 330.306 ps
     - 360.385 ps
     - 300.226 ps
   * - TT
     - ``g_lane[1].u_lane.payload_delay[7][0]$_DFF_P_/CLK``
     - 234.569 ps
     - 254.903 ps
     - 214.234 ps
   * - FF
     - ``g_lane[2].u_lane.aggressor_local[9]$_DFF_P_/CLK``
     - 181.030 ps
     - 196.110 ps
     - 165.950 ps

The means come from the extraction that the hand-off SPEF holds, and lie
within 0.8 ps of sign-off's own (330.2, 235.0 and 181.8 ps). Note that the
output budgets count from the late arrival, as sign-off timed them, which at
SS lies 30.1 ps after the mean. Counted from the other arrival instead (early
for setup, late for hold), the worst output setup slack at SS would be
66.2 ps (``out_data``) and the worst output hold slack 74.1 ps
(``scan_out``), so every output meets its budget either way.

``make handoff`` times the hand-off netlist and SPEF in OpenROAD once with the
original constraints and once with each resolved file, and fails if any port
slack differs by more than 0.01 ps. All six pairs agreed within 0.001 ps.
Times the block leaves to you under the resolved SDCs:

.. list-table:: Worst port slack in ``func`` (run 08), setup / hold in ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - SS
     - TT
     - FF
   * - Book ingress in
     - 12.3 / 73.1
     - 169.2 / 47.3
     - 253.0 / 30.3
   * - ``in_ready``
     - 149.3 / 235.3
     - 247.8 / 161.2
     - 303.1 / 116.4
   * - Fill egress out
     - 126.4 / 155.9
     - 224.1 / 99.6
     - 280.5 / 68.2
   * - ``out_ready``
     - 24.3 / 59.0
     - 136.0 / 43.0
     - 194.5 / 32.2
   * - Market data in
     - 6.1 / 85.9
     - 133.8 / 49.0
     - 199.7 / 26.7
   * - Market data out
     - 133.3 / 137.9
     - 211.3 / 90.5
     - 255.4 / 62.4
   * - ``scan_out``
     - 183.9 / 134.2
     - 253.9 / 83.9
     - 294.0 / 56.5

These slacks rest on the hand-off SPEF. Sign-off, on its own extraction and
with its own reference register, read 11.2 ps for the worst market-data input
at SS (``md_in_data[218]``), where the table has 6.1 ps (``md_in_data[495]``).
In ``shift`` every port but the constant ``scan_en`` has more than 7.5 ns of
setup slack, and the hold slacks are those above.


Timing views
------------

Each Liberty view holds one cell, ``batfish_pra``, written from the routed
layout with one corner loaded and the resolved constraints of one mode at that
corner, less the input drivers. ``batfish_pra_ss.lib``, ``_tt.lib`` and
``_ff.lib`` are the functional views, and ``batfish_pra_shift_ss.lib``,
``_tt.lib`` and ``_ff.lib`` the shift views. Each carries:

- on ``clk``: the minimum period, the minimum pulse width, and the clock
  insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
- on each input: ``setup_rising`` and ``hold_rising`` checks against ``clk``,
- on each output: ``rising_edge`` arcs from ``clk``, the late one plain and
  the early one under ``sdf_cond``.

Every arc includes the block's own derates: 0.95 early and 1.05 late on cells
and nets, and 0.90 and 1.10 on the SRAM cells. The minimum period includes the
23 ps setup uncertainty. Because the clock-to-output arcs already hold the
derate, leave the block's instance out of your own cell derate, for an
instance ``u_pra``::

    set_timing_derate -early 1.0 -cell_delay [get_cells u_pra]
    set_timing_derate -late 1.0 -cell_delay [get_cells u_pra]

OpenSTA takes an instance's derate over the design's. Timed at a top that
holds only the SS view, with the 5% derates set for the whole design, the
late arc of ``in_ready`` read 673.5 ps without these two lines and 641.4 ps
with them. The clock-tree arcs are internal latency, which the timer does not
derate in either case.

How the derates get into the views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` puts the derates into the setup and hold checks, the
minimum period and the pulse width, but it writes the clock-tree and
clock-to-output arcs from underated delays. Release 1.1's views carry no
derate there for that reason. The same arcs came out, byte for byte, with the
derates set for the whole design, set separately with ``-clock`` and
``-data``, set on every instance and net, and removed. Every delay on those
paths carries the same factor, because none of them passes through an SRAM,
so ``scripts/view_derate.py`` scales the delay tables of those arcs by 1.05
(late) and 0.95 (early) in the view that ``write_timing_model`` wrote, and
leaves their transition tables as they are.

In the same session, ``flow/handoff.tcl`` records the derated arrival of every
output, rising and falling, and the earliest and latest clock arrival at the
registers and SRAMs. The script then evaluates each scaled arc at a zero
transition on ``clk`` and 10 fF outside each output, the load of the
constraints, and fails if any differs from the timer by more than 1 ps. Note
that a timer adds the output pin's own capacitance, which stands for the
block's wire to its driver, to your load. The differences that remain come
from the linear interpolation of the tables between their load points. In the
table below the timer's insertion comes from ``report_clock_latency`` and its
clock-to-output from ``report_checks``, at a rising edge on ``clk`` and the
worst output edge.

.. list-table:: View arcs against the timer's derated paths, release 1.1's layout (ps)
   :header-rows: 1
   :widths: 28 8 16 16 16

   * - Arc
     - Corner
     - Timer
     - View as written
     - View with derates
   * - Latest clock insertion
     - SS
     - 362.78
     - 345.50
     - 362.77
   * - Earliest clock insertion (an SRAM)
     - SS
     - 227.14
     - 239.10
     - 227.15
   * - ``in_ready``, late
     - SS
     - 641.22
     - 610.85
     - 641.39
   * - ``in_ready``, early
     - SS
     - 534.02
     - 561.76
     - 533.67
   * - ``out_data[100]``, late
     - SS
     - 571.67
     - 544.88
     - 572.13
   * - ``out_data[100]``, early
     - SS
     - 479.87
     - 504.89
     - 479.65
   * - Latest clock insertion
     - TT
     - 262.06
     - 249.58
     - 262.06
   * - Earliest clock insertion
     - TT
     - 162.64
     - 171.20
     - 162.64
   * - ``in_ready``, late
     - TT
     - 441.67
     - 420.79
     - 441.83
   * - ``in_ready``, early
     - TT
     - 377.22
     - 396.92
     - 377.07
   * - Latest clock insertion
     - FF
     - 206.30
     - 196.47
     - 206.29
   * - Earliest clock insertion
     - FF
     - 126.54
     - 133.20
     - 126.54
   * - ``in_ready``, late
     - FF
     - 330.15
     - 314.56
     - 330.29
   * - ``in_ready``, early
     - FF
     - 286.02
     - 300.84
     - 285.80

Over all 787 outputs and both edges, the views as written differed from the
timer by up to 30.4 ps at SS, 20.9 ps at TT and 15.6 ps at FF. With the
derates the largest differences are 0.65 ps at SS, 0.46 ps at TT and 0.38 ps
at FF, and 0.01 ps on the clock insertion. ``make view-check-bad`` runs the
check on the SS view as written, which it must reject::

    view_derate: early output  largest difference +28.75 ps at in_ready cell_rise (view 585.18, timer 556.43)
    view_derate: insertion     largest difference -18.20 ps at clk cell_fall (view 363.99, timer 382.19)
    view_derate: late output   largest difference -30.37 ps at in_ready cell_rise (view 610.85, timer 641.22)
    view_derate: FAIL, 3152 arcs differ from the timer by more than 1.0 ps
    view-check-bad: rejected as it must be

The views were also timed once at a top that holds only the block, in OpenSTA,
with the resolved constraints of their corner less the input drivers and with
the instance left out of the derate. Against the flat timing of the routed
netlist under the same constraints, every output slack agreed within 0.65 ps
in the functional mode at SS, TT and FF and in the shift mode at SS and FF,
and every input slack within 0.01 ps, except
the setup slack of ``out_ready``. That one is 2.8 ps larger in the view at SS
(16.7 against 13.8 ps) and 0.7 ps larger at TT, so allow 3 ps on it at SS.
This run is not part of ``make handoff``.

Shift views
~~~~~~~~~~~

The shift views are written the same way from the ``shift`` SDCs, which hold
``scan_en`` at 1 and run ``clk`` at 10 ns. Use them with the resolved
``shift`` SDC of the same corner. They differ from the functional views only
in the minimum period (by 0.001 ps) and in the clock gates' minimum pulse
width (by 0.4 ps at SS). The scan flops' checks on D do not depend on
``scan_en`` in the cell library, so the timer keeps the functional paths in
shift mode, as sign-off does, and the clock gates pass ``clk`` with either
enable. The views therefore carry the same checks on the functional inputs
as the functional views. At 10 ns these leave more than 7.5 ns of setup slack
(see Port budgets). ``scan_en`` has no arc in either view, because each mode
holds it constant, and no view times a change of mode.

Summary of the views
~~~~~~~~~~~~~~~~~~~~

``scripts/liberty_summary.py`` prints what the views carry at a 40 ps edge on
``clk``, 20 ps edges on the inputs and 10 fF outside each output, to which it
adds each output pin's own capacitance. For each interface it gives the
median pin (typ) and the worst pin, in ps. For the outputs, the last column is
the earliest clock-to-output of the early arcs, which your hold checks need.
The shift views print the same figures as the functional views. The printout
for the functional views of release 1.1's layout, written by release 1.2's
flow::

    view      insertion min max  minimum period
    func ss     241.0   378.1    755.4
    func tt     175.0   275.7    542.2
    func ff     136.3   217.0    429.3
    inputs            view      pins  setup typ worst  hold typ worst
    book ingress      func ss    258    -21.7    66.3    149.8   225.0
    book ingress      func tt    258    -35.6    15.0    115.2   163.2
    book ingress      func ff    258    -38.3    -8.4     96.8   129.8
    out_ready         func ss      1     17.1    17.1    238.8   238.8
    out_ready         func tt      1      9.8     9.8    170.4   170.4
    out_ready         func ff      1     10.3    10.3    132.4   132.4
    market data in    func ss    513    -44.7   -13.4    163.5   220.6
    market data in    func tt    513    -52.1   -32.8    129.3   166.8
    market data in    func ff    513    -49.9   -36.9    111.1   137.6
    scan_en           func ss      1  none             none  (0 pins checked)
    scan_en           func tt      1  none             none  (0 pins checked)
    scan_en           func ff      1  none             none  (0 pins checked)
    scan_in           func ss     16    -28.9    28.6    155.2   203.9
    scan_in           func tt     16    -38.7    -7.3    120.4   152.8
    scan_in           func ff     16    -38.9   -22.1     99.3   126.1
    outputs           view      pins  clock to output typ worst  earliest
    in_ready          func ss      1    656.7   656.7              547.5
    in_ready          func tt      1    455.4   455.4              389.4
    in_ready          func ff      1    341.0   341.0              295.5
    fill egress       func ss    257    581.7   647.8              469.0
    fill egress       func tt    257    400.7   446.3              328.4
    fill egress       func ff    257    298.6   330.3              247.7
    market data out   func ss    513    561.5   592.8              450.2
    market data out   func tt    513    391.7   412.0              318.8
    market data out   func ff    513    294.4   308.6              241.6
    scan_out          func ss     16    542.5   582.5              446.5
    scan_out          func tt     16    380.5   409.7              312.4
    scan_out          func ff     16    287.0   310.3              235.8

The inputs need a large hold time against the edge at ``clk``, because the
block's registers are clocked about 240 to 380 ps after it at SS. Your tree
must deliver ``clk`` to the block early by about its insertion delay, as for
any hard block, or the neighbours' registers must be clocked late to match.


Reset
-----

``rst_n`` is synchronous and active low. It is shared with the book partition
and the egress receiver, and it meets the same 310 ps input budget as the
ingress inputs. Hold it low for at least 16 cycles with ``clk`` running. That
covers the reset tree (D = 3 cycles) and the longest pipeline (12 cycles).

The ports of the block stay quiet from D cycles after ``rst_n`` falls at the
pin until D cycles after it rises, as interface.rst (Reset) sets out. In that
window ``in_ready``, ``out_valid`` and ``md_out_valid`` are low and a
market-data beat is dropped. A reset restarts framing on both streams. The
book partition must start again with a header, and the egress receiver must
drop any packet that it had only partly received. The first beat on either
stream after a reset is a header.


Market-data bus
---------------

The bus pins lie on M4 and M6 in the 42 um band at the top of the west and
east edges, at the same height on both, so the feed encoder and the gateway
connect best at that height. A beat sampled at the west pins at edge e is at
the east pins after edge e + 1, for the gateway to take at edge e + 2. The
latency is always exactly two cycles. The bus has no ready, so the gateway
must take every beat.


Scan
----

The block has 16 scan chains, from ``scan_in[i]`` on the north edge to
``scan_out[i]`` on the south edge. Hold ``scan_en`` at 0 in the functional
mode. In the shift mode ``scan_en`` is held at 1, every clock gate opens
through its test enable, and ``clk`` runs at 10 ns (100 MHz). The SRAMs are
not in the chains. The RTL has no chains, so in an RTL simulation a shift
only loads every gated register. The RTL's checks are off from the first
shift edge until the block's reset has been low again, and its outputs are
defined again from the reset window on, so reset the block after a shift.

.. list-table:: Chains (run 08, ``make scan-sim``)
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops
     - Between ``scan_in`` and ``scan_out``
   * - 3, 7, 11, 15
     - 1,103
     - inverting
   * - The other twelve
     - 1,102
     - non-inverting

A full load takes 1,103 shift cycles, 11.03 us at 100 MHz.


Power
-----

The block's static IR-drop limit is 3% of each rail at the typical corner
(21 mV at 0.70 V), from its M9 straps down. Any drop above the M9 straps
comes out of the chip's share. The figure assumes that each rail is fed from
16 um square bumps on a square grid of 43.2 um, centred on the die, with the
two rails offset by half a pitch in both directions and each bump over the
nearest M9 strap of its rail (24 VDD and 15 VSS bumps on this die). Your bump
pitch for each rail must not exceed 50 um.

.. list-table:: Power and IR drop (sign-off, run 08)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power, sustained workload, TT
     - 103.7 mW, of which sign-off counts 68.3 mW in the SRAMs
   * - Worst static drop, VDD
     - 1.50% (10.5 mV)
   * - Worst static drop, VSS
     - 1.62% (11.3 mV)
   * - Limit
     - 3% of each rail


SRAM estimates
--------------

The 12 SRAMs (eight ``fakeram7_256x32``, two ``fakeram_256x128``, two
``fakeram7_64x256``) have typical timing views only. Every path through them
is timed at SS and FF from that one view under a 10% derate, on their delays
and on the setup and hold checks of their inputs, which read 55 ps where the
view gives 50 ps. Those figures are therefore estimates, and so are the SRAM
powers (1.2, 3.5 and 4.0 mW a macro at the full access rate) and the power
and IR figures above. ``make sram-timing`` reports the worst slack of every
SRAM input group in both modes at SS and FF.

.. list-table:: Worst SRAM-input slack under the check derate (run 26, ps)
   :header-rows: 1

   * - Block
     - Setup at SS
     - Hold at FF
   * - ``batfish_pra``, 775.8 ps
     - 148.1
     - 17.4
   * - ``batfish_pra``, 711.1 ps
     - 83.4
     - 17.4
   * - ``batfish_pra_l4``
     - 105.3
     - 18.2
   * - ``batfish_pra_l4_wide``
     - 108.2
     - 17.8


Hand-off views
--------------

``make handoff`` builds every view into ``build/batfish_pra/handoff/`` from
the routed database, without rebuilding the layout. The recipe stands in
``mk/handoff.mk``. It took about 12 minutes on 4 threads for run 08, and
23 minutes on 4 threads with both grades (release 1.2's layout as a trial). It
fails if a loop check fails, if a resolved SDC changes a port slack, if a
Liberty arc differs from the timer by more than 1 ps, if a pin differs from
release 1.1's, or if the LEF or a Liberty view misses a pin, an edge, the
obstructions, a supply or an interface group. Its logs, the compared slack
lists, the views as the tool wrote them (``*_raw.lib``) and the timer's
arrivals (``*_arrivals.txt``) are in ``work/``.

.. list-table:: Views (release 1.4, run 17c, both speed grades)
   :header-rows: 1
   :widths: 22 38 28 12

   * - View
     - File
     - Written by
     - Size
   * - Layout
     - ``batfish_pra.gds``
     - ``make gds``, copied
     - 111 MB
   * - Abstract
     - ``batfish_pra.lef``
     - ``flow/handoff.tcl``
     - 3.4 MB
   * - Netlist
     - ``batfish_pra.v``, routed, chains stitched
     - ``flow/handoff.tcl``
     - 20 MB
   * - Parasitics
     - ``batfish_pra.spef``
     - ``flow/handoff.tcl``
     - 58 MB
   * - Timing, functional mode, grade 1289 (775.8 ps)
     - ``batfish_pra_1289_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/handoff.tcl``, one session a grade, mode and corner, then
       ``scripts/view_derate.py``
     - 4.3 MB each
   * - Timing, functional mode, grade 1406 (711.1 ps)
     - ``batfish_pra_1406_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the same
     - 4.3 MB each
   * - Timing, shift mode, both grades
     - ``batfish_pra_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the same, written at each grade and kept once when both agree
     - 4.3 MB each
   * - Constraints, functional mode, grade 1289
     - ``batfish_pra_func_1289_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - ``scripts/handoff_sdc.py``
     - 2.8 kB each
   * - Constraints, functional mode, grade 1406
     - ``batfish_pra_func_1406_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - ``scripts/handoff_sdc.py``
     - 2.8 kB each
   * - Constraints, shift mode, both grades
     - ``batfish_pra_shift_ss.sdc``, ``_tt.sdc``, ``_ff.sdc``
     - ``scripts/handoff_sdc.py``, resolved at each grade and kept once
       when both agree
     - 1.7 kB each
   * - Loop timing
     - ``loops/1289/`` and ``loops/1406/``, each with ``residue_ss.rpt``,
       ``residue_ff.rpt``, ``total_ss.rpt``, ``total_ff.rpt``
     - ``flow/loop_report.tcl``
     - 0.35 to 0.40 MB each

The functional views of the two grades are the same apart from the library
name, because no arc of the block depends on the clock period or the port
budgets. Use the view and the resolved SDC of your grade and corner together.
Before release 1.4 the functional views were ``batfish_pra_CORNER.lib`` and
the constraints ``batfish_pra_func_CORNER.sdc``.

The netlist and the SPEF are the same at every corner, because the kit has
one set of extraction rules. To time the block on its own, read the netlist,
the SPEF and the resolved SDC of your corner, and propagate the clock.


Loop timing
-----------

Two loops must close in one cycle with no timing exception. The residue loop
(R <= max(R - S, 0)) runs through ``u_residue.remaining`` and the total loop
(T <= T + chunk sum) through ``u_ingress.u_prefix_tree.level_total``, each a
24-bit register. ``make loop-report``, which ``make handoff`` runs first,
times them on the routed database in the ``func`` mode at SS and FF, with
the router's own extraction. For every bit it writes the worst setup and hold
path in full, with the derates in force: 5% early and late on cells and nets,
and 10% on the SRAM cells.

``scripts/check_loops.py`` passed all eight checks on run 08. No path
exception is in force, and no disabled arc touches the 603 pins of the
residue loop or the 467 pins of the total loop. The launch and capture of
every reported path are bits of the same register.

.. list-table:: Worst loop paths (run 08, commit ``a24888a``)
   :header-rows: 1
   :widths: 12 10 10 14 12 21 21

   * - Loop
     - Corner
     - Check
     - Slack (ps)
     - Cell arcs
     - Launch bit
     - Capture bit
   * - Residue
     - SS
     - setup
     - 86.59
     - 15
     - ``remaining[1]``
     - ``remaining[15]``
   * - Residue
     - SS
     - hold
     - 85.59
     - 2
     - ``remaining[3]``
     - ``remaining[3]``
   * - Residue
     - FF
     - setup
     - 394.91
     - 16
     - ``remaining[1]``
     - ``remaining[23]``
   * - Residue
     - FF
     - hold
     - 40.54
     - 2
     - ``remaining[3]``
     - ``remaining[3]``
   * - Total
     - SS
     - setup
     - 91.21
     - 15
     - ``level_total[13]``
     - ``level_total[23]``
   * - Total
     - SS
     - hold
     - 116.24
     - 2
     - ``level_total[0]``
     - ``level_total[0]``
   * - Total
     - FF
     - setup
     - 415.26
     - 15
     - ``level_total[0]``
     - ``level_total[23]``
   * - Total
     - FF
     - hold
     - 51.07
     - 2
     - ``level_total[0]``
     - ``level_total[0]``

Cell arcs are counted on the worst path from the launch clock pin to the data
pin, clock to output included. The worst setup path of the total loop at SS,
from ``total_ss.rpt`` with the clock tree and most of the logic left out::

    Startpoint: u_ingress.u_prefix_tree.level_total[13]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_ingress.u_prefix_tree.level_total[23]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Path Type: max
    Fanout     Cap    Slew   Delay    Time   Description
                     33.80    0.86  353.32 ^ u_ingress.u_prefix_tree.level_total[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        13   10.35  108.97  114.84  468.17 v u_ingress.u_prefix_tree.level_total[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    ...
                     71.28    0.07  958.33 ^ u_ingress.u_prefix_tree.level_total[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                    958.33   data arrival time
                            775.80  775.80   clock clk (rise edge)
    ...
                     27.73    0.60 1077.10 ^ u_ingress.u_prefix_tree.level_total[23]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                            -23.00 1054.10   clock uncertainty
                             38.20 1092.30   clock reconvergence pessimism
                            -42.76 1049.54   library setup time
                                   1049.54   data required time
                                   -958.33   data arrival time
                                     91.21   slack (MET)


Open items
----------

- Every SRAM figure, and the power and IR figures, rest on typical-only views
  and the locked SRAM powers, so they are estimates.
- ``scan_en`` carries no arc in either Liberty view, and no view times a
  change between the functional and the shift mode.
- The Liberty views get their clock-tree and clock-to-output derates from a
  script that edits the generated views, because the tool writes those arcs
  without them. The script is held to the timer within 1 ps.
- The setup check of ``out_ready`` in the SS view is 2.8 ps more lenient than
  the flat timing of the netlist. That comparison at a top was run once and is
  not part of ``make handoff``.
- The output budgets count from the late arrival at the reference register,
  as sign-off timed them (see Port budgets).
- DRC was judged on samples of 65 of the die's 322 windows.


Limits the block relies on
--------------------------

- ``clk`` runs during reset, and ``rst_n`` stays low for at least 16 cycles.
- A sender holds a beat and its valid until the beat is taken.
- The first beat on either stream after a reset is a header.
- ``out_ready`` may stay low for any time. The block then stops taking
  ingress beats once its level slots and buffers are full, and loses nothing.
- The gateway takes every market-data beat.
- ``scan_en`` is held at 0 in functional mode.
- Your timer leaves the block's instance out of its cell derate, because the
  Liberty views already carry the block's.
- Each rail is fed at a bump pitch of 50 um or less.
