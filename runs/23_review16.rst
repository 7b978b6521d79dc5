Run 23: release 1.6's layouts traced
====================================

Run 21 left three changes of release 1.6 untraced: the four-lane block's
hold cells and clock insertion, a full-density patch in the eight-lane
density picture, and the eight-lane setup slack at 711.1 ps. This run reads
the routed databases of release 1.6 (runs 21g and 21f, DEF MD5
``9e747590...`` and ``c943a719...``) against release 1.5's four-lane and
release 1.4's eight-lane databases, rebuilt at ``eb4128b`` (DEF MD5
``dae56dda...`` and ``e4f0377f...``, the same as runs 19b and 17c). Nothing
was rebuilt, and no layout changed. The commands behind every figure are
listed at the end.

Four-lane hold cells and clock insertion
----------------------------------------

The 754 extra hold cells come from three steps of the flow. The counts of
the clock-tree and routing steps are those that the router's hold repair
reported in each step's log, the placement's are the ``hold`` cells of
``3_place.def``, and they add up to the ``hold`` cells of each routed DEF.

.. list-table:: Hold cells of ``batfish_pra_l4`` by the step that inserted them
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Release 1.5
     - Release 1.6
     - Change
   * - Placement
     - 1
     - 5
     - +4
   * - Clock tree (``flow/cts.tcl``)
     - 1,529
     - 1,962
     - +433
   * - Global routing (``flow/route.tcl``)
     - 1,971
     - 1,757
     - -214
   * - Repair on extracted wires
     - 0
     - 531
     - +531
   * - Routed DEF
     - 3,501
     - 4,255
     - +754

The largest step is the repair on extracted wires. On release 1.5 it found
hold at +9.0 ps, above the 8 ps of ``routed_hold_margin``, and no pin over
a slew or capacitance limit, so it changed nothing. On release 1.6 three
pins were over their slew limit. Once the repair runs for them, its hold
pass also pads every endpoint that meets hold by too little for coupling
and variation in the router's own judgement (631 of them), and it did so
with 531 ``BUFx2_ASAP7_75t_R``, because the SLVT delay cells are kept out
of repair at that point. Of the 538 ``BUFx2`` hold cells in the routed DEF,
351 sit on scan inputs and 178 on data inputs, spread over every unit, and
the repair put their area at 0.2%. They are not a
consequence of the new RTL. Any layout whose routed repair has something
to mend will carry them.

The clock-tree step added 433 cells, and 366 of the 437 more hold cells in
``4_cts.def`` sit at the data pins of two groups of port registers: the
market-data stage-1 registers (661 to 953) and the ingress capture
registers (423 to 497). The port budgets are counted from the mean
register arrival, so the hold time that an input path needs follows its
register's distance from that mean at FF. Both groups came later against
the mean, and in the routed DEF their hold cells went from 1,124 to 1,369
and from 569 to 669:

.. code-block:: text

   release 1.5, FF: group u_md_pipe\.data1: 512 registers at -10.8 ps from the mean (-19.8 to -4.2)
   release 1.6, FF: group u_md_pipe\.data1: 512 registers at -4.2 ps from the mean (-13.8 to +3.2)
   release 1.5, FF: group u_ingress\.capture_data: 256 registers at -0.0 ps from the mean (-4.2 to +7.8)
   release 1.6, FF: group u_ingress\.capture_data: 256 registers at +4.2 ps from the mean (-2.7 to +11.9)

Per stage-1 register, 2.19 hold cells in line with the data pin became
2.67. That is about 0.07 cells a bit for each ps that stage 1 loses on the
mean.

The whole tree also sits 40 ps later. In release 1.5 every tap buffer hung
straight off the root buffer. In release 1.6 the middle tap's registers are
seven cells below their tap, against five or six in release 1.5, and the
tree builder balanced taps 0 and 2 against it with two trunk buffers
ahead of each. Every register is now nine cells from the clock pin in
place of seven, and the mean arrival at SS went from 303.0 to 343.3 ps:

.. code-block:: text

   release 1.5: tap 1: 6612 registers, 269.7 to 312.4 ps, mean 301.4 ps; cells below the tap {4: 128, 5: 4692, 6: 1792}; cells from the pin to the tap {1: 6612}
   release 1.6: tap 0: 3452 registers, 334.4 to 360.2 ps, mean 345.9 ps; cells below the tap {5: 3420, 6: 32}; cells from the pin to the tap {3: 3452}
   release 1.6: tap 1: 6185 registers, 313.6 to 349.8 ps, mean 339.2 ps; cells below the tap {6: 160, 7: 6025}; cells from the pin to the tap {1: 6185}
   release 1.6: tap 2: 3388 registers, 328.4 to 368.5 ps, mean 348.1 ps; cells below the tap {4: 384, 5: 3004}; cells from the pin to the tap {3: 3388}

The latest register moved from 317.1 to 368.5 ps. The 40.3 ps shift of the
mean accounts for most of it, and the rest is one more buffer level under
the latest register's gate clone (25.2 ps above the mean, against 14.1 ps
in release 1.5):

.. code-block:: text

   latest register u_ingress.g_fifo[0].data[34]$_DFF_P_/CLK at 368.5 ps, 9 cells from the pin:
     clock_root BUFx16f_ASAP7_75t_R, fanout 3
     clkbuf_1_1__f_clock_trunk BUFx4_ASAP7_75t_R, fanout 1
     clkbuf_leaf_1_clock_trunk BUFx12f_ASAP7_75t_R, fanout 1
     clock_tap_buffer_2 BUFx16f_ASAP7_75t_R, fanout 6
     clkbuf_3_0__f_clock_tap_2 BUFx12f_ASAP7_75t_R, fanout 2
     clkbuf_leaf_0_clock_tap_2 BUFx12f_ASAP7_75t_R, fanout 16
     u_ingress.g_fifo[0].u_gate.u_cell_clone1 ICGx1_ASAP7_75t_SL, fanout 1
     clkbuf_0__014076__clone1 BUFx16f_ASAP7_75t_R, fanout 5
     clkbuf_leaf_4__014076__clone1 BUFx4_ASAP7_75t_R, fanout 6

The settings named in run 21 had no part in this. Release 1.5's four-lane
block already used gate groups of 32 (``flow/batfish_pra_l4.tcl`` at
``eb4128b``), and
in both releases all 16 market-data stage-1 gates were moved one level
early, so ``early_gate_window`` held none back. The middle tap drives about
as many sinks in both releases (203 clock gates, 373 ungated registers and
the two fill banks, against 216, 366 and the same banks), on a core 3.9 um
narrower and 2.4 um lower. Why the tree builder gave it two more levels
was not found.

The 64-bit-bank derivative starts from this flow, so check two things
after its clock tree. The clock tree log's path depth, and trunk buffers
in the DEF, show a deepened tap that the others were delayed to match, at
about 20 ps a level. The stage-1 and ingress registers' distance from the
mean at FF, from ``make clock-check``, sets their hold cells. Expect about
530 padding buffers as well, whenever the routed repair has something to
fix.

Eight-lane density at the foot of the west strip
------------------------------------------------

The red patch in ``runs/batfish_pra_density.png`` is 15 bins of 2.16 um
(3 across by 5 up), from (4.32, 90.72) to (10.80, 101.52) um, all at 99.4%
or more. It sits inside the ``market_in`` region at its south end.

.. code-block:: text

   density_cells: 15 bins, 69.9 of 70.0 um2 used, 469 cells
   cells by name or kind                     cells  um2 in the bins
   hold cells                                  291            21.42
   u_md_pipe.data1[*]                          151            46.22
   repair buffers                               27             2.27

The registers are market-data stage-1 flops (``SDFHx1`` to ``SDFHx3``,
mostly RVT), and the hold cells are almost all SLVT ``HB1`` to ``HB4`` in line with
their data pins. The strip's 513 pins run from 90.0 to 132.0 um, but the
hold cells gather at the south end. The stage-1 gate clones at the strip's foot
(``u_md_pipe.u_gate1.u_cell``, ``_clone1``, ``_clone2``) are clocked about
8 ps later at FF than those at its north end, so their registers need
about 1.5 more hold cells a bit:

.. code-block:: text

   gate u_md_pipe.u_gate1.u_cell_clone12: clock at 145.0 ps, 32 registers at -7.7 ps from the mean, 1.84 hold cells at each data pin
   gate u_md_pipe.u_gate1.u_cell_clone2: clock at 153.9 ps, 32 registers at +1.6 ps from the mean, 3.47 hold cells at each data pin
   gate u_md_pipe.u_gate1.u_cell: clock at 154.1 ps, 32 registers at +2.3 ps from the mean, 3.41 hold cells at each data pin
   gate u_md_pipe.u_gate1.u_cell_clone1: clock at 154.2 ps, 32 registers at +3.3 ps from the mean, 3.31 hold cells at each data pin

The patch costs nothing measurable. Every path through its 469 cells
(449 endpoints, the stage-1 and stage-2 registers) meets setup at SS at
711.1 ps by +40.2 ps or more (``md_in_data[122]`` to
``u_md_pipe.data1[122]``, median +199.2 ps) and hold at FF by +22.2 ps or
more (median +42.3 ps), with the routed wires extracted by the router. In
the sign-off IR analysis the patch's worst pin drops 4.18 mV on VDD and
8.21 mV on VSS at 711.1 ps (3.84 and 7.54 mV at 775.8 ps), against the
block's worst of 13.77 and 14.62 mV on the north edge near (65.6, 132.0) um.
The router left no violation there. No change is needed.

Eight-lane setup at 711.1 ps
----------------------------

Two causes add up, and neither is the smaller die.

First, the worst paths carry hold cells. In the sign-off report the worst
path (+9.1 ps) ends in three SLVT delay cells worth 58.8 ps:

.. code-block:: text

       17    9.9455    0.0573    0.0416    0.8666 ^ _101177_/Y (AO21x2_ASAP7_75t_SL)
       15    7.5171    0.0300    0.0167    0.8833 v _101178_/Y (INVx4_ASAP7_75t_SL)
        1    0.3575    0.0432    0.0203    0.9037 ^ _101181_/Y (OAI22xp33_ASAP7_75t_L)
        1    0.4271    0.0134    0.0221    0.9258 ^ hold26596/Y (HB1xp67_ASAP7_75t_SL)
        1    0.4253    0.0118    0.0178    0.9436 ^ hold27369/Y (HB1xp67_ASAP7_75t_SL)
        1    0.6094    0.0142    0.0189    0.9625 ^ hold28235/Y (HB1xp67_ASAP7_75t_SL)
                      0.0142    0.0001    0.9625 ^ u_residue.cap2[3][7]$_DFF_P_/D (SDFHx2_ASAP7_75t_SL)
                                          0.0091   slack (MET)

On the router's extraction, 20 of the 34 endpoints within 20 ps of failing
carry hold cells (40.9 ps on average). Fifteen of them are the residue
unit's cap registers (``cap2``, ``cap_limit``), and the others are in lanes
0 and 5 and the sequencer's row sum. Release
1.4 has one such endpoint of 31, and no hold cell at a ``cap2`` data pin
against 22 in release 1.6. The three cells above were inserted by the
hold repair at global routing. They are not in ``4_cts.def``, and the
repair on extracted wires can no longer use SLVT delay cells. On the
extracted wires their endpoint's hold path at FF, from
``u_residue.fill1[3][7]``, meets hold by +58.4 ps, so it would still have
+30.6 ps without them. No later step takes hold cells out. The worst path
that carries no hold cell is ``cap2[6][9]`` to ``ends3[7][17]`` at +8.1 ps
on the router's extraction, against +0.4 ps for the worst path now and
+12.7 ps in release 1.4.

Second, the residue loop's logic is deeper. ``rtl/pra_residue.sv`` has not
changed since before release 1.4, but synthesis kept its effort-2 build for
release 1.6 and its effort-3 build for release 1.4, and the loop's worst
path went from 12 to 16 cells:

.. code-block:: text

   release 1.4: from u_residue.remaining[0]$_DFFE_PP_ to u_residue.remaining[18]$_DFFE_PP_ slack 79.44 depth 13 launch 347.03 capture 297.01
   release 1.6: from u_residue.remaining[0]$_DFFE_PP_ to u_residue.remaining[23]$_DFFE_PP_ slack 52.24 depth 17 launch 353.94 capture 296.07

.. list-table:: Residue loop's worst path at SS, 711.1 ps, ps
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Release 1.4
     - Release 1.6
     - Effect on slack
   * - Cells after the launching register, their delay
     - 12, 458.8
     - 16, 538.5
     - -79.7
   * - Clock to output, wires
     - 60.6, 3.0
     - 49.1, 3.3
     - +11.2
   * - Capture less launch clock, with reconvergence pessimism removed
     - -35.0
     - -1.3
     - +33.7
   * - Library setup time
     - 51.3
     - 43.7
     - +7.6
   * - Slack
     - +79.4
     - +52.2
     - -27.2

Release 1.6's loop is launched and captured under one gate clone, so it
gains 33.7 ps of clock, and the 80 ps of extra logic takes that back and
more. Wires are 3 ps in both releases, so the allocation-bank channel of
the smaller die is not the cause. The cap paths without hold cells are
slower as well: the worst of them, ``cap2[6][9]`` to ``ends3[7][17]``, has
10 ps more data delay than release 1.4's worst of the same kind
(``cap2[3][3]`` to ``ends3[7][16]``), and 5 ps less slack.

For the next change of the eight-lane layout, give the hold repair at
global routing a setup margin that it must not take below (20 ps at SS
would keep the residue unit's cap paths free), or remove the hold cells
that the extracted wires do not need before sign-off. The residue unit's
loop comes back only with a different synthesis build, for example with
the unit's own, tighter path constraint, and that changes the netlist.
None of these was tried, because release 1.6's layouts stay as they are.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5 (four lanes), 1.4 (eight)
     - Release 1.6
   * - Four lanes: hold cells, of them padding on extracted wires
     - 3,501, 0
     - 4,255, 531
   * - Four lanes: hold cells at market-data stage-1 data pins
     - 1,125
     - 1,370
   * - Four lanes: cells from the clock pin to a register, tree buffers on the trunk
     - 7 (6 to 8), 0
     - 9 (8 to 10), 4
   * - Four lanes: register arrival at SS, mean and latest
     - 303.0, 317.1 ps
     - 343.3, 368.5 ps
   * - Eight lanes: setup at 711.1 ps, sign-off and router's extraction
     - +20.0, +12.7 ps
     - +9.1, +0.4 ps
   * - Eight lanes: endpoints within 20 ps, of them with hold cells
     - 31, 1
     - 34, 20
   * - Eight lanes: residue loop at 711.1 ps, cells after the launching register
     - +79.4 ps, 12
     - +52.2 ps, 16

Scripts
-------

Four scripts were added for this run, and each stops with ``FAIL`` on a
missing file, a name that matches nothing or a DEF without the expected
sections (each was run once on such an input):

* ``scripts/hold_cells.py`` counts the hold cells of one routed DEF, or two
  side by side, by the register group and pin that each chain serves, by
  unit, by master and by the chain's source.
* ``scripts/clock_levels.py`` reads a routed DEF with a clock report of
  ``make clock-check`` and gives each tap's registers, the cells below and
  above each tap, the latest register's clock path, named register groups
  against the mean, and the registers and hold cells under named gates.
* ``scripts/density_cells.py`` lists the cells of the full bins of a DEF in
  a window, binned as ``scripts/density_map.py`` bins them, and can write
  their names for the next script.
* ``scripts/worst_paths.tcl`` writes the worst setup or hold paths of a
  routed database at one corner and grade, optionally through listed cells,
  with each path's clock arrivals and the delay of its hold cells.

Commands
--------

The Tcl scripts ran in the router as the ``layout`` line of
``tools/flow.mk`` runs them, at 4 threads, from a clean export of
``f9b3f34`` with ``EXTRACT_HOOK=tools/extract.tcl``, ``FLOW_MACROS`` set to
the three SRAMs and ``PRA_GRADE=1406`` for the eight-lane block. Release
1.5's four-lane and release 1.4's eight-lane databases were in
``/var/cache/rel15-build/batfish_pra_l4`` and
``/var/cache/rel15-build/batfish_pra``. ``LEFS`` stands for the three
standard-cell LEFs and the three SRAM LEFs that ``make picture`` passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figures
     - Command
   * - Hold cells by step
     - the hold repair's counts in ``4_cts.log`` and ``5_route.log`` of
       each build, and ``scripts/unit_area.py --def`` on ``3_place.def``
   * - Hold cells by pin, unit and master
     - ``scripts/hold_cells.py OLD/6_final.def NEW/6_final.def --lef LEFS``
       (and on ``4_cts.def``, and with ``--master BUFx2_ASAP7_75t_R``)
   * - Release 1.5's and 1.4's register arrivals
     - ``flow/clock_report.tcl`` with ``FLOW_BUILD`` at the eb4128b build,
       ``CLOCK_CORNER=ss`` or ``ff``, ``CLOCK_DIR=build/review16/...``;
       release 1.6's are those of ``make clock-check``
   * - Taps, levels, latest register, groups
     - ``scripts/clock_levels.py DEF clock_CORNER.csv --lef LEFS --group
       'u_md_pipe\.data1' --group 'u_ingress\.capture_data'``
   * - Stage-1 gates and hold cells a bit
     - ``scripts/clock_levels.py DEF clock_ff.csv --lef LEFS --gates
       'u_md_pipe\.u_gate1\.'``
   * - Density patch
     - ``scripts/density_cells.py build/batfish_pra/6_final.def --lef LEFS
       --window 0 80 20 110 --names build/review16/density/west_strip_cells.txt``
   * - Paths through the patch
     - ``scripts/worst_paths.tcl`` with ``FLOW_BUILD=build/batfish_pra``,
       ``TIMING_CORNER=ss PATHS_CHECK=setup`` or ``TIMING_CORNER=ff
       PATHS_CHECK=hold``, ``PATHS_COUNT=2000``,
       ``PATHS_THROUGH=build/review16/density/west_strip_cells.txt``
   * - IR drop
     - the sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of
       ``batfish_pra`` and ``batfish_pra_1406``, worst pin inside the patch
   * - Worst setup paths at 711.1 ps
     - ``scripts/worst_paths.tcl`` with ``TIMING_CORNER=ss
       PATHS_CHECK=setup PATHS_COUNT=300`` on each eight-lane build; the
       sign-off line is from ``timing/func/SS/setup.rpt`` of
       ``batfish_pra_1406``
   * - Hold path through the three cells
     - ``scripts/worst_paths.tcl`` with ``TIMING_CORNER=ff PATHS_CHECK=hold
       PATHS_COUNT=20`` and ``PATHS_THROUGH`` naming ``hold26596``,
       ``hold27369`` and ``hold28235``
   * - Residue loop
     - ``flow/loop_report.tcl`` with ``LOOP_CORNER=ss`` and
       ``LOOP_REGISTERS`` of ``mk/loops.mk`` on release 1.4's build;
       release 1.6's report is that of ``make loop-report``
   * - Synthesis build
     - the effort notes of ``1_synth.log`` in each eight-lane build

What was not checked
--------------------

Why the tree builder gave the four-lane block's middle tap two more levels
is open. Its sinks, their spread and the settings are alike in both
releases, and the builder reports nothing per tap. The global-routing
database was not timed again, so it is not known whether the estimate
there or a later change to the short path left the residue unit's hold
cells unneeded (+58.4 ps on the extracted wires, where the repair aimed at
+7 ps). The proposed fixes were not run. The port-skew
and sign-off figures of run 21 were taken as they stand, and the four-lane
block's hold cells were not timed at SS for their setup cost, which its
+33.6 ps at sign-off leaves in hand.
