Adaptation
==========

The adaptation unit (``dpd_adapt``) runs one damped Gauss-Newton iteration on
the segment that the capture unit has written into the seven SRAMs, and writes
the update into the shadow bank. It is built around one complex 16x16 MAC
whose products are summed in a ring of S accumulators, where S = N(N+1)/2 + N
(27 at MEM_DEPTH = 2, 14 at MEM_DEPTH = 1). The ring rotates by one entry
every cycle and its 40-bit adder reads only the head, so the adder has no read
multiplexer. The same MAC and ring then solve the damped normal equations by
LDL^H, with the gradient carried as an extra column. A sequential divider
forms 1/G during the capture and one reciprocal per pivot during the solve.
The unit's clock is gated while it is idle.

The bit-exact model is ``model/iteration.py``. Its function ``iterate`` gives
the new bank or the failure cause from the SRAM contents, PA_GAIN, DAMPING and
the active bank, and ``iteration_cycles`` gives the cycle count.

Ring layout
-----------

Each ring slot belongs to one entry (i, j) of the Gram matrix A, upper
triangle, or to the gradient g, written as column j = N. The slots are
ordered column by column with the rows descending, and the gradient column
comes last::

    (0,0) (1,1) (0,1) (2,2) (1,2) (0,2) ... (0,N-1) (N-1,N) ... (0,N)

A slot issued in cycle c has its operands selected in c + 1, its product in
c + 3 and its aligned term in c + 5, and reaches the head of the ring in cycle
c + 6. The value it leaves at the tail is turned into an operand in c + 7 and
c + 8. The order above lets every step take its operands from the tail in the
rotation before it.

Sequence
--------

The iteration starts with the trigger. The divider forms 1/G while the capture
runs, and the unit waits for capture_done. A failed capture ends the
iteration in the next cycle with FAIL_CAUSE 1.

#. Accumulation. Every even segment cycle gives one Jacobian row and two
   samples. For each sample the MAC adds conj(J_i) J_j to slot (i, j) and
   conj(J_i) e to slot (i, N), one slot per cycle in ring order. The first
   sample replaces the ring contents, so the ring needs no clear. One SRAM
   read per row, requested two cycles before the row starts, brings
   Jacobian row r and the input and feedback pair of segment cycle 2r + 2,
   so the error former has a whole row time to form the next two errors. A
   warm-up row time forms the errors of row 0.
#. Preparation. While the diagonal slots pass the tail we take the OR of
   their values (during the accumulation) and the largest of their shifted
   values (in the first of two preparation rotations). An OR of zero ends the
   iteration with FAIL_CAUSE 2.
#. Damping. One rotation adds d to every diagonal slot. The row 0 values and
   the first pivot are taken from the tail as they pass.
#. Elimination, for k = 0 to N - 1. The pivot D_k = W_kk is checked against
   the floor and normalised for the divider when it passes the tail. A scale
   rotation then replaces W_kj (j > k, the gradient column included) by
   U_kj = W_kj / D_k. For k < N - 1 an update rotation subtracts
   conj(U_ki) W_kj from every slot (i, j) with k < i <= j <= N. That turns the
   gradient column into y = (U^H D)^-1 g, and the scale rotation turns y_k
   into u_k = y_k / D_k. A scale rotation starts only when its reciprocal is
   ready. Otherwise the rotation is repeated.
#. Back substitution, for k = N - 1 down to 1. One rotation subtracts
   U_ik x_k from slot (i, N) for every i < k, which leaves the solution x in
   the gradient column. During the last of these rotations each x_i is
   turned into the update and written into the shadow bank, index N - 1
   first.

The operands of each rotation are taken from the tail during the rotation
before it into a file of 2N complex words. During the accumulation the same
file holds the Jacobian row, both phases. In the solve one half holds the
pivot row or a column of U and the other half the factors of the current
step, and the two halves swap roles between back-substitution rotations.

Formats
-------

G is PA_GAIN (unsigned Q2.14) and DAMPING is unsigned Q0.16. round(v, s) is
(v + 2^(s-1)) >> s, a negative s shifts left, and satsym16 clamps to
+-(2^15 - 1). Ring values are in accumulator units (AU) unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Quantity
     - Format
     - Rule
   * - 1/G, R
     - unsigned 18 bits, Q2.16
     - floor(2^30 / G). At G = 0x1000, the lowest PA_GAIN that ``dpd_csr``
       accepts, the quotient 2^18 does not fit and R is 2^18 - 1.
   * - error e
     - Q1.15
     - satsym16(round(y R, 14) - x) per part, y the Q1.13 feedback, x the
       Q1.15 input
   * - Jacobian J
     - Q1.15
     - the 16 low bits of each field as stored
   * - product
     - 32 bits per part
     - conj(J_i) J_j or conj(J_i) e, exact
   * - accumulator
     - 40 bits per part, AU
     - sum of round(product, 2), saturating
   * - shift s
     - 0 to 25
     - max(p - 13, 0), where p is the leading-one position of the OR of the
       diagonal entries, which is that of the largest one
   * - largest diagonal
     - 14 bits
     - diag_max >> s (truncated), 2^13 to 2^14 - 1 unless s = 0
   * - pivot row operand
     - 16 bits
     - satsym16(round(W_kj, t)) with t = max(min(s, q - 9), 0), and
       t = max(min(s, q - 12), 0) for the gradient column, q being the
       pivot's exponent below
   * - damping d
     - AU, real
     - round(DAMPING (diag_max >> s), 16 - s), added to each diagonal after
       the accumulation
   * - pivot floor
     - AU
     - max(d >> 1, 1)
   * - normalised pivot
     - 15 bits
     - D_n = min(round(D, q - 14), 2^15 - 1), q the leading-one position of D
   * - pivot reciprocal
     - 15 bits
     - m = min(floor(2^29 / D_n), 2^15 - 1), so 1/D is about m 2^-(q+15)
   * - factor U, u, x in the ring
     - 40 bits, 24 fraction bits
     - the scale product W m, shifted left by t + 9 - q
   * - factor operand
     - Q5.10
     - satsym16(round(v, 14))
   * - solution operand
     - Q2.13
     - satsym16(round(v, 11))
   * - MAC term
     - 40 bits
     - the product shifted left by a (right and rounded for a negative a)
       and saturated, with a = -2 (accumulation), s - 16 (damping),
       t + 9 - q (scale), t - 10 (update), 1 (back substitution), a
       limited to -16 to 15
   * - update delta
     - Q2.14
     - satsym16(round(x, 10))
   * - new coefficient
     - Q2.14
     - sat16(c_active - delta) per part

The pivot row scale t follows the pivot where the pivot is small, so that the
row keeps about 9 bits below its pivot (12 for the gradient) instead of
falling to the resolution of the largest diagonal. This matters for the b5
rows, whose pivots are often 2^-8 of the largest diagonal or less.

The MAC takes the first operand negated for the subtracting steps and
conjugated where the rule says conj. It forms the real part as ar br - ai bi
and the imaginary part as (ar + ai)(br + bi) - ar br - ai bi, with three
radix-4 Booth multipliers reduced to carry-save rows in its first stage and
added in its second. The damping product is real only. Its operands are
{DAMPING[14:0], DAMPING[15] 2^14} and {diag, 2 diag}, whose conjugate product
has the real part DAMPING diag.

Without saturation the accumulation cannot wrap: a full-scale product is
below 2^31, 2^29 after the shift, and 512 of them stay below 2^38. With the
pivot floor every factor obeys |U_ki| <= (2 / DAMPING)^(1/2) and every update
term is bounded by the largest diagonal, so the ring saturates only for a
gradient far larger than the Gram matrix. Factors above 32 (DAMPING below
2^-9) are clipped at the operand and slow the convergence.

Pivots and failures
-------------------

- The pivot floor is d/2, at least 1 AU. In exact arithmetic every damped
  pivot is at least d, so the floor only guards against rounding. A pivot
  below the floor ends the iteration with FAIL_CAUSE 3 nine cycles after its
  slot is issued, before any bank write.
- A largest diagonal of zero ends the iteration with FAIL_CAUSE 2 at the
  start of the preparation. An all-zero capture does this.
- A single tone gives a rank-1 Gram matrix. Damped, every pivot after the
  first is about d, the solve completes and the update along the tone is
  about g / (A + d), so it stays bounded by the damping. This holds while d
  stays above the rounding of the accumulated Gram matrix, which can make a
  tone's matrix indefinite by more than d/2. At DAMPING = 0x0100 a tone
  completes down to about -21 dBFS, and a weaker one can fail with
  FAIL_CAUSE 3. With DAMPING = 0 the second or third pivot falls below the
  floor of 1 AU and the iteration fails with FAIL_CAUSE 3.
- On any failure the shadow bank is not written.

Cycle budget
------------

Counted from the cycle in which capture_done is high to the cycle in which the
last shadow-bank write is on coef_we. The sequence is fixed, so the count does
not depend on the data.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - MEM_DEPTH = 2
     - MEM_DEPTH = 1
   * - start and first SRAM read
     - 4
     - 4
   * - warm-up row (errors of row 0)
     - 54
     - 28
   * - accumulation, 256 rows x 2 samples x S slots
     - 13,824
     - 7,168
   * - two preparation rotations
     - 54
     - 28
   * - damping rotation
     - 27
     - 14
   * - elimination, N scale and N - 1 update rotations
     - 297
     - 98
   * - waits for the pivot reciprocal
     - 0
     - 56
   * - back substitution, N - 1 rotations
     - 135
     - 42
   * - last write after the end of the last rotation
     - 9
     - 9
   * - total from capture_done
     - 14,404
     - 7,447

A reciprocal is ready 26 cycles after its pivot's slot is issued (9 cycles to
the divider and 16 steps). At MEM_DEPTH = 2 the first slot of the scale
rotation comes 29 + k cycles after the pivot's, so it never waits. The
14-slot ring at MEM_DEPTH = 1 waits one rotation per pivot.

The capture ends at most 256 cycles after its 512 input cycles (loop delay
511) plus the capture unit's own pipeline, which by our reading of that unit
puts capture_done about 775 cycles after the trigger. The worst case is then about
775 + 14,404 = 15,179 cycles against the specification's 16,000. iter_done
follows one cycle after the last write.
