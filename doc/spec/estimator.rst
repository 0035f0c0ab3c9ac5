RLS estimator
=============

Each group has one estimator for its four chains. It fits every chain's
feedback with a three-tap complex model by recursive least squares with
exponential forgetting, tracks the chain's integer lag, converts the taps into
gain, phase and delay once per window and forms the correction. The four chains
are interleaved sample by sample, one update every 7 cycles of ``est_clk``, so a
chain's recursion from one update to its next has 28 cycles. Every step below is
in integer arithmetic, and the C++ model (``model/src/tracker/rls.cpp`` and
``model/src/tracker/extract.cpp``) is the reference for every bit.

Model
-----

For feedback sample ``y(n)`` and lag ``L`` the regressor and the fit are

.. code-block:: text

   u(n) = [ x(n-L+1), x(n-L), x(n-L-1) ]
   y(n) ≈ h0·x(n-L+1) + h1·x(n-L) + h2·x(n-L-1) = u(n)^T h

The least-squares taps solve ``(Σ λ^(N-n) u* u^T) h = Σ λ^(N-n) u* y``, so the
recursion runs on the conjugate regressor ``v = u*``, and the inverse
correlation ``P`` is Hermitian. Only its upper triangle is stored, with a real
diagonal.

An update at sample ``n`` is made only when its regressor stays inside the
window, ``0 <= n-L-1`` and ``n-L+1 <= 511``. A window therefore makes
``511 - |L|`` updates for ``L`` other than 0 and 510 at ``L = 0``, and skips
``max(|L|+1, 2)``. The estimator never addresses the other buffer half. A
skipped update keeps its slot in the schedule and does nothing.

Notation
--------

* ``round(v, s)`` for ``s >= 1`` is ``(v + 2^(s-1)) >> s`` with an arithmetic
  shift, which rounds halves up. ``round(v, 0)`` is ``v``.
* ``shift(v, s)`` is ``v << s`` for ``s >= 0`` and ``round(v, -s)`` for ``s < 0``.
* ``sat_w(v)`` clamps ``v`` to the ``w``-bit two's complement range.
* ``bitlen(v)`` of ``v >= 0`` is the position of its leading one plus one, and
  0 for ``v = 0``.
* ``a(v)`` is ``v`` for ``v >= 0`` and ``~v`` (that is ``-v-1``) otherwise.
* Every sum of products is exact. Rounding happens only where written.
* A complex product ``(a + jb)(c + jd)`` is ``(ac - bd) + j(ad + bc)`` with four
  real products, and a product with a conjugate is written out where it occurs.

State and formats
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Width
     - Format
     - Meaning
   * - ``x``, ``y``
     - 12 + 12
     - Q0.11
     - Reference and feedback sample, integer ``X`` stands for ``X·2^-11``
   * - ``h0..h2``
     - 32 + 32 each
     - Q3.28
     - Taps
   * - ``M00, M11, M22``
     - 36 each
     - integer
     - Diagonal of ``P``, real
   * - ``M01, M02, M12``
     - 36 + 36 each
     - integer
     - Upper triangle of ``P``
   * - ``E``
     - 8, signed
     - integer
     - Block exponent, ``P = M·2^(E-34)``
   * - ``L``
     - 8, signed
     - integer
     - Lag in use
   * - ``S0``
     - 28, unsigned
     - integer
     - Smoothed ``r0``, in units of ``r0·2^6``
   * - ``S1``
     - 29 + 29, signed
     - integer
     - Smoothed ``r1``, in units of ``r1·2^6``
   * - counters and flags
     - see lag tracking
     -
     -

The state of one chain is 588 bits. Every multiplier operand is 18 bits signed.

Update sequence
---------------

The steps of one update are numbered as in the schedule. ``m`` is
``lambda_shift``, so ``λ = 1 - 2^-m``.

1. **P operands.** ``Pij = sat_18(round(Mij, 18))`` for the six stored words.
   Below the diagonal ``Pji = conj(Pij)``.
2. **P·v.** For each row ``i``, ``π_i = Σ_j Pij·conj(u_j)``, exact. For
   ``Pij = a + jb`` and ``u_j = c + jd`` a term is ``(ac + bd) + j(bc - ad)``, and a
   diagonal term is ``ac - j·ad``. The six parts are below 2^31 in magnitude.
3. **Normalize π.** ``o`` is the OR of ``a(v)`` over the six parts of ``π``,
   ``nπ = max(0, bitlen(o) - 16)`` and ``π18 = round(v, nπ)`` for every part. Each
   part of ``π18`` then lies in [-2^16, 2^16]. The gain vector and the P update
   keep about 16 bits for every signal level and every conditioning of ``P``
   this way.
4. **Quadratic form.** ``q = Σ_i Re(u_i·π18_i)``, exact.
5. **Denominator.** ``A = 38 - nπ - E``. When ``A > 40``, ``q`` becomes
   ``q >> (A - 40)`` (floor) and ``A`` becomes 40.
   ``γ = 2^A - 2^(A-m) + q``, and ``γ = max(γ, 2^(A-1))``. ``γ·2^-A`` is
   ``λ + v^H P v``.
6. **Normalize γ.** ``p = bitlen(γ) - 1``, ``g = γ >> (p - 16)`` (17 bits,
   Q1.16 in [1, 2), truncated) and ``eg = p - A``.
7. **Seed.** ``r0 = SEED[(g >> 6) & 1023]``, Q1.16.
8. **Newton product.** ``t = g·r0`` (Q2.32), ``d = round(2^33 - t, 16)``
   (Q1.16).
9. **Reciprocal.** ``r = round(r0·d, 16)`` (Q1.16). ``1/γ`` in true units is
   ``r·2^-(16+eg)``.
10. **Gain vector.** ``k_i = sat_18(round(π18_i·r, 16 + eg))`` for every part.
11. **A-priori error.** ``h18_i = sat_18(round(h_i, 14))`` (Q3.14),
    ``ŷ = Σ_i u_i·h18_i`` (exact, Q.25),
    ``e = sat_18(round(y·2^14 - ŷ, 9))`` (Q1.16). ``h`` is the value left by the
    chain's previous update.
12. **Tap update.** ``h_i = sat_32(h_i + shift(k_i·e, nπ + E - 15))``, with the
    complex product formed exactly before the shift.
13. **P update.** For ``i <= j``, ``w = k_i·conj(π18_j)`` exactly, which is
    ``(kr·πr + ki·πi) + j(ki·πr - kr·πi)``. The diagonal takes the real part
    only. ``Mij = Mij - shift(w, 2nπ + E - 20)``.
14. **Forgetting.** Unless forgetting is stopped for this update,
    ``Mij = Mij + (Mij >> m)`` for every part (floor). Then every part is
    ``sat_36``, and a diagonal below 1 is set to 1.

Forgetting is stopped for the update when any diagonal word of the ``M`` read in
step 1 is at least ``2^(p_bound_log2 + 34 - E)``, which is a true diagonal of
``2^p_bound_log2`` or more. The test uses the state from before the update, so
it is off the recursion's critical path. ``Mij + (Mij >> m)`` scales by
``1 + 2^-m`` where ``1/λ`` is ``1 + 2^-m + 2^-2m + ...``. The difference is below
2^-28 and is part of the specification.

Scaling of the steps
~~~~~~~~~~~~~~~~~~~~

The shifts in steps 5, 10, 12 and 13 follow from the formats. In true units
``P = P18·2^(E-16)``, ``v = u·2^-11``, so ``π = π18·2^(nπ+E-27)``. The
quadratic form is ``q·2^(nπ+E-38)``, which sets ``A``. ``k`` keeps the scale of
``π``, ``e`` is Q1.16 and the taps are Q3.28, so the tap step is
``2^(nπ+E-27-16+28)``. The P step is ``2^(2(nπ+E-27))`` against ``M``'s
``2^(E-34)``.

Since ``nπ <= 15`` and ``E <= 7`` (see the block exponent), ``A >= 16 >= m``, so
``2^(A-m)`` is an integer. ``eg`` is at least -1 because ``γ >= 2^(A-1)``.

Reciprocal seed
~~~~~~~~~~~~~~~

``SEED[i] = (2^28 + D) div (2D)`` with ``D = 2049 + 2i``, for ``i`` from 0 to 1023.
It is ``2^16 / (1 + (i + 0.5)/1024)`` rounded to the nearest integer and lies
between 32,784 and 65,504. The seed's relative error is below 2^-11, so after
the Newton step the reciprocal's error is set by the Q1.16 rounding, about
2^-17.

Block exponent
--------------

Before the first update of every exciting window, ``P`` is renormalized. With
``D = max(M00, M11, M22)`` and ``b = bitlen(D)``:

* for ``b > 33`` every part is ``round(Mij, b - 33)`` and ``E = E + (b - 33)``,
* for ``0 < b < 33`` every part is ``Mij << (33 - b)`` and ``E = E - (33 - b)``,

so the largest diagonal lies in [2^32, 2^33). Off-diagonal words are never
larger than the largest diagonal of a positive definite ``P``. Within a window
``P`` grows at most by ``(1 + 2^-m)^511``, 1.032 at ``m = 14``, so the 36-bit
words keep more than one bit of headroom. ``E`` stays within [-100, 7], and the
renormalization stops at those limits.

Reset
-----

A reset of a chain sets ``h = 0``, ``M`` to zero except the diagonal words
``2^32``, and ``E = p_init_log2 + 2``, which is ``P = 2^p_init_log2·I``. The
defaults start ``P`` at half the bound, so forgetting runs from the first
update and every excited direction converges within a few windows.
