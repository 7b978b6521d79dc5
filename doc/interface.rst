Interface
=========

batfish-pra takes crossed price levels from the book partition on one 256-bit
stream and returns one fill packet per level on another. It also passes the
feed encoder's 512-bit market-data bus from its west edge to its east edge.
Everything is clocked by ``clk`` and reset by ``rst_n``.

Ports
-----

=================  =====  ======  ====  ============================================
Port               Dir    Width   Edge  Use
=================  =====  ======  ====  ============================================
``clk``            in     1       N     The only clock, 775.8 ps or 711.1 ps [#]_
``rst_n``          in     1       N     Synchronous reset, active low
``in_valid``       in     1       N     Book ingress beat offered
``in_ready``       out    1       N     Book ingress beat accepted at this edge
``in_data``        in     256     N     Book ingress beat
``out_valid``      out    1       S     Fill egress beat offered
``out_ready``      in     1       S     Fill egress beat taken at this edge
``out_data``       out    256     S     Fill egress beat
``md_in_valid``    in     1       W     Market-data beat present
``md_in_data``     in     512     W     Market-data beat
``md_out_valid``   out    1       E     Market-data beat present, two cycles later
``md_out_data``    out    512     E     Market-data beat, two cycles later
``scan_en``        in     1       N     Scan shift enable, 0 in functional mode
``scan_in``        in     16      N     Scan chain inputs
``scan_out``       out    16      S     Scan chain outputs
=================  =====  ======  ====  ============================================

.. [#] 775.8 ps (1.2890625 GHz) in every release, and 711.1 ps (1.40625 GHz)
   from release 1.4, which is signed off at both. The function, the
   latencies and the behavior at the ports are the same at both periods.

Every output is driven straight from a register. A beat moves on a rising
edge of ``clk`` at which both valid and ready are high. A sender must hold a
beat and its valid until it is taken, and a receiver may raise or drop ready
at any time. Note that ``in_ready`` can be high while ``in_valid`` is low.
A data output is not defined while its valid is low. From release 1.2,
``out_data`` holds the last beat that it carried there, outside the reset
window. Within the window every clock gate is open, so the output register
keeps loading and ``out_data`` is not defined there.

Ingress stream
--------------

The ingress stream carries packets of whole beats. Every packet starts with a
header beat, and only a level packet has more beats after it. The framing is
positional: record beats use all 256 bits, so the engine finds the next header
by counting the record beats of the current level.

Header beat
~~~~~~~~~~~

=========  ======================================================
Bits       Field
=========  ======================================================
1:0        Kind: 1 level, 2 configuration, 0 and 3 unknown
7:4        Product class, 0 to 15
16:8       Order count N (level only)
31:16      Minimum lot L (configuration only)
47:32      Leftover quantum Q (configuration only)
55:32      Aggressor quantity A, 24 bits (level only)
55:48      Top-order fraction P in 1/128ths (configuration only)
95:64      Tag, returned unchanged in the answer
others     Reserved, ignored
=========  ======================================================

Bits 31:16 and 55:32 overlap between the two kinds. The kind decides how they
are read.

Record beat
~~~~~~~~~~~

A level header with 1 to 256 orders is followed by ceil(N/8) record beats.
Record k of a beat (k = 0 to 7) sits in bits 32k+31 to 32k and describes one
resting order, oldest first across the whole level.

=========  ======================================
Bits       Field
=========  ======================================
15:0       Resting quantity q, 0 to 65535
31:16      Order slot, returned with its fill
=========  ======================================

Records past N in the last beat are ignored.

Malformed packets
~~~~~~~~~~~~~~~~~

A level header with N = 0 or N > 256 is rejected. It has no record beats, so
the beat after it is read as a header. It is answered with a fill header of
status 1 and no record beats.

A configuration with P > 128 or Q = 0 is rejected. The class table keeps its
old entry, and the answer carries status 1 and the entry as it stands.

A header of kind 0 or 3 is consumed as a one-beat packet and answered with an
answer beat of status 2.

No input sequence can stop the engine. The longest level, in cycles, is given
in the plan under Leftover passes.

Egress stream
-------------

The engine answers every ingress packet with one egress packet, in the order
in which the ingress packets arrived. A level gets a fill header and
ceil(N/8) fill record beats, every order listed, zero fills included. A
configuration or an unknown kind gets one answer beat.

Fill header
~~~~~~~~~~~

=========  ======================================================
Bits       Field
=========  ======================================================
1:0        Kind, 1
3:2        Status: 0 done, 1 rejected (N = 0 or N > 256), 3 zero
           aggressor (A = 0, release 1.3)
7:4        Product class, as received
16:8       Order count N, as received
55:32      Aggressor quantity A, as received
95:64      Tag, as received
119:96     Filled quantity, the sum of all fills, min(A, T)
143:120    Level total T, the sum of all resting quantities
159:144    Leftover passes run, 0 when none was needed
175:160    Top-order grant g
183:176    Position of the top order in the level, 0 to 255
184        Top order present
215:192    Pro-rata residue R (release 1.1)
others     Zero
=========  ======================================================

A rejected level carries status 1, its class, count, aggressor and tag, and
zero in every result field.

From release 1.3 (ECO 2) a level with a valid count and A = 0 carries status
3, so that you can tell a level that crossed with no aggressor quantity from
one that filled. Its other fields and its record beats are those that release
1.2 gives, every fill zero, also where T = 0 or the class grants a top-order
fraction. A rejected level keeps status 1 whatever A, and A = 1 or more keeps
status 0. Releases 1.0 to 1.2 give status 0 for a valid level with A = 0.
Configuration answers and the answers to unknown kinds are unchanged.

The residue R is A' less the sum of the shares after the minimum-lot rule,
which is the quantity that the leftover passes hand out (step 5 of the
allocation rule below). It is 0 when A >= T and in a rejected level's
header. Release 1.0 gives 0 in bits 215:192 of every fill header, and
release 1.1 (ECO 1) gives R there. The largest R of the plan's cases is
16,776,959, for minimum lot 65535, quantum 1, fraction 0, 256 orders of
65535 and A = T - 1.

The top order is the oldest order with q >= L of the level's class. It is
reported present exactly when it exists, A < T and the fraction P is not
zero, also where its grant g is 0. When it is not present, bits 184:160 are
zero.

Fill record beat
~~~~~~~~~~~~~~~~

Record k of a beat (k = 0 to 7) sits in bits 32k+31 to 32k and answers
ingress record k of the matching record beat.

=========  ======================================
Bits       Field
=========  ======================================
15:0       Fill quantity, 0 to q
31:16      Order slot, as received
=========  ======================================

Records past N in the last beat are zero.

Answer beat
~~~~~~~~~~~

=========  ======================================================
Bits       Field
=========  ======================================================
1:0        Kind, as received (2, or 0 and 3 when unknown)
3:2        Status: 0 written, 1 rejected, 2 unknown kind
7:4        Product class, as received
31:16      Minimum lot of the class entry, after the write
47:32      Leftover quantum of the class entry, after the write
55:48      Top-order fraction of the class entry, after the write
95:64      Tag, as received
others     Zero
=========  ======================================================

An unknown kind returns zero in bits 55:16.

Product-class table
-------------------

The class table is the only programmer-visible state. It has 16 entries,
written only by configuration packets and read back only through their
answers.

=============  ======  ========  ===============================================
Field          Width   Reset     Meaning
=============  ======  ========  ===============================================
Minimum lot L  16      1         Shares under L become zero. L = 0 zeroes none
Quantum Q      16      1         Most that one leftover pass grants one order
Fraction P     8       0         Top-order share of A, in 1/128ths, 0 to 128
=============  ======  ========  ===============================================

A level takes a copy of its class entry when its header is accepted. A
configuration packet changes the table at once, so it applies to every level
whose header arrives after it and to none that arrived before, however far
those levels are from done.

Allocation rule
---------------

For a level of N orders with quantities q(0) to q(N-1), oldest first, and the
class entry (L, Q, P):

1. T is the sum of all q. If A >= T, every order fills completely.
2. Otherwise the top order is the first order with q >= L. If there is one and
   P > 0, it is granted g = min(q(top), floor(A x P / 128)), otherwise g = 0.
3. With A' = A - g and T' = T - g, each order gets the share
   floor(A' x r / T') on its remaining quantity r, which is q less g for the
   top order and q for the others.
4. A share under L becomes zero. The top-order grant is never zeroed.
5. The residue R = A' less the sum of the shares is handed out in leftover
   passes. A pass visits the orders oldest first and grants each
   min(Q, room, residue left), where room is q less the fill so far.
   Passes repeat until R = 0.
6. Each fill is its grant g, its share and its leftover grants. The fills sum
   to min(A, T).

A leftover pass may grant several rounds at once. At the start of each
leftover pass the engine counts the open orders O, those with room > 0. If
R >= 2 x O x Q, the pass grants each order min(m x Q, room) with
m = floor(R / (O x Q)), otherwise it is a single round (m = 1). Because
m x O x Q <= R, the residue never runs out inside a multi-round pass, and the
fills are exactly those of m single passes. The pass count in the fill header
counts passes run this way.

A leftover pass that neither ends the level nor fills an order leaves
R < O x Q, so of any two passes that do not end the level, one fills an order.
A level of N orders therefore needs at most 2N + 1 leftover passes.

Ordering and shared resources
-----------------------------

=============================================  ================================================
Requests that meet                             Outcome
=============================================  ================================================
Configuration write and a later level header   The level uses the new entry
of the same class
Level header and a later configuration write   The level keeps the entry it copied
of the same class
Two configuration writes to one class          The later one wins; each answer shows the entry
                                               after its own write
Fill packets and answers on egress             Strictly in ingress arrival order
Ingress write and pass read on a level-bank    The pass read goes first. The ingress write
port in one cycle                              waits, and ``in_ready`` falls when the ingress
                                               buffer is full
Two passes on one allocation bank              Never: a pass starts after the last write of the
                                               pass before
Pass write and egress read of a fill-output    Never: level n writes bank n mod 2, and its
bank                                           passes wait until egress has read level n-2
Residue capture of level n and the fill        Never (release 1.1): level n starts only after
header of level n-2, on one result entry       egress has read level n-2's last fill row, which
                                               follows its header into the egress queue
=============================================  ================================================

Reset
-----

``rst_n`` is sampled at the north edge and reaches every register through a
register tree of depth D = 3. If ``rst_n`` is low at rising edge e, every
register of the engine holds its reset value after edge e + 3. If edge e1 is
the first to sample ``rst_n`` high again, the engine runs from edge e1 + 3 on.

The reset window of every port therefore runs from three edges after the pin
falls to three edges after it rises. Within it:

- ``in_ready``, ``out_valid`` and ``md_out_valid`` are low.
- A market-data beat offered is dropped.
- No ingress beat is taken.

``in_ready`` is high after edge e1 + 3, so the first ingress beat can move at
edge e1 + 4. Outside the window the market-data bus is exactly two cycles from
pin to pin: a beat sampled at edge e leaves on ``md_out_*`` after edge e + 1,
for the receiver to take at edge e + 2. If ``rst_n`` is low at edge e, a
beat sampled at edge e + 2 is dropped as well. Outside the window
``md_out_data`` holds its last beat while ``md_out_valid`` is low. Within the window the data
registers keep loading, because every clock gate opens during reset, so
``md_out_data`` is not defined there.

Reset clears every level slot and every pending answer, and loads the default
entry into all 16 classes. The level banks, allocation banks and fill-output
banks are not cleared, and are never read before they are written.

``rst_n`` must stay low for at least 16 cycles, which covers the reset depth
and the longest pipeline. It is shared with the book partition and the
egress receiver, and restarts framing on both streams. The sender abandons a
packet that the reset interrupted and starts again with a header, and the
receiver drops a packet that it had only partly received. The first beat on
either stream after reset is a header.

Four-lane derivative
--------------------

``batfish_pra_l4`` has the ports, pins, packet formats, allocation rule,
ordering and reset behavior described here, and returns the same egress
stream for the same ingress stream. Only the latency and throughput of a
level differ, since its four lanes take each row of the allocation pass in
two cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - ``batfish_pra``
     - ``batfish_pra_l4``
   * - Cycles a level on a stream of 256-order levels with one leftover pass
     - 98
     - 127
   * - Engine cycles of one such level, capture to next capture
     - 95
     - 127
   * - Allocation pass of a 256-order level
     - 32 reads
     - 32 reads over 63 cycles
   * - Market-data bus, pin to pin
     - 2 cycles
     - 2 cycles

A level's fill packet therefore starts up to about 32 cycles later than on
``batfish_pra``, and ``in_ready`` falls sooner under a sustained stream, when
the eight level slots fill. A receiver that works with one block works with
the other, because neither the order of the egress stream nor the handshake
changes.

Wide-bank derivative
--------------------

``batfish_pra_l4_wide`` (release 1.7) is ``batfish_pra_l4`` with its eight
256x32 level banks replaced by four 256x64 banks, one for each lane. Bank j
keeps record 2j of a row in bits 31:0 of its word and record 2j + 1 in bits
63:32, which are the two records that lane j takes from the row. The block
has the ports, edges, packet formats, allocation rule, ordering, reset
behavior and scan of ``batfish_pra_l4``, at 775.8 ps only. For the same
ingress stream and the same ``out_ready`` it drives the same ``in_ready``,
``out_valid``, ``out_data`` and market-data bus as ``batfish_pra_l4`` in
every cycle.

Its figures are therefore those of ``batfish_pra_l4`` in the table above and
in the release 1.6 column of the table under Egress backpressure and beat
rate. A stream of 256-order levels with one leftover pass moves at 127
cycles a level, and each lane still writes its allocation row 11 cycles
after its bank read.

Two runs hold the block to this. ``make compare-wide`` runs it against
release 1.6's four-lane RTL in strict mode, where both get the same input
in every cycle and every output is compared after every rising edge of
``clk``, on four seeds of 2,000,000 cycles with resets and egress stalls. The
run stops before its first cycle unless the old side elaborates eight 256x32
level banks and the new side four 256x64 banks. ``make port-check`` measures
the figures of the egress backpressure table on the block and compares them
with the release 1.6 column of ``batfish_pra_l4``.

Egress backpressure and beat rate
---------------------------------

While you hold ``out_ready`` low, ingress keeps taking packets until its
buffers are full. Every packet holds an entry of the packet ring from its
header until egress starts its answer, and a level also holds one of the eight
level slots until egress has read its fill rows. A rejected level holds no
level slot. Release 1.6 halves the ring to 8 entries in both blocks, so
ingress stops after 17 configuration packets instead of 25. The figure 17
holds for every one-beat packet (configuration, unknown kind or rejected
level). Of these, six wait in egress (four answers in its queue, one on
the port and one being formed), eight in the ring and three in the ingress
beat buffer. Levels of 256 orders are held back by the level slots before the
ring fills, so their count does not change.

The figures are taken with ``out_ready`` low from reset, or from any state in
which every accepted packet has been answered, and a sender that offers
packets back to back. A packet counts when every one of its beats was
accepted. ``in_ready`` then stays low until ``out_ready`` rises, and every
accepted packet is answered in order.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``batfish_pra`` release 1.4
     - ``batfish_pra`` release 1.6
     - ``batfish_pra_l4`` release 1.5
     - ``batfish_pra_l4`` release 1.6
   * - Configuration packets accepted while egress is stalled
     - 25
     - 17
     - 25
     - 17
   * - Level packets of 256 orders accepted while egress is stalled
     - 8
     - 8
     - 8
     - 8
   * - Cycles of a fill packet of 256 orders (33 beats), ``out_ready`` high, header not waiting in the egress queue
     - 35
     - 35
     - 35
     - 35
   * - Cycles from one answer to the next, configuration packets back to back, ``out_ready`` high throughout
     - 2
     - 2
     - 2
     - 2

With ``out_ready`` high, egress sends the record beats of a fill packet one a
cycle, starting at most three cycles after the header, and exactly three when
the header did not wait in the egress queue. Answers to configuration packets
and unknown kinds are formed every second cycle, and answers that waited in
the egress queue leave one a cycle. On a sustained stream of levels, fill
packets leave at the rate of the levels themselves (see the table of the
four-lane derivative), so egress is not the limit.

Scan
----

In shift mode ``scan_en`` is high and ``clk`` runs at 10 ns. The 16 chains run
from ``scan_in[i]`` at the north edge to ``scan_out[i]`` at the south edge.
In the RTL the scan outputs are tied low, and the chains are stitched after
placement. In functional mode ``scan_en`` must be held low.
