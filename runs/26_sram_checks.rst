Run 26: SRAM input checks under the derate, and RTL checks in shift
====================================================================

Release 1.8 changes no layout. It corrects two faults in the files that the
release 1.7 layouts are built and timed from, and signs the three layouts off
again.

SRAM input checks
-----------------

The 10% SRAM derate was written with ``-cell_delay`` only. That scales the
SRAMs' delay arcs (``rd_out``, 218 to 239.8 ps) and leaves the setup and hold
checks of ``addr_in``, ``wd_in``, ``we_in`` and ``ce_in`` at the typical
view's 50 ps at SS and at FF, since the checks take the separate
``-cell_check`` derate. A hold check takes the early factor, so the missing
lines are ``-early 1.10`` and ``-late 1.10`` on ``-cell_check``
(``-early 0.90`` would have made the hold check 45 ps). Both mode files,
``constraints/batfish_pra_func.sdc`` and ``constraints/batfish_pra_shift.sdc``,
now set them. The timer's report of the worst path at each SRAM check reads::

    55.00  319.06   library hold time

``make sram-timing`` times each routed layout one corner a session, the
functional mode at each grade and the shift mode once, and fails unless the
library setup and hold times of the worst paths read 55 ps. Its failing run
``make sram-timing-bad`` takes the check derate off and is rejected::

    sram: FAIL, library setup time 50.00 ps at g_fill_bank[0].u_fill_bank.u_macro/wd_in[249], not 55.00 ps
    sram-timing-bad: rejected as it must be

Worst SRAM-input slack of the release 1.7 layouts, without and with the check
derate (ps, the flow's extraction). Hold is the same in both modes and at both
grades, since it does not depend on the period, and shift-mode setup keeps
more than 9.3 ns.

.. list-table::
   :header-rows: 1

   * - Block
     - Setup at SS, before
     - Setup at SS, after
     - Hold at FF, before
     - Hold at FF, after
     - Hold at SS, after
   * - ``batfish_pra``, 775.8 ps
     - 153.1
     - 148.1
     - 22.4
     - 17.4
     - 82.7
   * - ``batfish_pra``, 711.1 ps
     - 88.4
     - 83.4
     - 22.4
     - 17.4
     - 82.7
   * - ``batfish_pra_l4``
     - 110.3
     - 105.3
     - 23.2
     - 18.2
     - 82.7
   * - ``batfish_pra_l4_wide``
     - 113.2
     - 108.2
     - 22.8
     - 17.8
     - 83.9

Every slack stays positive, so no layout had to change. The worst hold is on
a level bank's ``wd_in``, and the worst 711.1 ps setup on a fill bank's
``addr_in``.

Why the layout flow keeps its constraints
-----------------------------------------

Synthesis and every layout stage read ``constraints/batfish_pra.sdc``, so the
check derate there would rebuild all three layouts. Two runs tried it:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Block
     - Setup at SS (flow)
     - Hold at FF (flow)
     - Cells
   * - 26a
     - check derate in the flow's constraints, new synthesis
     - ``batfish_pra`` (711.1 ps)
     - +3.9
     - +8.3
     - 71,118
   * - 26b
     - the same
     - ``batfish_pra_l4``
     - +16.3
     - +9.1
     - 54,871
   * - 26c
     - the same
     - ``batfish_pra_l4_wide``
     - +1.1
     - +11.0
     - 55,294
   * - 26d
     - the same with release 1.7's netlists
     - ``batfish_pra`` (711.1 ps)
     - +1.5
     - +10.2
     - 71,779
   * - 26e
     - the same with release 1.7's netlists
     - ``batfish_pra_l4``
     - +15.3
     - +8.6
     - 55,392
   * - 26f
     - the same with release 1.7's netlists
     - ``batfish_pra_l4_wide``
     - +5.1
     - +9.9
     - 55,141

Release 1.7's layouts give +0.4, +25.5 and +16.3 ps of setup and +10.3,
+11.0 and +8.7 ps of hold at the flow's end, on 76,181, 55,032 and 54,589
cells. Synthesis mapped differently with the derate (57,447 cells against 57,251 at
eight lanes), and even with the same netlists the timing-driven placement
moved. Run 26c's wide-bank layout missed the port-skew bar::

    check_clock: FAIL ss 1 of 1564 port registers more than 38.8 ps from the mean 291.7 ps, worst u_ingress.g_fifo[2].data[61]$_DFF_P_/CLK at +40.5 ps

The released layouts meet the derated checks as they stand, so the derate
goes into the mode files, which sign-off, the hand-off views and the
project's timing reports read, and ``batfish_pra.sdc`` stays byte for byte.
The flow repairs hold to a margin of 7 ps (8 ps on routed wires) against the
view's 50 ps, which covers the 5 ps that the derate adds. The next layout
change should move the two lines into ``batfish_pra.sdc``. The hand-off
derate script accepts the check lines, which act inside the block, and refuses
a check derate on every cell, which the views would have to carry.

RTL checks in shift
-------------------

With ``scan_en`` high every clock gate opens, so every gated register loads.
The RTL's concurrent checks were disabled only by the local reset and the
arming flag, and the hold checks took their antecedent from
``$past(rst_n === 1'b1 && ...)``, so an RTL simulation stopped at the first
shift edge. The new shift-mode bench (``tests/scan/batfish_pra_shift_tb.sv``,
``make sim-shift``) shifts with the engine idle and in four mid-traffic rounds,
resets and checks traffic against the model. On the RTL before the mend the
first failure was ``u_ingress.header_hold`` at the first edge after
``scan_en`` rose (edge 273 of the eight-lane run), and the run ended::

    sim-shift: seed 1 FAILED, exit 1, log build/bench/sim/shift.1.log

with 172 failed assertions at eight lanes and 180 at four (``header_hold``,
``beat_hold``, ``row_hold``, ``launch_source_hold``). Each unit's arming flag
now clears whenever ``scan_en`` is not 0 and sets again at a reset with
``scan_en`` at 0, and every check also tests ``scan_en`` for the first shift
edge. The bench passes at the three levels for seeds 1 to 3. The three
netlists are unchanged byte for byte (``make release-check``).

Not checked
-----------

The SRAM slacks above come from the flow's extraction. Sign-off extracts its
own, and its worst setup and hold over all paths, SRAM paths included, are in
run 27. The shift-mode bench runs shift at the functional period, not at
10 ns, and does not check that ``md_out_data`` holds its last beat while
``md_out_valid`` is low.
