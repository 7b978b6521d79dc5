Runs
====

Each row is one run of the flow at full size, at ``LANES`` = 8 up to run 17
and at ``LANES`` = 4 for the derivative ``batfish_pra_l4`` in run 19. Slacks are in
ps, from the flow's own reports: setup at SS and hold at FF, with 5% OCV,
the 10% SRAM delay derate and 23 ps (setup) or 8 ps (hold) of uncertainty. Before
the clock tree, hold is timed with an ideal clock and is not repaired.
Overflow is that of global routing, and DRC counts the router's violations.
Area is standard-cell area without taps and fill.

====  =========  ==========  ======  =====  =========  ======  ==========  ======
Run   Stage      WNS         TNS     Hold   Overflow   DRC     Area (um2)  Cells
====  =========  ==========  ======  =====  =========  ======  ==========  ======
01    synthesis  -36 [1]     --      --     --         --      9,351       65,009
02a   placement  +13.7       0       -10.5  --         --      --          72,338
02b   placement  +19.8       0       -10.1  --         --      --          73,029
03a   routing    -162.8      -445.8  +10.2  not kept   0       --          81,211
03b   routing    +2.3        0       +9.6   1,366 [2]  0       11,871      80,362
04    sign-off   +8.9 [3]    0       +5.7   --         99 [4]  11,870      80,362
05    routing    +12.2       0       +10.0  --         0       --          82,152
06    routing    +1.2        0       +9.1   --         0       --          80,143
06s   sign-off   +7.5 [3]    0       +8.1   --         0       11,829      80,143
07    routing    +2.2        0       +10.2  --         0       11,722      77,814
07s   sign-off   +7.0 [3]    0       +10.1  --         0       11,722      77,814
08a   routing    +15.4       0       +10.6  --         4 [5]   --          77,691
08b   routing    +15.4       0       +13.1  --         0       --          77,723
08    routing    +7.5        0       +13.0  --         0       --          78,632
08s   sign-off   +11.2 [3]   0       +12.6  --         0       11,779      78,632
11    ECO 1      +7.0        0       +10.7  --         0       11,810      78,818
11s   sign-off   +11.2 [3]   0       +10.2  --         0       11,810      78,818
13a   sign-off   -3.0 [3]    -6.7    +15.0  --         0       --          75,860
13b   sign-off   +15.8 [3]   0       +14.9  --         0       --          78,867
13c   sign-off   +2.2 [3]    0       +13.2  --         0       --          78,492
13g   sign-off   +12.9 [3]   0       +10.0  --         0       --          77,599
13    routing    +12.5       0       +9.1   --         0       --          75,789
13s   sign-off   +16.1 [3]   0       +9.1   --         0       11,608      75,789
15    ECO 2      +12.5       0       +9.1   --         0       11,608      75,789
15s   sign-off   +16.1 [3]   0       +9.1   --         0       11,608      75,789
17a   routing    -4.5 [6]    -95.1   +8.1   --         0       --          75,971
17as  sign-off   -4.8 [3]    -14.0   +8.0   --         --      --          75,971
17b   routing    +5.1        0       +6.3   --         0       --          77,134
17bs  sign-off   +11.4 [3]   0       +9.6   --         --      --          77,134
17c   routing    +12.7       0       +9.2   --         0       11,772      77,377
17cs  sign-off   +20.0 [3]   0       +9.8   --         --      --          77,377
19a   routing    +14.4 [7]   0       +8.8   0          2 [5]   --          58,743
19b   routing    +15.5 [7]   0       +9.0   0          0       --          59,088
19c   routing    +14.5 [7]   0       +8.3   --         0       --          59,782
19d   routing    +16.8 [7]   0       +9.1   --         0       --          59,681
19bs  sign-off   +22.6 [3]   0       +8.9   --         0       9,265       59,088
21a   routing    +0.7 [8]    0       +10.3  --         0       10,828      74,370
21b   routing    +13.8 [8]   0       +9.5   --         0       8,517       54,842
21c   routing    +6.3 [8]    0       +10.0  --         0       10,975      74,695
21d   routing    +17.4 [8]   0       +10.7  --         0       8,538       55,039
21e   routing    +5.2 [8]    0       +8.7   --         0       10,795      72,819
21f   routing    +25.5 [8]   0       +11.0  --         0       8,517       55,032
21fs  sign-off   +33.6 [3]   0       +10.8  --         0       8,517       55,032
21g   routing    +0.4 [8]    0       +10.3  --         0       10,978      76,181
21gs  sign-off   +9.1 [3]    0       +9.9   --         0       10,978      76,181
24    routing    +16.3 [9]   0       +8.7   --         0       8,454       54,589
24s   sign-off   +21.7 [3]   0       +8.3   --         0       8,454       54,589
26a   routing    +3.9 [10]   0       +8.3   --         0       --          71,118
26b   routing    +16.3 [10]  0       +9.1   --         0       --          54,871
26c   routing    +1.1 [10]   0       +11.0  --         0       --          55,294
26d   routing    +1.5 [10]   0       +10.2  --         0       --          71,779
26e   routing    +15.3 [10]  0       +8.6   --         0       --          55,392
26f   routing    +5.1 [10]   0       +9.9   --         0       --          55,141
====  =========  ==========  ======  =====  =========  ======  ==========  ======

[1] By the synthesis tool's layout estimate, not by a placed design.

[2] Overflow left by incremental global routing after repair, about 8% of the
die over capacity. Detailed routing closed it.

[3] Sign-off's own timing on extracted parasitics of runs 03b, 06, 07, 08,
11, 13 and 15. Runs 13a to 13g were timed with ``--only power,slack``.

[4] Sign-off DRC markers outside the stock rules, on the grid's stacked vias
(``04_signoff.rst``). Runs 05 and 06 have none.

[5] Router markers before the ECO stage, which cleared them (``08_outline.rst``).

[6] Runs 17a to 17c are closed and timed at 711.1 ps, the others at 775.8 ps.

[7] Runs 19a to 19d are the four-lane derivative on its own outline
(``19_lanes4.rst``). 19b is release 1.5's layout of ``batfish_pra_l4``, 19c
and 19d are trials of its clock tree. Run 19bs's area is the sign-off's cell
area, taps and fill included.

[8] Runs 21a to 21g are release 1.6 on the derived outlines
(``21_area.rst``): 21a, 21c, 21e and 21g at eight lanes, timed at 711.1 ps,
and 21b, 21d and 21f at four lanes. 21g and 21f are release 1.6's layouts.
Run 21gs is timed at 711.1 ps, where the sign-off at 775.8 ps gives +73.8 ps.

[9] Run 24 is the wide-bank derivative ``batfish_pra_l4_wide`` on its own
outline (``24_wide.rst``), release 1.7's layout of that block.

[10] Runs 26a to 26f put the SRAM check derate into the flow's own
constraints (``26_sram_checks.rst``): 26a to 26c with a new synthesis, 26d to
26f with release 1.7's netlists, each at eight lanes (711.1 ps), four lanes
and with wide banks. None was kept, and release 1.8 keeps release 1.7's
layouts. The DRC column counts the router's markers after the ECO stage.

The flow's worst path of run 17a is ``scan_en`` to a clock gate's test
enable, which the sign-off's functional mode holds at 0. Runs 17as to 17cs
were timed with ``--only timing`` (``17_speed_grade.rst``).

Run 05 is run 03b with four-cut M5 to M8 stacks, and run 06 adds the denser
power mesh that meets the IR-drop limit (``05_ir_drop.rst``). Run 07 keeps
the placement of run 06 and builds the planned clock tree, the early SRAM
clock and the chains in clock-leaf order (``07_clock_tree.rst``). Run 08
puts the die at 1.6:1, adds the routing ECO stage, aims the routed hold
repair at 13 ps and centres the power mesh on the core
(``08_outline.rst``). Run 08 is the layout of the latest sign-off, built and
signed off by one ``make signoff`` from a fresh clone of commit ``a24888a``:
die 222.048 x 138.78 um, core 217.73 x 134.46 um, 62.0% at the floorplan and
70.7% routed, 10.3% SLVT.

Records:

- ``01_synthesis.rst``: cell count and the lane decision.
- ``02_placement.rst``: floorplan sizes, market-data regions, port buffers,
  and the floorplan check with its shown failure.
- ``03_routing.rst``: the setup miss on the ingress inputs after routing and
  its fix.
- ``04_signoff.rst``: the first whole sign-off, the DRC markers on the grid's
  via stacks and their fix, and the mutant survivors.
- ``05_ir_drop.rst``: the bump grid and the power mesh against the IR-drop
  limit.
- ``06_signoff.rst``: the whole sign-off on run 06, SIGNOFF PASS.
- ``07_clock_tree.rst``: the trunk and tap tree, the early SRAM clock, the
  chains in clock-leaf order, the hold cells by load, and the routed usage
  over the allocation banks and the market-data band.
- ``08_verification.rst``: the reset check from four start states, the gate
  and load-enable assertions and the mutant survivors.
- ``08_outline.rst``: the die at 1.6:1, the routing ECO, the hold margin on
  routed wires, the centred mesh, and the clean ``make signoff``.
- ``09_handoff.rst``: the hand-off views, the resolved constraints and the
  loop timing reports.
- ``10_release.rst``: the release run of 1.0.
- ``11_eco1.rst``: ECO 1 on release 1.0's routed database, the residue in
  the fill header, its goals, its failed trials and its sign-off.
- ``12_release11.rst``: the release run of 1.1, which rebuilt and signed off
  release 1.0 and ECO 1 from a fresh clone.
- ``13_release12.rst``: release 1.2, the clock gates, their clones, the
  spare cells, the kept outline and pins, the power against release 1.1 and
  the sign-off.
- ``14_release12.rst``: the release run of 1.2 from a fresh clone of
  ``17d66ce``.
- ``15_eco2.rst``: ECO 2 in metal only on release 1.2's routed database,
  the cone, the spare choice against timing, the routing of the changed nets
  alone, the reset check's cause, the port comparison and the sign-off.
- ``16_release13.rst``: the release run of 1.3 from a fresh clone of
  ``09ca15d``.
- ``17_speed_grade.rst``: release 1.4, release 1.3 timed at 711.1 ps by
  class, the three runs that closed the layout at 711.1 ps, the worst paths
  before and after, and release 1.4 against release 1.3 at both grades.
- ``18_release14.rst``: the release run of 1.4 from a fresh clone of
  ``611c376``, both grades signed off.
- ``19_lanes4.rst``: the four-lane derivative of release 1.5, its outline,
  floorplan, clock-tree trials and sign-off.
- ``20_release15.rst``: the release run of 1.5 from a fresh clone of
  ``eb4128b``.
- ``21_area.rst``: release 1.6, the area recovery, both blocks on derived
  outlines, and their sign-off against releases 1.4 and 1.5.
- ``22_release16.rst``: the release run of 1.6 from a fresh clone of
  ``f9b3f34``.
- ``23_review16.rst``: release 1.6's layouts traced: the four-lane block's
  hold cells and clock insertion, the eight-lane density patch and the
  eight-lane setup at 711.1 ps.
- ``24_wide.rst``: the wide-bank derivative of release 1.7, its floorplan,
  sign-off and comparison with release 1.6's four-lane block.
- ``25_release17.rst``: the release run of 1.7 from a fresh clone of
  ``d7e0365``, the four configurations signed off.
- ``26_sram_checks.rst``: release 1.8, the SRAM input checks under the
  derate on the unchanged layouts, the trial runs with the derate in the
  flow's constraints, and the RTL checks in scan shift.
- ``27_release18.rst``: the release run of 1.8 from a fresh clone of
  ``462e8e2``, the four configurations signed off on release 1.7's layouts.

Run 11 is ECO 1 on the routed database of run 08 (``11_eco1.rst``): 316
cells added, 130 removed, none moved, signed off with its own configuration.
``batfish_pra_eco1.png`` shows the cells that it added in red and those that
it removed in blue, over the cells of run 08 (drawn by ``make eco-picture``
at commit ``5b217cc``).

Run 15 is ECO 2 on the routed database of run 13 (``15_eco2.rst``): 28
spares rewired, 69 nets rerouted, no cell added, removed, moved or resized.
``batfish_pra_eco2.png`` shows the rerouted nets by layer, the spares used in
yellow and the two cells left unloaded in cyan (``make eco-picture``).

Run 13 is release 1.2, rebuilt from synthesis with ECO 1 in the RTL and the
clock gates of ``13_release12.rst``. Runs 13a to 13h are the trials of the
clock tree recorded there.

Run 17c is release 1.4, rebuilt from synthesis with ECO 2 in the RTL and
closed at 711.1 ps (``17_speed_grade.rst``). Up to ``eb4128b``,
``batfish_pra_clock.png`` showed its routed layout with the macros and clock wires on M4 to M7,
``batfish_pra_placed.png`` its placed cells and ``batfish_pra_density.png``
the cell density of its routed DEF in 2.16 um bins (``make picture``): the
level banks in pairs along the north edge, the allocation-bank pair in the
centre column, the fill banks on the south edge, and the two market-data
regions in the north-west and north-east corners.

Runs 21g and 21f are release 1.6 (``21_area.rst``). ``batfish_pra_clock.png``,
``batfish_pra_placed.png`` and ``batfish_pra_density.png`` show run 21g's
routed layout with the clock, its placed cells and its cell density, and the
``batfish_pra_l4_`` pictures run 21f's (``make picture`` and ``make
l4-picture``). The pictures of runs 17c and 19b are in the history at
``eb4128b``.

Run 19b is the four-lane derivative of release 1.5 (``19_lanes4.rst``).
``batfish_pra_l4_clock.png``, ``batfish_pra_l4_placed.png`` and
``batfish_pra_l4_density.png`` showed its routed layout with the clock, its
placed cells and its cell density up to ``eb4128b`` (``make l4-picture`` at
``3964d68``).

Run 24 is the wide-bank derivative of release 1.7 (``24_wide.rst``).
``batfish_pra_l4_wide_clock.png``, ``batfish_pra_l4_wide_placed.png`` and
``batfish_pra_l4_wide_density.png`` show its routed layout with the clock,
its placed cells and its cell density (``make wide-picture``).
