greenfinch-dpc adaptation engine
================================

The adaptation engine (``rls_engine``) sits in the spine and retrains the
eight correctors in turn by recursive least squares. For each phase it keeps
the inverse correlation matrix in square-root-free factored form,
P = U D U^T with U unit upper triangular and D diagonal, together with the
weight vector w. An update takes one history window and one loopback error,
moves the factor and the weights, and writes the K new 16-bit coefficients
into the phase's inactive coefficient bank, followed by a swap. All
arithmetic is a 24-bit floating-point format. The bit-exact reference is
the Python model in ``model/fp24.py`` and ``model/rls.py``. The RTL must
match it bit for bit, so every rule below is written down exactly once,
either here or in the model.

Number format
-------------

A value has a sign bit [23], an 8-bit biased exponent [22:15] and 15 stored
fraction bits [14:0] under a hidden one, so the mantissa has 16 bits. This
is the 24-bit format of "Radar Array Processing", Chapter 5, Sect. 5.4.5.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - value
     - (-1)^s x 1.f x 2^(e - 127) for e = 1 to 255
   * - zero
     - any pattern with e = 0. Results are always +0 (``0x000000``)
   * - range
     - 2^-126 (``0x008000``) to (2 - 2^-15) x 2^128 (``0x7FFFFF``)
   * - rounding
     - the exact result is rounded to 16 significant bits, to nearest even
   * - underflow
     - a rounded result below 2^-126 is flushed to +0
   * - overflow
     - a rounded result above the largest value saturates to ``0x7FFFFF``
       or ``0xFFFFFF``
   * - specials
     - there are no denormals, infinities or NaNs, and e = 255 is an
       ordinary exponent

Every multiply and every add is rounded on its own. There is no fused
multiply-add, and sums are taken in exactly the order given below.
Negation flips the sign bit of a non-zero value and is exact. A product
with a zero operand is +0, and x + 0 = x exactly.

The reciprocal is defined by its integer recipe rather than by exact
rounding. Let M be the 16-bit mantissa of x (2^15 <= M < 2^16) and e its
biased exponent. A 256-entry table, indexed by M[14:7], holds
T = round(2^26 / (2^15 + 128 i + 64)), an 11-bit value. One Newton step
gives y = T (2^27 - M T), and the result mantissa is (y + 2^20) >> 21 with
the biased exponent 253 - e. When M = 2^15 the result is exact, with
mantissa 2^15 and exponent 254 - e. A zero operand gives zero, and an
exponent below 1 flushes the result to zero. The result lies within 0.74
units in the last place of 1/x, and 97% of results are exactly rounded.
For example, the reciprocal of lambda (``0x3F7E00``) is ``0x3F8102``.

Some constants, as stored patterns:

.. list-table::
   :header-rows: 1

   * - name
     - value
     - pattern
   * - 1
     - 1.0
     - ``0x3F8000``
   * - lambda
     - 1 - 2^-7
     - ``0x3F7E00``
   * - 1/lambda, rounded
     - 1 + 2^-7 + 2^-14
     - ``0x3F8102``
   * - d0 (initial diagonal)
     - 1.0
     - ``0x3F8000``
   * - ceiling (diagonal)
     - 1.0
     - ``0x3F8000``

Terms, error and coefficients
-----------------------------

The engine forms the K terms from the window codes by the integer rule of
the interface document ("greenfinch-dpc interface", section Sample path).
The linear taps x0 to x3 come first, then the pairwise products, each
rounded at 2^-13 and saturated to [-8192, 8191]. Every term fits the
mantissa, so its conversion is exact.

``lb_error`` is the DAC output minus the intended code, so the a priori
error of the regression is epsilon = -``lb_error``, converted exactly
(+32768 is 2^15). The corrector adds sum c[k] t[k] 2^-16, so the weight
w[k] stands for c[k] x 2^-16. A weight is converted to a coefficient as
round(w x 2^16), rounded to nearest even and saturated to [-32768, 32767].
Seeding uses the inverse, w[k] = c[k] x 2^-16, which is exact.

Algorithm
---------

The reference gives the square-root-free Givens rotation for the forward
factor R = D_R^(1/2) R_bar ("Radar Array Processing", Chapter 5, Sect.
5.4.4 and Fig. 5.5). Its boundary cell j takes the rotated input z_j and
the scale factor delta_j and computes

::

    d'_R = beta^2 d_R + delta_j z_j^2
    delta_(j+1) = delta_j beta^2 d_R / d'_R

and the internal cells update the row of R_bar. Solving R_bar w = -u needs
a back-substitution, which the engine avoids by keeping the inverse instead:
U = R_bar^-1 and D = D_R^-1, so P = U D U^T. With beta^2 = lambda and the
substitution

::

    delta_j = lambda / alpha_j,   z_j = f_j = (U^T t)_j

the boundary recurrence turns into a running sum. Inverting d'_R gives

::

    alpha_(j+1) = alpha_j + d_j f_j^2
    d'_j = d_j alpha_j / (alpha_(j+1) lambda)

and the reference's scale update, delta_(j+1) = c delta_j, becomes the
running sum itself. It starts from alpha_0 = lambda, which is delta_0 = 1
as in the reference. Applying the same
rotations to the columns of U gives the inner updates, and the rotation
matrix's last row (Sect. 5.5.2) gives the unnormalised gain b, with the
conversion factor gamma = lambda / alpha_K and the gain g = b / alpha_K.
This is Bierman's U-D update with a forgetting factor. For a window with
terms t and error epsilon, the engine computes, with j and i from 0:

1. Prepass. For every column j, f_j = t_j + sum over i < j of u_ij t_i,
   summed in the order given below.
2. Scalars. v_j = d_j f_j, alpha_(j+1) = alpha_j + (v_j f_j),
   r_j = recip(alpha_j) (r_0 = 1/lambda, the constant above).
3. Rotation factors. p_j = -(f_j r_j) and
   d'_j = (d_j (alpha_j r_(j+1))) / lambda, with the limits below.
4. Rotations. b_j starts as v_j. For j = 1 to K-1 and every i < j:
   u'_ij = u_ij + (b_i p_j), then b_i = b_i + (u_ij v_j), with the old u_ij.
5. Weights. s = epsilon r_K and w'_i = w_i + (b_i s).

Division by lambda is a multiply by the rounded 1/lambda. The parentheses
show every rounding: each product and each sum is rounded on its own.

The prepass order suits the memory, which delivers two values per clock.
Column j is read as words of two values (u_0j and u_1j, then u_2j and u_3j,
and so on). For every word the two products are added first (a product
with a missing partner is paired with +0). The pair sums of even words
accumulate onto t_j, those of odd words onto +0, and f_j is the sum of the
two accumulators. For example, f_5 = ((t_5 + q_0) + q_2) + q_1 with
q_0 = (u_05 t_0) + (u_15 t_1), q_1 = (u_25 t_2) + (u_35 t_3) and
q_2 = (u_45 t_4) + 0.

The only dependency that runs from column to column is the running sum
alpha: one add per column. The reciprocals, the rotation factors and the
inner updates all hang off it and pipeline behind it, and the gain b_i of
each row forms its own short chain of adds.

Limits
------

The running sum can only grow (each d_j f_j^2 is non-negative), so alpha
is at least lambda and is never zero. It can still saturate after a long
run of growth, and then its reciprocal flushes to zero. A rotation j whose
divisor has a zero reciprocal (r_(j+1) = 0) is skipped. Then p_j = 0, so
column j of U is unchanged, and d'_j = d_j. Every later reciprocal is then
zero as well, so s = 0 and the weights stay as they were.

A diagonal value d1 = d_j (alpha_j r_(j+1)) above the ceiling is stored as
it is, without the division by lambda. Without excitation in some direction
its diagonal value would otherwise grow by 1/lambda on every update and
overflow the exponent after about 11,000 updates. With the ceiling it
stops at most at d0 / lambda.

The forgetting factor is lambda = 1 - 2^-7, which is exact in the format and gives a
memory of about 128 updates (233 us of one phase's slots). The initial
diagonal d0 = 1.0 is the prior variance of a weight per unit of error
variance.
Weights are at most 0.5 and errors a few LSB, so this prior barely
regularises, and the first updates take nearly full steps. Terms reach
8192, so the largest alpha in the first update is about
1 + 14 x 2^26 < 2^30, far from the exponent's limit. The ceiling equals
d0, so a direction that loses its excitation drifts back to the initial
uncertainty and no further.

The slot control idles a slot whose window was invalid or whose terms are
all zero, so the engine never sees an update without excitation.

Memory layout
-------------

Each phase owns 64 words of one ``rf_128x64``: memory m = phase / 2, words
0 to 63 for the even (west) phase and 64 to 127 for the odd (east) phase.
A word holds value 2n of its record in bits [23:0] and value 2n + 1 in
bits [47:24]. Bits [63:48] are written as zero.

Column j of the factor is a record of j + 1 values, u_0j to u_(j-1)j and
then d_j, in j/2 + 1 words (integer division) from word
c(j) = sum over i < j of (i/2 + 1). The weights follow as a record of K
values from word c(K). An unused half word is zero.

.. list-table::
   :header-rows: 1

   * - K
     - factor words
     - weight words
     - words used
   * - 8
     - 0 to 19
     - 20 to 23
     - 24
   * - 12
     - 0 to 41
     - 42 to 47
     - 48
   * - 14
     - 0 to 55
     - 56 to 62
     - 63

For example, at K = 12 word 9 holds u_05 and u_15, word 11 holds u_45 and
d_5, and word 47 holds w_10 and w_11. The engine state window of the
interface document reads these words directly.

Commands
--------

After reset the engine writes all 128 words of the four memories in
parallel, in 128 clocks, with U = I, D = d0 I and w = 0, and then raises
``init_done``. The macros need no other reset. A command is accepted only
when ``init_done`` is high and the engine is not busy.

``cmd_update`` latches ``cmd_phase``, ``cmd_window`` and ``cmd_error``,
runs the update of the algorithm above, writes the K coefficients to
``cmd_phase``'s inactive bank (``coef_we``, one per clock, k = 0 first)
and then pulses ``coef_swap`` on the following clock.

``cmd_seed`` latches ``cmd_phase``, reads the K active coefficients of that
partition through the seed port, one request at a time (``seed_req`` with
``seed_addr`` = k, answered by ``seed_ack`` with ``seed_data``), and then
writes the phase's records with U = I, D = d0 I and w[k] = c[k] x 2^-16. It
writes no coefficients and does not swap. With an answer delay of a clocks
a seed takes about K (a + 2) + c(K) + K/2 clocks. Note that with the
slowest answers (40 clocks) this is 652 clocks at K = 14, more than two
slots, so the slot control must wait for ``busy`` to fall.

``busy`` rises on the clock after the command and falls after the swap (an
update) or with the last memory write (a seed). The engine's clock is
stopped through ``clock_gate`` whenever it is idle and no state read is
under way. The gate's enable is ORed with the reset, and its test enable is
``scan_en``.

A state read (``state_req`` with ``state_mem``, ``state_word`` and
``state_half``) is answered by ``state_ack`` exactly four clocks later,
with the value in ``state_data``, which holds until the next answer. A
request while the engine is busy or before ``init_done`` is ignored.

Memory macro
------------

``rf_128x64`` wraps the kit's ``fakeregfile_128x64`` (pins ``wclk``,
``rclk``, ``wen_in``, ``ren_in``, ``waddr_in``, ``raddr_in``, ``wdata_in``,
``wmask_in`` and ``rdata_out``, as in its LEF). Both enables are active
high. A write takes effect on the ``wclk`` edge for the bits whose
``wmask_in`` bit is high. Read data is registered and appears after the
``rclk`` edge that takes the address, and it holds while ``ren_in`` is low.
Both clocks are the engine's gated clock, and the engine always writes
whole words.

A read of the word that is written on the same edge returns unknown data
in the written bits and old data elsewhere, and the simulation model
reports it as an error. The engine never does it: in an update every word
is written eight clocks after its read, the read address only moves
forward, and nothing is read during the sweep or the seed writes.

Schedule
--------

The engine runs a fixed schedule, so an update takes the same number of
clocks for every window. Clocks are counted from the clock of
``cmd_update`` (clock 0). Four multiply units (M0 to M3), four add units
(A0 to A3) and one reciprocal unit (R) do the work. A multiply or an add
issued on clock n has its result on clock n + 2, a reciprocal on clock
n + 3, and a memory read issued on clock n has its word in a register on
clock n + 2.

The update runs in four overlapping parts.

1. Terms. Term k is formed on clock k + 1 and stored on clock k + 3. The
   prepass of a column uses only the terms before it, so the first pass
   can start on the next clock.
2. First pass (prepass). The factor words are read one per clock, from
   clock 2. M0 and M1 form the two products of a word on its data clock D,
   A0 adds them on D + 2 and A1 adds the pair sum to the word's accumulator
   on D + 4. Words alternate between the two accumulators, and the result
   of A1 returns exactly when the next word of the same parity needs it.
   On D + 6 of a column's last word A3 adds the two accumulators, giving
   f_j on D + 8.
3. Scalars. Step j starts on clock S + 3j, with M2, M3, A2 and R. The
   steps overlap, three clocks apart, and each uses its units on fixed
   offsets, given in the table below. S is the earliest start at which
   every step finds its f_j ready a clock ahead.
4. Second pass (rotations and weights). The factor words are read again
   from clock Q, and then the weight words. For a word on its data clock
   D, lane a (M1, A1, M0, A0) serves the word's first value and lane b
   (M2, A3, M3, A2) the second. The gain b_i is updated on D + 2 and
   written back on D + 4, and the new u_ij leaves on D + 6 for a memory
   write on D + 7. The weight words use the same lanes with s in place of
   p_j. The new weights are converted one per clock, from clock W + 10,
   and written as coefficients, and ``coef_swap`` follows the last one.

Operations of scalar step j, from T = S + 3j:

.. list-table::
   :header-rows: 1

   * - clock
     - unit
     - operation
   * - T
     - M2
     - v_j = d_j f_j
   * - T + 2
     - M3
     - v_j f_j
   * - T + 4
     - A2
     - alpha_(j+1) = alpha_j + v_j f_j
   * - T + 6
     - R
     - r_(j+1) = recip(alpha_(j+1))
   * - T + 9
     - M3
     - alpha_j r_(j+1)
   * - T + 10
     - M2
     - f_j r_j, stored negated as p_j (or 0 when skipped)
   * - T + 11
     - M2
     - d1 = d_j (alpha_j r_(j+1))
   * - T + 13
     - M3
     - d1 / lambda
   * - T + 15
     -
     - d'_j stored
   * - S + 3K + 9
     - M2
     - s = epsilon r_K

Each unit is used on a different clock of every three, so the steps never
collide: M2 on T, T + 10 and T + 11, M3 on T + 2, T + 9 and T + 13.

Operations of a second-pass word with data clock D:

.. list-table::
   :header-rows: 1

   * - clock
     - lane a
     - lane b
   * - D
     - M1: u_aj v_j
     - M2: u_bj v_j
   * - D + 2
     - A1: b_a + u_aj v_j, and M0: b_a p_j
     - A3: b_b + u_bj v_j, and M3: b_b p_j
   * - D + 4
     - A0: u_aj + b_a p_j
     - A2: u_bj + b_b p_j
   * - D + 7
     - memory write of the word
     -

A row's gain b_i is used on D + 2 and written back on D + 4. The next
column's word for the same rows reads it a clock ahead of its own D + 2,
and takes it from the adder when the two fall on the same clock, so that
column may start three clocks later but no sooner. Every record but the
first therefore takes at least three clocks in the second pass (column 0
has no rotation and takes one). The lanes of b are free of the scalar steps only
after the last one, which sets Q.

The start clocks follow from K:

::

    S = 3 + max over j of (c(j+1) + 10 - 3j)
    Q = max(2 + c(K), S + 3K + 5)
    W = Q + 1 + sum over j = 1 .. K-1 of max(j/2 + 1, 3)
    swap = W + 10 + K

.. list-table::
   :header-rows: 1

   * - K
     - S
     - Q
     - W (weights read)
     - first coefficient
     - ``coef_swap``
   * - 8
     - 14
     - 43
     - 67
     - 77
     - 85
   * - 12
     - 22
     - 63
     - 109
     - 119
     - 131
   * - 14
     - 30
     - 77
     - 137
     - 147
     - 161

The slot control spends about ten clocks on the history read before
``cmd_update``, so an update at K = 14 ends about 171 clocks into its
256-clock slot, which leaves 85 clocks of margin. The count holds every
part of the update. At K = 14 the prepass reads 56 words (105 values at
the memory's two values per clock), and its products and sums take two
lanes while the scalar steps use the other two. The second pass reads the
56 factor words again, with four operations per value, and then the 7
weight words. The factor is therefore read twice, and only the second pass
writes it back.

The figures above are those of releases 1.0 to 2.1. Release 3.0 gives the
adder three stages, the reciprocal five and the term unit four, which moves
the step offsets, the start clocks and the swap (196 clocks after
``cmd_update`` at K = 14). The specification gives them (section Speed
grade).

Hardware
--------

The engine is built from the following modules. Latencies count from the
clock on which the operands are presented to the clock on which the result
is in the output register.

.. list-table::
   :header-rows: 1

   * - module
     - function
     - latency
   * - ``rls_engine``
     - operand multiplexers, value registers (t, f or p, d, v and b, one
       entry per column), memories, clock gate, ports
     -
   * - ``rls_sequencer``
     - command modes, the schedule, the record walker
     -
   * - ``fp24_mul``
     - multiply, the product in two halves in the first stage
     - 2
   * - ``fp24_add``
     - add, aligned and added in the first stage, normalised and rounded
       in the second
     - 2
   * - ``fp24_recip``
     - reciprocal by table and Newton step
     - 3
   * - ``rls_term``
     - integer term and its exact conversion
     - 2
   * - ``fp24_from_int``, ``fp24_to_coef``
     - conversions of the error, the seed coefficients and the weights
     - 0

The operands of the units come from small multiplexers whose selects are
decoded a clock ahead from the word and step tags, and every value register
is read a clock ahead as well, so a unit's first stage starts from
registers. A gain b that the previous column writes back on that clock is
taken from the adder's output instead. The scalar step's index moves on
right after each issue, so it names the next step two clocks ahead.

Synthesis at the SS corner (LVT logic, RVT flops, 888.8 ps with 27 ps of
uncertainty) gives the sizes below. They are estimates before placement,
and the clock is met with only a few picoseconds to spare. The adders'
two stages and the reciprocal's Newton step are each about one period
long.

.. list-table::
   :header-rows: 1

   * - K
     - cells
     - registers
     - area (um2)
   * - 12
     - 21,300
     - 3,480
     - 3,690
   * - 14
     - 22,600
     - 3,710
     - 3,850

The four multipliers and four adders take about 8,500 cells, the
reciprocal 1,700, the term unit 1,000 and the value registers with their
multiplexers and the pipeline tags most of the remaining 10,500. That is
more than twice the plan's 8,000 to 10,000 cells for the engine. Two lanes
instead of four would save about 4,000 cells, but the passes would then
take about twice as long and no longer overlap the scalar steps, which
leaves no margin in the slot at K = 14.

Verification
------------

The model is the reference for every bit. ``tests/unit/engine/run.sh``
first drives the floating-point units with 20,000 operand pairs (random
values and the corners: zero, flush, saturation, equal magnitudes of
opposite sign and the reciprocal of zero) and compares every result. It
then runs ``rls_engine`` at each K given (12 and 14 by default) against a
sequence of 40 commands from the model: seeds with slow and fast answers,
updates with random windows, full-scale windows and extreme errors, and one
phase loaded with huge diagonal values, so that rotations are skipped. The
bench checks every coefficient write, that the swap follows the last write,
the update's clock count against the schedule, no unknown control output
after reset, two memories after the sweep and all 512 words at the end, and an
update after a reset in the middle of another one.
