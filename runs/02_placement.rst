Floorplan and first placement
=============================

The floorplan is derived from the synthesized area in ``flow/floorplan.tcl``.
At 62% of the core, 9,430 um2 of cells and 8,730 um2 of macros give a core of
216.49 x 135.54 um (1.6:1) inside a 2.16 um margin. The log of the latest run
shows how each size follows::

    floorplan: core 216.49 x 135.54 um at 61.9%
    floorplan: channel for 532 macro pins (276 inputs) and 542 um2 of logic, 17.50 um
    floorplan: channel for 520 macro pins (264 inputs) and 0 um2 of logic, 14.69 um
    floorplan: channel for 148 macro pins (84 inputs) and 0 um2 of logic, 5.72 um
    floorplan: ingress strip 39.7 um for 1382 um2, egress strip 11.8 um for 411 um2
    floorplan: market-data strips 10.04 um wide for 187 um2 each
    floorplan: centre column needs 126.6 um of the 135.5 um core height

The three channels are the allocation-bank pair (with the residue unit), each
fill bank, and each level-bank pair. A channel is wide enough for five hold
buffers on every macro input plus its logic at 50% density, and for half an M5
track for every macro signal pin, whichever is more. The centre column needs
126.6 um, close to the 125 um that the plan derived, and fits the core.

Two changes were decided on this run.

Market-data stages. In the first placement the 513 stage-1 and 513 stage-2
flops spread along the whole bus, since each sits on a two-pin net between a
port and the other stage. The stitched chains then started on stage-1 flops
in the middle of the die. Each stage is now held in an inclusive region at its
edge, at the height of the level-bank band, sized from the stage's scan-flop
area.

Port buffers. ``buffer_ports`` picked the smallest buffer, which is the delay
cell ``HB1xp67``. The ports now get ``BUFx2``.

=====================  =======================  ======================
Placement              Stages free, HB ports    Regions, BUFx2 ports
=====================  =======================  ======================
Setup WNS at SS        +13.7 ps                 +19.8 ps
Setup TNS at SS        0                        0
Hold WNS at FF         -10.5 ps (ideal clock)   -10.1 ps (ideal clock)
Cells                  72,338                   73,029
Utilization            68.0%                    68.2%
=====================  =======================  ======================

With the latest RTL the placed design has 73,475 cells at 68.2% and a setup
slack of +16.3 ps at SS, with scan flops, clock gates, 5% OCV and 23 ps of
uncertainty in. Hold is not repaired before the clock tree.

The floorplan check passes on this run::

    check_floorplan: ok   floorplan utilization 62.0% (cells 9430 um2, macros 8730 um2, core 29344 um2) against 62% +- 2
    check_floorplan: ok   keep-outs of 1.08 um around every macro, 0 cells inside them
    check_floorplan: ok   16 scan chains of 1102 to 1103 flops cover 17636 of 17636 scan flops
    check_floorplan: note chains 3 7 11 15 invert from scan_in to scan_out
    check_floorplan: PASS

It was seen to fail on a copy of the placed DEF in which ``g_fill_bank[1]``
was turned to R180::

    check_floorplan: MISS macro g_fill_bank[1].u_fill_bank.u_macro R180, inside the core
    check_floorplan: FAIL, 1 missed

and ``scripts/vt_mix.py`` failed on a copy of the netlist mapped to SLVT
alone (``FAIL, SLVT 100.0% of 65903 cells``) and on an empty file.

The sign-off early run on ``3_place.def`` passed lock, placement (taps),
exceptions, constrained and sdc in both modes, with 74,408 timed endpoints and
the two case-analysis exceptions.

Not checked here: congestion, which the routed run reports, and IR drop.
