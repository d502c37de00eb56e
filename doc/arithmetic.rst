.. ===========================================================================
.. arithmetic.rst  Bit-exact arithmetic of the seed data path
.. ===========================================================================

======================================
Extension-and-Refit Stage: Arithmetic
======================================

1. Conventions
==============

Every quantity on the seed path is a two's-complement integer. The Python
model (``model/trackmodel/fixed.py``) and the RTL compute the same integers
bit for bit. Intermediate sums are exact, so the RTL must carry enough bits
that no sum can overflow. Widths that are sufficient are given with each
formula.

The following operators are used throughout.

=================  ===============================================================
Operator           Definition
=================  ===============================================================
``v >>> s``        arithmetic right shift, equal to floor(v / 2^s)
``rnd(v, s)``      (v + 2^(s-1)) >>> s, rounding half up, for s >= 1
``sat18(v)``       v clamped to the range -131072 ... 131071
``popcount(m)``    number of bits set in m
=================  ===============================================================

Coordinates, candidate hits and constants are 18-bit signed words. The
coordinate vector of a hit set has twelve elements: x0 ... x7 are the inner
coordinates of the seed (x[2i] is the r-phi and x[2i+1] the z coordinate of
pixel layer i, i = 0 ... 3), and x8 ... x11 are the r-phi coordinates of the
four outer strip layers 0 ... 3.

2. Fixed shifts
===============

The shifts below are design constants shared by model and RTL. They are
written by the model's generator into ``rtl/include/fixed_point.vh`` and
``model/trackmodel/fixed_point_constants.py``; neither file is edited by
hand.

==============  ======================================================
Constant        Use
==============  ======================================================
R_SHIFT         residual rounding, section 4
T_SHIFT         rounding of the fill projection t, section 5
F_SHIFT         rounding of the filled coordinate, section 5
P_SHIFT0 ... 4  rounding of track parameters p0 ... p4, section 7
==============  ======================================================

3. Accumulator
==============

3.1 Registers
-------------

The accumulator geometry is global and set through registers. All values
are computed by the model from the toy geometry.

=================  ========  ==================================================
Register           Width     Meaning
=================  ========  ==================================================
INV_R_REF          18 s      scale from x6 (pixel layer 3 r-phi) to angle units
INV_R0 ... 3       18 s      scale from a strip-layer r-phi to angle units
STEP0 ... 3        18 s      half curvature-row step, per strip layer
ANGLE_SHIFT        4 u       angle bin width is 2^ANGLE_SHIFT angle units
MIN_LAYERS_THREE   1         1: cells with three layers also yield sets
=================  ========  ==================================================

3.2 Vote
--------

The accumulator has 16 curvature rows (c = 0 ... 15) and 16 angle columns
(a = 0 ... 15). Each cell holds a 4-bit layer mask, cleared before a seed.

::

    phi_ref = (x6 * INV_R_REF) >>> 16
    for every valid candidate i (coordinate u_i, layer tag l_i):
        d_i = ((u_i * INV_R[l_i]) >>> 16) - phi_ref
        for c in 0 ... 15:
            t = d_i + (2c - 15) * STEP[l_i]
            a = (t >>> ANGLE_SHIFT) + 8
            if 0 <= a <= 15:
                mask[c][a] |= 1 << l_i

The product terms need 36 bits, d_i needs 21 bits and t needs 24 bits.
Because the vote is an OR, the result does not depend on the vote order.
The RTL votes one candidate a cycle in index order and must never stall or
lose a vote when consecutive candidates vote into one cell.

3.3 Scan and cell order
-----------------------

A cell with popcount(mask) = 4 is a four-layer cell. A cell with
popcount(mask) = 3 is a three-layer cell, used only when MIN_LAYERS_THREE is
1. Cells are visited in this order: every four-layer cell first, then every
three-layer cell, and within each kind by ascending column a, then by
ascending row c.

3.4 Extraction
--------------

For a visited cell (c, a), the candidate list of strip layer l is the
ascending list of indices i of valid candidates with l_i = l whose angle
column at row c (section 3.2, a_i(c)) equals a. A layer with an empty list
is the missing layer, which can only occur in a three-layer cell.

The combinations of a cell are enumerated as an odometer with layer 0 the
fastest digit (outer loop layer 3, inner loop layer 0); a missing layer
contributes a single "none" choice. Each combination examined is one step.
A combination equal to a set already emitted for this seed (the same choice,
or none, on every layer) is skipped. Any other combination is emitted as the
next hit set, numbered 0 ... 7 in emission order.

Extraction of a seed stops when 8 sets have been emitted, when 32 steps have
been taken (skipped and emitted combinations both count), or when every cell
has been visited, whichever comes first. A seed can therefore have 0 ... 8
sets. Sets with one missing layer are three-layer sets; all others are
four-layer sets.

4. Fit
======

For a hit set, x8 + l is the coordinate of the candidate chosen on layer l.
For a three-layer set with missing layer m, x8+m is 0 in the sums below.
Row k = 0 ... 6 of the chi-square matrix gives the full-precision residual

::

    A_k = sum(j = 0 ... 11) S[k][j] * x_j  +  h_k * 2^R_SHIFT

which needs 40 signed bits. For a four-layer set::

    r_k  = sat18(rnd(A_k, R_SHIFT))
    chi2 = sum(k = 0 ... 6) r_k^2

chi2 is exact and needs 37 unsigned bits.

5. Missing-coordinate fill
==========================

For a three-layer set with missing layer m, the column n = 8 + m and the
fill reciprocal RC_m of the sector give::

    u_k  = sat18(rnd(A_k, R_SHIFT))                      k = 0 ... 6
    T    = sum(k) S[k][n] * u_k                          (39 signed bits)
    t    = sat18(rnd(T, T_SHIFT))
    xhat = sat18(rnd(-t * RC_m, F_SHIFT))
    A'_k = A_k + S[k][n] * xhat
    r_k  = sat18(rnd(A'_k, R_SHIFT))
    chi2 = sum(k) r_k^2

The product t * RC_m is formed at its full 36 bits and then negated in a
wider word, so t = -131072 needs no special case.

xhat is the filled coordinate. Since A'_k is exactly the row sum with
x_n = xhat, the residuals and chi2 are those of a direct twelve-coordinate
refit with xhat inserted, bit for bit. The model tests this on every filled
set.

6. Cut and best track
=====================

A set passes when chi2 < CHI2_CUT (a 32-bit unsigned register, compared with
the full 37-bit chi2). Among the passing sets of a seed, the best track is
the set with the most real layers (four before three), then the lowest
chi2, then the lowest set index. A seed with no passing set produces a "no
track" record.

7. Track parameters
===================

The parameters are computed for the best passing set only, with xhat in
place of a missing coordinate::

    P_i = sum(j = 0 ... 11) B[i][j] * x_j  +  q_i * 2^P_SHIFTi     i = 0 ... 4
    p_i = sat18(rnd(P_i, P_SHIFTi))

P_i needs 40 signed bits.

8. Reported values
==================

The track record carries chi2 as min(chi2, 2^24 - 1) and the five p_i as
18-bit signed words. The meaning and unit of each p_i and of chi2 is given
in the specification.
