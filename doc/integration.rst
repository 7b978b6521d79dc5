Integration notes
=================

``batfish_pra`` is a flat hard block in ASAP7 with one clock, ``clk``, at
775.8 ps. It sits between the book partition on its north edge and the egress
receiver on its south edge, and it carries the feed encoder's market-data bus
from its west edge to the gateway on its east edge. The ports and their
behavior are specified in interface.rst, and the block itself in plan.rst.

Every figure below comes from the routed layout of run 07 and from the views
that ``make handoff`` built from it, unless a run is named. The layout of run
08 has a new outline (die 222.048 x 138.78 um), so the views must be built
again from it and these figures updated.


Outline and pins
----------------

The LEF gives a ``CLASS BLOCK`` macro of 220.806 x 139.860 um with 1,577
signal pins, each on the edge that interface.rst names.
``scripts/check_lef.py`` read the pins below from the LEF of run 07.

.. list-table:: Pins in the LEF (run 07)
   :header-rows: 1
   :widths: 10 36 18 36

   * - Edge
     - Ports
     - Layers
     - Place along the edge (um)
   * - North
     - ``clk``
     - M7
     - x 110.40 to 110.43
   * - North
     - ``in_data[255:0]``, ``in_valid``, ``in_ready``, ``rst_n``,
       ``scan_en``
     - M5, M7
     - x 84.96 to 135.86
   * - North
     - ``scan_in[15:0]``
     - M5
     - x 8.93 to 211.90, one over each chain
   * - South
     - ``out_data[255:0]``, ``out_valid``, ``out_ready``
     - M5, M7
     - x 70.78 to 146.23
   * - South
     - ``scan_out[15:0]``
     - M5
     - x 8.93 to 211.90
   * - West
     - ``md_in_data[511:0]``, ``md_in_valid``
     - M4, M6
     - y 95.71 to 137.69
   * - East
     - ``md_out_data[511:0]``, ``md_out_valid``
     - M4, M6
     - y 95.71 to 137.69

``VDD`` and ``VSS`` each have 20 vertical M9 straps, 2.0 um wide at a pitch of
10.8 um for each rail, over the full height. The M8 shapes of the two supply
pins are the ends of the horizontal M8 straps at the edges. The obstructions
cover M1 to M9 shape by shape (74,937 rectangles), so you can route over the
block only where its own M8 and M9 mesh leaves room.


Clock
-----

``clk`` enters on M7 at the centre of the north edge. The block's tree runs
from a root buffer under the pin down a trunk in the centre column to three
taps, and every register, clock gate and SRAM hangs on it. The SRAMs are
clocked 32 to 62 ps before the flops around them at FF (an early tap), so the
earliest clock pin in the block is an SRAM.

.. list-table:: Clock insertion from the ``clk`` pin (run 07)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - SS
     - TT
     - FF
   * - Liberty view, all sinks, no derate, 40 ps edge at ``clk``
     - 203.6 to 343.4 ps
     - 150.1 to 245.2 ps
     - 118.2 to 191.4 ps
   * - Flops with the 5% late derate (``make clock-check``)
     - 325.4 to 358.7 ps
     - 227.1 to 252.5 ps
     - 172.9 to 196.3 ps
   * - Mean arrival at the registers (sign-off)
     - 314.5 ps
     - 223.5 ps
     - 172.6 ps
   * - Worst port register from that mean (sign-off)
     - 16.2 ps
     - 10.2 ps
     - 10.7 ps

The port-register skew limit is 38.8 ps (5% of the period). If you balance
your tree to the block, use the Liberty view's clock-tree arcs of the same
corner, and note that they carry no on-chip variation derate.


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

The block's own constraints find the mean at run time, with a helper of the
sign-off tool, which you do not have. ``make handoff`` therefore writes
resolved constraints, with numbers in place of that call, for each mode and
corner: ``batfish_pra_func_ss.sdc`` to ``batfish_pra_shift_ff.sdc``. Use the
file of the corner that you time, with the Liberty view of the same corner.
The mean moves by 142 ps from SS to FF, and the FF file read at SS moves the
port slacks by up to 157 ps (to -40.6 ps of setup and -93.8 ps of hold).

Sign-off measures the port delays from the register whose clock arrives
nearest the mean, and OpenSTA takes that register's late arrival on setup
paths and its early arrival on hold paths. The resolved files do the same in
numbers: each -max delay of an input adds the late arrival, each -min delay of
an input adds the early arrival, and outputs subtract them. At SS the book
ingress inputs, for example, get ``-max 653.819`` (310 + 343.819) and
``-min 285.128``.

.. list-table:: Figures of the resolved SDC (run 07, both modes)
   :header-rows: 1
   :widths: 16 40 14 15 15

   * - Corner
     - Register nearest the mean
     - Mean
     - Late
     - Early
   * - SS
     - ``g_lane[4].u_lane.payload_delay[2][4]$_DFF_P_/CLK``
     - 314.473 ps
     - 343.819 ps
     - 285.128 ps
   * - TT
     - ``g_lane[5].u_lane.u_estimate.g_group[1].partial[1]$_DFF_P_/CLK``
     - 223.126 ps
     - 242.591 ps
     - 203.659 ps
   * - FF
     - ``g_lane[0].u_lane.u_estimate.estimate[13]$_DFF_P_/CLK``
     - 172.084 ps
     - 186.600 ps
     - 157.566 ps

The means come from the extraction that the hand-off SPEF holds, and lie
within 0.6 ps of sign-off's own (314.5, 223.5 and 172.6 ps). Note that the
output budgets count from the late arrival, as sign-off timed them, which at
SS lies 29.3 ps after the mean. Counted from the early arrival instead, the
worst output setup slack at SS would be 57.9 ps (``md_out_data``) and the
worst output hold slack 69.1 ps (``scan_out``), so every output meets its
budget either way.

``make handoff`` times the hand-off netlist and SPEF in OpenROAD once with the
original constraints and once with each resolved file, and fails if any port
slack differs by more than 0.01 ps. All six pairs agreed within 0.002 ps.
Times the block leaves to you under the resolved SDCs:

.. list-table:: Worst port slack in ``func`` (run 07), setup / hold in ps
   :header-rows: 1
   :widths: 28 24 24 24

   * - Ports
     - SS
     - TT
     - FF
   * - Book ingress in
     - 80.6 / 33.8
     - 188.7 / 29.0
     - 241.5 / 20.6
   * - ``in_ready``
     - 134.6 / 252.0
     - 222.1 / 184.0
     - 271.1 / 144.8
   * - Fill egress out
     - 144.4 / 161.1
     - 231.6 / 103.9
     - 281.8 / 71.2
   * - ``out_ready``
     - 31.3 / 67.0
     - 149.9 / 43.6
     - 209.3 / 28.8
   * - Market data in
     - 24.3 / 79.3
     - 140.0 / 47.3
     - 195.1 / 27.0
   * - Market data out
     - 116.6 / 140.2
     - 201.3 / 91.2
     - 249.1 / 63.7
   * - ``scan_out``
     - 177.0 / 127.8
     - 253.8 / 83.2
     - 297.3 / 58.7

In ``shift`` every port has more than 7.6 ns of setup slack, and the hold
slacks are those above.


Timing views
------------

Each Liberty view holds one cell, ``batfish_pra``, written from the routed
layout with one corner loaded and the functional constraints of that corner,
less the input drivers. It carries:

- on ``clk``: the minimum period, the minimum pulse width, and the clock
  insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
- on each input: ``setup_rising`` and ``hold_rising`` checks against ``clk``,
- on each output: ``rising_edge`` arcs from ``clk``, the late one plain and
  the early one under ``sdf_cond``.

The setup and hold checks include the block's own 5% derate (10% on the
SRAMs), which adds about 16 ps to each check of an ingress input at TT. The clock-tree and
clock-to-output arcs carry no derate, and the minimum period includes the
23 ps setup uncertainty. ``scan_en`` has no arc, because the functional mode
holds it at 0, and no view covers the shift mode. Its budgets are in the
``shift`` SDCs.

``scripts/liberty_summary.py`` prints what the three views carry at a 40 ps
edge on ``clk``, 20 ps edges on the inputs and 10 fF on each output. For each
interface it gives the median pin (typ) and the worst pin, in ps. For the
outputs, the last column is the earliest clock-to-output of the early arcs,
which your hold checks need. The printout for run 07::

    corner  insertion min max  minimum period
    ss        203.6   343.4    773.6
    tt        150.1   245.2    553.7
    ff        118.2   191.4    438.6
    inputs            corner  pins  setup typ worst  hold typ worst
    book ingress      ss       258    -65.5    14.2    174.5   245.4
    book ingress      tt       258    -60.5     7.8    128.8   172.8
    book ingress      ff       258    -52.1    12.6    103.8   136.6
    out_ready         ss         1     26.7    26.7    211.6   211.6
    out_ready         tt         1      7.5     7.5    154.5   154.5
    out_ready         ff         1      5.0     5.0    124.4   124.4
    market data in    ss       513    -56.7   -14.3    170.7   210.5
    market data in    tt       513    -57.3   -27.9    132.4   156.3
    market data in    ff       513    -51.9   -28.0    110.2   127.1
    scan_en           ss         1  none             none  (0 pins checked)
    scan_en           tt         1  none             none  (0 pins checked)
    scan_en           ff         1  none             none  (0 pins checked)
    scan_in           ss        16    -75.0   -23.6    181.4   211.1
    scan_in           tt        16    -66.6   -33.0    136.1   153.4
    scan_in           ff        16    -56.2   -35.0    111.5   121.3
    outputs           corner  pins  clock to output typ worst  earliest
    in_ready          ss         1    547.3   547.3              506.0
    in_ready          tt         1    376.4   376.4              354.7
    in_ready          ff         1    279.5   279.5              266.4
    fill egress       ss       257    534.5   574.7              481.0
    fill egress       tt       257    370.5   398.3              337.5
    fill egress       ff       257    276.9   297.2              253.9
    market data out   ss       513    508.7   557.1              449.5
    market data out   tt       513    354.3   385.2              319.4
    market data out   ff       513    266.1   287.6              242.7
    scan_out          ss        16    496.4   532.8              432.5
    scan_out          tt        16    349.6   370.5              305.3
    scan_out          ff        16    264.5   277.5              232.7

The inputs need a large hold time against the edge at ``clk``, because the
block's registers are clocked 200 to 340 ps after it. Your tree must deliver
``clk`` to the block early by about its insertion delay, as for any hard
block, or the neighbours' registers must be clocked late to match.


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
not in the chains.

.. list-table:: Chains (run 07, ``make scan-sim``)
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

.. list-table:: Power and IR drop (sign-off, run 07)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power, sustained workload, TT
     - 103.1 mW, of which the SRAMs take up to 24.6 mW
   * - Worst static drop
     - 1.66% (11.6 mV), on VSS
   * - Limit
     - 3% of each rail


SRAM estimates
--------------

The 12 SRAMs (eight ``fakeram7_256x32``, two ``fakeram_256x128``, two
``fakeram7_64x256``) have typical timing views only. Every path through them
is timed at SS and FF from that one view under a 10% derate, so those
figures are estimates, and so are the SRAM powers (1.2, 3.5 and 4.0 mW a
macro at the full access rate) and the power and IR figures above. In run 07
setup into the SRAMs keeps at least 43.0 ps at SS and hold at least 16.8 ps
at FF.


Hand-off views
--------------

``make handoff`` builds every view into ``build/batfish_pra/handoff/`` from
the routed database, without rebuilding the layout. It takes 8 to 9 minutes
on 4 threads and fails if a resolved SDC changes a port slack, or if the LEF
or a Liberty view misses a pin, an edge, the obstructions, a supply or an
interface group. Its logs and the compared slack lists are in ``work/``.

.. list-table:: Views (run 07)
   :header-rows: 1
   :widths: 22 38 28 12

   * - View
     - File
     - Written by
     - Size
   * - Layout
     - ``batfish_pra.gds``
     - ``make gds``, copied
     - 116.2 MB
   * - Abstract
     - ``batfish_pra.lef``
     - ``flow/handoff.tcl``
     - 3.4 MB
   * - Netlist
     - ``batfish_pra.v``, routed, chains stitched
     - ``flow/handoff.tcl``
     - 20.5 MB
   * - Parasitics
     - ``batfish_pra.spef``
     - ``flow/handoff.tcl``
     - 61.5 MB
   * - Timing
     - ``batfish_pra_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``flow/handoff.tcl``, one session a corner
     - 4.2 MB each
   * - Constraints
     - ``batfish_pra_func_ss.sdc`` to ``batfish_pra_shift_ff.sdc``, six
       files
     - ``scripts/handoff_sdc.py``
     - 1.6 to 2.7 kB

The netlist and the SPEF are the same at every corner, because the kit has
one set of extraction rules. To time the block on its own, read the netlist,
the SPEF and the resolved SDC of your corner, and propagate the clock.


Loop timing
-----------

The residue loop (R <= max(R - S, 0)) and the total loop (T <= T + chunk sum)
are single-cycle with no timing exception. ``make loop-report`` writes their
SS and FF timing reports into ``build/batfish_pra/handoff/loops/``.

.. Loop timing excerpts from make loop-report go here: the residue and total
   loops at SS and FF, each with its run.


Open items
----------

- These figures are of run 07. The views must be rebuilt and the figures
  updated on the layout of run 08, whose outline is new.
- Every SRAM figure, and the power and IR figures, rest on typical-only views
  and the locked SRAM powers, so they are estimates.
- No Liberty view covers the shift mode, and ``scan_en`` carries no arc.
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
- Each rail is fed at a bump pitch of 50 um or less.
