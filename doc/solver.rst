======
Solver
======

The solver turns a triplet of correspondences into a hypothesis: a rotation R
and a translation t with map = R * query + t. ``kr_solver`` holds one
sequencer and ``LANES`` datapath slices. The sequencer drives every slice with
the same controls, so all slices of a group finish together, 239 cycles after
``start``. Each slice forms the cross-covariance H of its centered triplet,
runs four sweeps of two-sided Jacobi by CORDIC, corrects a reflection and
composes R and t. The model in ``model/solver.py`` defines every bit of the
result. The RTL matches it exactly, and this chapter states the same rules in
words.

Ports
=====

=============== ===== ============= ===================================================================
port            dir   width         function
=============== ===== ============= ===================================================================
``clk``         in    1             core clock
``rst``         in    1             synchronous reset of the sequencer, active high
``test_mode``   in    1             forces the slice clock gates on
``start``       in    1             one-cycle pulse. The triplets are sampled in this cycle
``tri_p``       in    ``LANES*108`` query points. Slice l, point k at ``[l*108 + k*36 +: 36]`` as {z, y, x}
``tri_q``       in    ``LANES*108`` map points, packed as ``tri_p``
``tri_repeat``  in    ``LANES``     two of the slice's three sampled indices are equal
``busy``        out   1             a group is in progress
``done``        out   1             one-cycle pulse. The results are valid from here until the next ``start``
``rot``         out   ``LANES*108`` R(i,j) of slice l at ``[l*108 + 12*(3i+j) +: 12]``
``trans``       out   ``LANES*42``  t_i of slice l at ``[l*42 + 14*i +: 14]``
``degenerate``  out   ``LANES``     the slice's triplet is degenerate and must score zero
=============== ===== ============= ===================================================================

``done`` is asserted in cycle 239 when ``start`` is in cycle 0, and ``busy`` is
high in cycles 1 to 238. A ``start`` while ``busy`` is high abandons the group
in progress and begins the new one, with no effect from the old one on the
result. The slice registers have no reset. After a reset the outputs are
undefined until the first ``done``.

The slice registers sit behind one ``kr_clock_gate`` per slice, enabled by
``start`` or ``busy``, so an idle solver holds its results with its clock
stopped. The triplet registers have a second gate of their own, enabled by
``start`` alone, so that ``start`` drives no data multiplexer.

Number formats
==============

=========================== ======= =========================================================
quantity                    bits    format
=========================== ======= =========================================================
point coordinate            12      signed integer, 0.5 mm
raw H entry                 28      signed integer, 3 times the centered covariance
normalized H, vector pairs  20      signed, largest raw entry scaled to below 2^16
U, V entries                20      signed, 1.0 = 2^18
V operand of R              13      signed, 1.0 = 2^11, reflection sign included
U operand of R              14      signed, 1.0 = 2^12
R entry                     12      signed, 1.0 = 2^10 (10 fraction bits)
t entry                     14      signed integer, 0.5 mm
=========================== ======= =========================================================

In the rules below, ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` for s > 0 and x for
s = 0, with an arithmetic shift, so it rounds half up. Every 20-bit register
result wraps in two's complement, and the bounds in Word sizes show that none
does.

Algorithm
=========

Cross-covariance
----------------

With the centered query vectors a_k = 2 p_k - p_{k+1} - p_{k+2} (indices mod
3), the raw covariance is::

    H(i,j) = sum_k a_k[i] * q_k[j]

Because the a_k sum to zero, H is exactly three times the covariance of the
centered query and map points, with no division. Each entry is at most
3 * 8190 * 2048 in magnitude and fits 28 bits.

Normalization
-------------

Let ``top`` be the largest bit length of the magnitudes of the nine raw
entries, where the magnitude of a negative entry is its ones' complement. The
slice shifts every entry left by ``27 - top`` and keeps bits 27 to 11, so the
largest magnitude lands at bit 15. A right shift truncates. The entries are
computed twice: the first pass only finds ``top``, the second writes the
shifted entries into the H registers. This costs one shifter instead of nine.

Jacobi sweeps
-------------

U and V start as the identity. Four sweeps each visit the pivot pairs (0,1),
(0,2) and (1,2), so there are 12 pivot steps. For pivot (i,j), with m the third
index and the block a = H(i,i), b = H(i,j), c = H(j,i), d = H(j,j), the slice
loads two vector pairs::

    sum  pair (X1, Y1) = (d - a, c + b)
    diff pair (X2, Y2) = (d + a, c - b)

Each pair is vectored over 12 steps k = k0 to k0 + 11. In each step the
direction is s = +1 when Y >= 0 and -1 otherwise, and the pair is turned by
-s * 2 * atan(2^-k) as a double rotation::

    X' = X - rnd(X, 2k) + s * rnd(Y, k-1)
    Y' = Y - rnd(Y, 2k) - s * rnd(X, k-1)

Step k = 0 turns by -s * 90 degrees instead: X' = s * Y, Y' = -s * X. The
first step k0 is 0 in sweeps one and two, 1 in sweep three and 2 in sweep
four. Later sweeps only see small angles, so dropping the widest steps gives
them finer resolution in the same number of cycles.

The right angle (columns, applied to V) is half the sum of both vector angles,
and the left angle (rows, applied to U) is half their difference. With sum
direction s and difference direction e in step k, the slice updates every pair
(x, y) outside the pivot block one cycle after the vector step:

=========================== ============ ============ =================================
pairs                       turn when    direction    otherwise
=========================== ============ ============ =================================
(H(i,m), H(j,m)), U columns s != e       -s           scale by (1 + 2^-2k)
(H(m,i), H(m,j)), V columns s == e       -s           scale by (1 + 2^-2k)
=========================== ============ ============ =================================

A turn uses the double rotation above. Scaling is x' = x + rnd(x, 2k), and at
k = 0 the pair is left as it is. Both choices have the gain (1 + 2^-2k) for
k >= 1 and 1 for k = 0, so every entry sees the same gain.

After the 12 steps, both vector pairs and all updated pairs get the same gain
correction in two steps of the form ``x' = x + s1 * rnd(x, a) + s2 * rnd(x, b)``:

========================= =================== =================== ====================
steps in the sweep        gain                first step          second step
========================= =================== =================== ====================
0 to 11 and 1 to 12       1.35591             -(6), -(10)         -(2), -(15)
2 to 13                   1.08473             -(4), -(10)         -(5), +(6)
========================= =================== =================== ====================

Each entry gives the sign and the shift of one term. Each product of factors
matches the inverse gain to within 2^-17.

The pivot block is then written back from the vector pairs::

    H(i,i) = rnd(X2, 1) - rnd(X1, 1)      H(j,j) = rnd(X2, 1) + rnd(X1, 1)
    H(i,j) = rnd(Y1, 1) - rnd(Y2, 1)      H(j,i) = rnd(Y1, 1) + rnd(Y2, 1)

The residuals Y1 and Y2 are kept, so the next sweep removes what one sweep
leaves. H(m,m) is not touched.

Reflection correction
---------------------

The singular values are the signed diagonal entries s_k = H(k,k). The sign
e_k is -1 for a negative s_k and +1 otherwise. When the product of the three
signs is -1, the sign of the smallest magnitude is inverted. The magnitude is
the ones' complement of a negative entry, and a tie goes to the lower index.

Rotation
--------

::

    Vr(i,k) = rnd(e_k * V(i,k), 7)
    Ur(j,k) = rnd(U(j,k), 6)
    R(i,j)  = sat12((4096 + sum_k Vr(i,k) * Ur(j,k)) >> 13)

``sat12`` limits to -2048 to 2047. R = V diag(e) U^T, rounded half up to 10
fraction bits.

Translation
-----------

With S_p and S_q the sums of the three query and map points::

    x_i = 1024 * S_q[i] - sum_j R(i,j) * S_p[j]
    y_i = (x_i + 1536) >> 10, limited to -24576 to 24575
    t_i = (y_i + 24576) // 3 - 8192

x_i is 3072 times the centroid difference, and the nested floor divisions
equal ``floor((x_i + 1536) / 3072)``. So t is the centroid of the map points
minus R times the centroid of the query points, rounded half up and limited to
14 bits. The limit never acts on an R that the solver can produce, because
the centroids are below 2048 in magnitude. The division by three is a radix-4
digit recurrence over the 16-bit dividend.

Degenerate triplets
===================

A triplet is degenerate when ``tri_repeat`` is set, or when its query points
or its map points are collinear. Points P0, P1, P2 are collinear when every
component of the cross product (P0 - P2) x (P1 - P2) lies in -1024 to 1023,
so that each projected area is at most 512 square units in magnitude (128
square millimetres). P0, P1 and P2 are the points of draws 3h, 3h+1 and 3h+2.
Identical points have a zero cross product. The product is exact, because each
edge component fits 13 bits. The solver still produces R and t for a
degenerate triplet, and the scoring lane ignores them.

Cycle table
===========

Cycle 0 is the ``start`` cycle, in which the slices capture the triplets. The
sequencer decodes each step into registers, and every slice registers its
controls once more, so a step takes effect in the slices two cycles after the
sequencer counts it. The phases on the path to ``done`` are:

============ ====== ==========================================================
cycles       count  phase
============ ====== ==========================================================
1            1      slices load U and V with the identity and clear the flags
2 to 10      9      first covariance pass issued, one entry a cycle
11 to 15     5      first pass drains. The magnitudes are ORed as they arrive
16           1      normalization shift found
17 to 23     7      second pass (issued from cycle 12) writes the first pivot's entries
24 to 215    192    12 pivot steps of 16 cycles
216          1      reflection signs
217 to 225   9      R entries issued, one a cycle
226 to 230   5      t_0 issued at 226 and t_1 at 228, as their rows of R arrive
231          1      t_2 issued
232 to 235   4      multiply-accumulate pipeline
236 to 238   3      limit and offset, upper division, lower division
239          1      ``done``
============ ====== ==========================================================

The counts sum to 239. The second pass writes H(2,1) and H(2,2) in cycles 24
and 25. This is in time, because the first pivot step loads its pairs in cycle
25 and never reads H(2,2). The two cross products for the degeneracy check are
issued in cycles 41 to 46, while the multiplier would otherwise be idle.

A ``start`` while ``busy`` is high leaves the slice controls of the old group
in place for cycle 1. That step can only write registers that the new group
writes again later, except U, V and the degeneracy flags, which the slices
initialize in cycle 1 with priority over any other write.

A pivot step takes 16 cycles:

===== =============================== ==============================================
phase vector pairs                    updated pairs
===== =============================== ==============================================
0     load from the pivot block
1-12  vector steps k0 to k0 + 11      load from H, U and V in phase 1
2-13                                  steps k0 to k0 + 11 from the registered directions
13-14 gain correction
14-15                                 gain correction
15    write back the pivot block      write back to H, U and V
===== =============================== ==============================================

The updated pairs run one cycle behind the vector pairs, so the direction bits
of a vector step are decoded into the registered selects of the updates that
use them. The updates are split by the angle they follow: the H row pair and
the U pairs turn with the left angle, the H column pair and the V pairs with
the right angle, and each side is decoded on its own. Each pair is copied into
its own registers in phase 1 and returned in phase 15, so the selection of rows
and columns by the pivot stays out of the iteration loop. The vector pairs are
loaded through four separate adders for the same reason.

Datapath and stages
===================

A slice has 20 element updates: four for the vector pairs, four for the H pairs
outside the pivot block and six each for the U and V columns. Each computes
``base +- rnd(first, a) +- rnd(second, b)`` in one cycle, which is one CORDIC
iteration: two one-hot shift multiplexers, a 3:2 compression and a 20-bit
Kogge-Stone adder (``kr_solver_adder``). The first term is always the element's
own value. The second term is the other element of its pair in a rotation step,
the element's own value in a gain step, or, in a vector element during the
write-back, the same coordinate of the other vector pair. The write-back also
drops the base term, so the pivot block is formed from the two halved vector
pairs without an operand multiplexer in front of the shifts. A negated term is
added as its ones' complement with the inverted round bit as carry. One such
carry enters the free low bit of the compressed carries and the other is the
adder's carry-in, so rounding and negation need no extra adder.

Each shift multiplexer has one select line per shift that the schedule uses:

================= =========================================================
term              shifts
================= =========================================================
first (own)       0, 1, 2, 4, 5, 6, 8, 10, 12, 14, 16, 18, and 20 or more
second, partner   0 to 12
second, own       6, 10 and 15
second, opposite  1 (vector elements only)
================= =========================================================

A shift of 20 or more leaves only sign bits, so it shares one line. The updated
pairs never shift their first term by 1, so their elements leave that line out.
The slice decodes the sequencer's shift codes into these lines one cycle ahead,
with a disabled term as all lines low. Every element registers its own copy of
its lines and negate controls, so no decode or enable gate lies between a
select register and its multiplexer, and no control register drives more than
one element. A vector element applies its step direction from its own
registered copy of its pair's y sign. Each vector and pair register also keeps
a second copy of its sign bit, which feeds the partner element.

The writes into H, U and V are decoded the same way, into one registered
select per entry and source, with separate copies for U and V. They are
decoded from the pivot pair, so each H entry has at most four sources (the
normalized covariance and three element results) and each column of U and V
at most two. The pivot block is read through one select copy for each of its
four words, the H, U and V pairs load through select copies of their own, and
U, V and the degeneracy flags each take their own copy of ``start``.

Each slice has one multiply-accumulate unit of three 13 x 14 multipliers and
an addend, one dot product a cycle. Its pipeline stages are:

===== ======================================================================
stage work
===== ======================================================================
M0    operand selection, one 20-bit add per operand (centering, edges, rounding of U and V)
M1    three partial products per multiplier, at most 13 x 6 each, as carry-save trees
M2    sum of the partial products (the low 6 bits pass, a 21-bit add)
M3    four-operand sums of the low 14 bits and the high 14 bits, separately
M4    carry from the low half into the high half (14 bits)
M5    result to its destination: normalization shift, saturation of R, or the translation limit
===== ======================================================================

The same unit forms H, the cross products, R and the translation sums. Each
multiplier has its own registered one-hot select for every candidate operand
word of M0. Point coordinates enter the M0 adders 7 bits up on the multiplicand
side and 6 bits up on the multiplier side, where the U and V entries already
sit, so the same upper bits feed the multiplier for every operation and no
multiplexer follows the adds.

Word sizes
==========

Normalized H has every magnitude below 2^16, so its Frobenius norm is below
3 * 2^16. A vector pair holds at most sqrt(2) times that norm, and the CORDIC
gain raises it by 1.356 at most, to below 2^18.6. U and V entries stay within
1.356 * 2^18. Both fit the 20-bit registers, whose limit is 2^19. The model
test ``test_full_scale_never_wraps`` confirms that no register wraps for
full-scale and random triplets.

Accuracy
========

``model/tests/test_solver.py::test_accuracy_against_kabsch`` compares the
model with a floating-point Kabsch solution on the same integer points. It
uses 3,000 random rigid motions of query triplets spread over up to
+-900 units, with the map points rounded after up to 1.5 units of uniform
noise. The error depends on the shape of the triangle, measured by the ratio
of the second to the first singular value of the centered query points.

============ ========= ===================== ========= =========================
shape ratio  triplets  R error, worst (LSB)  R mean    t error, worst (0.5 mm)
============ ========= ===================== ========= =========================
>= 0.3       2,191     2.62                  0.67      1.55
>= 0.2       2,597     2.62                  0.70      1.64
>= 0.1       2,897     7.12                  0.80      4.55
============ ========= ===================== ========= =========================

One R LSB is 1/1024. Thin triangles lose accuracy because the second singular
value of H is the square of that ratio times the first, and it then occupies
only a few bits of the 20-bit word. Such a triplet is also poorly determined
by its own rounded points, so you should not expect a good hypothesis from it.
Exact quarter turns about an axis come out within 1 LSB at a shape ratio of
0.5 or more, and within 2 LSB from 0.3 (``test_exact_rotations_are_recovered``).
Mirrored triplets give a proper rotation within 1 LSB of Kabsch
(``test_reflection_gives_a_proper_rotation``).

Verification
============

``tests/unit/solver/run.py`` builds the unit testbench with Verilator for
``LANES`` = 1, 2 and 3 and compares every output bit with the model. It runs
110 directed triplets (full-scale corners, identical points, collinear
triplets, reflections, turns near 90 and 180 degrees, pure translations, small
and thin triangles) and 600 random ones, checks that the results hold after
``done`` and restarts every eighth group in mid-solve. It prints the measured
latency as ``FIGURE solver_latency``, and fails if it exceeds 240 cycles.
