First routed runs
=================

The clock tree, routing and fill stages were run on the placed design. The
first routed run missed setup at SS on three ingress inputs. The flow was
changed, and the second run routed clean and met setup and hold.

Cause. Hold repair after the clock tree pads the ingress capture flops,
because the inputs have a 0 ps minimum delay and their flops are clocked late.
It also sized the ``BUFx2`` port buffers down to the delay cell ``HB1xp67``.
The capture flop of ``in_data[23]`` is placed 45 um west of its pin, near the
level bank it feeds, so the delay cell ended up driving 24 fF of routed wire::

    Startpoint: in_data[23] (input port clocked by clk)
    Endpoint: u_ingress.capture_data[23]$_DFF_P_
         1   23.68  547.05  252.66  963.30 ^ input156/Y (HB1xp67_ASAP7_75t_R)
         1    0.59   48.88  264.44 1227.74 ^ hold17896/Y (HB4xp67_ASAP7_75t_R)
                                    -162.79   slack (VIOLATED)

The repair before detailed routing had met setup on the global routes, and
nothing repaired it on the detailed routes.

Fix. The delay cells ``HB1xp67`` to ``HB4xp67`` are barred in every stage and
freed only around hold repair, so no setup or slew repair picks them. After
detailed routing, ``flow/route.tcl`` repairs setup and hold on extracted
parasitics and routes the changed nets again.

======================  =================  =================
Routed design           First run          Delay cells held
======================  =================  =================
Setup WNS at SS         -162.8 ps          +2.3 ps
Setup TNS at SS         -445.8 ps          0
Hold WNS at FF          +10.2 ps           +9.6 ps
Router violations       0                  0
Cells                   81,211             80,362
Utilization             70.4%              70.2%
======================  =================  =================

The second run added about 5,700 hold buffers in all (3,250 after the clock
tree, 2,440 on the global routes), inside the plan's 4,000 to 6,000. The clock
tree reaches the registers about 350 to 400 ps after the ``clk`` pin at SS.
Port delays count from the mean arrival, so that latency does not eat into
the port budgets. The Vt mix of the final layout is 9.1% SLVT.

Global routing leaves an overflow on about 8% of the die, at most 136% of
capacity near (142.5, 118.6) um, which is the north band between the
allocation-bank column and the level-bank pair of lanes 4 and 5. There the
ingress write data to the level banks crosses the market-data bus on M6.
Detailed routing closed it with no violation, at 647 mm of wire.

Sign-off on the routed DEF (``--only sdc,slack,clocks,electrical``) passed
slack and electrical. The worst setup slack in the functional mode at SS was
+8.9 ps and the worst hold slack at FF +5.7 ps, with parasitics extracted by
the sign-off run. Paths through the SRAMs rest on their typical-only views
and are estimates.

Not checked here: DRC and LVS of the GDS, IR drop, power, equivalence of the
final netlist and the scan shift simulation.
