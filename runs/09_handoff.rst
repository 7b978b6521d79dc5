Hand-off views of run 08
========================

Commit ``a24888a`` was built in a fresh clone by one ``make signoff
SIGNOFF_FLAGS=--record``, which gave SIGNOFF PASS (run 08, ``08_outline.rst``).
``make handoff`` then ran in the same clone on that routed database, with
4 threads, while the sign-off command was still running on the machine. The
layout stages were up to date, so nothing of the layout was rebuilt. It took
about 12 minutes and passed. On run 07 the target ran on a copy of the routed
database of run 07, with the layout stages held (``make -o`` on
``6_final.gds``), in 8 minutes 12 seconds. ``doc/integration.rst`` lists the
views and the figures below.

=====================================  ==========  ==========
View                                    Run 07      Run 08
=====================================  ==========  ==========
``batfish_pra.gds``                     116.2 MB    117.0 MB
``batfish_pra.lef``                     3.4 MB      3.4 MB
``batfish_pra.v``                       20.5 MB     20.4 MB
``batfish_pra.spef``                    61.5 MB     61.6 MB
``batfish_pra_{ss,tt,ff}.lib``          4.2 MB      4.1 to 4.2 MB
Six resolved SDCs                       1.6 to      1.6 to
                                        2.7 kB      2.7 kB
``loops/*.rpt``, four reports           not built   0.35 MB each
=====================================  ==========  ==========

Resolved constraints
--------------------

The mode SDCs count the port budgets from ``at_mean_arrival clk``, a helper
of the sign-off tool that an integrator does not have. The helper gives no
number. It returns ``-clock clk -reference_pin PIN``, the register clock pin
nearest the mean arrival. The hand-off SDCs replace it by that pin's arrival
at each corner, added to the input delays and taken from the output delays.

The two timers read a reference pin differently. OpenSTA, which sign-off
runs, takes the late arrival of the pin on setup paths and the early one on
hold paths, with no common-path credit. The router's timer takes the early
arrival for output setup and removes the pessimism on the shared clock path.
On the same netlist and SPEF at SS of run 07 (not repeated on run 08)::

    md_out_data[503]    setup     hold
    router's timer      67.2 ps   151.6 ps
    OpenSTA            116.6 ps   201.2 ps
    sign-off           122.7 ps   195.2 ps   (its own extraction and reference)

The resolution and its check therefore run in OpenROAD
(``scripts/port_timing.tcl``) on the hand-off netlist and SPEF. In shift mode
OpenSTA passed no clock edge through a clock gate whose test enable is held
at 1, which on run 07 left the gated registers out of the mean (316.8 ps at
SS against 314.5 ps in ``func``) and untimed. The script reads a run-time copy
of the sequential libraries without the gates' arc condition. On run 08 both
modes then gave the same reference register and the same figures at every
corner.

=======  ==============================  =========  =========  =========  ==========
Corner   Reference register               Mean       Late       Early      Sign-off
                                                                           mean
=======  ==============================  =========  =========  =========  ==========
SS       ``g_lane[1]`` remaining          330.306    360.385    300.226    330.248
TT       ``g_lane[1]`` payload delay      234.569    254.903    214.234    235.048
FF       ``g_lane[2]`` aggressor          181.030    196.110    165.950    181.779
=======  ==============================  =========  =========  =========  ==========

The full pin names are ``g_lane[1].u_lane.remaining4[12]$_DFF_P_/CLK``,
``g_lane[1].u_lane.payload_delay[7][0]$_DFF_P_/CLK`` and
``g_lane[2].u_lane.aggressor_local[9]$_DFF_P_/CLK``. The means lie within
0.8 ps of sign-off's (run 07: 0.6 ps). Every pair of original and resolved
constraints gave the same slack at every port::

    handoff_sdc: func at SS, reference g_lane[1].u_lane.remaining4[12]$_DFF_P_/CLK, late 360.385 ps, early 300.226 ps, mean 330.306 ps
    handoff_sdc: 16 port delays resolved into build/batfish_pra/handoff/batfish_pra_func_ss.sdc
    handoff_sdc: 1577 ports, 3156 slacks compared, largest difference 0.0005 ps
    handoff_sdc: PASS, every port slack within 0.01 ps

=======  ================  ================
Corner   ``func`` (ps)      ``shift`` (ps)
=======  ================  ================
SS       0.0005            0.0010
TT       0.0006            0.0010
FF       0.0005            0.0005
=======  ================  ================

The comparison was seen to fail on run 07, on the FF file read at SS. That
case was not run again on run 08. The printout of run 07::

    handoff_sdc: 1577 ports, 3156 slacks compared, largest difference 157.2195 ps
    handoff_sdc:   in_data[0] hold slack 94.715263 ps against -32.846436 ps
    handoff_sdc: FAIL, 3155 slacks differ by more than 0.01 ps

On run 08 the late arrivals of SS and FF differ by 164.275 ps and the early
ones by 134.276 ps, so the same mistake would move the port slacks by those
amounts.

The port slack lists give ``scan_en``, which both modes hold constant, a
setup slack of minus its input delay (-670.385 ps in ``func`` at SS), in the
original and the resolved runs alike, so the comparison passes it. Sign-off
reports no path from ``scan_en``.

LEF and Liberty checks
----------------------

``scripts/check_lef.py`` found all 1,577 ports of the netlist as pins on their
edges, obstructions on M1 to M9, and ``VDD`` and ``VSS`` on M8 and M9::

    check_lef: build/batfish_pra/handoff/batfish_pra.lef, MACRO batfish_pra, 222.048 x 138.780 um, 1579 pins
    check_lef: north, 277 pins on M5 (175), M7 (102), x 8.976 to 213.096 um
    check_lef: south, 274 pins on M5 (166), M7 (108), x 8.976 to 213.096 um
    check_lef: west, 513 pins on M4 (295), M6 (218), y 94.656 to 136.632 um
    check_lef: east, 513 pins on M4 (294), M6 (219), y 94.656 to 136.608 um
    check_lef: 1577 ports in build/batfish_pra/handoff/batfish_pra.v, 0 without a pin, 0 pins without a port
    check_lef: PASS, 1577 signal pins on their edges, OBS, VDD and VSS present

``scripts/liberty_summary.py`` found the clock and all nine interface groups
in the three views::

    liberty_summary: corner  insertion min max  minimum period
    liberty_summary: ss        253.7   358.4    755.4
    liberty_summary: tt        184.2   262.5    542.2
    liberty_summary: ff        143.4   206.7    429.3
    liberty_summary: PASS, 9 interface groups and clk in 3 views

Both checks were seen to fail on run 07, on bad copies of that run's views,
and those copies were not checked again on run 08. On a LEF without the OBS
section and with ``in_data[0]`` moved to the south edge::

    check_lef:   in_data[0] touches south, not the north edge alone
    check_lef:   no OBS shapes
    check_lef: FAIL, 2 faults

On an FF view with the market-data inputs renamed::

    liberty_summary: FAIL, build/handoffdev/bad/batfish_pra_ff.lib: no pin of the group market data in

The north and south pins lie on M5 and M7 (102 of the north pins and 108 of
the south pins on M7), although the plan puts them on M5 only. The OBS
section holds 75,164 rectangles, of which 18,473 lie on M1 to M9 and 56,691
on the threshold-voltage implant layers.

Loop timing
-----------

``make handoff`` now runs ``make loop-report`` first, and fails when
``scripts/check_loops.py`` fails. On commit ``a24888a`` the residue loop
(``u_residue.remaining``) and the total loop
(``u_ingress.u_prefix_tree.level_total``) were timed in ``func`` at SS and FF
on the routed database, with the router's own extraction, 5% early and late
derates on cells and nets and 10% on the SRAM cells::

    loop: ss, 198169 disabled arcs in the design, 0 path exceptions in force
    loop: residue ss, 603 loop pins, 0 disabled arcs on them, report build/batfish_pra/handoff/loops/residue_ss.rpt
    loop: total ss, 467 loop pins, 0 disabled arcs on them, report build/batfish_pra/handoff/loops/total_ss.rpt
    check_loops: PASS, 8 loop checks, every bit on its own register, no exception, slack positive

=======  ======  =============  =============  =============  =============
Loop     Check   SS slack (ps)  SS cell arcs   FF slack (ps)  FF cell arcs
=======  ======  =============  =============  =============  =============
Residue  setup   86.59          15             394.91         16
Residue  hold    85.59          2              40.54          2
Total    setup   91.21          15             415.26         15
Total    hold    116.24         2              51.07          2
=======  ======  =============  =============  =============  =============

Every reported path starts and ends on a bit of its own loop register. The
worst setup paths run from ``remaining[1]`` to ``remaining[15]`` (SS) and
``remaining[23]`` (FF), and from ``level_total[13]`` (SS) and
``level_total[0]`` (FF) to ``level_total[23]``. The worst hold paths start
and end on the same bit, ``remaining[3]`` and ``level_total[0]``. The worst
setup path of the total loop at SS, with the clock tree and most of the logic
left out::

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

The loop check was seen to fail on run 08 (``make loop-report-bad``, part of
``make signoff``), once with the residue register renamed and once on a
report cut short of its hold section::

    loop: FAIL, residue ss, no register matches u_residue.remainder
    check_loops: FAIL build/batfish_pra/loops_bad/cut/total_ff.rpt: no section hold

==========================  ===========================  ===========================
Hand-off                    Before                       After
==========================  ===========================  ===========================
SDC                         two mode files calling the   six files, one for each mode
                            sign-off helper              and corner, numbers only
Port slacks of the SDC      not compared                 equal within 0.001 ps
                                                         (run 07: 0.002 ps)
LEF                         not checked                  edges, OBS, supplies, ports
Liberty                     not read                     nine groups and ``clk``
Liberty views               written from the original    written from the resolved
                            SDC                          SDC, byte for byte the same
                                                         on run 07
Loop timing                 not part of the target       four reports, checked
==========================  ===========================  ===========================

Not checked
-----------

The GDS is the merged GDS of the flow, copied without a check of its own. No
view covers the shift mode. The loop reports rest on the router's extraction
of the routed database, not on the hand-off SPEF. The failing cases of the
SDC comparison, the LEF check and the Liberty summary, the comparison of the
two timers and the byte comparison of the Liberty views were run on run 07
only.
