Design plan
===========

batfish-pra is the pro-rata fill allocation engine of one matching partition.
The exchange's matching accelerator has four matching partitions, and each of
them has one engine. The book partition, north of the engine, sends it crossed
price levels, each an aggressor quantity and up to 256 resting orders in time
priority. The engine splits the aggressor over the orders by the rule of the
level's product class and returns a fill record for every order to the egress
receiver on the south side. The feed encoder's 512-bit market-data bus also
crosses the block, from the west edge to the gateway on the east edge, through
two flop stages.

The engine is hardened as one flat ASAP7 block, ``batfish_pra``, at 775.8 ps
(1.2890625 GHz, one twentieth of the 25.78125 GBd order-entry lane rate). It
contains 12 SRAM macros and about 82,000 placed cells. ``clk`` is the only
clock and ``rst_n`` the synchronous, active-low reset. You will find the
ports, the packet formats, the allocation rule and the behavior at the ports
around a reset in interface.rst, and the lane arithmetic with its error bound
in arithmetic.rst.

A level takes four steps through the engine. Ingress writes its records into
the level banks, one row of eight orders for each beat, and forms the level
total on the fly. The reciprocal unit then works out the top-order grant and
the ratio F once for the level. The allocation pass reads the rows back
through eight lanes, each of which computes the share of one order, and the
leftover passes hand out the residue in time priority. Egress finally reads
the fills from a fill-output bank and sends the fill packet.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Unit
     - Module
     - Contents
   * - Ingress
     - ``pra_ingress``
     - Input register and skid buffer, header and configuration decode,
       packet framing, the eight level descriptors, the arrival order of
       pending packets, the level-bank write port
   * - Class table
     - ``pra_class_table``
     - 16 entries of minimum lot L (16 bits), leftover quantum Q (16 bits) and
       top-order fraction P (8 bits)
   * - Prefix-sum tree
     - ``pra_prefix_tree``
     - Sum of the eight quantities of a beat, the running total T (24 bits,
       single-cycle accumulate), the top-order search
   * - Reciprocal unit
     - ``pra_recip``, ``pra_serial_div``
     - Top-order grant g, A' = A - g and T' = T - g, the ratio
       F = floor(A' x 2^f / T') from a restoring divider, the fill-all flag
       (A >= T)
   * - Lanes 0 to 7
     - ``pra_lane``
     - One lane for each level bank, pipelined as below
   * - Residue unit
     - ``pra_residue``
     - Per-order caps, the prefix network over the eight capped quantities,
       the residue register R (24 bits, single-cycle loop), the open-order
       count
   * - Pass sequencer
     - ``pra_sequencer``
     - Level order, pass count, the rounds m of the next pass, arbitration of
       the bank ports
   * - Egress
     - ``pra_egress``
     - Fill header from the descriptor, fill beats from the fill-output bank,
       configuration answers in arrival order, output register and skid
       buffer
   * - Market-data pass-through
     - ``pra_md_pipe``
     - Two stages of 513 flops (valid and 512 data bits)
   * - Infrastructure
     - ``pra_reset_tree``, ``pra_clock_gate``, ``pra_lb_bank``,
       ``pra_ab_bank``, ``pra_fb_bank``
     - Reset distribution, clock gates and the wrappers of the three SRAM
       types

A level descriptor holds what the fill header reports (aggressor, count,
class, tag, total, top order and grant, filled quantity, passes run) and the
copy of the class entry that the level takes when its header is accepted.
The fraction width f of F is given in arithmetic.rst.


Lane pipeline
-------------

Record k of every row belongs to level bank k and lane k. During the
allocation pass each lane takes one record a cycle. All lanes see the same
level-wide values (A', T', F, g, L and the fill-all flag), which stay stable
for the whole pass. Cycle 0 is the cycle in which the row address is at the
level banks.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - Row address at the level-bank macros
   * - 1
     - Quantity q out of the bank, registered at the lane input with no logic
       in front
   * - 2
     - Remaining quantity, q less g for the top order
   * - 2 to 4
     - Estimate Qe = trunc(remaining quantity x F)
   * - 5 to 7
     - Low 27 bits of Qe x T' and, side by side, the exact product
       P = A' x remaining quantity, from the remaining quantity carried to
       cycle 4 (release 1.6; release 1.5 formed P beside Qe and carried it)
   * - 8
     - Signed remainder P - Qe x T' and its two compares
   * - 9
     - Corrected quotient, minimum-lot zeroing, fill selection (q when
       A >= T), the open flag (remaining quantity not zero, below fill-all),
       output register
   * - 10
     - Fill at the allocation-bank data pins, written at the end of the cycle

The lane latency is 1 + LANE_DEPTH cycles from the level-bank read to the
allocation-bank write. It is 10 cycles at LANE_DEPTH = 9 and must never exceed
12. The two spare cycles are there for timing, so LANE_DEPTH can go to 10 or
11 if a multiply needs another stage, and the steps of cycles 2 to 9 can move
inside the lane as long as the total holds. An assertion in ``pra_lane``
holds the latency. It fails when an output appears at any other distance than
LANE_DEPTH cycles from its input, and when 1 + LANE_DEPTH exceeds 12.

A leftover pass does not use the lanes. It reads a row from the level banks
and the fills so far from the input allocation bank in the same cycle, passes
them through the residue unit (RESIDUE_DEPTH = 5) and writes the new fills to
the output allocation bank and the fill-output bank RESIDUE_DEPTH + 1 cycles
after the read, in cycle 6.


Memories
--------

All 12 memories are single-port macros of the kit, each behind a wrapper with
a read latency of one cycle. A port serves one read or one write a cycle, and
the read data is defined only in the cycle after a read. The kit gives the
macros typical timing views only, so every SRAM figure in this document is an
estimate. It has no simulation model of the 64x256 macro, and the project
keeps its own models of all three in ``macros/``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 24 32

   * - Bank
     - Macro
     - Count
     - Word
     - Address
   * - LB0 to LB7
     - ``fakeram7_256x32``
     - 8
     - quantity and slot of one order
     - level slot (3 bits), row (5 bits)
   * - AB0, AB1
     - ``fakeram_256x128``
     - 2
     - eight fills of 16 bits
     - level slot (3 bits), row (5 bits)
   * - FB0, FB1
     - ``fakeram7_64x256``
     - 2
     - eight (slot, fill) records
     - 0, row (5 bits)

A row is one beat of the level, numbered 0 to 31. Level bank k holds record k
of every row. An allocation-bank word holds the eight fills of a row, record k
in bits 16k+15:16k. A fill-output word is a finished fill beat in the layout
of interface.rst, so egress sends it as it is read. A fill-output bank holds
one level, which is why only its lower 32 rows are used.

.. list-table:: Bank use while level n runs
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Step
     - Level banks
     - AB0
     - AB1
     - FB n mod 2
   * - Ingress (cycles without a pass read)
     - write
     -
     -
     -
   * - Allocation pass
     - read
     - write
     -
     - write
   * - Leftover pass k, k odd
     - read
     - read
     - write
     - write
   * - Leftover pass k, k even
     - read
     - write
     - read
     - write

The allocation pass reads the level banks and writes AB0. Leftover pass k
(k = 1, 2, and so on) reads AB (k + 1) mod 2 and writes AB k mod 2. Every pass
also writes the level's fill-output bank, so that the bank holds the fills of
the latest pass and the last pass leaves the final ones, also in a level that
needs no leftover pass.

A pass starts only after the last write of the pass before it. Each
allocation bank therefore has one user at a time, and no pass reads a row
that is still to be written. The level-bank port is shared by ingress writes
and pass reads. The pass sequencer has priority, and ingress writes in every
cycle in which no pass reads.

Level n writes fill-output bank n mod 2 while egress reads level n - 1 from
the other bank. The passes of level n wait until egress has read all of level
n - 2. No bank is cleared, and no row is read before it has been written for
the level that reads it.


Level schedule and throughput
-----------------------------

A level of 256 orders takes 32 cycles of level-bank writes on ingress, during
which the prefix-sum tree forms T and finds the top order. The reciprocal unit
then runs once for the level, in about 24 cycles and never more than 32,
while the passes of the level before go on. The allocation pass reads for 32
cycles and each leftover pass for 32 more. Each pass is followed by its drain,
the cycles up to its last write, 10 after the allocation pass (the lane
latency) and about 8 after a leftover pass.

The sustained workload streams full 256-order levels that each need exactly
one leftover pass, with egress always ready. Two resources are shared by all
of this work, the level-bank port and the pass engine.

.. list-table:: Cycles per level on the sustained workload
   :header-rows: 1
   :widths: 40 30 30

   * - Work
     - Level-bank port
     - Pass engine
   * - Ingress writes
     - 32
     -
   * - Allocation pass and drain
     - 32
     - 32 + 11 + 2
   * - Pass set-up (measure, rounds, residue start and ready)
     -
     - 6
   * - Leftover pass and drain
     - 32
     - 32 + 8 + 2
   * - Final measure
     -
     - 2
   * - Total
     - 96
     - 95

The engine's column is counted from the sequencer as built, with the
two-cycle sums of each pass and the steps between passes. An earlier count
of 82 cycles left these out. The level-bank port sets the rate at 96 cycles a
level, one cycle above the engine, so the engine's steps stay hidden. Ingress writes in the
18 drain cycles and in the 14 cycles a level in which the pass engine waits
for the next level, 32 in all. While the engine waits for a reciprocal, the
port keeps serving ingress, so the wait costs no throughput as long as ingress
has beats and a free level slot. Eight level slots let ingress run up to seven
levels ahead. Ingress must write a row in every cycle in which the port is
free and a row is waiting. A header beat needs no port cycle, provided the
skid buffer already holds the beat behind it, otherwise each level loses one
cycle (97). Egress sends 33 beats a level and does not bind.

With p leftover passes the port needs 32 x (2 + p) cycles and the engine
about 20 + 32k + 43p, with k as under Sizing parameter LANES, that is
52 + 43p at eight lanes and 84 + 43p at four. The port sets the rate for one
leftover pass (96 against 95 cycles) and the engine from two on.

The workload run of the testbench prints ``FIGURE level_cycles N``, the mean
number of cycles between the first output beats of consecutive levels over at
least 16 levels after warm-up. Sign-off reads it as ``bench_level_cycles``.
The locked goal is at most 104 cycles at 8 lanes, against the 96 derived
here and the 98 measured.


Leftover passes
---------------

After the allocation pass the residue R = A' less the sum of the shares is
handed out in leftover passes. interface.rst (Allocation rule) defines the
rounds m that one pass grants and shows that a level of N orders needs at
most 2N + 1 leftover passes. This section says how the engine runs them.

The pass sequencer decides each pass from R and the number of open orders O
at its start. O is counted over the fills of the pass before, from the lane
outputs for the first leftover pass and by the residue unit for later ones.
When R is below 2 x O x Q the pass is a single round (m = 1), otherwise
m = floor(R / (O x Q)). The residue unit loads R and m on its start pulse,
forms its cap limit min(m x Q, 65535) and raises ready, and the sequencer
sends rows from the next cycle on. The residue register then updates every
cycle as R <= max(R - S, 0), where S is the row's sum of caps
min(cap limit, room), formed in an earlier stage. The grants
min(cap, max(R - prefix, 0)) are formed beside R and registered, so the loop
through R stays inside the unit. The sequencer reads R only between passes.
The level ends with the pass that leaves R = 0.

The gap between two passes is the drain of the first and the start of the
second, about 8 cycles for a single round. A multi-round pass first divides R
by O x Q, which adds up to 32 cycles to its gap unless the division finishes
within the drain.

With r = ceil(N / 8) rows, the pass engine therefore spends at most

.. code-block:: text

   W(N) = (r + 10) + (2N + 1) x (r + 8 + 32)

cycles on one level, from the first read of its allocation pass to the last
write of its last leftover pass. For N = 256 that is
42 + 513 x 72 = 36,978 cycles, or 28.7 us. At four lanes the first term is
2r + 10, and the bound W(N) + 40 below takes that W(N). This is the longest
level that any input can cause. On an engine with nothing else to do, its
fill header leaves no more than W(N) + 40 cycles after the last beat of the
level is accepted, which allows 32 cycles for the reciprocal and 8 for the
start of the allocation pass and the egress pipeline.

The bound is loose. The hardest case known has minimum lot 65535, quantum 1,
fraction 0 and 256 orders of 65535, with A = T - 1. Every share is
65534 and zeroed, so R = A = 16,776,959 and O = 256. The first leftover pass
grants m = 65534 rounds, which leaves R = 255, and the second, a single
round, gives one unit to each of the 255 oldest orders. That is
42 + 72 + 40 = 154 cycles by the count above. A level of one order of 65535
with the same class and A = 65534 ends in one leftover pass.


Reset
-----

``rst_n`` is registered at the north edge, beside its pin, and fanned out
through two more register levels, a distribution depth of D = 3 cycles.
``pra_reset_tree`` holds the three levels, which are one flop at the pin, a
second level at the centre of the core, and one third-level copy beside each
unit. Each unit uses its copy as its synchronous, active-low reset. A hop of
the tree is one cycle across at most about 200 um, so the tree needs no
special care in timing. The reset window of each port runs from D edges after
``rst_n`` falls at the pin to D edges after it rises. interface.rst (Reset)
gives the exact edges and what each port does in the window.

.. list-table:: State after reset
   :header-rows: 1
   :widths: 50 50

   * - Register
     - Value
   * - Level descriptors (8 slots)
     - all empty
   * - Ingress framing and skid buffer
     - expecting a header, empty
   * - Arrival order and pending answers
     - empty
   * - Pass sequencer and reciprocal control
     - idle
   * - Valid bits at the head of the lane and residue pipelines
     - low
   * - Egress framing, ``out_valid``
     - idle, low
   * - ``in_ready``
     - low until the window ends
   * - Both market-data valid flops
     - low
   * - Class table, all 16 entries
     - L = 1, Q = 1, P = 0

The data stages of the lanes, the residue unit and the market-data stages,
the results of the reciprocal unit and the 12 memories are not reset. None of
them is used before it has been written after the reset. Because the clock
gates open during reset (see below), the market-data data flops load whatever
the stage before them holds, so ``md_out_data`` can change within the reset
window while ``md_out_valid`` is low.

``rst_n`` must stay low for at least 16 cycles, with ``clk`` running. The
reset needs D = 3 cycles to reach every register. Valid bits behind the first
stage of the lane and residue pipelines may be left without a reset of their
own, because the first stage is held invalid and the rest flush within the
lane latency of at most 12 cycles. That makes 3 + 12 = 15 cycles, and the
sixteenth is margin. ``rst_n`` is shared with the book partition and the
egress receiver, and restarts framing on both streams.


Clock tree and clock gating
---------------------------

One clock tree is built from the ``clk`` pin at the north centre, with a trunk
down the centre column and branches out to the lane columns. A root buffer
under the pin drives the trunk, which feeds three tap buffers in the centre
column, one at the middle of each third of the core height. Every register,
clock gate and SRAM joins the tap of its third, and the tree builder grows the
branches from each tap across the full width under a skew bound of 25 ps.
Branches behind clock gates are balanced against the free ones.

Before the tree is built, every clock gate over more than 64 registers is
cloned, so that each copy drives one compact group of at most 64 of them. The
groups are cut by halving the registers' spread across its longer side, and
each clone is placed at the centre of its group, beside the leaves that it
feeds. The clones share the enable, test enable and clock of their gate. A
gate over several hundred registers needs three or four tree levels below it,
and the tree builder delays every free branch to the depth of the deepest
gated one, so unsplit gates took the latest register to 423.5 ps at SS (run
13a). A clone needs at most two levels. The clones of the market-data stage-1
gate then hang one tree level higher. Without that the stage was clocked up to 28.6 ps
after the mean register arrival at SS (run 13c), and with it at the mean.
Its 390 ps input budget leaves the least room of any port path, and a late
stage would need hold buffers on every input bit at FF that take its setup
margin at SS. After the tree is built, the buffer that the tree
builder puts on the ``clk`` pin's net ahead of the root buffer is taken out,
which removes one stage from every clock path.

The SRAM clock pins hang on the register tree and not on a separate macro
tree, so that a macro and the flops around it share most of their clock path.
Each SRAM keeps a leaf buffer of its own beside its clock pin. That buffer is
fed from a copy of the tree buffer three levels above it, placed beside the
original on the same input net, so the SRAM clock arrives two buffer levels
before the flops around it (32 to 62 ps at FF). This early tap takes most of
the SRAM input hold (see Timing budgets). A copy adds a single pin to a tree
net, which leaves the other branches under that net at their own delay.

The port registers (ingress on the north edge, the market-data stages on the
west and east edges, egress on the south edge) are balanced to within the
sign-off port-skew bar, 5% of the period (38.8 ps) from the mean clock arrival
at the registers. The insertion delay at SS, with the late derate, must stay
under 400 ps, so that the 5% derate on a whole clock path stays under 20 ps.
``make clock-check`` measures both at every corner on the routed layout.

Clock gates are ``ICGx*_ASAP7_75t_R`` cells inside ``pra_clock_gate``, with
the test enable on ``scan_en``. The effective enable of every gate is its
functional enable or its unit's local reset (enable | ~rst_n), so that a
synchronous reset reaches every flop behind a gate. Valid flops and state
flops (state machines, counters, flags, the two market-data valid flops) stay
on the free clock. No flop sits behind a gate whose enable depends on that
flop.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - Gate
     - Functional enable
     - Registers behind it
   * - Lane k (eight)
     - from the first row of a pass to LANE_DEPTH cycles after the last
     - the data stages of the lane
   * - Residue unit
     - from the start pulse of a leftover pass to RESIDUE_DEPTH cycles after
       its last row
     - caps, prefixes, grants, fill updates and the residue register R
   * - Reciprocal unit
     - from start to done
     - divider and results (g, A', T', F), which hold from done to the next
       start
   * - Class table
     - a configuration write accepted
     - the 16 entries
   * - Market-data stage 1
     - ``md_in_valid``
     - the 512 data bits of stage 1
   * - Market-data stage 2
     - the valid flop of stage 1
     - the 512 data bits of stage 2
   * - Ingress capture
     - ``in_valid`` and ``in_ready``
     - the 256 data bits of the capture register
   * - Skid buffer entry e (three)
     - a captured beat written into entry e, or a pop that shifts the buffer
     - the beat of entry e and its level flag
   * - Ingress header
     - a header beat popped from the skid buffer
     - the header fields
   * - Record beat
     - a record beat popped from the skid buffer
     - the level-bank write data and the beat fields of the prefix-sum tree
   * - Packet ring entry e (sixteen)
     - the packet word of a header pushed into entry e
     - the 96-bit word of entry e and its level flag
   * - Descriptor slot s, header part (eight)
     - an accepted level header written to slot s
     - aggressor, order count and the copy of the class entry
   * - Descriptor slot s, results (eight)
     - the prefix-sum tree finishing the level of slot s
     - total, top order found, its position and quantity
   * - Leftover rows
     - a leftover row read from the banks
     - the quantities, slots and fills of the row for the residue unit
   * - Slot delay line
     - a leftover row entering the residue unit and the four cycles after it
     - the five stages of the delayed slots (64 bits each)
   * - Egress packet
     - a packet popped from the ring
     - the packet word and the last row of the level
   * - Egress queue entry e (four)
     - a beat written into entry e
     - the 256 bits of entry e
   * - Egress output
     - a beat leaving the queue, at an advance with the queue not empty
     - ``out_data``

Release 1.2 added the gates from the ingress capture down, over registers
that release 1.1 kept on the free clock behind load enables. Each takes the
load enable that it replaces, and the registers behind it lose their enable
multiplexers. Each gate drives its own subtree, which the tree builder places
beside the registers that it feeds.


When gates and load enables close
---------------------------------

The clock gates above and the load enables of many data registers are there
to save power. Because a data register is read only beside its valid bit or
while its level runs, a gate or an enable that opens too often changes no
value at the ports, and only the rules below tell such a fault apart. Every
gate is open while its unit's local reset is low. The rules apply from the
first cycle after the reset window, and in every cycle that the table does not
list as open, the gate or enable must be closed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Gate or enable
     - Open only
   * - Lane k clock gate
     - from two cycles before the first record of an allocation pass enters
       the lane (``lane_valid``) to LANE_DEPTH + 2 cycles after the last one.
       The lane gates stay closed for the whole of every leftover pass and
       between levels
   * - Residue unit clock gate
     - in the cycle of the start pulse and the two after it, and from the
       cycle in which a row enters the unit to RESIDUE_DEPTH - 1 cycles after
       it
   * - Reciprocal unit clock gate and ``busy``
     - from ``start`` to ``done``. ``busy`` must be low in the cycle after
       ``done`` and must not rise without ``start``
   * - Class table clock gate
     - in the cycle of an accepted configuration write
   * - Market-data stage 1 and stage 2 clock gates
     - in a cycle with ``md_in_valid`` (stage 1) or with the stage-1 valid
       flop set (stage 2)
   * - Launch registers (the reciprocal operands, row count, L, Q and top
       position of the next level)
     - while no level waits in the launch stage, so that they hold from the
       reciprocal start until the level is captured for its allocation pass
   * - Ingress capture clock gate
     - in a cycle with ``in_valid`` and ``in_ready`` both high
   * - Skid buffer entry clock gates
     - in the cycle in which a captured beat is written into the entry, and in
       a cycle with a pop for every entry but the last
   * - Ingress header clock gate, and the header fields behind it
     - in the cycle in which a header leaves the skid buffer
   * - Record beat clock gate, and the level-bank write data and beat fields
       of the prefix-sum tree behind it
     - in the cycle in which a record beat leaves the skid buffer
   * - Packet ring entry clock gates
     - in the cycle in which a header's packet word is pushed into the entry
   * - Descriptor slot clock gates, header part
     - in the cycle in which an accepted level header is written to the slot
   * - Descriptor slot clock gates, results
     - in the cycle in which the prefix-sum tree finishes the slot's level
   * - Leftover row clock gate, and the leftover row registers behind it
     - in the cycle in which a row of a leftover pass arrives from the banks,
       so never during an allocation pass
   * - Slot delay line clock gate
     - in a cycle in which a leftover row enters the residue unit, and in the
       four cycles after it
   * - Egress packet clock gate
     - in the cycle in which a packet is popped from the ring
   * - Egress queue entry clock gates
     - in the cycle in which a header, an answer or a fill-bank beat is
       written into the entry
   * - Egress output clock gate
     - in a cycle in which a beat leaves the queue for ``out_data``
   * - Prefix-sum tree chunk fields
     - in a cycle with a beat for the tree

A pass moves to its drain only after its last row has been issued, and no row
is issued during the drain. The drain ends with the lane gates closing after
an allocation pass.

An assertion in the RTL checks each of these rules in every simulation of the
testbench. The checks are off while ``scan_en`` is high and after a shift
until the local reset has been low again, because every gated register loads
in a shift cycle and leaves a state that the function did not produce. The launch registers are checked by value, together with the
descriptor slot that feeds them, which must hold from the reciprocal start
until the level is captured. An enable on them that opens while the slot holds
still therefore loads the value that they already hold and is not seen.


Scan
----

The block has full scan in 16 chains. Every flop becomes an ``SDFHx*`` cell
after the floorplan. The chains are stitched by location after the first
global placement. The flops are split by x into 16 groups of equal size, and
each group is chained from north to south, from ``scan_in[i]`` on the north
edge to ``scan_out[i]`` on the south edge. The scan ports stand in the RTL
with ``scan_out`` tied low until the stitch, and the sign-off configuration
lists them under ``[[inserted]]``. The SRAMs are not scanned.

In the functional mode ``func``, ``scan_en`` is held at 0. In the shift mode
``shift``, ``scan_en`` is held at 1, which also opens every clock gate through
its test enable, and ``clk`` runs at 10 ns. The ASAP7 scan flop has only an
inverted output, so a chain can invert between its ports. Its polarity
follows from the stitch, and the scan shift simulation checks it on every
chain.

After the clock tree is built, each chain is put in order by clock leaf. The
flops on one leaf net follow each other, and the leaf groups follow in the
order of their mean place on the chain. Neighbours in a chain then share
their whole clock path, so a shift needs hold cells only where the chain
moves to another leaf. A chain keeps its flops, its ports and its direction.


Floorplan
---------

The floorplan follows the data flow. Orders come in at the north centre, go
out to the level banks along the north band and down into the lanes, meet at
the allocation banks in the centre column, and leave through the fill-output
banks and egress on the south edge. The market-data bus crosses on a band of
its own along the north.

.. list-table:: Regions
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - North band, west and east
     - LB0 to LB3 and LB4 to LB7 in pairs above their lanes, each pair facing
       one shared pin channel, with market-data stage 1 at the west end and
       stage 2 at the east end
   * - North centre
     - Ingress registers, class table, descriptors, prefix-sum tree, the
       ingress pins and ``clk``
   * - West and east halves
     - Lanes 0 to 3 and 4 to 7 below their banks
   * - Centre column
     - AB0 (MY) and AB1 (R0) facing one shared channel, which holds the
       residue unit and the fill update. The reciprocal unit and the pass
       sequencer sit beside the pair
   * - South edge
     - FB0 west and FB1 east of the centre column, pins facing the egress
       logic between them, and the egress pins

Outline
~~~~~~~

.. list-table:: Macro area
   :header-rows: 1
   :widths: 34 22 14 30

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - 2,808.96
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - 2,808.96
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 3,112.20
   * - Total
     -
     - 12
     - 8,730.12

The die is a rectangle 1.6 wide to 1 high, because the die is the outline
that the LEF gives to chip integration. The core is inset in it by 2.16 um
(40 sites, 8 rows) on every side, which keeps the pin shapes and their first
vias off the rows. The core is sized so that the synthesized cell area plus
the macros fill 62% of it at the floorplan, before scan, the clock tree and
repair. For a core height h the die ratio fixes the core width at
1.6 (h + 4.32) - 4.32 um, so the height solves

.. code-block:: text

   (1.6 h + 2.592) h = (cells + macros) / 0.62

The height is rounded to whole rows of 0.27 um and the width to whole sites
of 0.054 um. Of the two row counts on either side of the root, the floorplan
keeps the one whose core area comes nearer the 62%. The site rounding moves
the die ratio by less than 0.03%. With the estimate of 11,000 um2 of cells:

.. code-block:: text

   core area   = (11,000 + 8,730) / 0.62 = 31,823 um2
   height      = 140.22 um, 519 rows = 140.13 um
   width       = 1.6 x 144.45 - 4.32 = 226.80 um = 4,200 sites
   die         = 231.12 x 144.45 um, 1.600:1

The first full-size synthesis gave 9,430 um2 of standard cells, so the core
is 217.73 x 134.46 um (498 rows, 4,032 sites, 62.0% at the floorplan) and the
die 222.048 x 138.78 um, 1.6000:1 and 30,816 um2. The locked limits hold the
die area to at most 31,000 um2. Up to run 07 the core, not the die, was at
1.6:1 (core 216.49 x 135.54 um, die 220.81 x 139.86 um, 1.579:1), and the
floorplan check now fails on that outline.

From release 1.2 the outline is kept as released (``die_size`` in
``flow/settings.tcl``), because the chip places the block by it. The clock
gates of release 1.2 take the load-enable multiplexers out of about 5,900
registers, and its synthesis gives 8,947 um2 of cells, so the kept core is
60.4% full at the floorplan. The floorplan check then holds the die to the
kept outline and the utilization to at most 62.5%.

Centre column and minimum height
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre column stacks the ingress logic (about 25 um), the AB pair (84 um,
the two macros side by side) and the egress strip (about 15 um), 124 um in
all. The fill-output banks sit beside the column, not under it. With a row or
two in hand the core must be at least 125 um high, which a 1.6:1 core at 62%
reaches with

.. code-block:: text

   1.6 x 125^2 x 0.62 - 8,730 = 6,770 um2

of cells or more. The estimate gives 140.1 um, 15 um above the stack, and the
frozen netlist 134.5 um. The
floorplan script checks the height against the area of the trial synthesis.
Below 6,770 um2 the column would not fit at 62%, and you would have to take
that up before placement.

Macro placement
~~~~~~~~~~~~~~~

Every signal pin of these macros is on M4 along one edge, the west edge at
R0, and the supply pins are M4 stripes across the whole macro. The macros are
therefore placed R0 or MY only, so that the pin edge faces a channel and never
the north or south.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Macro
     - Orientation
     - Place
   * - LB0, LB2, LB4, LB6
     - MY
     - west macro of each pair in the north band, top edge on the core's
       north edge
   * - LB1, LB3, LB5, LB7
     - R0
     - east macro of each pair
   * - AB0
     - MY
     - west half of the centre column, under the ingress logic
   * - AB1
     - R0
     - east half of the centre column
   * - FB0
     - MY
     - on the south edge, west of the centre column
   * - FB1
     - R0
     - on the south edge, east of the centre column

Pin channels
~~~~~~~~~~~~

A channel must hold the hold cells on its macro inputs and the registers at
the macro ports, and it must give every pin a vertical track to turn onto.
The widths below allow five hold cells on each input (see Timing budgets) at
0.073 um2 a cell (the size of BUFx2), 0.36 um2 for a scan flop, 60% density,
and one track for each pin on M3 (36 nm pitch) or M5 (48 nm pitch), which
gives 48.6 tracks a micron. The fill-output and allocation-bank channels are
sized first.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 22 20 14

   * - Channel
     - Length (um)
     - Pins
     - Inputs
     - Hold cells and registers (um)
     - Pin access (um)
     - Width (um)
   * - FB0, FB1, each
     - 46.8
     - 521
     - 264
     - (96.2 + 189.5) / 0.6 / 46.8 = 10.2
     - 521 / 48.6 = 10.7
     - 11
   * - AB pair
     - 84.0
     - 534
     - 276
     - (100.6 + 193.9) / 0.6 / 84 = 5.8
     - 534 / 48.6 = 11.0
     - 11, plus the residue unit
   * - LB pair
     - 42.0
     - 150
     - 84
     - (30.6 + 53.9) / 0.6 / 42 = 3.4
     - 150 / 48.6 = 3.1
     - 4

The allocation-bank channel also holds the residue unit and the fill update.
At about 500 um2 for the two, an estimate until the trial synthesis, they add
500 / 0.6 / 84 = 9.9 um, for a channel of about 21 um and a centre column of
2 x 16.72 + 21 = 54 um. Each market-data stage takes a column of
513 x 0.36 / 0.6 / 42 = 7.4 um at the end of the band, 8 um in the plan.

Across the core, each half of the north band takes 8 + 2 x (2 x 8.36 + 4) =
49.4 um, which leaves 225.9 - 2 x 49.4 = 127 um for the ingress logic in the
north centre. Along the south edge the fill-output banks, their channels and
the column take 2 x 33.25 + 2 x 11 + 54 = 142.5 um, which leaves 41.7 um on
either side for the lanes.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 12 22

   * - Edge
     - Ports
     - Pins
     - Layers
     - Place
   * - North
     - ``clk``, ``rst_n``, ``in_valid``, ``in_ready``, ``in_data``,
       ``scan_en``, ``scan_in``
     - 277
     - M5
     - centre, ``clk`` in the middle
   * - South
     - ``out_valid``, ``out_ready``, ``out_data``, ``scan_out``
     - 274
     - M5
     - centre
   * - West
     - ``md_in_valid``, ``md_in_data``
     - 513
     - M4, M6
     - market-data band
   * - East
     - ``md_out_valid``, ``md_out_data``
     - 513
     - M4, M6
     - market-data band

The pins were placed by these edge regions up to release 1.1. The chip is
built around them, so from release 1.2 the floorplan reads every signal pin,
with its layer and shape, from release 1.1's table in
``flow/release_pins.txt`` (written by ``scripts/release_pins.py`` from that
release's routed DEF) and places it exactly there. ``make pin-check`` compares
the hand-off LEF's pins with release 1.1's.

On the north and south edges the pins take every second M5 track,
277 x 0.096 = 26.6 um and 274 x 0.096 = 26.3 um, inside the width of the
centre column. The north pins stay off M6 and M7, so that no via of theirs
lands in the market-data band. On the west and east edges the 42 um band
holds 875 M4 and 656 M6 tracks, and every second track gives 437 + 328 = 765
places for 513 pins.

Market-data band
~~~~~~~~~~~~~~~~

The macros block M1 to M4 only. The 513 wires from stage 1 to stage 2 run
straight across on M6 in a band over the level-bank rows, the top 42 um of the
core, where the lanes route little and the allocation-bank channel is far
below. The band has 42 / 0.064 = 656 M6 tracks, so the bus takes 78% of them.
To keep the rest free, the power grid puts no via stack from M5 to M8 inside
the band, and the M5 straps over the level banks carry their current south to
via arrays below it. Lane wires to the far allocation bank cross the AB pair
on M5 to M7, below the band. ``make route-usage`` gives the routed usage over
the band and the allocation-bank pair, and the bus's share of each layer.

The bus is held in the band by placement: the two stages sit in the strips at
the ends of the band, with their pins at its height. No routing rule holds it
to M6. Such a rule was tried, and with the other nets of the band M6 then
needed more than its 656 tracks, so detailed routing started with 81,643
shorts on M6. Over the level banks the blockage of M1 to M4 leaves M6 as the
only horizontal signal layer, and between the bank pairs the router may drop
the bus to M4. On the routed layout 42.7% of the bus wire lies on M6 and
23.9% on M4, and 80% of its horizontal wire lies in the band.


Spare cells
-----------

Spare cells let a later fix be made by changing the metal layers only. They
are added during placement by ``flow/spares.tcl``, after the first global
placement has stitched the scan chains and the incremental placement has run,
and before repair. The count and the mix are set in the spares group of
``flow/settings.tcl``. The spares come in clusters. Each cluster holds the mix
below and one ``TIELOx1`` and one ``TIEHIx1``. Every input is tied to one of
the two tie cells of its own cluster, and every output is left open. All
spare cells begin with ``spare_``, so you can find them by that prefix. A
spare is named ``spare_NN_TYPE_K``, where NN is the cluster and K counts the
cells of one type, and the tie cells are ``spare_NN_TIELOx1`` and
``spare_NN_TIEHIx1``.

.. list-table:: Mix of one cluster
   :header-rows: 1
   :widths: 24 10 14 52

   * - Cell
     - Count
     - Inputs tied
     - Serves
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - high
     - inversion, and the select of a multiplexer
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
     - a buffer on a long net, or a delay on a hold path
   * - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - low
     - gating and enables
   * - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - high
     - gating and enables
   * - ``AOI21xp5_ASAP7_75t_R``
     - 1
     - high
     - and-or terms
   * - ``OAI21xp5_ASAP7_75t_R``
     - 1
     - low
     - or-and terms
   * - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - high
     - and-or terms
   * - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - high
     - or-and terms
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - high
     - compares and parity
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - high
     - a two-input multiplexer, with an ``INVx1`` on the select
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - low
     - a register, the same scan flop as the design's own

The kit has no multiplexer cell, so the ``AO22x1`` and an inverter of the
same cluster take its place. Each type is tied to the level at which it leaks
least in the kit's typical Liberty tables. The flop's clock, data, scan input
and scan enable all go to the low tie, so it is no clock sink and belongs to
no scan chain. Every spare is RVT, like 69% of the placed cells and 89% of the
flops, and like most of the cells in every part of the core. None is SLVT,
so the spares lower the SLVT share a little.

Repair must not remove or resize a spare that it sees unloaded. The gates,
the tie cells and the tie nets are therefore marked ``dont_touch``. The flops
are not, because the tree builder stops on a ``dont_touch`` flop. Repair
leaves them alone all the same, since no timing path runs through them.

Placement
~~~~~~~~~

The script reads the keep-outs from the database: every macro with its
1.08 um halo, the two market-data regions and any placement blockage. It
spreads 42 clusters over the free core on the coarsest lattice that has a
free point for each, 6 rows by 10 columns on this floorplan, and puts each
at the free point nearest the centre of its lattice cell. Where the lattice
has points to spare, those with the nearest neighbour are dropped first, so
that the narrow gaps between the level banks keep theirs.

The other 18 clusters go beside the pass sequencer, egress and the residue
unit (``u_sequencer``, ``u_egress``, ``u_residue``), six each. ECO 1 changed
these units, and the next fix is expected there. The script bins each unit's
cells in squares of 8 um and places a cluster at the centroid of each of the
busiest bins, skipping a bin whose centroid lies in a keep-out or within
8 um of another cluster. The legalizer then settles the clusters together
with the rest of the placement.

Count
~~~~~

.. list-table:: Spare set
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Value
   * - Clusters
     - 60, of which 42 on the lattice and 6 beside each of the three units
   * - Spare gates and flops
     - 840, 1.1% of the 78,632 cells placed in release 1.0, and 60 of them
       flops
   * - Tie cells
     - 120
   * - Area
     - 85.7 um2 with the tie cells, 0.3% of the core
   * - Leakage at TT
     - 54 nW by the Liberty state tables, against 64 nW with every input low

ECO 1 added 316 cells, 48 of them registers, mostly in the sequencer and
egress. A fix from spares needs more cells than the same fix from new
placement, because each site offers a fixed mix at a fixed place, so the set
holds between two and three times the cells of that ECO, 60 flops among
them. Blocks of this size commonly carry spares of 1 to 3% of their cells.
At 1.1% the set stays at the low end, since its area and leakage are paid
in every die whether a fix comes or not.

``scripts/check_spares.py`` holds a placed or routed DEF to this plan. It
counts the spares by type and by cluster, checks that every input is on its
cluster's tie net, that every output is open and that no spare flop is in a
scan chain. It fails on a spare inside a keep-out, on a region of a 6 x 4 map
of the core that has at least a quarter of its area free but no cluster,
and on a spare density beside the three units lower than 1.5 times the
density elsewhere. The region of a unit is any region of the map that holds
at least 10% of the unit's cells. The floorplan check and the scan chain
trace count the spare flops apart from the scan flops.

Spares used by ECO 2
~~~~~~~~~~~~~~~~~~~~

ECO 2 (release 1.3) forms status 3 in the ingress's egress word from the
24 aggressor bits of the header register. The ingress lies west of the level
banks, where only the lattice clusters stand, so the spares were chosen from
their placed positions beside the header registers and not from the lattice.
``flow/spare_eco.py`` maps the changed logic onto the spare types and chooses
28 spares in five clusters by annealing on wire and on an estimate of the
worst slack. A spare of a wider type builds a narrower function with its
spare pins on the cluster's ties, and every tied pin of one spare goes to one
tie net. The ECO writes the spares that it uses, and the function pins that it
ties, to ``build/batfish_pra_eco2/spares_used.txt``, from which
``scripts/check_spares.py --used`` checks the ECO layout.

.. list-table:: Spares used by ECO 2
   :header-rows: 1
   :widths: 12 58 30

   * - Cluster
     - Spares used (function built)
     - Spare gates left, of 13
   * - 12
     - ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``, ``NOR2xp33_1``,
       ``INVx1_1``, ``AOI21xp5_0``, ``OAI21xp5_0`` (NOR2),
       ``AOI22xp5_0`` (AOI21), ``OAI22xp5_0`` (OAI21)
     - 4: ``INVx1_0``, ``BUFx2_0``, ``XOR2xp5_0``, ``AO22x1_0``
   * - 13
     - ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``,
       ``AOI21xp5_0`` (NAND2), ``AOI22xp5_0`` (NAND2),
       ``OAI22xp5_0`` (NAND2), ``OAI21xp5_0`` (NOR2)
     - 6
   * - 21
     - ``AOI21xp5_0`` (NAND2), ``AOI22xp5_0`` (NAND2), ``NOR2xp33_0``
     - 10
   * - 22
     - ``NAND2xp5_0``, ``NAND2xp5_1``, ``OAI21xp5_0`` (NOR2)
     - 10
   * - 59
     - ``NAND2xp5_0``, ``NAND2xp5_1``, ``NOR2xp33_0``, ``NOR2xp33_1``,
       ``OAI21xp5_0`` (NAND2), ``OAI22xp5_0`` (NAND2)
     - 7

Every other cluster keeps its 13 spare gates and its flop. The spare flops
are all unused, and every spare cell name in the table is prefixed with
``spare_NN_``.

.. list-table:: Spares left after ECO 2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Type
     - Release 1.2
     - Used
     - Left
   * - ``INVx1``
     - 120
     - 1
     - 119
   * - ``BUFx2``
     - 60
     - 0
     - 60
   * - ``NAND2xp5``
     - 120
     - 8
     - 112
   * - ``NOR2xp33``
     - 120
     - 6
     - 114
   * - ``AOI21xp5``
     - 60
     - 3
     - 57
   * - ``OAI21xp5``
     - 60
     - 4
     - 56
   * - ``AOI22xp5``
     - 60
     - 3
     - 57
   * - ``OAI22xp5``
     - 60
     - 3
     - 57
   * - ``XOR2xp5``
     - 60
     - 0
     - 60
   * - ``AO22x1``
     - 60
     - 0
     - 60
   * - ``SDFHx1``
     - 60
     - 0
     - 60
   * - Total
     - 840
     - 28
     - 812

The two cells that drove the status bits before, ``_105188_`` (AO21x1) and
``_091126_`` (NOR2xp33), lost every load. They stay in place with their
outputs open and their five inputs on the low tie net of cluster 12.

With ``--used`` the spare check holds every listed spare to a net on each
input and a load on its output, every unlisted spare to the plan above, and
accepts on a tie net only its own cluster and the listed function pins.
``make eco-spares-bad`` shows it failing on the list without its first spare.


Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Use
   * - M1, M2
     - Rails along the rows
   * - M5
     - Straps over every macro, to reach its M4 supply pins, and over the
       logic at a wide pitch
   * - M6, M7
     - Signals, crossed by via stacks outside the market-data band
   * - M8, M9
     - The mesh that carries the current, M9 at a pitch of 25 um or less for
       each rail, multi-cut via arrays at every crossing

Signals stay on M1 to M7.

Static IR drop is limited to 3% on each rail and judged at the typical corner
(0.70 V), which allows 21 mV a rail. Each rail is fed from source patches the
size of a bump pad (16 um square), centred on M9 straps of that rail and no
more than 50 um apart, and not from every top strap. That is the bump pitch
that the chip must provide. The 3% is the block's own share of the chip's
budget, from its M9 straps down.

The power estimate is 60 to 75 mW on the 0.032 mm2 core, 1.9 to 2.4 W/mm2 or
about 2 W/mm2. The SRAMs take up to 24.6 mW of it at their full access rate:
8 x 1.2 mW for the level banks, 2 x 3.5 mW for the allocation banks and
2 x 4.0 mW for the fill-output banks. These SRAM powers are locked and are
estimates. At this density point sources at a 50 um pitch would drop more
than 3%, and the pad-sized patches, the M9 pitch and the via arrays are there
to bring the drop under it. The drop is checked at the trial placement with
estimated power and again at sign-off.


Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Budget
   * - Clock
     - ``clk``, 775.8 ps in ``func`` and 10 ns in ``shift``. Release 1.4
       adds a grade at 711.1 ps (Release 1.4 below)
   * - Setup
     - SS, 0.63 V, 100 C, 23 ps of uncertainty, which leaves 752.8 ps
   * - Hold
     - SS and FF (0.77 V, 0 C), 8 ps of uncertainty
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAMs, which have a
       typical view only, on their delays and on the setup and hold checks
       of their inputs. The layout flow's constraints carry the SRAM delay
       derate only, and its hold margin of 7 ps covers the 5 ps of the check
   * - Trial placement
     - worst setup slack at SS of -39 ps or better (5% of the period), with
       scan flops, clock gates, OCV and uncertainty in
   * - Vt mix
     - SLVT cells (``*_ASAP7_75t_SL``) at most 35% of all cells, counted on
       the final netlist by a project script
   * - Port skew
     - every register on a port path within 5% of the period (38.8 ps, and
       35.6 ps at 711.1 ps) of the mean clock arrival, at every corner
   * - Insertion delay
     - at most 400 ps to the latest flop at SS, with the late derate

Port delays count from the mean clock arrival at the registers. The
requirements give one delay for each interface, and it applies to the
interface's return signal too (``in_ready``, ``out_ready``), because the
neighbour spends the same share of the cycle on its side. Minimum delays are
0 ps. Every input is driven by ``BUFx4_ASAP7_75t_R``, every output drives
10 fF, and every output comes straight from a register. The time left inside
the block is 775.8 - 23 ps less the delay, for the wire and the register at
the port.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 18 42 8 16 16

   * - Interface
     - Ports
     - Edge
     - Outside
     - Inside
   * - Book ingress
     - ``in_valid``, ``in_data``, ``rst_n`` in, ``in_ready`` out
     - N
     - 310 ps
     - 442.8 ps
   * - Fill egress
     - ``out_valid``, ``out_data`` out, ``out_ready`` in
     - S
     - 350 ps
     - 402.8 ps
   * - Market data in
     - ``md_in_valid``, ``md_in_data``
     - W
     - 390 ps
     - 362.8 ps
   * - Market data out
     - ``md_out_valid``, ``md_out_data``
     - E
     - 390 ps
     - 362.8 ps
   * - Scan (``shift``)
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - N, S
     - 2.0 ns
     - 7,977 ps

Inside the block, the path from market-data stage 1 on the west edge to stage
2 on the east edge is about 230 um of M6 with repeaters, about 400 ps of the
752.8. The total loop T <= T + chunk sum and the residue loop
R <= max(R - S, 0) are single-cycle 24-bit loops with no timing exception.
Their other operands are registered in earlier stages, and the SS and FF
timing reports of both loops are part of the hand-off.

.. list-table:: SRAM budgets (estimates)
   :header-rows: 1
   :widths: 18 82

   * - Budget
     - Value
   * - Read
     - 218 ps clock to output, 239.8 ps with the derate. That leaves
       752.8 - 239.8 = 513 ps for the wire and the capture register, so every
       level-bank and allocation-bank output is registered before any
       arithmetic
   * - Setup
     - 50 ps, 55 ps with the derate
   * - Hold (design_review.rst, R10)
     - 50 ps, 55 ps with the derate, 63 ps with the hold uncertainty, plus
       the OCV on the clock paths. An early clock tap for the macros takes
       part of it (useful skew, as far as setup into the macro allows), and
       hold cells take the rest
   * - Hold cells
     - About 35 ps short on each of the 1,140 SRAM inputs at FF
       (8 x 42 + 2 x 138 + 2 x 264), 3.5 to 5 cells an input. With the 789
       inputs at 0 ps minimum delay that makes 4,000 to 6,000 hold cells,
       counted in the 82,000. With the early tap the routed layout needs 31
       cells at the SRAM inputs and 1,766 at the inputs

The pin channels are sized for these hold cells (see Floorplan).


Sizing parameter LANES
----------------------

``LANES`` sets the number of arithmetic lanes. 8 is planned and 4 to 8 are
accepted. The RTL is built at 8 (``batfish_pra``) and at 4
(``batfish_pra_l4``, see the four-lane derivative below), and its
elaboration stops with a message at any other value.

At every value of ``LANES`` the eight level banks and the eight-record rows
stay as they are, so the memory map, ingress, egress and the residue unit do
not change. With fewer lanes, each row of the allocation pass is served over
k = ceil(8 / LANES) cycles, and the row is read from the level banks once and
held, so the level-bank port is free for ingress in the other k - 1 cycles.
The fills of the row are collected into one word before the allocation-bank
and fill-output writes. The lane latency then runs from the row read to the
write of the whole row, k + LANE_DEPTH cycles, so LANE_DEPTH must not exceed
12 - k. Four lanes (k = 2) are built, with lane j serving records 2j and
2j + 1, the two banks of one pair. Five to seven lanes would leave some lanes
idle in the second cycle and are not built.

The allocation pass then reads a row every k cycles, and the pass engine
needs 63 + 32k cycles a level on the sustained workload, against the port's
96. The goal keeps 8 cycles of margin over the larger of the two.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 16 20 22

   * - LANES
     - k
     - Port
     - Engine
     - Cycles a level
     - Goal
   * - 8
     - 1
     - 96
     - 95
     - 96 (98 measured)
     - 104 (locked)
   * - 4
     - 2
     - 96
     - 127
     - 127 (127 measured)
     - 136 (locked)

If you build at another value, the goal in the locked limits must change
with it. Sign-off fits
about 110,000 synthesized cells in one level. If the first synthesis gives
more, ``LANES`` goes down, below 4 if need be, and the goal is restated by the
rule above. The locked ceiling of 164,000 cells, twice the estimate, stays,
because it bounds a blow-up in synthesis.

RTL freeze
----------

The RTL is frozen at commit ``b868851``, after the first full pass from RTL to
GDS and the whole sign-off run on it, which called for no further RTL change.
From then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.


Release 1.1: the residue in the fill header
-------------------------------------------

Release 1.1 adds the pro-rata residue R to every fill header (bits 215:192,
interface.rst). It was made as ECO 1 on release 1.0's routed database, with
the change in a patch applied to a copy. From release 1.2 the change is part
of ``rtl/``.

The sequencer already holds R in its ``residue`` register at the measure
step that follows the allocation pass, and that step is the only measure
step of a level with no leftover pass counted yet (``passes`` is 0). The
patch copies ``residue`` there into ``result_residue``, one 24-bit entry for
each level parity, beside the other result fields. Egress puts the entry of
the level's parity into the header. Level n+2 writes the same entry as level
n, but it starts only after egress has read the last fill record of level n,
which comes after its header, so an entry holds while level n+1 runs its
passes and level n's header waits on a stalled receiver. A level with A >= T
or shares that use all of A' has R = 0 at that step, and a rejected level
never reaches the sequencer, so its answer beat carries 0.

The capture adds 24 loads to the sequencer's ``residue`` register and none to
the residue loop's ``u_residue.remaining``. The loop is timed again on the
ECO layout all the same, since new wires run beside it. The 48 new registers
are scan flops on existing clock leaves and in the existing chains, and the
fill-queue registers of bits 215:192 get new data cones. Run 11 gives the
method and its results.


Release 1.4: the 1.40625 GHz speed grade
----------------------------------------

Release 1.4 adds a second speed grade for a 28.125 GBd order-entry lane. Its
clock is one twentieth of that rate, 1.40625 GHz, which the limits take as
711.1 ps. The function, the lanes, the macros, the outline, the pins and the
spare clusters are release 1.3's, and one layout is signed off under both
grades: ``signoff/batfish_pra.toml`` at 775.8 ps (grade 1289) and
``signoff/batfish_pra_1406.toml`` at 711.1 ps (grade 1406), which includes
the locked ``signoff/batfish_pra_1406.limits.toml``.

.. list-table:: Grades
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Grade 1289
     - Grade 1406
   * - Clock in ``func``
     - 775.8 ps
     - 711.1 ps
   * - Book ingress, ``rst_n``, ``in_ready``
     - 310 ps
     - 285 ps
   * - Fill egress, ``out_ready``
     - 350 ps
     - 321 ps
   * - Market-data bus in and out
     - 390 ps
     - 358 ps
   * - Time left inside the block on a market-data input
     - 362.8 ps
     - 330.1 ps
   * - SRAM power at full access rate
     - 1.2, 3.5, 4.0 mW
     - 1.31, 3.82, 4.37 mW
   * - Logic power on ``test=workload,seed=6``
     - at most 28.477 mW
     - at most 31.07 mW
   * - Port-register skew
     - 38.8 ps
     - 35.6 ps

The shift mode, the corners, the derates, the uncertainties, the minimum port
delays of 0 ps, the throughput and latency goals, the SLVT share, the IR drop
and the die are the same in both. ``constraints/batfish_pra.sdc`` takes the
grade from ``PRA_GRADE`` and sets the period and port budgets from it. Each
sign-off configuration names its grade. The layout flow closes the faster
grade, because every check of grade 1406 is the tighter one.

The 31.07 mW bound is release 1.2's goal scaled to the shorter period. It
never binds alone: leakage does not scale with the clock, so the 28.477 mW
goal at 775.8 ps on the same layout is the real limit. Release 1.3 draws
26.70 mW there, which leaves 1.78 mW for Vt swaps, upsizing, new hold cells
and any flop taken off a clock gate.

Release 1.3 at 711.1 ps
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed layout, timed by the sign-off under the grade 1406
limits (``runs/17_speed_grade.rst``), misses setup at SS on 630 of 37,454
endpoints, by 10.74 ns in all. Hold is met, because nothing in it depends on
the period. ``scripts/slack_classes.py`` groups the endpoints:

.. list-table:: Release 1.3 at 711.1 ps, setup at SS
   :header-rows: 1
   :widths: 44 14 14 14

   * - Class
     - Failing
     - Worst (ps)
     - Total (ps)
   * - Register to register, lanes (the three multipliers)
     - 489
     - -48.6
     - -8,547
   * - Register to register, residue unit
     - 88
     - -38.7
     - -1,444
   * - Register to register, sequencer
     - 22
     - -29.4
     - -395
   * - Register to register, reciprocal unit
     - 14
     - -30.3
     - -176
   * - Register to register, ingress (prefix tree)
     - 12
     - -22.7
     - -167
   * - Clock-gate enable from ``md_in_valid`` (stage 1)
     - 5
     - -2.3
     - -9
   * - Clock-gate enable, first ingress FIFO gate
     - 0
     - +3.0
     -
   * - Market-data inputs
     - 0
     - +27.1
     -
   * - Residue loop, total loop (``make loop-report``)
     - 0
     - +7.5, +26.6
     -
   * - SRAM inputs (level, allocation, fill banks)
     - 0
     - +113.1, +72.1, +77.1
     -

Release 1.3's worst path at 775.8 ps (+16.1 ps) is a lane multiplier, not a
market-data input: the inputs keep +59.8 ps there. They lose 32.7 ps to the
shorter period and budget, as the plan expected, and keep +27.1 ps.

Windows at 711.1 ps
~~~~~~~~~~~~~~~~~~~

A market-data input has 711.1 - 23 - 358 = 330.1 ps at SS from the mean clock
arrival to its stage-1 register, less the register's setup time and its
clock offset from the mean. At FF, with the 0 ps minimum delay, it must take
longer than the register's hold time, 8 ps of uncertainty and the register's
clock offset. Release 1.3's inputs meet the FF side with RVT delay cells
behind the input buffer and keep +18.8 ps of hold at FF and
+27.1 ps of setup at SS, so the window is open but narrow. An RVT delay cell
takes 1.9 to 2.05 times its FF delay at SS, a plain RVT buffer 1.8 and an
SLVT delay cell 1.7. Every picosecond of hold padding at FF therefore costs
about 2 ps at SS with RVT cells and 1.7 ps with SLVT ones. The stage-1 gate
clones hang one tree level early, so the registers behind them arrive early
and need less padding.

The stage-1 gate enable from ``md_in_valid`` has the same 358 ps from the
mean, then an inverter and a NAND2 that drives the eight clones. The clones
are clocked about 170 ps before the mean at SS (one level early), and the
RVT gate needs 71 to 87 ps of enable setup at the enable slews of 50 to
90 ps. That leaves -2.3 ps. An SLVT gate needs 25 to 30 ps less. The first
ingress FIFO gate has a register-driven enable and keeps +3.0 ps. Its
clones too are RVT gates clocked ahead of their registers.

The SRAM inputs have 711.1 - 23 - 55 ps less the early tap of the SRAM
clock, which is 20 to 45 ps at FF (``make clock-check``). Release 1.3
keeps +72.1 ps at the allocation banks and more elsewhere at SS, and +19.9
to +30.6 ps of hold at FF, timed then with the view's 50 ps checks, so the
tap stays as it is.

Fixes
~~~~~

The register-to-register classes were taken first, as the plan orders, and
the lanes' two spare stages were kept for them. The first layout closed at
the 711.1 ps constraints with no RTL change (run 17a) left every register
class with at least +3.2 ps at SS: synthesis and repair against the shorter
clock meet what release 1.3's layout, closed at 775.8 ps, missed. A third
multiplier stage in each lane would add an estimated 270 flops a lane, near
2 mW at the workload's activity by the average flop power of release 1.3,
beyond the 1.78 mW left. So the lane depth stays
at 9 and the lane latency at 10 cycles, and no latency moved.

What remained were three port paths, each fixed at its cause:

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Path
     - Cause
     - Fix
   * - ``out_ready`` and ``md_in_valid`` to their gates' enables (-4.8 and
       -2.6 ps in run 17a)
     - The RVT gate's enable setup (71 to 87 ps at SS) on a clock a tree
       level or more ahead of its registers
     - Every clock gate in SLVT (``gate_cell`` in ``flow/settings.tcl``),
       swapped before the tree is built so that the tree balances with it
   * - Market-data inputs (-0.7 ps in run 17a)
     - FF hold padding with RVT delay cells, about 2 ps of SS delay for each
       ps at FF, with the input buffer sized down to a delay cell
     - Hold repair with SLVT delay cells alone, 1.7 ps at SS for each ps at
       FF (``hold_cells`` in ``flow/setup.tcl``)
   * - Register classes near zero (+3.2 ps in run 17a)
     - Synthesis estimated the clock missed by 155 ps at medium effort
     - Synthesis at high effort, 113 ps by the same estimate and 740 fewer
       cells

The plain buffers are barred while hold repair runs. With them allowed it
took RVT buffers in place of SLVT delay cells (run 17b), which met timing but
drew 1.8 mW more.

Power budget
~~~~~~~~~~~~

The 1.78 mW between release 1.3's 26.70 mW and the 28.477 mW goal at
775.8 ps is shared by the changes above. The figures are the sign-off power
at TT on ``test=workload,seed=6`` (``runs/17_speed_grade.rst``).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Budget
     - Run 17c
   * - Hold cells, 3,219 RVT in release 1.3 and 4,914 SLVT
     - 0.50 mW
     - +0.25 mW
   * - Clock gates in SLVT, 287 cells
     - 0.20 mW
     - +0.10 mW
   * - Clock buffers, 1,783 and 2,155
     - 0.50 mW
     - +0.41 mW
   * - Flops, logic and buffers, sized and swapped at 711.1 ps
     - 0.58 mW
     - +0.46 mW
   * - Flops taken off a clock gate
     - 0
     - none
   * - Logic power at 775.8 ps (goal at most 28.477 mW)
     - 28.477 mW
     - 27.92 mW
   * - Logic power at 711.1 ps (goal at most 31.07 mW)
     - 31.07 mW
     - 30.42 mW

The split comes from the per-instance power of the two sign-off runs,
grouped by instance name and cell (the hold cells are the ``hold*``
instances, the clock buffers ``clkbuf*`` and ``clock_*``). The tree of run
17c has 372 more buffers than release 1.3's. Its cause was not traced
further.


Four-lane derivative (release 1.5)
----------------------------------

Release 1.5 adds a second block for matching partitions with less traffic.
``batfish_pra_l4`` is the same engine at ``LANES`` = 4 on its own, smaller
outline at 775.8 ps. Its top module is still ``batfish_pra``, with the same
ports, macros and memory map, so that the same testbench runs on both blocks.
``design_l4.json`` defines ``PRA_LANES=4``, which sets the default of
``LANES``, and ``signoff/batfish_pra_l4.toml`` signs it off under the locked
``signoff/batfish_pra_l4.limits.toml``. Release 1.4 (``batfish_pra``) is
kept as released. Its netlist and layout rebuild byte for byte, because the
four-lane logic sits in generate branches that do not elaborate at 8 lanes.

.. list-table:: The two blocks
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``batfish_pra`` (release 1.4)
     - ``batfish_pra_l4``
   * - Lanes, records a lane and row
     - 8, one
     - 4, two
   * - Clock
     - 775.8 ps and 711.1 ps grades
     - 775.8 ps
   * - Allocation pass
     - a row a cycle, 32 cycles
     - a row every second cycle, 63 cycles
   * - Lane latency, bank read to row write
     - 10 cycles
     - 11 cycles
   * - Cycles a level on the workload
     - 98 (goal at most 104)
     - 127 (goal at most 136)
   * - Logic power on ``test=workload,seed=6``
     - at most 28.477 mW
     - at most 25.1 mW

Lane mapping and row hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane j serves records 2j and 2j + 1 of every row, record 2j + c in cycle c
of the row. These are the banks LB 2j and LB 2j + 1 of one pair, so each lane
sits under the pair whose pin channel it already faces (lanes 0 and 1 west,
2 and 3 east). An earlier mapping, record j + LANES x c, would have had lane
0 read LB0 and LB4 from opposite halves of the die.

In the allocation pass the sequencer reads a row from all eight level banks
every second cycle (``g_issue_pairs``). ``pra_lane_pair`` passes records 2j
to the lanes in the row's data cycle, straight from the bank outputs, and
holds the odd records and their top-order flags for the next cycle. Lane
inputs are registered in the lane, as at 8 lanes. The level-bank port serves
ingress in the cycle between reads. The leftover passes do not use the lanes
and read a row a cycle through the residue unit, as at 8 lanes.

The allocation banks have no write mask, so a row is written whole. The
lanes return the fills of records 2j one cycle ahead of those of 2j + 1, and
``pra_lane_pair`` holds the first ones until the second arrive. The row is
then written to the allocation bank and the fill-output bank in one cycle,
11 cycles after its bank read (one cycle of hold and the 10 of the lane and
write), against the 12 allowed. ``row_latency`` in ``pra_lane_pair`` checks
this distance and ``latency_valid`` in ``pra_lane`` the lane's own, so the
latency is held by assertions at both sizes. The grant of each order does not
depend on the lane that computes it, so the fills are those of 8 lanes.

.. list-table:: Registers of ``pra_lane_pair``
   :header-rows: 1
   :widths: 22 20 58

   * - Register
     - Clock
     - Contents
   * - ``second``
     - free
     - second cycle of a row at the lane inputs
   * - ``odd_record``, ``odd_top``
     - gated by the row's data cycle
     - records 2j + 1 and their top-order flags
   * - ``out_second``
     - free
     - second fill of each pair at the lane outputs
   * - ``even_fill``, ``even_slot``, ``even_open``
     - gated by the first fill of a pair
     - fills and records 2j until the row is written

A reset of the sequencer's copy clears both marks, and the lanes' valid bits
clear with the lanes' copies in the same cycle, so no half row is written
after a reset in either cycle of a row.

Cycles a level
~~~~~~~~~~~~~~

The table steps one level of the sustained workload from its capture, as the
RTL simulation prints it (``make level-steps``, level 20 of
``test=workload,seed=6``).

.. list-table:: Steps of one level, in cycles from its capture
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - 8 lanes
     - 4 lanes
   * - Allocation reads, first and last
     - 1, 32
     - 1, 63
   * - Last allocation write
     - 43
     - 75
   * - Pass sums done
     - 45
     - 77
   * - Measure, rounds, residue start
     - 46, 47, 48
     - 78, 79, 80
   * - Residue unit ready
     - 51
     - 83
   * - Leftover reads, first and last
     - 52, 83
     - 84, 115
   * - Last leftover write
     - 91
     - 123
   * - Sums done, final measure
     - 93, 94
     - 125, 126
   * - Next capture
     - 95
     - 127

At 8 lanes the engine needs 95 cycles, which the level-bank port's 96 hide,
and the workload measures 98. At 4 lanes the 31 more allocation reads and
the cycle of fill hold make 127, so the engine sets the rate, and the
workload measures 127 against the locked goal of at most 136.

Outline and floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the base's rule from the derivative's first synthesis at
775.8 ps: 6,900.9 um2 of standard cells (45,488 cells) and 8,730.1 um2 of
macros are 62% of the core, and the die is 1.6 times as wide as it is high
with the core 2.16 um inside it on every side.

.. code-block:: text

   core area     (6,900.9 + 8,730.1) / 0.62       = 25,211 um2
   core height   1.6 (h + 4.32) - 4.32 = w, w h = 25,211
                 h = 124.72 um, rounded to 462 rows = 124.74 um
   core width    1.6 x (124.74 + 4.32) - 4.32      = 202.18 um
   die           206.496 x 129.060 um = 26,650.4 um2, 1.6000:1

The die area is a goal of ``signoff/batfish_pra_l4.toml`` (at most
26,651 um2), below the locked backstop of 28,000 um2. The floorplan check
(``make l4-check``) holds the utilization at 62% and the die at 1.6:1.

The topology is the base's: the level-bank pairs along the north edge with a
market-data strip at each end of the band, one lane under each pair, the
allocation-bank pair in the centre column facing the channel that holds the
residue unit and the fill update, and the fill banks on the south edge beside
the column. Macros are placed R0 or MY. The centre column needs the 84 um of
the allocation banks, the egress logic over the 80.3 um between the fill
banks and the ingress logic over the gap between the inner level-bank pairs,
each at 62%:

.. code-block:: text

   need = 84 + 413 / (80.3 x 0.62) + 1,392 / (gap x 0.62) = 92.3 + 2,245 / gap um

With the pairs at a quarter and three quarters of each half, as the base
places them, the gap is about 61.5 um and the column needs 129.0 um of the
124.74 um core, about 16 rows short. The derivative moves the inner pairs
outward to a 76 um gap (``ingress_gap`` in ``flow/batfish_pra_l4.tcl``) and
closes the outer pairs up to the strips. The column then needs 121.8 um,
2.9 um (about 10 rows) under the core. A gap of at least 69.2 um fits, and
one above 78.7 um leaves no room for a spare cluster between the pairs of a
half. The floorplan script computes the need from the synthesized areas
before placement and stops when the core is lower. ``make
l4-column-check-bad`` runs it on the base's arrangement and sees it stop.

.. list-table:: Channels and strips of the derivative
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Width
     - Sized for
   * - Allocation-bank channel
     - 17.50 um
     - 532 macro pins (276 inputs) and 542 um2 of residue logic
   * - Fill-bank channels
     - 14.69 um
     - 520 macro pins (264 inputs)
   * - Level-bank pair channels
     - 5.72 um
     - 148 macro pins (84 inputs)
   * - Market-data strips
     - 10.04 um
     - one stage, 187 um2 with scan flops, and its port buffers

The market-data bus runs on M6 in the band over the level banks, between
y = 84.8 and 126.9 um. The port buffers and the inverters in line with them
are held in the strips with their stages (``strip_port_cells``), because
with the outer pairs against the strips the placer otherwise put them under
the band, and 1,603 nets then had to leave each strip through 1,557 tracks.

Pins keep release 1.4's edges, order along each edge and layers, listed
without coordinates in ``flow/batfish_pra_l4_pins.txt``. The floorplan
spreads each edge's pins over a region found from the placed macros, snapped
to its layer's tracks: ingress between the outer edges of the allocation
banks (x = 77.76 to 128.72 um), egress between the fill banks (x = 63.11 to
143.42 um) and the market-data bus beside the band. ``clk`` is at the north
centre on M7 and each chain port at the centre of its sixteenth of the die's
width on M5. The densest stretch has a mean step of 0.12 um, against release
1.4's 0.117 um.

The power grid keeps the base's pitches, which the smaller die does not
change: M1 and M2 rails, M5 straps over the macros, and an M8 and M9 mesh at
a 21.6 um pitch, so that each rail has an M9 strap every 10.8 um (19 M9 and
12 M8 strap pairs). The bumps stand on a 43.2 um pitch with 15 on each rail,
placed by ``scripts/bump_sources.py --balanced`` so that neither rail has
fewer feeds than the other. The sign-off reads 2.02% of drop on VDD and
1.85% on VSS.

The clock tree is the base's: a root under the ``clk`` pin, three taps down
the centre column, SLVT clock gates cloned over compact groups of registers,
the market-data stage-1 gates one tree level early and the SRAMs on an early
tap. The groups hold at most 32 registers, not 64, so that the stage-1
clones at the foot of the west strip drive their registers with no buffer
below them (``runs/19_lanes4.rst``). The 16 scan chains run on the same
ports in clock-leaf order, 914 or 915 flops each, and 52 spare clusters of
the base's mix (60 clusters scaled by 26,650 / 30,816 of the die) stay out of
the chains.

Area recovery (release 1.6)
---------------------------

Release 1.6 takes standard-cell area out of the engine and puts both blocks
on outlines derived again at 62% utilization. The function, the ports, the
12 macros, the memory map, both speed grades of ``batfish_pra`` and the
775.8 ps clock of ``batfish_pra_l4`` stay as they are. One RTL serves both
blocks. The eight-lane block leaves release 1.1's outline, which its own
synthesis filled to only 60.1%, and gets a derived outline, as the four-lane
block already had.

Where the area is
~~~~~~~~~~~~~~~~~

Synthesis flattens the design, and 42,101 of the flat netlist's 59,860 instances
carry no unit name. ``make unit-area`` therefore runs synthesis a second time
with each unit kept apart and sums the LEF area of every cell under each unit
(``scripts/unit_area.py``). The kept borders stop optimization across units,
so the sum is reconciled to the flat netlist that the outline is sized from.
The table gives release 1.5's RTL (run 21).

.. list-table:: Standard-cell area by unit at synthesis, release 1.5
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Eight lanes, registers
     - Eight lanes, um2
     - Four lanes, registers
     - Four lanes, um2
   * - Lanes
     - 6,840
     - 4,225.1
     - 3,393
     - 2,127.1
   * - Ingress
     - 4,739
     - 1,837.0
     - 4,739
     - 1,842.1
   * - Residue unit
     - 1,857
     - 996.2
     - 1,857
     - 1,003.8
   * - Sequencer
     - 1,564
     - 805.9
     - 1,565
     - 808.4
   * - Egress
     - 1,410
     - 541.5
     - 1,410
     - 543.5
   * - Market-data stages
     - 1,026
     - 344.9
     - 1,026
     - 344.9
   * - Reciprocal
     - 298
     - 205.5
     - 298
     - 211.1
   * - Lane pair
     - none
     - none
     - 326
     - 122.2
   * - Reset tree and top
     - 17
     - 8.4
     - 13
     - 7.9
   * - Sum of the units
     - 17,751
     - 8,964.5
     - 14,627
     - 7,011.0
   * - Flat synthesis
     - 17,688
     - 8,865.5
     - 14,627
     - 6,900.9
   * - Difference
     - 
     - +99.0 (+1.1%)
     - 
     - +110.1 (+1.6%)

Registers are 58% of the area, and the lanes hold 47% of the eight-lane
block. A lane holds 855 registers, of which 288 carry the 32-bit record
(quantity and slot) down all nine stages, 54 carry the exact product two
stages to the remainder test, and 101 are local copies of the level-wide
operands.

Candidates
~~~~~~~~~~

Each candidate was synthesized alone on release 1.5's RTL and timed on
release 1.5's routed layout at 711.1 ps, SS, with ``make group-timing``
(``flow/group_timing.tcl``), which gives the worst setup slack between
named register groups (``runs/21_area/group_timing_release15_1406.txt``). The flat saving of a candidate alone differs from its
share of the combined saving, because synthesis sizes the whole netlist
against its worst estimated path.

.. list-table:: Candidates, eight lanes (four lanes in parentheses)
   :header-rows: 1
   :widths: 22 16 30 32

   * - Candidate
     - Flat saving alone, um2
     - Paths at 711.1 ps (release 1.5 layout)
     - Cost
   * - Packet ring of 8 entries, not 16
     - 149.8 (311.6); ingress 275 um2 by unit
     - ring writes +98.0 ps, ring reads +43.5 ps
     - Ingress accepts fewer packets while egress is stalled
       (``doc/interface.rst``). Cycles a level, lane latency and egress
       beat rate unchanged.
   * - Exact product started at stage 4, not carried from stage 4 to 6
     - 115.6 (72.0); 54 registers a lane
     - product inputs +15.2 ps (unchanged paths), product to remainder
       test +41.0 ps
     - None. The product's operands are registers at stage 4 as at stage
       2, and the level-wide copy must hold under a row for two more
       cycles, which it already does for the grant (stage 1 to 8).
   * - Open flag formed in the lane, record quantity not carried
     - 334.7 (181.6); 137 registers a lane
     - quantity carry +30.3 ps, lane fill to sequencer +38.9 ps
     - None at the ports. The sequencer counts one flag a record in place
       of a 16-bit compare of fill and quantity, and a lane carries one bit
       of R != 0 from stage 2.
   * - Egress queue of 2 beats
     - not taken
     - 
     - A beat every second cycle. The locked residue test's header
       deadline fails (A2).
   * - Ingress beat FIFO of 2 beats
     - not taken
     - 
     - Two beats in three cycles, about 110 cycles a level against the
       locked 104 (A2).
   * - No local operand copies in the lanes
     - not taken
     - copies launch the worst paths, +13.9 to +15.2 ps
     - The level-wide operands would cross the block in the multiply's
       cycle (A2).
   * - Slots not carried beside the residue pipeline
     - not taken, about 190 um2
     - 
     - The slot would have to be read again from the level bank, whose
       port serves the leftover pass in every cycle.
   * - Synthesis at maximum effort
     - not taken, +29.4 um2
     - 
     - Larger, for timing that layout already meets.

The first three are taken. None changes the cycles a level (98 and 127 on
the workload), the lane latency or the egress stream. The power falls with
the registers that no longer clock (measured in ``runs/21_area.rst``).

Open flag
~~~~~~~~~

The sequencer counts the orders of a written row whose fill stays below
their quantity. Release 1.5 carried each record's quantity through the lane
for that compare. The lane now forms the answer itself. With R the remaining
quantity after the top grant, the fill is the kept share plus the grant, and
the quantity is R plus the grant, so an order stays open exactly when its
kept share is below R. Below fill-all the reciprocal leaves A' < T' (A < T,
and both lose the grant), so every share is below R and the order is open
exactly when R is not zero. At fill-all every order fills. The lane carries
R != 0 from stage 2 as one bit. An assertion in the lane checks A' < T'
below fill-all on every row, and another checks the flag against the
quantity that entered.

A first version formed the flag from three flags of R less the quotient,
picked by the correction at stage 8 (8,276.3 um2 at eight lanes). In the
lanes' range those flags could not change the result, so faults planted in
them passed every locked test, and they were taken out.

Outlines
~~~~~~~~

Both outlines follow the rule of the derivative: standard cells and macros at
62% of the core, the die 1.6 times as wide as it is high with the 2.16 um
inset, and the row count nearest the area. One row moves the eight-lane die
by about 116 um2. The goal of at most 29,000 um2 is met at 482 rows or fewer,
which the rule gives for up to 8,315 um2 of standard cells. Release 1.6 has
8,188.3 um2, which gives 481 rows (from 8,175 to 8,245 um2).

.. list-table:: Synthesized area, rows and die
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block
     - Standard cells, um2
     - Rows
     - Die, um
     - Die area, um2
   * - ``batfish_pra``, release 1.4's outline
     - 8,865.5
     - 498
     - 222.048 x 138.780
     - 30,815.8
   * - ``batfish_pra``, rule on release 1.5's RTL
     - 8,865.5
     - 490
     - 218.592 x 136.620
     - 29,864.0
   * - ``batfish_pra``, release 1.6
     - 8,188.3
     - 481
     - 214.704 x 134.190
     - 28,811.1 (goal 29,000)
   * - ``batfish_pra_l4``, release 1.5
     - 6,900.9
     - 462
     - 206.496 x 129.060
     - 26,650.4
   * - ``batfish_pra_l4``, release 1.6
     - 6,301.3
     - 453
     - 202.608 x 126.630
     - 25,656.3 (goal 25,657)

By unit, with the same kept borders as above (``runs/21_area``), the
changes fall where they were made:

.. list-table:: Standard-cell area by unit at synthesis, um2
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Eight lanes, 1.5
     - Eight lanes, 1.6
     - Four lanes, 1.5
     - Four lanes, 1.6
   * - Lanes
     - 4,225.1
     - 3,696.3
     - 2,127.1
     - 1,855.1
   * - Ingress
     - 1,837.0
     - 1,564.1
     - 1,842.1
     - 1,560.0
   * - Residue unit
     - 996.2
     - 1,011.3
     - 1,003.8
     - 998.6
   * - Sequencer
     - 805.9
     - 786.7
     - 808.4
     - 781.2
   * - Lane pair
     - none
     - none
     - 122.2
     - 102.0
   * - Egress, market-data stages, reciprocal, reset tree and top
     - 1,100.3
     - 1,102.0
     - 1,107.4
     - 1,099.5
   * - Sum of the units
     - 8,964.5
     - 8,160.4
     - 7,011.0
     - 6,396.4
   * - Flat synthesis
     - 8,865.5
     - 8,188.3
     - 6,900.9
     - 6,301.3

The centre column fits both cores. At eight lanes with release 1.4's
arrangement it needs 121.9 of the 129.87 um core, because the ring's saving
shrinks the ingress strip to 1,163 um2 of named cells. The four-lane block
keeps its 76 um ingress gap and needs 117.0 of 122.31 um, against 123.4 um
on the base's arrangement. The column check counts only cells that carry a
unit name, so it is a floor. ``make column-check-bad`` sees it stop on an
80% core at eight lanes and on the base's arrangement at four.

Wide-bank derivative (release 1.7)
----------------------------------

Release 1.7 adds a third block for partitions whose chip keeps fewer, wider
SRAM macros. ``batfish_pra_l4_wide`` is the four-lane engine with its eight
256x32 level banks replaced by four ``fakeram_256x64``, one per lane. The
function, the ports, the 775.8 ps clock, the schedule and the other four
macros are those of ``batfish_pra_l4``, and the locked testbench runs on it
unchanged. ``design_l4_wide.json`` defines ``PRA_LANES=4`` and
``PRA_LB_WIDTH=64``, and ``signoff/batfish_pra_l4_wide.toml`` signs it off
under the locked ``signoff/batfish_pra_l4_wide.limits.toml``. Release 1.6's
two blocks stay in the tree and rebuild byte for byte.

Memories
~~~~~~~~

.. list-table:: Level store of the four-lane blocks
   :header-rows: 1
   :widths: 36 32 32

   * - Item
     - ``batfish_pra_l4`` (release 1.6)
     - ``batfish_pra_l4_wide``
   * - Level banks
     - 8 ``fakeram7_256x32``, 8.36 x 42 um
     - 4 ``fakeram_256x64``, 16.72 x 42 um
   * - Signal pins of a bank
     - 75 on one edge at a 0.528 um pitch
     - 139 on one edge at a 0.288 um pitch
   * - Word of bank j at row address a
     - banks 2j and 2j + 1 hold records 2j and 2j + 1
     - bits 31:0 record 2j, bits 63:32 record 2j + 1
   * - Macros in all, macro area
     - 12, 8,730.1 um2
     - 8, 8,730.1 um2
   * - Level-bank inputs and clock pins
     - 336 and 8
     - 296 and 4
   * - Level-store SRAM power at full access rate
     - 8 x 1.2 = 9.6 mW
     - 4 x 1.97 = 7.87 mW (estimate)

Lane j takes records 2j and 2j + 1 of a row in the two cycles of the row
(``pra_lane_pair``), and ingress writes the eight records of a beat at one
address in one cycle. A 64-bit word holds exactly the two records of one
lane, so the wide bank j takes bits 64j + 63:64j of the beat and returns the
same bits of the row. The read data reaches ``pra_lane_pair`` in the same
order and cycle as from two narrow banks, so the derivative is the four-lane
block at every port, cycle for cycle. The two macros have the same timing
tables, so the level-bank paths keep their budgets.

The requirements give no power figure for a 256x64 macro. The estimate
interpolates in word width between the two 256-word figures that they give:

.. code-block:: text

   P(w)  = 1.2 + (3.5 - 1.2) x (w - 32) / (128 - 32) mW = 0.433 + 0.0240 w mW
   P(64) = 1.967 mW, 1.97 mW as locked in power.macro_mw

The level store then takes 7.87 mW in place of 9.6 mW. The sign-off also
charges each SRAM view a fixed 3.60 mW at 775.8 ps (1.345 pJ a clock edge
and 0.129 mW of leakage), whatever the macro's size, on top of
``power.macro_mw``. Four views fewer lower the sign-off's total by about
14.4 mW more than the estimate's saving, so the saving is stated on
``power.macro_mw`` alone, and total power and IR drop are given with the
views' share beside them.

The kit's simulation model of the 256x64 macro ORs each write into the old
word, so a reused slot would read the union of two levels, and a 0 bit of the
first write reads X in four-state simulation. ``macros/fakeram_256x64.sv``
replaces the word on a write, as the models of the other three macros do.

RTL
~~~

The level's design file sets the bank width, as it sets ``LANES``. The
256x32 loop keeps its label ``g_level_bank`` and its place in the
hierarchy, with its bound set to zero at 64 bits, because wrapping it in a
new block would rename every bank instance and net of the released blocks.
The wide banks sit in the labelled block ``g_level_wide`` around a loop of
``pra_lb_bank_wide``, which elaborates only at 64 bits and four lanes. Any
other pairing stops elaboration. The design file's ``macros`` list is the one
list of a level's macros that synthesis, the flow, the scripts and the make
rules read.

North band
~~~~~~~~~~

The topology is the four-lane block's: the level banks along the north edge
with a market-data strip at each end of the band, one lane under each bank,
the allocation-bank pair in the centre column with the residue unit in its
channel, and the fill banks on the south edge. A wide bank has all 139
signal pins on one edge, where a narrow pair had 75 on each of two edges
facing each other. The band can give each bank a channel of its own, or
put two banks on either side of one shared channel. The channel rule (hold
buffers for five per input at half density, or half an M5 track for each
pin, whichever is wider, plus both halos) gives:

.. list-table:: Arrangements of the band
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrangement
     - Channel
     - Band of banks and channels
     - Inner banks face
   * - Four-lane block, four narrow pairs
     - 5.72 um (148 pins, 84 inputs)
     - 4 x 22.44 = 89.76 um
     - their pair
   * - A channel for each wide bank
     - 5.51 um (138 pins, 74 inputs)
     - 4 x 22.23 = 88.92 um
     - outward, else the gap narrows to about 65 um
   * - Two wide banks on one channel
     - 8.80 um (276 pins, 148 inputs)
     - 2 x 42.24 = 84.48 um
     - the other bank of the pair

The derivative takes two banks on one shared channel, one pair in each half.
Banks 0 and 1 form the west pair and banks 2 and 3 the east pair, so lanes 0
and 1 stay in the west half and 2 and 3 in the east, as in the four-lane
block. Each pair sits next to the 76 um ingress gap of the four-lane block
(``ingress_gap`` in ``flow/batfish_pra_l4_wide.tcl``), its inner bank's pins
face the shared channel away from the gap, and 9.07 um is left between each
pair and its market-data strip. In both rows of pins the channel is set by
pin access, not by the hold buffers (148 inputs need 54 um2, a 2.6 um
channel).

The centre column needs the 84 um of the allocation banks and the ingress and
egress strips at 62%, as in the four-lane block. Its check runs in the
floorplan before placement:

.. code-block:: text

   need = 84 + 413 / (80.3 x 0.62) + 1,163 / (gap x 0.62) um
   gap = 76 um    need 117.0 um of the 122.58 um core
   gap = 60 um    need 123.5 um, stops (make wide-column-check-bad)

The 60 um gap is the one that release 1.4's arrangement leaves at four lanes.

Outline
~~~~~~~

The outline follows the rule of the other blocks from the derivative's own
synthesis at 775.8 ps: standard cells and macros at 62% of the core, the die
1.6 times as wide as it is high with the 2.16 um inset, and the row count
nearest the area. The macro area is unchanged, and the standard-cell area
rises by 49.4 um2 (0.8%) because synthesis maps the lane arithmetic a little
differently (68 fewer full adders, about 300 more inverters and XOR gates),
so the die grows by one row.

.. list-table:: Synthesized area, rows and die
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block
     - Standard cells, um2
     - Rows
     - Die, um
     - Die area, um2
   * - ``batfish_pra_l4``, release 1.6
     - 6,301.3 (41,985 cells)
     - 453
     - 202.608 x 126.630
     - 25,656.3
   * - ``batfish_pra_l4_wide``
     - 6,350.7 (42,754 cells)
     - 454
     - 203.040 x 126.900
     - 25,765.8 (goal 25,766)

The die goal of ``signoff/batfish_pra_l4_wide.toml`` is the derived die
rounded up, under the locked backstop of 26,000 um2. The floorplan check
(``make wide-check``) holds 62%, 1.6:1 and the goal. Pins keep release
1.4's edges, order along each edge and layers from ``flow/pin_order.txt``
and are placed by query in the regions of this floorplan. The M6
market-data band, the grid, the bumps, 50 spare clusters (the base's 60
scaled by the die) and the 16 scan chains are derived for this outline by
the same scripts as for the other blocks.

Budgets
~~~~~~~

Every target of the four-lane block stands at 775.8 ps, with the same
limits: setup at SS with 5% OCV and 23 ps, hold at SS and FF with 8 ps,
shift, the port budgets, both loops single-cycle with no exception, the
clock-gate enables, port-register skew within 38.8 ps and insertion delay
at most 400 ps, lane latency at most 12 cycles, the market-data bus at
exactly two cycles, at most 136 cycles a level, SLVT at most 35%, IR drop at
most 3% per rail, M1 to M7 signal and M8 and M9 power. The logic power on
``test=workload,seed=6`` is at most 21.9 mW (release 1.6's 21.44 mW plus 2%),
so that the logic does not spend the level store's saving.
