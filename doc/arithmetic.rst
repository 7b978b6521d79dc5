Lane arithmetic
===============

Each divider lane turns one resting order into its pro-rata share
``floor(A' x r / T')``, where ``r`` is the order's remaining quantity, ``A'``
the remaining aggressor quantity and ``T'`` the remaining level total. A lane
has no divider. The reciprocal unit computes one ratio per level, and every
lane multiplies by it, estimates the quotient with a fixed-width product and
then corrects the estimate with one exact multiply and compare. The result is
always the exact floor.

Widths
------

===========  ======  ===================================================
Quantity     Bits    Range
===========  ======  ===================================================
``r``        16      0 to 65535
``A'``       24      ``0 <= A' < T'``
``T'``       24      1 to 2^24 - 1
``F``        20      ``F = floor(A' x 2^20 / T')``, below 2^20
``Qe``       16      the estimate, never above ``r``
remainder    27      signed, ``A' x r - Qe x T'`` modulo 2^27
===========  ======  ===================================================

``RATIO_FRAC`` and ``RATIO_W`` in ``pra_pkg`` are both 20. Because
``A' < T'``, the ratio is below one and its 20 fraction bits are all that you
need to store.

Ratio
-----

The reciprocal unit (``pra_recip``) divides ``A' x 2^20`` by ``T'`` with the
restoring divider ``pra_serial_div``, one quotient bit a cycle. The numerator
has 44 bits, but its top 24 bits are ``A'``, which is below the divisor, so the
top 24 quotient bits are zero. The divider detects that case when it starts,
loads ``A'`` as its partial remainder and runs the remaining 20 steps only.
Any other numerator takes all 44 steps.

=====  ==================================================================
Cycle  Step in ``pra_recip``, counted from the ``start`` cycle
=====  ==================================================================
0      Capture A, T, the top order and the fraction P
1      ``A x P`` in two registered 24 x 4 parts, ``fill_all = A >= T``
2      ``g = min(q_top, floor(A x P / 128))``, or 0
3      ``A' = A - g`` and ``T' = T - g``
4      Divider start, unless ``fill_all``
25     Divider done
26     ``done``, with F, g, A', T' and ``fill_all`` held until the next start
=====  ==================================================================

A level that fills completely gets ``done`` in cycle 5 with ``F = 0``.

Quotient estimate
-----------------

The exact product ``r x F`` has 36 columns, and the estimate keeps the 16
integer columns 20 to 35. A fixed-width multiplier computes only the partial
products in the columns that can reach them. This lane keeps four guard
columns (16 to 19) below the integer part, drops columns 0 to 15, and adds a
constant of half an output unit (8 in units of column 16). Row ``j`` of the
partial-product array then contributes ``F[j] x floor(r x 2^j / 2^16)``. The
estimate ``Qe`` is bits 19 to 4 of the 20-bit column sum.

This is the constant-correction scheme, in which a number of columns beyond
the output is kept and a constant stands for the rest (the dissertation on
truncated multipliers with linear compensation, section 1.3.2, Constant
Correction Methods, and the introduction of the paper *A Low Error and High
Performance Multiplexer-Based Truncated Multiplier*). A compensation that
depends on the inputs would lower the mean error, but the correction step
below needs a bound on the worst case only, and a constant gives the simplest
one.

Error bound
-----------

Let ``x = A' x r / T'`` be the exact quotient, and write

- ``e_ratio = r x (A' x 2^20 / T' - F) / 2^20``, the loss from truncating the
  ratio, and
- ``e_drop``, the value of the dropped columns, in output units.

Then the column sum, in output units, is ``z = x - e_ratio - e_drop + 1/2``
and ``Qe = floor(z)``. Both losses are never negative. Their largest values,
for 16-bit ``r``, are:

- ``e_ratio < (2^16 - 1) / 2^20``, because the ratio's fraction is below one,
- ``e_drop <= (15 x 2^16 + 1) / 2^20``, reached with all bits of ``r`` and
  ``F`` set. This is the maximum absolute error of a multiplier that drops
  whole columns (the dissertation on truncated multipliers with linear
  compensation, chapter 2, sections 2.2, Error Analysis for Truncated
  Multiplier, and 2.7, Maximum Absolute Error), here with the product taken
  16 bits by 20.

Together they are below ``2^20 / 2^20 = 1``, so ``0 <= e_ratio + e_drop < 1``
and

    ``x - 1/2 < z <= x + 1/2``.

The estimate therefore errs in both directions, by at most one unit:

    ``floor(x) - 1 <= Qe <= floor(x) + 1``.

The overestimate reaches half a unit before the floor whenever nothing is
dropped and ``x`` has a fraction of one half or more. For example, ``A' = 7``,
``T' = 8``, ``r = 3`` gives ``x = 2.625``, ``z = 3.125`` and ``Qe = 3``, one
above the floor of 2. The underestimate comes close to half a unit when ``r``
and ``F`` have all low bits set. The figures below are the extremes seen by
the model.

With three guard columns the dropped columns alone could reach
``(31 x 2^16 + 1) / 2^20``, almost two units, and an estimate two below the
floor could not be ruled out. Four is the smallest number of guard columns
for which one correction step is enough.

Correction
----------

The lane forms the remainder ``A' x r - Qe x T'``. Since ``Qe`` is within one
of ``floor(x)``, the remainder lies in ``[-T', 2T')``, which is inside
``(-2^24, 2^25)``. It needs 26 bits as a signed number, and the lane uses 27.
Any value in that range is recovered exactly from the low 27 bits of the two
products, so the lane computes only those bits of ``A' x r`` and ``Qe x T'``.

- If the remainder is negative, the share is ``Qe - 1``.
- If the remainder is ``T'`` or more (tested as the sign of the remainder
  minus ``T'``), the share is ``Qe + 1``.
- Otherwise the share is ``Qe``.

After one step the remainder lies in ``[0, T')``, so the share is exactly
``floor(x)``. ``Qe = 0`` always has a remainder of at least zero, and
``Qe <= r``, so the corrected share never leaves 16 bits.

Fill
----

The lane then applies the allocation rule:

- A share below the minimum lot L becomes zero.
- The top order gets its grant g added back. Its remaining quantity was
  ``r = q - g`` from the start, and the grant itself is never zeroed.
- When ``fill_all`` is set, the estimate is replaced by ``r`` and neither
  correction nor the minimum lot applies, so the fill is ``q``.
- The lane also flags an order whose fill stays below its quantity, for the
  count of open orders. Below ``fill_all``, A < T and both lose the grant, so
  A' < T', every share is below ``r`` and the flag is ``r != 0``. At
  ``fill_all`` every order fills and the flag is 0.

Pipeline
--------

Every step has its own register stage, and no stage holds a whole 24 x 16
multiply. Each multiplier is split into registered groups: ``A' x r`` into four
slices of ``A'`` of 6 bits, ``Qe x T'`` into three slices of ``Qe``, and the
fixed-width product into four groups of five rows. The next stage adds the
group results.

=====  =============================================================
Stage  Step in ``pra_lane``
=====  =============================================================
1      Capture q from the level bank (about 218 ps after the edge)
2      ``r = q - g`` for the top order
3      Group sums of the estimate
4      ``Qe``
5      Slice products of ``Qe x T'`` and of ``A' x r``, ``fill_all`` bypass
6      ``Qe x T'`` and ``A' x r`` (low 27 bits each)
7      Remainder and its two sign tests
8      Corrected share
9      Minimum lot, top-order grant, fill and open-flag registers
=====  =============================================================

``LANE_DEPTH`` is 9. Inputs present in cycle c give ``fill`` in cycle
c + 9, so a level-bank read in cycle 0 reaches the allocation-bank macro in
cycle 10, two cycles inside the limit of 12. Assertions in ``pra_lane`` check
the valid, slot, fill and open-flag timing against ``LANE_DEPTH``. Since
release 1.6 the exact product starts from ``r`` carried to stage 4, so that it
is ready beside ``Qe x T'`` without two carry stages. The level-wide
operands are copied into lane registers every enabled cycle, which is safe
because they are stable for a whole pass.

Verification
------------

``model/lane_arith.py`` is a bit-accurate model of the ratio, the column sum
with its guard columns and constant, and the modular remainder with both
corrections. It compares every result with ``floor(A' x r / T')``, prints the
extremes of the estimate's error and exits with 1 on any mismatch. It runs the
same design at two reduced widths, each exhaustively over every ``T'``, every
``A' < T'`` and every ``r``. Both keep the full design's proportions: the
ratio has four more fraction bits than ``r`` has bits, and the guard columns
are chosen so that the bound above is exactly one unit. It then runs 2^24
random cases and the directed cases at full width. You run it as
``python3 model/lane_arith.py``, which takes about half a minute.

===================================  ===========  ===========  ===========
Run                                  Cases        Decrements   Increments
===================================  ===========  ===========  ===========
r 8, T' 9, ratio 12, 3 guard bits    33,488,896   10,302,683   29,478
r 4, T' 12, ratio 8, 2 guard bits    134,184,960  45,312,908   261,668
Full widths, random and directed     16,777,229   4,320,427    10,953
===================================  ===========  ===========  ===========

No run had a mismatch. At full width the largest overestimate before the
floor was +0.5 (``A' = 7``, ``T' = 8``, ``r = 3``) and the largest
underestimate was -0.4961 (``A' = 16777214``, ``T' = 16777215``,
``r = 65535``). The deepest case that needed the increment was -0.4375
(``A' = 16776703``, ``T' = 16777215``, ``r = 65535``), which gives an
estimate of 65532 for an exact share of 65533. The option ``--drop increment``
or ``--drop decrement`` leaves one step out, and the model then fails in
every run.

The lane testbench (``tests/unit/pra_lane_tb.sv``) drives these directed
cases, random levels, minimum-lot zeroing, the top order and ``fill_all``
through the RTL and checks each fill and its cycle against the exact formula.
