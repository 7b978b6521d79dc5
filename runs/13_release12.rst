Run 13: release 1.2, the power re-spin
======================================

Release 1.2 is release 1.1 rebuilt from its RTL with the clock gated over the
data registers that release 1.1 kept on the free clock, with spare cells for
metal-only fixes, and with the outline and pins of release 1.1. ECO 1 is part
of the RTL now (``rtl/`` equalled release 1.1's patched RTL byte for byte
before the first gate went in). The aim was logic power, ``power_mw -
macro_power_mw`` of the sign-off on ``test=workload,seed=6``, at most 80% of
release 1.1's: 0.8 x 35.597 = 28.477 mW, a goal of
``signoff/batfish_pra.toml``.

Where the power went
--------------------

Release 1.1's sign-off (``5b217cc``, run again for its per-instance power)
gave 103.859 mW, of which 68.262 mW in the SRAMs. ``make power-report`` reads
the sign-off's per-instance power and the routed netlist. On release 1.1 the
flops took 20.37 mW, 11.57 mW of it in 7,111 flops on the free clock, and the
clock buffers over those flops another 5.84 mW. The largest free groups were
the packet ring (1,536 flops, 2.33 mW), the egress queue (1,024, 1.56 mW), the
skid buffer (768, 1.25 mW), the descriptor slots (960, 1.44 mW), the capture
and level-bank write registers (512, 1.11 mW) and the sequencer's slot delay
line and leftover rows (704, 1.26 mW). Their data hardly switches, so nearly
all of it is clock-pin power.

The fix
-------

Each of these groups got a clock gate on the load enable that it already had
(``doc/plan.rst``, Clock tree and clock gating), 46 gates in all, and lost its
enable multiplexers. Every gate has an RTL check of the cycles in which it may
open, seen failing on a planted copy with the gate forced open.

The first layout with the gates (run 13a) met the power goal by far, but the
latest register arrived 423.5 ps after ``clk`` at SS, over the plan's 400 ps,
and the market-data inputs missed setup at SS by 3.0 ps. A gate over 256 to
1,849 registers needs three or four tree levels below it, and the tree
builder delays every free branch to match the deepest gated one. The clock
stage now clones every gate over more than 64 registers, one clone per
compact group placed beside it, and drops the buffer that the tree builder
puts ahead of the root buffer. The market-data stage-1 gates hang one level
higher, because their registers otherwise arrived up to 28.6 ps after the
mean, which costs hold buffers on every input bit at FF and then setup at SS.
The routed hold repair aims at 8 ps, not 13.

The first floorplan of the gated netlist also shrank the die, because the
core is sized from the cell area, and moved 1,542 of the 1,577 signal pins.
The floorplan now keeps release 1.1's outline and places every signal pin
from release 1.1's table.

Runs
----

Sign-off figures are from ``signoff run --only power,slack`` on each layout;
clock figures from ``make clock-check``.

======  ===================================  =========  =========  =======  =========  =======
Run     Change                               Setup SS   Hold FF    Logic    Latest at  Cells
                                             (ps)       (ps)       power    SS (ps)
                                                                   (mW)
======  ===================================  =========  =========  =======  =========  =======
13a     gates, no clones                     -3.0       +15.0      24.56    423.5      75,860
13b     clones of 30, root buffer dropped    +15.8      +14.9      28.06    389.8      78,867
13c     clones of 64, spares, kept pins      +2.2       +13.2      27.05    365.8      78,492
13d     clones of 100 (4 threads)            -4.7       +14.8      25.83    351.8      76,072
13e     13c, hold repair at 7 and 8 ps       +3.9       +10.0      26.94    --         76,813
13f     13d, hold repair at 7 and 8 ps       -1.6       +10.1      25.74    --         75,797
13g     13e, stage-1 gates one level early   +12.9      +10.0      27.06    360.0      77,599
13h     13f, stage-1 gates one level early   +6.8       +8.2       25.58    --         73,852
13      13g, gated registers in generate     +16.1      +9.1       26.70    355.2      75,789
        blocks
======  ===================================  =========  =========  =======  =========  =======

Clones of 30 (run 13b) met the latency but took 588 gates and 451 buffers on
the free clock, 3.5 mW more clock power than run 13a, and left 0.4 mW to the
goal. Clones of 100 saved another 1.5 mW against clones of 64 but kept less
setup on the market-data inputs. Run 13g is the layout that was kept. Run 13
moved the registers of the gated queue, ring and descriptor entries into
their generate blocks, because the sign-off's RTL reader could not map the
arrays loaded from separate gated clocks, and rebuilt the layout. Its
figures follow.

Every slack in the table is the sign-off's own, with extracted parasitics. The
market-data input path is the worst setup path in every run but 13b and 13h.
It carries the input buffer and three or four hold buffers (about 285 ps at
SS) that the FF hold check needs, and its 390 ps input budget leaves little
else.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's column is its sign-off of ``5b217cc`` (run 12) and the project's
own checks on that layout; release 1.2's is run 13, the layout of commit
``d136787``, built and signed off by ``make signoff SIGNOFF_FLAGS=--record``.
Power is at TT on ``test=workload,seed=6``, split by ``make power-report``.

=========================================  ================  ================
Figure                                     Release 1.1       Release 1.2
=========================================  ================  ================
Power, total                               103.86 mW         94.94 mW
Power, SRAMs (views and locked)            68.26 mW          68.24 mW
Logic power (goal at most 28.477 mW)       35.60 mW          26.70 mW
Flip-flops                                 20.37 mW          12.81 mW
Clock tree (buffers and gates)             8.91 mW           7.90 mW
Combinational, hold cells included         6.32 mW           5.99 mW
Flops on the free clock                    7,111             1,102
Flops behind clock gates                   10,573            16,586
Clock gates                                13                287 (59 in RTL)
Clock buffers, free and gated              449, 542          418, 1,365
Latest register at SS (clock-check)        375.5 ps          355.2 ps
Mean register arrival at SS (sign-off)     330.2 ps [1]      309.2 ps
Clock skew, port-register skew (sign-off)  28.9, 17.3 ps     32.8, 17.2 ps
Hold cells                                 3,519             3,219
Placed cells, of them spares               78,818, 0         75,789, 960
Cell area (sign-off)                       11,810 um2        11,608 um2
Synthesized cells                          65,274            60,896
Utilization at the floorplan, routed       62.0%, 70.7%      60.4%, 70.1%
Setup SS, FF (func), ps                    +11.2, +194.4     +16.1, +195.8
Hold FF, SS (func), ps                     +10.2, +24.1      +9.1, +23.6
Setup SS (shift)                           +7.55 ns          +7.60 ns
Residue loop at SS, setup, hold, ps        +76.3, +85.7      +72.2, +64.8
Total loop at SS, setup, hold, ps          +91.2, +116.3     +91.3, +94.8
Static IR drop (VSS)                       1.62%             1.43%
Scan chains                                1,102 to 1,147    1,105 to 1,106
Router markers, DRC outside stock rules    0, 0              0, 0
=========================================  ================  ================

[1] Release 1.0's, run 08. Release 1.1's run recorded no mean.

The flops and their clock buffers carry the saving. The ingress flops fell from
6.68 to 1.37 mW, the egress flops from 2.23 to 0.59 mW and the sequencer's from
2.61 to 1.99 mW, and the buffers on the free clock from 5.84 to 3.48 mW.
Gated buffers rose by 1.00 mW and the 287 gate cells take 0.36 mW, the price
of the clones. The release 1.1 groups of the plan's list now read: skid
buffer 0.44 mW (1.25 before), egress queue 0.31 mW (1.56), capture 0.28 mW
(0.58), slot delay line 0.28 mW (0.56), level-bank write data 0.27 mW (0.53),
egress output 0.23 mW (0.47). Each of the 16 ring entries and 16 descriptor
gates opens about once a level, so those registers dropped out of the list of
the 25 largest. The lanes, the residue unit and the market-data stages, which
were gated in release 1.1, are unchanged.

Slack against release 1.1: setup at SS gained 4.9 ps and hold at FF lost 1.1
ps, both within 5 ps. The residue loop lost 4.1 ps of setup and 20.9 ps of
hold at SS, and the total loop 21.5 ps of hold. Both loops keep a hold margin
over 60 ps at SS (33.2 and 39.7 ps at FF), and stay single-cycle with no
exception. The lower hold margins follow the shorter tree under the residue
and prefix-tree gates, whose clones now end one level earlier than the free
branches that feed the loops' adders.

Clock gate enables at SS
------------------------

``make gate-timing`` gives the worst enable setup slack of every gate at SS,
its clones taken together. The tightest of the 59::

    gate,copies,enable_setup_slack_ps,worst_copy
    u_md_pipe.u_gate1,8,30.0,u_md_pipe.u_gate1.u_cell_clone3
    u_egress.u_out_gate,4,60.1,u_egress.u_out_gate.u_cell_clone2
    u_ingress.g_fifo[0].u_gate,5,61.8,u_ingress.g_fifo[0].u_gate.u_cell_clone3
    u_ingress.u_capture_gate,4,68.7,u_ingress.u_capture_gate.u_cell_clone3
    u_ingress.g_fifo[1].u_gate,5,71.6,u_ingress.g_fifo[1].u_gate.u_cell_clone3
    u_ingress.g_fifo[2].u_gate,5,77.4,u_ingress.g_fifo[2].u_gate.u_cell_clone3
    u_ingress.u_beat_gate,5,78.6,u_ingress.u_beat_gate.u_cell_clone4

The market-data stage-1 gate (from ``md_in_valid``, 390 ps budget) and the
egress output gate (from ``out_ready``, 350 ps) come from ports, and the
capture gate from ``in_valid`` (310 ps). Every other new gate has more than
89 ps.

Spare cells
-----------

Placement adds 60 clusters (``doc/plan.rst``, Spare cells), 840 spares and 120
tie cells, 80.5 um2 of spares::

    spares: 42 clusters on a lattice of 6 x 10, 52 points free of keep-outs
    check_spares: ok   79.0 spares per 1000 um2 free beside the units against 38.3 elsewhere, ratio at least 1.5
    check_spares: PASS

Their 60 flops have no clock and no power; the gates leak a few nW.

Verification
------------

The testbench of release 1.1, now locked, passes on the gated RTL. Coverage is
99.7% of lines and 99.1% of branches, and the mutants check catches 96.7% of
30 and 85% of 20 in control (one proved equivalent, one set aside), with four
survivors (24, 91, 101, 102). 91, 101 and 102 are release 1.0's 90, 98 and 99
(``runs/08_verification.rst``). Survivor 24 clocks egress queue entry 1 on the
falling edge. Its data is stable across the write cycle, so no port shows it,
and the new ``gated_clock_phase`` check of the gate wrapper fails on it in
every bench run (132 failures in ``test=directed``). Two survivors of an
earlier sample of this release are caught the same way: ``rst_n`` stuck at 1
for the sequencer's allocation flag by ``allocating_state``, and the divider's
``busy`` stuck at 1 by ``result_hold``. Each new gate's check was seen failing
on a copy with the gate's enable widened (the packet-ring gate) or forced open
(the slot delay line).

A comparison bench outside the repository ran the same random streams, with
and without resets every 97 to 2,000 cycles, on release 1.1's RTL and on
release 1.2's, and compared every port cycle by cycle. They agreed in every
run apart from ``out_data`` inside reset windows, where neither release
defines it (design review R16).

Correction, from release 1.3's records: that bench compared ``out_data`` only
while ``out_valid`` was high. The committed bench (``make compare-release11``)
also finds ``out_data`` differing while ``out_valid`` is low outside the reset
windows, where release 1.1 reloads it from the queue and release 1.2 holds it
(``runs/15_eco2.rst``).

Equivalence: ``make equiv`` proves the routed netlist equal to the RTL in 15
s. It folds each clone into its gate in the netlist copy first, after checking
that the clone's clock, enable and test enable come from the gate's nets
through buffers and inverters. Without that step the checker paired no
registers and gave no answer in 600 s. The sign-off's own equivalence and RTL
checks pass on the netlist as it is.

Sign-off
--------

The end of the recorded run::

    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=60896 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11608 wire_length_um=6.2986e+05 power_mw=94.942 period_ns=0.7758 setup_slack_ns=0.0161 hold_slack_ns=0.009086 timed_endpoints=74908 exceptions=2 excepted_endpoints=0 logic_power_mw=26.701
    SIGNOFF PASS batfish_pra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked or left open
------------------------

- The clones of 64 were chosen over clones of 100, which saved another 1.1 to
  1.5 mW but left 6 to 10 ps less setup on the market-data inputs.
- The ECO scripts were not run on release 1.2's database. ``flow/eco_cones.py``
  leaves the spare flops out, but it has not seen cloned gates.
- ``launch_source_hold`` can fail from a random two-state start that holds
  the local reset for one cycle only (seeds 2, 17 and 26 of 1 to 30). The
  check's ``$past`` term reads the state from before the reset. ``make
  sim-xcheck`` uses seed 11, which passes. This is release 1.0's check and
  was not changed.
- The power figure keeps the open question of release 1.0: the locked SRAM
  power is added to the SRAM views' own.
