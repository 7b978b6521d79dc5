Reset starts and gate checks
============================

This run checked the reset from three start states and answered the six
mutant survivors of run 04. It changed assertions and benches only. Each new
check was first seen failing on a planted copy of the RTL under
``build/verif/``, and no planted copy is in the tree. Synthesis of the changed
RTL gives a netlist that is byte for byte the netlist of the frozen RTL
(66,277 cells, 17,636 registers), and the sign-off rtl check, run alone with
the changed RTL against the routed layout in ``build/batfish_pra``, passed on
the same 54,831 compare points as run 06.

Reset from three start states
-----------------------------

With every register at one before the first edge, the skid-buffer assertion
in ``pra_ingress`` failed at 388 ps, the first edge. Four more failed on the
same edge: the reciprocal-idle check in ``batfish_pra``, the divider checks in
``pra_sequencer`` and the queue check in ``pra_egress``. All of them were
enabled by the unit's local reset alone. That copy of the reset is the third
register of the reset tree, so it reads high for the first three edges of an
all-ones start, and the checks judged a state that no reset had set. The
bench itself printed its pass line, and the run failed on the simulator's exit
status::

    sim-xcheck: batfish_pra_xcheck_tb from ones
    xcheck: start state ones
    xcheck: rst_n low for 16 cycles
    sim-xcheck: ones FAILED, exit 1, log build/verif/sim_orig/xcheck.ones.log

Every module with checks now holds a flag with a start value of zero, which
is set when its local reset is first seen low, and every check waits for it.
After the first reset each rule is checked exactly as before. Synthesis drops
the flags, because only assertions read them, and warns once for each that
cells hold no start value.

``make sim-xcheck`` now runs its bench from four starts. The first is the
four-state start, in which every register is unknown. The other three run the
design in two states from all ones, all zeros and a random draw (seed 11).
The bench reads back all 16 class entries, where it read one before, and
then sends one level.

==============  ======================================  ===========
Start           Before (RTL of ``b868851``)             After
==============  ======================================  ===========
Unknown         XCHECK PASS                             XCHECK PASS
All ones        8 assertion failures in four modules    XCHECK PASS
All zeros       XCHECK PASS                             XCHECK PASS
Random          XCHECK PASS with seed 11, divider and   XCHECK PASS
                lane-valid checks failing with seeds
                2 and 3
==============  ======================================  ===========

Two planted faults showed the check failing. With the reset term taken out of
the class table's clock gate, the table never loads its defaults. The three
two-state starts failed on every read-back (``class 0 reads back L=ffff
Q=ffff P=ff`` from all ones, ``L=0000`` from zeros), but the four-state start
passed. In that start the table's write enable is unknown in the first reset
cycle, the simulator takes the unknown gated clock as an edge, and the
defaults load by chance. The four-state start alone would have missed the
fault. With the reset taken off ``out_valid`` in egress, the four-state start
failed with ``out_valid is unknown after reset`` and the all-ones start with
wrong answers, while the zero and random starts passed.

Mutant survivors
----------------

The sign-off mutants check builds its design from the RTL with the assertions
removed and flattened, and the testbench sees only the ports. None of the six
survivors changes a port, so neither a test through the ports nor an RTL
assertion can catch them in that check. The new checks catch them in every
simulation of the testbench instead. Each survivor was planted in a copy of
the RTL, and the testbench was run on it in the simulator and through the
sign-off bench check on a copy of the project, which runs the RTL assertions.

==  =============================================  ==========================  ==========================
#   Change (sign-off mutants report)               Effect                      Caught by
==  =============================================  ==========================  ==========================
15  ``~rst_n`` stuck at 0 in the gate enable of    Lane 2 clock gate always    ``g_lane_check[2].``
    ``g_lane[2].u_lane.u_gate``                    open                        ``gate_window``, 12 of 12
                                                                               runs
26  Bit 2 of ``sum + row[j]`` stuck at 1, pin A    The estimate is one unit    ``pra_mul_fixed_tb``,
    of the adder in group 0 of lane 0's            high in some cases, and     1,805 of 8,238 vectors
    ``u_estimate``                                 the correction restores     wrong. The testbench
                                                   the quotient                passes
90  ``issue_last`` stuck at 1 as the condition     The pass state enters its   ``drain_after_issue``,
    of ``pass_state <= PASS_DRAIN``                drain in the cycle after    12 of 12 runs
                                                   the pass starts
96  ``residue_fetch`` stuck at 1 as the            Leftover row quantities,    ``row_hold``, 12 of 12
    condition of the row-register load in          slots and fills load        runs
    ``pra_sequencer``                              every cycle
98  Constant of ``busy <= 1'b0`` inverted in       Reciprocal ``busy`` never   ``busy_clears`` and the
    ``pra_recip``                                  clears                      idle check at start, 12
                                                                               of 12 runs
99  ``launch_state == LAUNCH_EMPTY`` stuck at 1    Minimum lot of the launch   Not caught, 12 of 12 runs
    in the load of ``launch_min_lot``              stage reloads every cycle   pass
==  =============================================  ==========================  ==========================

Mutant 26 is checked by a new unit testbench, ``tests/unit/pra_mul_fixed_tb.sv``,
which compares the estimate of the lane's fixed-width product with vectors that
``model/mul_fixed_vectors.py`` writes from the bit-accurate lane model at run
time (46 directed and 8,192 random). ``make sim-unit`` runs it with the other
unit benches. The planted mutant was copied by hand into the group sum,
since the sign-off mutant acts on the flattened netlist.

Mutant 90 changes nothing that any port or register reads. Nothing reads the
allocation and leftover states except the move to the drain, rows are issued
from ``issue`` whatever the state, and the drain ends on the sum of the last
written row. The argument of run 04 holds, but the mutant makes the state
enter its drain in the cycle after the pass starts, not one cycle early.

Mutant 99 stays. The descriptor slot behind the launch registers cannot change
from the reciprocal start until the level is captured, so the open enable
loads the value that the register already holds and no register differs in
any cycle. The new ``launch_source_hold`` check holds that slot still in every
run, which is what the argument rests on. It was seen failing with the
descriptor read moved to the current level while the launch stage is busy.

The rules for every clock gate and load enable of this kind are in the
specification (``doc/plan.rst``, When gates and load enables close). Besides
the four above, the reciprocal, residue, class-table and market-data gates,
the ingress header and beat registers and the prefix-tree chunk registers
each got an assertion. Each was seen failing on a planted copy with its gate
forced open or its load made unconditional, and the reciprocal's second
``busy`` check with ``busy`` raised without ``start``. The skid-buffer check
still fires after reset, in 11 of the 12 runs of a copy with ``in_ready``
held high.

Sign-off figures
----------------

``signoff run signoff/batfish_pra.toml --only lock,design,bench,coverage,mutants``
passed with the changes::

    PASS  bench        15 of 15 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  mutants      2 of 2 items passed, 152 s
            note: survivor 15 (all): rtl/pra_clock_gate.sv:13: ...
    SIGNOFF PARTIAL batfish_pra (not signed off): 5 passed

======================  =======================  =======================
Figure                  Before                   After
======================  =======================  =======================
Mutants, all            93.3% (28 of 30)         93.3% (28 of 30)
Mutants, control        80% (16 of 20)           80% (16 of 20)
Survivors               15, 26, 90, 96, 98, 99   15, 26, 90, 96, 98, 99
Coverage, lines         99.72% (717 of 719)      99.74% (757 of 759)
Coverage, branches      99.03% (306 of 309)      99.09% (326 of 329)
Bench runs passing      12 of 12                 12 of 12
======================  =======================  =======================

The mutant figures before are from the mutants check on this tree before the
change, and the coverage before from the same checks on a copy with the RTL
of ``b868851``. The mutant draw and every verdict are unchanged, because the
check removes the assertions and the flags before it draws.

What is not covered
-------------------

- The sign-off mutants check still lists all six survivors, and it cannot
  count the new assertions or the unit testbench.
- ``make sim-unit`` and ``make sim-xcheck`` are not part of ``make ci``.
- The load enables of the residue unit's pass settings (m and Q) and of its
  published residue have no check. Their inputs hold while the unit clock
  runs, so an enable left open changes no value.
- The two-state starts cannot show an unknown value, which only the
  four-state start tests.
