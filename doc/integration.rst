Integration notes
=================

``batfish_pra`` is a flat hard block of 220.81 x 139.86 um in ASAP7 (the LEF
gives the final outline). It sits between the book partition on its north
edge and the egress receiver on its south edge, and it carries the feed
encoder's market-data bus from its west edge to the gateway on its east edge.
The ports and their behavior are specified in interface.rst, and the block
itself in plan.rst.


Clock and reset
---------------

``clk`` is the only clock, 775.8 ps in functional mode and 10 ns in scan
shift, and it enters at the north centre. Port budgets count from the mean
clock arrival at the block's registers, so your clock tree must allow for the
insertion delay that the Liberty views give.

``rst_n`` is synchronous and active low. It is shared with the book partition
and the egress receiver, and it must meet the same 310 ps input budget as the
ingress inputs. Hold it low for at least 16 cycles with ``clk`` running. A
reset restarts framing on both streams, so the book partition must start again
with a header and the egress receiver must drop any packet that it had only
partly received. The ports of the block stay quiet for D = 3 cycles past each
edge of the pin, as interface.rst (Reset) sets out.


Port budgets
------------

The neighbour on each interface may use the delay below, counted from the
mean clock arrival at the block's registers. Minimum delays are 0 ps. The
block expects each input to be driven at least as strongly as
``BUFx4_ASAP7_75t_R`` and each output to see no more than 10 fF, and it drives
every output from a register.

.. list-table::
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


Market-data bus
---------------

The bus pins lie on M4 and M6 in a 42 um band along the top of the west and
east edges, at the same height on both, so the feed encoder and the gateway
connect best at that height. A beat sampled at the west pins at edge e is
at the east pins after edge e + 1, for the gateway to take at edge e + 2. The
latency is always exactly two cycles. The bus has no ready, so the gateway
must take every beat. Beats offered within the reset window are dropped.


Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/batfish_pra/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - File
   * - Layout
     - ``batfish_pra.gds``
   * - Abstract
     - ``batfish_pra.lef``
   * - Timing
     - ``batfish_pra_ss.lib``, ``batfish_pra_tt.lib``, ``batfish_pra_ff.lib``
   * - Netlist
     - ``batfish_pra.v``, routed, with the scan chains stitched
   * - Parasitics
     - ``batfish_pra.spef``
   * - Constraints
     - ``batfish_pra_func.sdc``, ``batfish_pra_shift.sdc``

Each Liberty view is written with its own corner alone, so that the fast view
carries the fast clock-to-output. The views are timed on the extracted wires
with a copy of the functional constraints that leaves out the input drivers
(``batfish_pra_func_views.sdc``, written beside the views), so no arc carries
the delay of a driver on ``clk``. Your own clock tree and port drivers then
add theirs at the chip level. The clock-to-output of ``out_valid`` at the
smallest load is 496 ps at SS, 344 ps at TT and 258 ps at FF, of which the
block's own clock insertion is about 340, 240 and 185 ps.


Power
-----

``VDD`` and ``VSS`` are the block's M9 straps. The IR figures assume that
each rail is fed from bump pads 16 um square, on a square grid of 43.2 um
for each rail centred on the die, with the two rails offset by half a pitch,
each pad over an M9 strap of its rail. The limit on the block's own static
drop is 3% of each rail at the typical corner, and any drop above the M9
straps must come out of the chip's share. The workload draws about 103 mW
at the typical corner (3.3 W/mm2), of which the SRAMs take up to 24.6 mW at
their full access rate. The block does not meet the 3% yet (see the
repository's README).


Scan
----

The block has 16 scan chains, each running from ``scan_in[i]`` on the north
edge to ``scan_out[i]`` on the south edge. In the functional mode ``scan_en``
must be held at 0. In the shift mode ``scan_en`` is held at 1 and ``clk``
runs at 10 ns. The SRAMs are not in the chains. A chain can invert between
its ports, and the lengths and polarities of the chains follow from the
stitched netlist.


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
