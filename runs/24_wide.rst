Run 24: the wide-bank derivative
================================

Run 24 is the first layout of ``batfish_pra_l4_wide``, the four-lane block
with four ``fakeram_256x64`` level banks in place of eight
``fakeram7_256x32`` (``doc/plan.rst``, Wide-bank derivative). It was built by
``make wide`` at 8 threads from the level's own synthesis, and signed off by
``signoff run signoff/batfish_pra_l4_wide.toml``. The first whole sign-off
(run 24s) passed 28 checks and failed only ``record``, which had no figures
of this configuration yet. The run with ``--record`` on the same layout then
wrote 14 figures to ``runs/signoff.csv`` and ended::

    SIGNOFF PASS batfish_pra_l4_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed in ``make LEVEL=batfish_pra_l4_wide
signoff-level``.

.. code-block:: text

   goals: bench_level_cycles 127 (at most 136), die_area_um2 25766 (at most 25766 and 26000),
          logic_power_mw 20.697 (at most 21.9)
   figures: synth_cells=42754 die_area_um2=25766 core_area_um2=24359 cell_area_um2=8454.1
            power_mw=72.79 setup_slack_ns=0.021731 hold_slack_ns=0.008252 logic_power_mw=20.697

Release 1.6's two blocks were not rebuilt for this run. Their netlists and
routed DEFs are held to release 1.6's MD5s by ``make release16-check`` in CI
and in ``make signoff``. The eight-lane and four-lane floorplans, rebuilt with
the changed flow scripts, were byte for byte release 1.6's.

Floorplan
---------

Two wide banks face one shared channel in each half of the band, next to the
four-lane block's 76 um ingress gap. The channel is 8.80 um, set by pin
access for 276 pins, and 9.07 um is left between each pair and its
market-data strip. The floorplan log of the level:

.. code-block:: text

   floorplan: cells 6350.7 um2, macros 8730.1 um2
   floorplan: core 198.72 x 122.58 um at 61.9%
   floorplan: die 203.040 x 126.900 um, 25765.8 um2, aspect 1.6000
   floorplan: channel for 276 macro pins (148 inputs) and 0 um2 of logic, 8.80 um
   floorplan: ingress gap 76.00 um, 9.07 um between the strip and the pair of each half
   floorplan: centre column needs 117.0 um of the 122.6 um core height, named cells only

``make wide-column-check-bad`` closes the pairs in to release 1.4's 60 um gap,
and the check stops it (123.5 um needed of 122.6 um). The pins passed the pin
check in release 1.4's edges, order and layers, and two swapped pins failed it.
The spare check's map has a cluster in every region with a quarter of its
area free (50 clusters), and the 16 chains hold 814 or 815 flops. The
market-data bus keeps 80.7% of its horizontal wire inside the M6 band over
the four level banks (``make wide-route-usage``: 77,849 of 96,429 um).

Against release 1.6's four-lane block
-------------------------------------

Release 1.6's figures are those of run 21f and its sign-off
(``runs/21_area.rst``), the derivative's those of run 24 and its sign-off.
Hold cells and tree buffers count the ``hold`` and ``clkbuf`` or ``clock_``
cells of the routed DEF. SRAM inputs count the macros' signal inputs from
their LEFs, clock pins apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``batfish_pra_l4`` (21f)
     - ``batfish_pra_l4_wide`` (24)
   * - Die, core
     - 202.608 x 126.630 um (25,656.3 um2), 198.29 x 122.31 um
     - 203.040 x 126.900 um (25,765.8 um2), 198.72 x 122.58 um
   * - Utilization at the floorplan, after routing
     - 62.0%, 71.1%
     - 61.9%, 70.5%
   * - Standard cells at synthesis, after routing
     - 6,301.3 um2 (41,985 cells), 8,517.2 um2 (55,032 cells)
     - 6,350.7 um2 (42,754 cells), 8,454.1 um2 (54,589 cells)
   * - Macros, SRAM inputs, SRAM clock pins
     - 12, 1,140, 12
     - 8, 1,100, 8
   * - Hold cells, tree buffers
     - 4,255, 1,362
     - 3,855, 1,142
   * - Setup at SS, worst path
     - +33.6 ps, residue ``grant4`` to ``out_fill``
     - +21.7 ps, lane 2's ``partial`` to ``product``
   * - Hold at FF and SS
     - +10.8 ps, +27.1 ps
     - +8.3 ps, +24.9 ps
   * - Residue loop at SS, setup and hold
     - +82.4 ps, +77.8 ps
     - +85.0 ps, +100.2 ps
   * - Total loop at SS, setup and hold
     - +101.4 ps, +78.7 ps
     - +70.6 ps, +66.3 ps
   * - Clock gate enables, worst
     - +74.3 ps
     - +65.5 ps
   * - Port skew at SS, clock check and sign-off
     - 27.5 ps, 26.4 ps
     - 37.2 ps, 34.3 ps (bar 38.8 ps)
   * - Insertion delay at SS, latest and mean
     - 368.5 ps, 343.3 ps
     - 388.8 ps, 353.6 ps (bar 400 ps)
   * - SLVT share
     - 18.2%
     - 18.2%
   * - Logic power: flops, clock tree, combinational
     - 21.44 mW: 8.94, 7.05, 5.45
     - 20.70 mW: 8.96, 6.24, 5.49
   * - SRAM power on the locked estimates (``power.macro_mw``)
     - 24.60 mW (level store 9.60)
     - 22.88 mW (level store 7.87)
   * - SRAM views' own power
     - 43.67 mW (12 views)
     - 29.21 mW (8 views)
   * - Total power
     - 89.70 mW
     - 72.79 mW
   * - Static IR drop, VDD and VSS
     - 1.70%, 1.52%
     - 1.57%, 1.90%
   * - Cycles a level
     - 127
     - 127

The total falls by 16.9 mW, but only 1.72 mW of that is the level store's
estimated saving on the locked figures. The sign-off charges every SRAM view
its own power on top of ``power.macro_mw`` (3.6 mW a view at this clock), and
four views fewer take 14.45 mW off the total. The logic falls by 0.74 mW, all
of it in the clock tree (220 tree buffers fewer), so the logic-power goal of
21.9 mW is met with 1.2 mW to spare. The breakdown is ``make power-compare``
(``build/batfish_pra_l4_wide/reports/power_compare.json``):

.. code-block:: text

   Group              Instances l4  Instances wide  Power mW l4  Power mW wide  Change mW
   SRAM views                   12               8       43.665         29.214    -14.452
   SRAM locked power            12               8       24.600         22.880     -1.720
   Flip-flops               13,075          13,075        8.939          8.961      0.023
   Clock tree                1,762           1,542        7.046          6.242     -0.804
   Combinational            40,195          39,972        5.453          5.493      0.040
   Total                    55,044          54,597       89.703         72.790    -16.913
   Logic power              55,032          54,589       21.438         20.697     -0.741

The IR drop is reported as the sign-off gives it, with the views' power in
the current. The worst pin of either rail is the early tap buffer
``clkbuf_leaf_0_clock_tap_2_early`` at (45.1, 115.3) um in the band.

Where the margins went
----------------------

Setup and the total loop lost margin to synthesis, not to the banks. The
derivative's netlist maps the lane and prefix-tree arithmetic differently
(68 fewer full adders in all, about 300 more inverters and XOR gates), though
no RTL of those units changed. The worst setup path is now lane 2's product,
22 cells from ``g_slice[1].partial[0]`` to ``product[26]``, launched under
tap 1 and captured under tap 2. The total loop's worst path, in the ingress
prefix tree, carries seven full adders in a row where release 1.6 had three,
and ends 37 ps later. The level-bank paths have the same timing tables as
before and are not among the worst.

Run 23 asked for three things to be read after this block's clock tree. The
tree is not deeper than release 1.6's four-lane tree: taps 0 and 1 hang two
cells below the clock pin and tap 2 three (one, three and three in release
1.6), and the latest register is 9 cells from the pin in both
(``scripts/clock_levels.py`` on ``clock_ss.csv``). The mean arrival at SS is
353.6 ps, 10 ps later than release 1.6's, and the latest register,
``u_ingress.level_min_lot[0]`` under tap 2, is at 388.8 ps. At FF the
market-data stage-1 registers sit 2.2 ps before the mean and the ingress
capture registers 5.6 ps after it (4.2 ps before and 4.2 ps after in release
1.6), so both need more hold cells at their data pins (1,698 against 1,369
and 867 against 669). The repair on extracted wires found nothing to mend
and inserted no padding buffers, where release 1.6's four-lane block got 531.

.. list-table:: Hold cells by the step that inserted them
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - ``batfish_pra_l4`` (21f)
     - ``batfish_pra_l4_wide`` (24)
   * - Clock tree
     - 1,962
     - 1,698
   * - Global routing
     - 1,757
     - 2,151
   * - Repair on extracted wires
     - 531
     - 0
   * - Routed DEF, with placement's
     - 4,255
     - 3,855

Port skew and insertion delay are the closest targets: 34.3 ps of 38.8 ps
at the sign-off (``u_md_pipe.data1[256]`` 34.3 ps before the mean), and the
latest register 11.2 ps inside 400 ps. Both pass, and neither was worked
on. A change would go into the level's own settings file, because
``flow/settings.tcl`` also builds release 1.6's layouts, which must not
change.

The density picture shows one full patch at the foot of the west
market-data strip, as in release 1.6's eight-lane block: 12 bins from
(4.32, 84.24) to (10.80, 92.88) um, 381 cells, of them 117 stage-1
registers, 186 hold cells and 61 port buffers (``scripts/density_cells.py
--window 0 70 20 126``). Every target passed with it. The IR-drop peak is
elsewhere, and hold and setup through the stage-1 registers are not among
the worst paths.

Verification
------------

The locked testbench passed 15 of 15 on the derivative, with coverage of
99.76% of lines and 99.09% of branches, and the mutants 28 of 30 and 16 of
20 in control (bars 85% and 70%). Survivors 23, 26, 91, 101 and 102 are the
four-lane block's. Survivor 106, the sequencer's allocation flag left
unreset, is drawn here where release 1.6's four-lane run set it aside by rule
and drew another. It reaches no port: after a reset the flag only selects
which fills drive the data pins of banks that are not written, until the
next capture sets it. The sequencer bench (``tests/unit/pra_sequencer_tb.sv``)
catches it and survivor 91 by their registers only, and ``make
sim-unit-bad`` plants both. Survivor 102 reloads a value that the register
already holds and is not testable.

``make compare-wide`` ran the derivative's RTL against release 1.6's
four-lane RTL in strict mode on four seeds of 2,000,000 cycles with resets
and egress stalls, with no difference at any port. Its bank count stopped a
run with both sides wide and a run with the new side narrow, and both planted
faults (records of a wide word swapped, the high half of a write lost) were
caught. The port-level test gave the four-lane figures (17, 8, 35 and 2).
Equivalence of the routed netlist with the RTL passed once equivalence
preparation followed clock inverters (a ``CKINVDCx16`` pair in a clone's scan
enable). Scan shift, the four-state reset check from the fixed and 30 random
starts, the spare check, the hand-off views with their checks, and the
column, pin and view checks' failing runs passed in ``make signoff-level``.

Not checked
-----------

The SRAM figures are estimates, the 256x64 power figure most of all
(interpolated, ``doc/plan.rst``). DRC ran on the deck's sampled windows.
The layout was not tried with a channel for each bank, so the choice of a
shared channel rests on the band widths and the column check, not on a
placed comparison. The cause of the deeper adder chains in synthesis was
not traced further than the mapping counts above.
