Run 15: ECO 2 in metal only
===========================

ECO 2 answers a valid level with A = 0 with status 3 in its fill header
(``doc/interface.rst``). It was made on release 1.2's routed database
(run 13, ``build/batfish_pra/6_final.def``, MD5 ``61482a98...``) from the
spare cells, changing metal and vias only. The RTL, model and testbench
changes are ``eco/eco2.patch``, and the layout is built by ``make eco-gds``
in ``build/batfish_pra_eco2/``. Its sign-off configuration is
``signoff/batfish_pra_eco2.toml``. The figures below come from the build of
commit ``587e8eb`` and the sign-off run recorded with it (run 15).

The change and its cone
-----------------------

``flow/spare_eco.py cone`` synthesizes nothing itself. It reads release 1.2's
routed netlist and the netlist that synthesis made of the patched RTL, and
simulates both from the same register values. Plain random values never make
24 aggressor bits zero, so each block of vectors sets a bit with another
probability, from 1/2 down to 1/128 and up to 127/128. Of 19,674 endpoints
32 changed, bits 3:2 of the 16 packet-ring entries, in two groups of one
function each. Each group's start nets were walked up through the buffers
whose whole fanout lies in the group, to one root each (``_061891_`` and
``_045975_``, driven by ``_105188_`` and ``_091126_``).

The new function was cut wherever a start net had the same signature. The
cone kept 11 synthesized cells between 28 reused nets: the 24 outputs of the
aggressor header registers, ``header_level_ok`` and three decoded nets of the
old status logic. Mapped onto the spare types against the times of its ends
in the start (``tools/spare_synth.tcl``, the inputs' SS arrivals of 442 to
630 ps, the roots' required times of 904 and 910 ps, and 60 ps kept for
wires between clusters), it became 28 cells: 15 NAND2, 9 NOR2, 2 AOI21, one
OAI21 and one inverter.

Bound on the rerouted nets
--------------------------

Before the first routing the plan step bounded the nets whose pins can
change from the mapped cone alone: 28 nets driven by the cone's cells (26 new
and the two roots), 28 reused nets that gain loads, two tie nets for each of
at most 8 clusters, which the spare choice is held to, and the 5 input nets
of the roots' old drivers, which lose a load. That gives 28 + 28 + 16 + 5 =
77, the goal ``nets_rerouted`` at most 77 in the configuration. The plan
changed 69 nets, and sign-off counted 69 rerouted.

Spare choice
------------

The ingress lies west of the level banks, where only lattice clusters stand.
Timed on placement parasitics at SS, the first choices missed:

==============================================  =========================
Choice                                          Worst status path (SS)
==============================================  =========================
Mapping for a 400 ps period, spares by wire     -81.7 ps
Mapping against the ends' times, by wire        -53.6 ps
The same, annealed on wire and slack, 60,000    +10.6 ps
The same, 200,000 steps                         +47.8 ps
==============================================  =========================

The first choice ran from ``header_level_ok`` through four spares in
clusters 22 and 13, 22 um apart. Its QN pin took 149 ps with 9.4 fF, and each
NOR2xp33 and OAI22xp5 on a cluster-to-cluster wire 110 to 150 ps. The second
ran from ``header_aggressor[21]`` through six spares in clusters 12, 21 and
59. Mapping against the real arrival times put the late ``header_level_ok``
and decoded nets last, and the anneal, whose estimate gives each spare type a
delay per fF of its output wire, kept the zero detect of each byte inside one
cluster.

The final plan holds the choice to 8 clusters for the bound and keeps every
tied pin of a spare on one tie net (design review R18): 28 spares in clusters
12, 13, 21, 22 and 59, with an estimated worst slack of +81.9 ps. The spares
used and those left are listed in ``doc/plan.rst`` (Spare cells). The two old
drivers keep their place with their outputs open and their five inputs on
cluster 12's low tie.

Routing
-------

``flow/eco_route.tcl`` reads the rewired DEF, takes the wires off the 69
changed nets, holds every other net as special wiring with its own shapes,
locks every cell, and runs global and detailed routing. ``flow/eco_splice.py``
puts the changed nets' wiring into the DEF and checks that every other line
and net equals release 1.2's. One plan had left three end-of-line markers on
M2 between the two tie nets of ``spare_21_AOI22xp5_0`` and two more routing
rounds had not cleared them, so the spare choice now keeps each spare on one
tie net. The final plan routed in one round with no marker, 17 s in all. The
flow's timer on its own extraction read:

==========================================  =============  =============
Figure (flow report, extracted)             Release 1.2    ECO 2
==========================================  =============  =============
Setup SS, worst of the block                +12.5 ps       +12.5 ps
Hold FF, worst of the block                 +9.1 ps        +9.1 ps
Hold SS, worst of the block                 +16.3 ps       +16.3 ps
Status bits, setup SS                       +259.8 ps      +136.3 ps
Status bits, hold FF                        +77.1 ps       +100.0 ps
Status bits, setup FF                       +502.4 ps      +464.9 ps
Status bits, hold SS                        +167.7 ps      +215.5 ps
==========================================  =============  =============

The status bits' worst setup path at SS now runs from
``u_ingress.header_aggressor[14]`` through six spares to
``u_ingress.g_ring[1].word[2]``. It lost 123.5 ps against release 1.2's path
from ``header_quantum[14]``, because the zero detect of 24 bits adds five
levels of weak spare gates, and it keeps 136.3 ps. No other path of the
block moved.

Before and after
----------------

Release 1.2's figures come from its sign-off of run 13, ECO 2's from the
sign-off of ``signoff/batfish_pra_eco2.toml`` on this layout and the
project's checks (``make eco-signoff``'s targets).

============================================  ================  ================
Figure                                        Release 1.2       ECO 2
============================================  ================  ================
Cells added, removed, moved, resized          --                0, 0, 0, 0
Spares used                                   --                8 NAND2, 6 NOR2,
                                                                4 OAI21, 3 AOI21,
                                                                3 AOI22, 3 OAI22,
                                                                1 INV
Function cells left unloaded, inputs tied     --                2, 5 inputs
Nets rerouted (bound 77)                      --                69
Setup SS, func                                +16.1 ps          +16.1 ps
Setup FF, func                                +195.8 ps         +196.2 ps
Hold FF, func and shift                       +9.1 ps           +9.1 ps
Hold SS, func and shift                       +23.6 ps          +23.6 ps
Setup SS, shift                               +7.595 ns         +7.596 ns
Residue loop SS, setup and hold               +72.2, +64.8 ps   +72.2, +64.8 ps
Total loop SS, setup and hold                 +91.3, +94.8 ps   +91.3, +94.8 ps
Residue and total loop FF, hold               +33.2, +39.7 ps   +33.2, +39.7 ps
Logic power (goal at most 28.477 mW)          26.70 mW          26.70 mW
Total power with the SRAMs                    94.94 mW          94.94 mW
Static IR drop, VDD                           1.43%             1.43%
SLVT share                                    12.2%             12.2%
Scan chains                                   1,105 or 1,106    1,105 or 1,106
Router markers                                0                 0
Port-register skew (SS)                       18.6 ps           18.6 ps
Latest register (SS)                          355.2 ps          355.2 ps
Wire length                                   629,863 um        630,501 um
============================================  ================  ================

``runs/batfish_pra_eco2.png`` shows the rerouted nets by layer, the spares
used in yellow and the two unloaded cells in cyan (``make eco-picture``).

The reset check and launch_source_hold
--------------------------------------

Release 1.2's ``launch_source_hold`` failed from random two-state starts 2,
17 and 26. From such a start the sequencer's local reset copy can read a
random 0 and then a random 1 before the pin's low reaches it. At the second
edge the check's disable, which reads current values, sees the reset high and
the checks armed, while its antecedent samples a reset of 1 and a busy launch
slot from the edge before, so ``$stable`` of the descriptor outputs fails. The
design behaves as specified, and the check was wrong. The patch adds
``rst_n === 1'b1`` to the sampled side, as in the module's other checks. A
planted change of ``desc_slot`` while the slot is full still fires it. ``make
eco-xcheck`` runs the reset check at the specification's minimum reset length
from random starts 1 to 30 on the patched RTL, and all 30 pass. On release
1.2's RTL seeds 2, 17 and 26 still fail, so release 1.2 keeps its listed
miss.

Verification of the patch
-------------------------

The testbench compares every egress beat whole with the model or the case
file, so bits 3:2 of every fill header are checked in every run. The random
tests draw A = 0 in two levels of twelve. ``tests/cases/eco2/`` holds
release 1.2's cases remade with status 3, and three new ones (``zero``,
``zerostall``, ``zeroreset``) for the listed cases. ``+test=workload +seed=6``
is unchanged, and its trace equals release 1.2's.

====================================  ===========================================
Check                                 Result
====================================  ===========================================
Bench through the ECO configuration   15 of 15 runs
Coverage                              99.75% of lines, 99.06% of branches
Mutants                               96.7% (29 of 30), 85% in control (17 of
                                      20), survivors 24, 91, 101, 102 as in
                                      release 1.2
Own mutants of the new logic          8 of 8 caught. A dropped bit of A was
                                      caught only by a level with A equal to
                                      that bit, so the cases now hold A = 2^k
                                      for every k
``make compare`` (ECO 2)              4 seeds of 500,000 cycles, 0 differences
                                      outside bits 3:2 of 13,388 zero-aggressor
                                      headers
``make compare`` (release 1.1)        0 differences with out_data undefined in
                                      the window and while out_valid is low
``make compare-release11-strict``     21,045 differing cycles in 50,000, all of
                                      them idle ``out_data`` (listed)
``make compare-bad``                  5 planted faults, each caught
Equivalence of the ECO netlist        proved against the patched RTL in 20 s
====================================  ===========================================

The strict comparison of release 1.1 with release 1.2 differs because
release 1.1 reloads ``out_data`` from the egress queue in every idle cycle,
while release 1.2 holds it. Before release 1.2 the interface left
``out_data`` undefined there. The record of run 13 said that the two agreed
but in the reset window. Its bench compared ``out_data`` only while
``out_valid`` was high.

Sign-off
--------

``signoff run signoff/batfish_pra_eco2.toml --record`` on the layout of
commit ``587e8eb`` took 24 minutes. Its last lines::

    PASS  frozen       7 of 7 items passed, 289 s
    PASS  bench        15 of 15 items passed, 613 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_level_cycles=98 synth_cells=61016 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11608 wire_length_um=6.305e+05 power_mw=94.944 period_ns=0.7758 setup_slack_ns=0.0161 hold_slack_ns=0.009086 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=26.702
    SIGNOFF PASS batfish_pra_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check reported cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 69. The project's checks of the ECO layout
passed: ``make eco-check`` and ``eco-route-check`` (floorplan, Vt mix, 28
used spares and 5 tied pins against the list, no router marker, slack),
``eco-spares-bad`` (rejected), ``eco-clock-check`` (port registers within
18.6 ps of the mean at SS, latest register 355.2 ps), ``eco-loop-report``
(8 loop checks single-cycle with no exception), ``eco-scan-sim`` (16 chains
of 1,105 or 1,106 flops shift), ``eco-equiv`` (the routed netlist equals the
patched RTL with ``scan_en`` at 0, 20 s), ``eco-gate-timing`` (worst enable
+30.0 ps, market-data stage 1), ``eco-handoff`` and ``eco-pin-check`` (the
views, and the pins as in release 1.2's LEF), and ``eco-power-report``
(flip-flops 12.81 mW, clock tree 7.90 mW, combinational 5.99 mW, as in
release 1.2).

Not checked or left open
------------------------

- Timing of the status bits before and after routing was judged on the
  flow's timer. Sign-off times every path at once and reports the block's
  worst, which the ECO did not move.
- The ECO was routed with the detailed router's own end-of-line rules.
  Sign-off's DRC judged its windows' sample only.
- The base-layer ECO scripts of ECO 1 were not run on release 1.2's database.
