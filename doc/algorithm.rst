Auburn-PTE algorithm
====================

Auburn-PTE fits, for each pair of a port, a linear predictor of the pair's error sample
from the last eight samples of all four pairs. The correlations of the captured samples
form the normal equations T w_p = b_p, a 32 x 32 block-Toeplitz system with four
right-hand sides. One Cholesky factorization T = L L^T serves all four, and forward and
back substitution give the predictors, which are rounded to 14-bit taps. Every step is
integer arithmetic with a fixed width, and every narrowing rounds to nearest with ties away
from zero and then saturates. The reference model ``model/pte_model.py`` defines the
results bit-exactly, and the RTL must reproduce them bit for bit.

Number formats
--------------

A format Qm.f is two's complement with m integer bits, including the sign, and f fraction
bits.

================================= ======== ====== ===========================================
Quantity                          Format   Bits   Range
================================= ======== ====== ===========================================
sample e_p(n)                     Q1.15    16     [-1, 1)
correlation entry C               integer  40     saturating, units of 2^-30
system matrix T, right side b     Q1.19    20     [-1, 1)
diagonal load RIDGE               Q1.19    18     [0, 0.5), unsigned register value
Cholesky and forward accumulator  Q2.38    40     [-2, 2)
diagonal d_j, PIVOT_FLOOR         Q2.38    40, 32 PIVOT_FLOOR is zero-extended
factor L, forward solution y      Q1.19    20     [-1, 1)
reciprocal mantissa m             Q1.19    20     [0.5, 1), unsigned
reciprocal exponent e             integer  6      0 to 19
back accumulator                  Q4.36    40     [-8, 8)
predictor w                       Q3.17    20     [-4, 4)
tap                               Q3.11    14     [-4, 4)
================================= ======== ====== ===========================================

Rounding and saturation
-----------------------

Every narrowing in the design is ``rnd_sat(x, sh, w)``. For sh > 0 it shifts the integer x
right by sh bits, rounding to nearest with ties away from zero, which is
sign(x) floor((abs(x) + 2^(sh-1)) / 2^sh). For sh <= 0 it shifts left by -sh bits exactly. It
then saturates the result to the w-bit two's complement range [-2^(w-1), 2^(w-1) - 1].
``sat40(x)`` saturates to 40 bits. In hardware, a negative x is rounded by adding
2^(sh-1) - 1 instead of 2^(sh-1) before the arithmetic shift.

=================== ===== ===== =====
Example             x     sh    result
=================== ===== ===== =====
tie, positive       5     1     3
tie, negative       -5    1     -3
nearest             -7    2     -2
left shift          3     -2    12
saturation (w = 8)  1000  0     127
=================== ===== ===== =====

Correlation
-----------

Capture word n of a block (n = 0 to 255) holds e_p(n) of pair p in bits [16p+15:16p]. For
pairs p and q (0 to 3) and lag k (0 to 8) the block sum is

    acc_b(p, q, k) = sum over n = k..255 of e_p(n) e_q(n - k).

Samples before the start of the block are taken as absent, so every block is summed on its
own. The sum is exact in 40 bits, because a product of two samples is at most 2^30 in
magnitude (both at -2^15) and 256 of them reach at most 2^38, below 2^39. The first block
of a job stores its sums, and every later block adds into the stored entry with
``sat40``. Sixteen full-scale blocks reach 2^42, so saturation is reachable and is part of
the definition.

Entry (p, q, k) lives at index 16k + 4p + q (0 to 143), which is also its address in the
correlation SRAM, in bits [39:0]. Correlation pass P (0 to 17) computes entries 8P to
8P + 7, and lane l computes entry 8P + l.

Note that summing each block on its own biases the estimate for a process close to the
unit circle. For e(n) = 1.8 e(n-1) - 0.9 e(n-2) + v(n) over 256-sample blocks the first
two taps come out between 1.5 and 1.6 and between -0.6 and -0.4, instead of 1.8 and -0.9.

Expansion
---------

The largest lag-0 entry D = max over p of C(p, p, 0) sets one shift s for the whole
system. If D <= 0 then s = 0, else s = msb(D) - 17, where msb(D) is the position of the
leading one, so that D shifted right by s lies in [2^17, 2^18), which is [0.25, 0.5) in
Q1.19. Within a block D is at most 2^38 and after saturation at most 2^39 - 1, so msb(D)
is at most 38 and s at most 21. D is at least 1, so s is at least -17, an exact left shift.
Each entry is narrowed once, a(p, q, k) = rnd_sat(C(p, q, k), s, 20).

Row r = 8q + (l - 1) of the system belongs to source pair q at lag l (1 to 8), and so
does column c = 8q' + (l' - 1). Then

    T[r][c] = a(q, q', l' - l) for l' >= l, else a(q', q, l - l'),

and the diagonal carries the load, T[r][r] = rnd_sat(a(q, q, 0) + RIDGE, 0, 20). Because
the largest diagonal is below 2^18 (rounding can reach 2^18 exactly) and RIDGE is below
2^18, the loaded diagonal never saturates. The right-hand side of predictor p is
b_p[r] = a(p, q, l) for r = 8q + (l - 1). Predictor p estimates e_p(n) as the sum over q
and l of w_p[8q + l - 1] e_q(n - l).

Cholesky factorization
----------------------

The factorization is left-looking, one column j = 0 to 31 at a time. For every row i >= j
the accumulator starts at T[i][j] shifted left by 19 bits (Q2.38), and for k = 0 to j - 1
in ascending order it becomes sat40(acc_i - L[i][k] L[j][k]). The products are 20 x 20
bits in Q2.38.

The diagonal sum is d_j = acc_j. If d_j <= PIVOT_FLOOR, compared as a signed 40-bit value
against the zero-extended 32-bit register, the solve stops with fail column j and writes
no taps. Note that d_j <= 0 always fails. Otherwise the reciprocal square root gives
(m_j, e_j), and every row below the diagonal is scaled as

    x = rnd_sat(acc_i, 19, 20),  L[i][j] = rnd_sat(x m_j, 19 - e_j, 20).

The diagonal of L is never stored. Its reciprocal (m_j, e_j) is kept and serves both
substitutions. Because e_j is at most 19, the scaling shift 19 - e_j is never negative.

Reciprocal square root
----------------------

The unit returns 1/sqrt(d 2^-38) = m 2^-19 2^e for an input d in [1, 2^39), with m in
[2^18, 2^19 - 1]. It normalizes d by an even shift, reads two seed terms from a table and
applies one Newton-Raphson step, y1 = y0 (3 - u y0^2) / 2. The step is evaluated as
y1 = 1.5 y0 - 0.5 u y0^3 with both terms taken from the table, so it costs one multiply.

The exponent is e = (39 - msb(d)) / 2, rounded down, and v = d shifted left by 2e bits.
The normalized value u = v 2^-40 lies in [0.25, 1), and 1/sqrt(d 2^-38) = 2^e / (2 sqrt(u)).

The table is indexed by 10 bits: v[39] and the nine bits below the leading one, which are
v[38:30] when v[39] is set and v[37:29] otherwise. Each index covers an interval of u with
midpoint c / 2^12, where for the nine-bit field f

    c = 2^11 + 4f + 2 when v[39] is set, else c = 2^10 + 2f + 1.

The seed is Y0 = round(2^12 / sqrt(c / 2^12)), the largest integer y with
(2y - 1)^2 c <= 2^38, which is y0 = Y0 2^-12 in Q1.12. The table holds two terms per
index, computed from Y0 alone:

=========== ====================== ======= ======= ==============
Term        Definition             Format  Bits    Range
=========== ====================== ======= ======= ==============
triple      3 Y0                   Q1.13   15      1.5 y0
cube        rnd_sat(Y0^3, 15, 25)  Q3.21   24      y0^3 in [1, 8)
=========== ====================== ======= ======= ==============

The step and the rounding are

    U = rnd_sat(v, 17, 25)                      (Q0.23, at most 2^23)
    R = triple 2^32 - U cube                    (y1 in units of 2^-45, positive)
    m = rnd_sat(R, 27, 20)

The saturation at 2^19 - 1 applies only where u is within about 2^-21 of 0.25. The
mantissa never falls below 2^18, which the model checks over every input, so its top two
bits are always 01 and the RTL does not compute them. The RTL computes U cube by
radix-4 Booth digits of v[39:17] with v[16] as the bit below the lowest digit, which
multiplies by v[39:17] + v[16] = U without an incrementer. The digits are negated, so the
rows, together with triple 2^32 and the rounding constant 2^26, sum to R + 2^26 modulo
2^48.

Accuracy, measured against 1/sqrt in double precision in units of the last place of m:

================================================ ===============
Test                                             Worst error
================================================ ===============
every 25-bit prefix of v, both ends (all inputs) -0.969 ulp
the same, where m is below its upper limit       -0.782 ulp
sweep of every leading-one position, 400 each    -0.717 ulp
================================================ ===============

The mantissa depends only on v[39:15], so the first two rows bound the error over every
input. The worst case is the saturation next to u = 0.25, where the exact mantissa is
just below 2^19. Every exact power of four is returned as m = 2^19 - 1 with the exponent
of its own binade, one unit below the exact value 2^19.

``pte_rsqrt`` is four pipeline stages behind one clock gate, and ``RSQRT_LATENCY`` in
``pte_pkg`` is 4: a result appears on ``out_valid`` four cycles after ``in_valid``.

===== ======================================== ============================================
Stage Registers                                Logic
===== ======================================== ============================================
1     ``rsqrt_s1_normalized``,                 leading-pair detection, exponent, even left
      ``rsqrt_s1_exponent``                    shift
2     ``rsqrt_s2_triple``, ``rsqrt_s2_cube``   table read
3     ``rsqrt_s3_sum``, ``rsqrt_s3_carry``,    Booth rows, carry-save reduction of 13 rows,
      ``rsqrt_s3_round``                       carry out of the 27 bits below the mantissa
4     ``rsqrt_s4_mantissa``,                   add of the upper 21 bits, saturation
      ``rsqrt_s4_exponent``
===== ======================================== ============================================

Forward substitution
--------------------

L y = b_p is solved for each predictor p, column by column as in the factorization. For
j = 0 to 31 the accumulator starts at b_p[j] shifted left by 19 bits, and for k = 0 to
j - 1 in ascending order it becomes sat40(acc - L[j][k] y[k]). Then
x = rnd_sat(acc, 19, 20) and y[j] = rnd_sat(x m_j, 19 - e_j, 20), in Q1.19.

Back substitution
-----------------

L^T w = y is solved for j = 31 down to 0, with w in Q3.17 and the accumulator in Q4.36.
The accumulator starts at y[j] shifted left by 17 bits. The rows are taken in groups
g = 0 to 3 of rows 8g to 8g + 7, in ascending g, and only groups that hold a row i > j
take part. In such a group the eight lane products P_l = L[8g + l][j] w[8g + l], set to
zero for rows 8g + l <= j, are summed by a fixed tree,

    t = sat40( sat40(sat40(P0 + P1) + sat40(P2 + P3)) + sat40(sat40(P4 + P5) + sat40(P6 + P7)) ),

and the accumulator becomes sat40(acc - t). The order is part of the definition, because
saturation makes it visible. Then x = rnd_sat(acc, 19, 20) in Q4.17 and
w[j] = rnd_sat(x m_j, 19 - e_j, 20) in Q3.17.

Quantizer and tap order
-----------------------

Each coefficient becomes a tap, rnd_sat(w, 6, 14), in Q3.11. Tap t = 32p + 8q + (l - 1)
is the coefficient of predictor p on source pair q at lag l. Word k (0 to 63) of a port's
tap buffer region holds tap 2k in bits [13:0] and tap 2k + 1 in bits [27:14], with bits
[31:28] zero. The region of a port starts at address 64 x port.

Main sizes
----------

The 40-bit correlation entry holds one block exactly, as derived above, and saturates
only when blocks are added. The common shift puts the largest diagonal in [0.25, 0.5) so
that RIDGE, below 0.5, can be added without saturation, and every entry of T keeps its
magnitude below 1 because a correlation matrix has no entry larger than its largest
diagonal. The factor and the forward solution then stay below 1 in magnitude as well, so
Q1.19 holds them. The magnitude of L[i][j] is at most sqrt(T[i][i]), and the squared
length of y, b^T T^-1 b, is at most a(p, p, 0), because b_p and T are parts of one larger
correlation matrix.

The predictor is not bounded by 1: a pair that follows another at a gain of 3.9 gives a
coefficient near 3.9. The taps are specified as [-4, 4), so w needs three integer bits,
and Q3.17 keeps six bits below the tap's last place for its rounding. The back accumulator
ends at L[j][j] w[j], below 4 in magnitude for a coefficient inside the tap range, and
its partial sums of products of L (Q1.19) and w (Q3.17) carry their full 36 fraction
bits, so Q4.36 leaves one bit of headroom. A coefficient outside the range saturates the
numerator or the scaled coefficient, and its tap is counted as clipped (Auburn-PTE
interface, Clipped taps).

Reference model
---------------

``python3 model/pte_model.py --selftest`` checks the rounding examples above, the
reciprocal square root sweep, a pivot failure at column 16, and three solves against a
double-precision solution of the same T and b. A solve passes when every w is within 2^-11 + 2 cond(T) 2^-19 W, with W the largest coefficient in magnitude, of the
double-precision value, which is the error to expect from a stable solve in 20-bit
arithmetic. ``--rsqrt-bound`` runs the bound over every prefix of v (about three minutes
on two cores). ``model/gen_cases.py`` writes the test cases described in ``tests/cases``.

================== ============== ======================== ====================
Self-test solve    cond(T)        error                    allowed
================== ============== ======================== ====================
white noise        3.7            1.1e-5                   4.9e-4
AR(2) on pair 0    1.3e3          6.0e-4                   8.6e-3
gain 3.75 on lag 1 1.3e3          7.3e-3                   2.0e-2
================== ============== ======================== ====================

For release 1.1 the model marks each tap whose numerator, scaled coefficient or tap
saturated, the rule of Clipped taps in the Auburn-PTE interface specification, and gives
the number of such taps as the job's clipped count, which is 0 after a pivot failure. The
self-test checks the rule on one back substitution with hand-set factor entries and
reciprocals, in which column 0 saturates only in its numerator (at a scale of exactly 1),
column 4 only in its scaling, column 5 only in its tap (w = 2^19 - 20) and column 6 in all
three, and it requires a count of 0 from the pivot failure at column 16.
