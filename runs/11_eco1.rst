Run 11: ECO 1 on release 1.0
============================

ECO 1 puts the pro-rata residue R into bits 215:192 of every fill header.
It is made on release 1.0's routed database (run 08, commit ``99eef03``) and
keeps its floorplan, placement, clock tree, pins and ports. The RTL, model,
testbench and case generator change only in ``eco/eco1.patch``, which make
applies to a copy under ``build/``, so ``make`` still builds the layout of
run 08 byte for byte.

How the patch is found
----------------------

Synthesis of the patched RTL gives 65,286 cells against release 1.0's
66,277, because synthesis is not incremental and a small change moves the
whole netlist. The stage therefore compares function, not structure.
``flow/eco_cones.py`` simulates both the released routed netlist and the
new synthesis on 4,096 random vectors, with every register output, port and
SRAM output a named leaf that gets the same values in both. Each register
data pin, macro input and output port whose function differs is a changed
endpoint::

    eco-cones: 96 endpoints changed, 48 endpoints new
    eco-cones: 48 new registers, 96 changed endpoints, 242 new cells, 290 new nets, 16 start nets reused
    eco-cones: 130 start cells left without loads, 363 start nets change pins

The 96 are ``u_egress.fifo_data[0..3][215:192]`` and the 48 new ones are
``u_sequencer.result_residue``. The cones of these endpoints are copied from
the new synthesis and cut where a start net with at most 8 loads computes the
same function. A start net that takes two or more new loads feeds them
through a buffer of its own (34 of them), so that repair can size the new
side while every start net stays untouched. The equivalence proof of the ECO
netlist with the patched RTL, not the random vectors, is what shows the
patch right.

Targets set from the synthesized patch
--------------------------------------

The goals of ``signoff/batfish_pra_eco1.toml`` were set from the plan above
before the stage's first full run:

==============  =====  ==========================================================
Figure          Limit  Derivation
==============  =====  ==========================================================
cells_moved     0      Every start cell stays where it was
cells_added     376    1.5 times the synthesized patch of 203 cells and 48
                       registers, for the plan's 34 buffers on start nets and
                       for slew, setup and hold repair of the new logic
cells_removed   130    The start cells that the replaced cones leave without loads
nets_rerouted   1,306  Twice the 363 start nets whose pins change and the 290 new
                       nets, for the neighbours that the router takes up
==============  =====  ==========================================================

The stage
---------

``flow/functional_eco.tcl`` takes release 1.0's ``6_final.odb``, removes the
fillers, and then:

1. builds the new nets, cells and registers (as ``SDFH`` scan flops),
   connects the changed endpoints to their new logic and removes the 130
   cells left without loads;
2. seeds each new cell at the weighted middle of the cells that it joins and
   places it in free sites with every start cell locked;
3. hangs each new register on the clock leaf of the nearest start register of
   the same clock whose chain successor sits on the same leaf, at most three
   new registers a leaf, and links it into that chain right after it;
4. repairs slew, setup and hold of the new logic with every start cell and net
   held, routes the changed nets incrementally with the start cells locked,
   and repairs the new logic once more on extracted wires;
5. stops if any start cell has moved, then ``flow/finish.tcl`` fills and
   writes the GDS as for release 1.0.

From the patched RTL to the GDS it takes under two minutes at 8 threads.

What failed on the way
----------------------

Three trial runs of the stage on the same plan failed and led to the steps
above:

- The router shifted four start cells by one site (``_095201_``,
  ``_106181_``, ``rebuffer13166`` and ``u_residue.residue[18]``) and so did
  repair while it made room for larger new cells. The frozen check counted
  ``cells_moved=4``. The start cells are now locked through repair and
  routing, and the stage checks every start place after each step.
- The new registers were first created with plain brackets in their names.
  Readers of the DEF then split the names, and sign-off found 153 nets with
  partial parasitics. The names are now escaped as the start's are.
- A new register placed after a peer whose successor sat on another leaf took
  over the hold buffers of that hop and missed hold in shift by 4.3 ps at FF
  (``result_residue[23]`` to ``result_filled[3]/SI``). Peers now need their
  successor on the same leaf.

Without the routed repair the new fill-queue paths had 3.3 ps of setup slack
in the flow. The repair sized two cells and added two buffers, which took them
above the release's own worst path.

Before and after
----------------

Release 1.0's figures are those of run 08. The ECO's come from the recorded
sign-off run of the ECO configuration and the project's own checks on the
same layout.

The sign-off run was ``signoff run signoff/batfish_pra_eco1.toml --record``
on the layout of commit ``6fd0356``, with 29 checks passed::

    PASS  frozen       8 of 8 items passed, 409 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_level_cycles=98 synth_cells=65274 die_area_um2=30816 core_area_um2=29276 cell_area_um2=11810 wire_length_um=6.5233e+05 power_mw=103.86 period_ns=0.7758 setup_slack_ns=0.011176 hold_slack_ns=0.010192 timed_endpoints=74600 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS batfish_pra_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ======================  ======================
Figure                         Release 1.0 (run 08)    ECO 1 (run 11)
=============================  ======================  ======================
Cells added                    --                      316 (goal 376)
Cells removed                  --                      130 (goal 130)
Cells moved                    --                      0 (goal 0)
Cells resized                  --                      0
Nets rerouted                  --                      1,123 (goal 1,306)
Placed cells                   78,632                  78,818
Registers                      17,636                  17,684
Setup, SS                      +11.2 ps                +11.2 ps
Setup, FF                      +197.5 ps               +194.4 ps
Hold, SS                       +24.1 ps                +24.1 ps
Hold, FF                       +12.6 ps                +10.2 ps
Output setup, SS               +134.5 ps               +121.3 ps
Residue loop, SS setup, hold   +86.6, +85.6 ps         +76.3, +85.7 ps
Residue loop, FF setup, hold   +394.9, +40.5 ps        +389.2, +40.6 ps
Total loop, SS setup, hold     +91.2, +116.2 ps        +91.2, +116.3 ps
Total loop, FF setup, hold     +415.3, +51.1 ps        +415.2, +51.1 ps
Port-register skew, FF         17.4 ps                 17.3 ps
Clock skew                     28.8 ps                 28.9 ps
Power                          103.7 mW                103.9 mW
IR drop, VSS and VDD           1.62%, 1.50%            1.62%, 1.50%
Scan chains                    1,102 to 1,103 flops    1,102 to 1,147 flops
Router markers                 0                       0
Wire length                    645,773 um              652,330 um
DRC outside the stock rules    0                       0
=============================  ======================  ======================

The worst setup path at SS is the same market-data input in both
(``md_in_data[218]``), which the ECO does not touch. The project's own checks
on the ECO layout all passed: the floorplan and route checks, the clock check
with the new sinks (SS insertion delay at most 375.5 ps), the loop reports at
SS and FF, the scan shift through all 16 chains, the equivalence of the ECO
netlist with the patched RTL (17 s of proof) and the simulator's bench, unit
benches and reset check on the patched RTL. The bench, coverage (99.7% of
lines, 99.1% of branches) and mutants (93.3%, 80%) ran through the ECO
configuration. The six surviving mutants are release 1.0's, and none of the
draw fell in the new logic.

Hold at FF lost 2.4 ps on the scan hop ``u_sequencer.u_rounds_div.divisor[9]``
to ``u_sequencer.total[17]/SI``, whose capture leaf took new registers. The
17 leaves with new registers arrive up to 7.7 ps later at SS, and 315 of the
17,661 start registers moved by more than 2 ps. That is also why the worst
fill-egress output lost 13.2 ps of setup at SS (``out_data[137]``, whose
register's clock arrives 7.1 ps later with 49 ps of slew instead of 35); the
output budgets still leave 121.3 ps.

The residue loop lost 10.3 ps of setup at SS. Its worst path,
``remaining[1]`` to ``remaining[21]``, has the same cells and wires as in
release 1.0 but for ``net12061``, which the router took up beside a changed
net. New wires of the residue capture run next to it, and the loop's nets
gained coupling: ``net12061`` from 16.51 to 17.43 fF, ``_064142_`` from 5.69
to 6.87 fF and ``_066373_`` from 3.64 to 3.98 fF. The data arrives 12.9 ps
later and the capture clock 0.8 ps later, from 88.3 ps of slack on this path
to 76.3 ps. The loop stays single-cycle with no exception.

The longest scan chain grew from 1,103 to 1,147 flops, because 44 of the new
registers found their peers on the leaves of chain 6. Shift takes 4% longer.

Case files of the hazards
-------------------------

After the release run of ``e3cc47f``, two case files joined
``tests/cases/eco1`` for the two hazards that the bench's ``residue`` test
had held until then: ``stalled`` (back-to-back levels with ``out_ready`` held
low behind five answers that fill the egress queue, so that each first
level's fill header waits while the next level runs its leftover passes) and
``midreset`` (a reset in the allocation pass and in the third and last
leftover pass of a level with R = A, behind a waiting header). A new
``NAME.ctl.hex`` file splits a case into segments with a stall or a reset
each (``tests/cases/README.rst``). The RTL part of the patch is unchanged,
so the ECO netlist and layout are those above. The reset points come from the
simulator's schedule of that level with egress ready: its allocation pass
runs from 95 cycles after its last ingress beat and its five leftover passes
from 157 to 393.

The new cases were seen to fail on bad inputs. An RTL copy whose residue
capture drops its parity condition, so that one level's R overwrites the
waiting level's, fails ``stalled`` in three headers, while every earlier case
file passes on it. A stall of one cycle in place of the generator's fails the
bench's check that a stalled segment's answers leave back to back (27 beats in
516 cycles). ``tests/test_model.py`` fails a segment file whose reset segment
lists egress beats, or whose counts disagree with the model. A first version
of the bench ended the segment list at the first unknown value; sign-off's
two-state simulator read those as numbers, so the list now ends at the first
zero ingress count.

Checks of the project's own that were shown failing on a bad input:
``scripts/eco_except.py --check`` fails on a configuration with one removed
cell taken out of the list, and the testbench fails in every run on an RTL
copy whose egress sends 0 or the wrong parity's residue.
