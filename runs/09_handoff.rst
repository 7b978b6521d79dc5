Hand-off views of run 07
========================

``make handoff`` was run on a copy of the routed database of run 07, with the
layout stages held (``make -o`` on ``6_final.gds``) and 4 threads. It took
8 minutes 12 seconds and passed. The views, their sizes and the figures
below are listed in ``doc/integration.rst``.

Resolved constraints
--------------------

The mode SDCs count the port budgets from ``at_mean_arrival clk``, a helper
of the sign-off tool that an integrator does not have. The helper gives no
number: it returns ``-clock clk -reference_pin PIN``, the register clock pin
nearest the mean arrival. The hand-off SDCs replace it by that pin's arrival
at each corner, added to the input delays and taken from the output delays.

The two timers read a reference pin differently. OpenSTA, which sign-off
runs, takes the late arrival of the pin on setup paths and the early one on
hold paths, with no common-path credit. The router's timer takes the early
arrival for output setup and removes the pessimism on the shared clock path.
On the same netlist and SPEF at SS::

    md_out_data[503]    setup     hold
    router's timer      67.2 ps   151.6 ps
    OpenSTA            116.6 ps   201.2 ps
    sign-off           122.7 ps   195.2 ps   (its own extraction and reference)

The resolution and its check therefore run in OpenROAD
(``scripts/port_timing.tcl``) on the hand-off netlist and SPEF. In shift mode
OpenSTA passed no clock edge through a clock gate whose test enable is held
at 1, which left the gated registers out of the mean (316.8 ps at SS against
314.5 ps in ``func``) and untimed. The script reads a run-time copy of the
sequential libraries without the gates' arc condition, and both modes then
give the same mean.

=======  ========================  =========  =========  =========  ==========
Corner   Reference register         Mean       Late       Early      Sign-off
                                                                     mean
=======  ========================  =========  =========  =========  ==========
SS       ``g_lane[4]`` payload     314.473    343.819    285.128    314.502
TT       ``g_lane[5]`` estimate    223.126    242.591    203.659    223.499
FF       ``g_lane[0]`` estimate    172.084    186.600    157.566    172.636
=======  ========================  =========  =========  =========  ==========

Every pair of original and resolved constraints gave the same slack at every
port::

    handoff_sdc: func at SS, reference g_lane[4].u_lane.payload_delay[2][4]$_DFF_P_/CLK, late 343.819 ps, early 285.128 ps, mean 314.473 ps
    handoff_sdc: 1577 ports, 3156 slacks compared, largest difference 0.0005 ps
    handoff_sdc: PASS, every port slack within 0.01 ps

The largest difference over the six pairs was 0.0020 ps (shift, TT). The
comparison was seen to fail on the FF file read at SS::

    handoff_sdc: 1577 ports, 3156 slacks compared, largest difference 157.2195 ps
    handoff_sdc:   in_data[0] hold slack 94.715263 ps against -32.846436 ps
    handoff_sdc: FAIL, 3155 slacks differ by more than 0.01 ps

LEF and Liberty checks
----------------------

``scripts/check_lef.py`` found all 1,577 ports of the netlist as pins on their
edges, obstructions on M1 to M9, and ``VDD`` and ``VSS`` on M8 and M9. On a
copy without the OBS section and with ``in_data[0]`` moved to the south edge
it failed::

    check_lef:   in_data[0] touches south, not the north edge alone
    check_lef:   no OBS shapes
    check_lef: FAIL, 2 faults

``scripts/liberty_summary.py`` found the clock and all nine interface groups
in the three views. It failed on a copy of the FF view with the market-data
inputs renamed::

    liberty_summary: FAIL, build/handoffdev/bad/batfish_pra_ff.lib: no pin of the group market data in

The north and south pins lie on M5 and M7 (105 of each edge's pins on M7),
although the plan puts them on M5 only.

==========================  ===========================  ===========================
Hand-off                    Before                       After
==========================  ===========================  ===========================
SDC                         two mode files calling the   six files, one for each mode
                            sign-off helper              and corner, numbers only
Port slacks of the SDC      not compared                 equal within 0.002 ps
LEF                         not checked                  edges, OBS, supplies, ports
Liberty                     not read                     nine groups and ``clk``
Liberty views               written from the original    written from the resolved
                            SDC                          SDC, byte for byte the same
==========================  ===========================  ===========================

Not checked
-----------

The GDS is the merged GDS of the flow, copied without a check of its own. The
loop timing reports are not part of this target. No view covers the shift
mode. The layout of run 08 was not built here, so its views and figures are
still to come.
