Run 17: release 1.4, the 711.1 ps speed grade
=============================================

Release 1.4 closes release 1.3's function on its outline, pins, macros and
spare clusters at 711.1 ps (grade 1406) as well as at 775.8 ps (grade 1289),
with one layout signed off under ``signoff/batfish_pra_1406.toml`` and
``signoff/batfish_pra.toml``. The grades, windows and power budget are
derived in ``doc/plan.rst`` (Release 1.4). ``rtl/`` is release 1.3's RTL
(commit ``c7e1e8d``, release 1.2's RTL with ECO 2's patch) and did not change
for the speed grade.

Release 1.3's function in the tree
----------------------------------

Commit ``c7e1e8d`` took in the locked limits and testbench and applied ECO
2's patch to ``rtl/``, ``model/``, ``tb/`` and ``tests/``. ``tb/`` equals the
locked testbench byte for byte (``signoff lock``: LOCK PASS). Before any
change for speed, ``make model-check function sim-unit sim-xcheck`` passed on
that tree: the model checks, bench 15 of 15, coverage 99.75% of lines and
99.06% of branches, mutants 96.7% and 85% in control with release 1.3's four
survivors (24, 91, 101, 102), ``bench_level_cycles`` 98, the unit benches
and the reset check from four starts.

Release 1.3 at 711.1 ps
-----------------------

``signoff run signoff/batfish_pra_1406.toml --only timing`` at commit
``b3738d1`` timed release 1.3's routed layout (DEF MD5 ``5f47277e...``,
rebuilt byte for byte by ``make eco-gds`` at ``be4887c``). Setup at SS
missed on 630 of 37,454 endpoints::

    FAIL  slack        35 of 36 items passed, 182 s
          fail setup/func/SS: -0.0486 ns (at least 0), g_lane[4].u_lane.aggressor_local[8]$_DFF_P_/QN to
          g_lane[4].u_lane.u_product.g_slice[1].partial[15]$_DFF_P_/D; 630 of 36667 endpoints miss, by 10.74 ns in all

``scripts/slack_classes.py`` on the sign-off's timing table::

    class                              unit                       ends  below    worst       tns
    register to register               g_lane[*]                 13168    489    -48.6   -8547.1
    register to register               u_residue                  3680     88    -38.7   -1443.8
    register to register               u_recip                     596     14    -30.3    -176.2
    register to register               u_sequencer                2870     22    -29.4    -394.5
    register to register               u_ingress                  9066     12    -22.7    -167.2
    clock-gate enable, market-data bus port u_md_pipe                     8      5     -2.3      -8.9
    clock-gate enable                  u_ingress                    88      0      3.0       0.0
    clock-gate enable, fill egress port u_egress                      4      0     20.7       0.0
    input port, market-data bus        ports                       513      0     27.1       0.0
    SRAM input                         g_alloc_bank[*]             276      0     72.1       0.0
    SRAM input                         g_fill_bank[*]              528      0     77.1       0.0
    SRAM input                         g_level_bank[*]             336      0    113.1       0.0

Every failing path in the lanes runs through one of the three two-stage
multipliers (``u_product``, ``u_estimate``, ``u_back``), both stages of each.
On the worst path the launching register's clock arrives 44.8 ps after the
capturing one's, through two clones of the lane's gate on different taps. Hold was met at SS and FF (+23.6 and +9.1 ps). The residue
and total loops kept +7.5 and +26.6 ps at SS (``make loop-report`` on the
same layout).

Runs
----

Each run is the whole flow from synthesis at 8 threads under the grade 1406
constraints, then ``signoff run --only timing`` under both configurations
and ``--only power`` for the logic power.

======  ==================================  =========  =========  =======  ========  =======  =======
Run     Change                              Setup SS   Setup SS   Hold FF  Logic     SLVT     Cells
                                            711.1 ps   775.8 ps   (ps)     power     share
                                            (ps)       (ps)                775.8 ps
======  ==================================  =========  =========  =======  ========  =======  =======
17a     flow closed at 711.1 ps             -4.8       +30.1      +8.0     27.00 mW  13.2%    75,971
17b     synthesis at high effort, SLVT      +11.4      +52.3      +9.6     28.77 mW  16.2%    77,134
        gates, SLVT hold cells (not taken)
17c     hold repair barred from plain       +20.0      +63.2      +9.8     27.92 mW  22.6%    77,377
        buffers
======  ==================================  =========  =========  =======  ========  =======  =======

Run 17a changed nothing but the constraints. Every register class met:
synthesis and repair against the shorter clock closed what release 1.3's
layout, closed at 775.8 ps, had missed (lanes +3.2 ps, sequencer +6.9,
residue unit +7.5). Three port paths were left::

    fail setup/func/SS: -0.004766 ns (at least 0), out_ready to u_egress.u_out_gate.u_cell_clone2/ENA;
    7 of 36667 endpoints miss, by 0.01397 ns in all

    clock-gate enable, fill egress port u_egress                      4      1     -4.8      -4.8
    clock-gate enable, market-data bus port u_md_pipe                     8      4     -2.6      -8.3
    input port, market-data bus        ports                       513      2     -0.7      -0.9

The gate clones sit a tree level or more above their registers, about 140
to 170 ps ahead of the mean arrival at SS, and the RVT gate needs 71 to 87 ps
of enable setup. The market-data input ``md_in_data[11]`` ran through an
input buffer that hold repair had sized down to ``HB2xp67_ASAP7_75t_R`` and
two more RVT delay cells, 222 ps at SS for the FF hold.

Run 17b took every clock gate in SLVT, synthesized at high effort and meant
to repair hold with SLVT delay cells. The gates gained 25 to 30 ps of enable
setup. But the delay cells were barred by patterns, and lifting single
names left the patterns in force, so hold repair used 4,700 more RVT
buffers. Timing met with room, and the logic power rose by 1.77 mW to
28.77 mW, over the 28.477 mW goal.

Run 17c names every delay cell in full and bars the plain buffers while hold
repair runs. Hold repair placed 4,406 SLVT delay cells. The market-data
inputs keep +75.7 ps of setup at SS and +18.1 ps of hold at FF, and the
logic power is 27.92 mW. This is the layout of release 1.4.

Worst paths before and after
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Path at 711.1 ps, setup SS
     - Release 1.3
     - Run 17c
     - Fixed by
   * - ``aggressor_local`` to ``u_product`` slice (lane 4)
     - -48.6 ps
     - +20.0 ps [1]
     - synthesis and repair at 711.1 ps, high effort
   * - ``cap2`` to ``ends3`` (residue unit)
     - -38.7 ps
     - +20.8 ps [1]
     - the same
   * - ``fraction_held`` to ``share_high`` (reciprocal unit)
     - -30.3 ps
     - +27.9 ps [1]
     - the same
   * - ``quantum`` to ``round_size_low`` (sequencer)
     - -29.4 ps
     - +24.9 ps [1]
     - the same
   * - ``lb_write_data`` to ``chunk_sum`` (prefix tree)
     - -22.7 ps
     - +39.0 ps [1]
     - the same
   * - ``md_in_valid`` to the stage-1 gate clones
     - -2.3 ps
     - +39.7 ps
     - SLVT clock gates
   * - ``out_ready`` to the egress output gate
     - +20.7 ps (-4.8 in 17a)
     - +27.5 ps
     - SLVT clock gates
   * - Market-data inputs to stage 1
     - +27.1 ps (-0.7 in 17a)
     - +75.7 ps
     - SLVT delay cells for hold

[1] The worst path of the unit's class in run 17c, which need not be the
same path.

Release 1.4 against release 1.3
-------------------------------

Release 1.3's column is its layout timed by the sign-off (``--only
timing``) and its power run at 775.8 ps, and release 1.4's is run 17c. Loops from
``make loop-report``, gate enables from ``make gate-timing`` (flow timer on
extracted wires), skew and insertion delay from ``make clock-check``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3, 775.8 ps
     - Release 1.4, 775.8 ps
     - Release 1.4, 711.1 ps
   * - Setup SS, worst (func)
     - +16.1 ps
     - +63.2 ps
     - +20.0 ps
   * - Setup SS, lanes
     - +16.1 ps
     - +84.7 ps
     - +20.0 ps
   * - Setup SS, residue unit
     - +26.0 ps
     - +85.5 ps
     - +20.8 ps
   * - Setup SS, market-data inputs
     - +59.8 ps
     - +108.4 ps
     - +75.7 ps
   * - Setup SS, SRAM inputs (allocation, fill, level banks)
     - +136.8, +141.8, +177.8 ps
     - +155.9, +160.7, +188.6 ps
     - +91.2, +96.0, +123.9 ps
   * - Hold FF, SRAM inputs (level, allocation, fill banks)
     - +19.9, +28.2, +30.6 ps
     - +34.3, +30.0, +26.1 ps
     - the same
   * - Hold FF, SS (func)
     - +9.1, +23.6 ps
     - +9.8, +24.1 ps
     - the same
   * - Hold FF, market-data inputs
     - +18.8 ps
     - +18.1 ps
     - the same
   * - Residue loop, SS setup and hold
     - +72.2, +64.8 ps
     - +144.1, +73.1 ps
     - +79.4, +73.1 ps
   * - Total loop, SS setup and hold
     - +91.3, +94.8 ps
     - +117.3, +77.8 ps
     - +52.6, +77.8 ps
   * - Residue and total loop, FF hold
     - +33.2, +39.7 ps
     - +32.6, +33.6 ps
     - the same
   * - Worst gate enable
     - +30.0 ps (stage 1)
     - +70.0 ps (egress output)
     - +34.3 ps (egress output)
   * - Logic power
     - 26.70 mW
     - 27.92 mW
     - 30.42 mW
   * - Flops, clock buffers, clock gates
     - 12.81, 7.54, 0.36 mW
     - 13.00, 7.95, 0.46 mW
     - not split
   * - Logic and buffers, hold cells
     - 5.66, 0.33 mW
     - 5.94, 0.59 mW
     - not split
   * - SLVT share
     - 12.2%
     - 22.6%
     - the same
   * - Placed cells, hold cells
     - 75,789, 3,219
     - 77,377, 4,914
     - the same
   * - Clock buffers, clock gate cells
     - 1,783, 287
     - 2,155, 287
     - the same
   * - Latest register at SS, mean
     - 355.2, 338.3 ps
     - 380.0, 347.1 ps
     - the same
   * - Port-register skew at SS (clock-check)
     - 18.6 ps
     - 31.3 ps
     - 31.3 ps (bar 35.6 ps)
   * - Port-register skew and clock skew at SS (sign-off)
     - 17.2, 32.8 ps
     - 26.9, 46.5 ps
     - the same
   * - IR drop, VDD (sign-off)
     - 1.43%
     - 1.41%
     - 1.54%

No latency moved: the lane depth is 9, the lane latency 10 cycles, the
market-data bus two cycles, and the throughput 98 cycles a level. The
comparison bench runs release 1.3 against ``rtl/`` strictly cycle for cycle
(``make compare``), and the RTL is the same text.

Pictures: ``batfish_pra_clock.png`` (routed layout with macros and clock
wires), ``batfish_pra_placed.png`` (placed cells) and
``batfish_pra_density.png`` (cell density of the routed DEF in 2.16 um bins,
SRAMs grey, from blue at 0 to red at full), all of run 17c (``make
picture``).

Sign-off
--------

``signoff run signoff/batfish_pra_1406.toml --record`` at commit ``1b3f241``
(run 17, the layout of run 17c)::

    PASS  lvs          7 of 7 items passed, 342 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  power        3 of 3 items passed, 687 s
    PASS  ir           2 of 2 items passed, 805 s
    PASS  clocks       10 of 10 items passed, 1360 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=59848 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11772
    wire_length_um=6.5158e+05 power_mw=104.72 period_ns=0.7111 setup_slack_ns=0.019982 hold_slack_ns=0.009814
    timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=30.417
    SIGNOFF PASS batfish_pra_1406: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 711.1 ps the IR drop is 1.54% on VDD and 1.53% on VSS at 104.7 mW, the
port-register skew 26.9 ps at SS (at most 35.6 ps) and the clock skew
46.5 ps. Shift setup keeps +7.61 ns at SS. The DRC deck ran on 65 of the
die's 322 windows with no marker outside the stock rules.

``signoff run signoff/batfish_pra.toml --record`` at commit ``f04fba6``, which
differs from ``1b3f241`` in a tools note only::

    PASS  ir           2 of 2 items passed, 703 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=59848 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11772
    wire_length_um=6.5158e+05 power_mw=96.183 period_ns=0.7758 setup_slack_ns=0.063247 hold_slack_ns=0.009814
    timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=27.923
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At 775.8 ps the IR drop is 1.41% on VDD and 1.40% on VSS at 96.2 mW. Both
IR figures count the SRAMs' views and the locked SRAM estimate, as in earlier
releases.

The project's own checks on the same layout passed: ``make check``,
``route-check`` (no router marker), ``route-usage`` (83.7% of the bus's
horizontal wire in its band), ``clock-check`` and ``clock-check-bad``,
``gate-timing``, ``loop-report`` and ``loop-report-bad`` at both grades,
``equiv`` (34 s), ``scan-sim``, ``xcheck-starts`` (random starts 1 to 30),
``compare`` and ``compare-bad``, and ``handoff`` with ``pin-check-bad`` and
``view-check-bad``. The hand-off views give a minimum period of 698.4 ps at
SS. CI (``.ci/run``) passed on a clean clone of ``f04fba6`` with an empty
home in 19 minutes and rebuilt the layout byte for byte (DEF MD5
``e4f0377f...``).

Not checked or open
-------------------

- The port-register skew at SS is 31.3 ps against the 35.6 ps bar, 4.3 ps
  of margin. The tree was not tuned for it.
- The clock tree of run 17c has 372 more buffers than release 1.3's, and
  the cause was not traced.
- The split of the power into groups is by instance name and cell, from the
  per-instance power of the sign-off, not from ``make power-report``.
- The SRAM timing and power remain estimates from typical views.
