First full-size synthesis
=========================

The first synthesis of the whole RTL at ``LANES`` = 8 decided that the lane
count stays at 8. The cell count is well under the 110,000 synthesized cells
that sign-off fits on one level, so no lane is taken out.

The synthesis script was first run on ``pra_lane`` alone at 775.8 ps, which
gave 3,927 cells (855 registers, 526 um2) and met the clock by the tool's
layout estimate with 9 ps to spare. The top elaborated soon after and was
synthesized against the functional SDC.

==========================  ============  ==============
Figure                      First run     Latest RTL
==========================  ============  ==============
Cells                       65,009        66,277
Registers                   17,638        17,636
Clock gates (ICGx1)         13            13
Standard-cell area          9,351 um2     9,430 um2
Macro area (LEF)            8,730 um2     8,730 um2
SLVT share                  13.7%         16.6%
Estimated slack at 775.8    -36 ps        +1 ps
==========================  ============  ==============

Lines from the synthesis log of the latest RTL::

    Note: [FLOW-040] 66277 cells, 17636 of them registers, area 17968.5; the clock of 776 ps is met with 1 ps to spare
    Note: [FLOW-046] the latest path runs from u_sequencer.open_orders[1]$_DFFE_PP_/QN to u_sequencer.round_size_high[11]$_DFFE_PP_/D
        16150     4709.340   DFFHQNx1_ASAP7_75t_R
           13        3.412   ICGx1_ASAP7_75t_R

The area in the log includes the 12 macros by their Liberty area. Every flop
is a ``DFFHQNx1`` or ``DFFHQNx2``, each with an ``SDFH`` twin. The
standard-cell area is close to the 11,000 um2 estimate of the plan, so the
core comes out at 216 x 135 um against the planned 226 x 141 um.

The first run missed the clock by 36 ps by the estimate, on a path in the
sequencer (``u_sequencer.allocating`` to ``u_sequencer.row_sum[17]``). The RTL
was changed there, and the latest RTL meets it by the estimate. The
ideal-clock report in the same log shows -279 ps because it prices wires by
fan-out alone (one inverter drives the write enable of all eight level
banks). Placement buffers those nets, and the estimate, not that report, is
the figure that layout reproduced.

Not checked here: equivalence of the netlist to the RTL.
