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
   * - ``W``
     - 44, unsigned
     - integer
     - Forgetting sum of ``|x(n-L)|^2``
   * - ``C``
     - 44 + 44, signed
     - integer
     - Forgetting sum of ``x(n-L)·conj(x(n-L-1))``
   * - counters and flags
     - 12
     -
     - Acquired flag, hold (6), move count (2) and direction, far-peak count (2)
   * - load check
     - 26
     -
     - Lag-one parts of the last exciting window (7 + 7, signed), steady
       count (6), confirmation count (4), a flag that the parts are known and
       the mixed flag

The state of one chain is 798 bits with the last estimate and correction
(96 bits). Every multiplier operand is 18 bits signed.

Update sequence
---------------

``m`` is ``lambda_shift``, so ``λ = 1 - 2^-m``.

1. **P operands.** ``Pij = sat_18(round(Mij, 18))`` for the six stored words.
   Below the diagonal ``Pji = conj(Pij)``.
2. **P·v.** For each row ``i``, ``π_i = Σ_j Pij·conj(u_j)``, exact. For
   ``Pij = a + jb`` and ``u_j = c + jd`` a term is ``(ac + bd) + j(bc - ad)``, and a
   diagonal term is ``ac - j·ad``. The six parts are below 2^31 in magnitude.
3. **Normalize π.** ``o`` is the OR of ``a(v)`` over the six parts of ``π``,
   ``nπ = max(0, bitlen(o) - 16)`` and ``π18 = round(v, nπ)`` for every part. Each
   part of ``π18`` then lies in [-2^16, 2^16], so the gain vector and the P
   update keep 16 bits of ``π`` at every signal level.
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
15. **Reference spectrum.** Unless forgetting is stopped,
    ``W = W - (W >> (m+2))`` and the same for both parts of ``C`` (floor).
    Then ``W += re(u1)^2 + im(u1)^2`` and
    ``C += u1·conj(u2)``, that is ``(re1·re2 + im1·im2) + j(im1·re2 - re1·im2)``,
    all exact.

Step 15 gives the extraction the reference spectrum that the fit has seen,
weighted in time like the fit. Its memory is four times that of ``P``, because
the spectrum centre taken from it multiplies the delay in the phase. With the
same memory as ``P``, the random ripple of full-load spectra moved the centre
enough to spoil the phase at large delays, and the longer memory halved the
phase scatter (see the model acceptance record).

The left shifts in steps 12 and 13 can make wide words. The RTL may clamp the
shifted tap step to 34 bits and the shifted P step to 38 bits before the
addition, because a larger value saturates the result in either case, so the
results do not change.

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
between 32,776 and 65,504. The seed's relative error is below 2^-11, so after
the Newton step the reciprocal's error is set by the two Q1.16 roundings. Over
every mantissa the relative error of ``r`` is at most 2.3·10^-5 (test
``model-tracker_reciprocal``).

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

A reset of a chain sets ``h = 0``, ``W = C = 0``, ``M`` to zero except the
diagonal words ``2^32``, and ``E = p_init_log2 + 2``, which is
``P = 2^p_init_log2·I``. The defaults start ``P`` at half the bound, so
forgetting runs from the first update and every excited direction converges
within a few windows.

Restart after a change of load
------------------------------

The taps remember about ``2^m`` updates (32 windows at ``m = 14``) and ``W`` and
``C`` four times as many. After a change of load the state therefore holds a
mixture of two spectra, and the extraction reads that mixture as one flat
block at the centre and width of ``W`` and ``C``. In the model without the rule
below, records beyond the targets are released for up to 667 windows after a
change between full load and a partial load (``runs/load-change.md``).

Every estimator makes the rule below. The model's setting ``load_restart``
turns it off only for the runs that show the fault. The rule uses two values
that the correlator forms from its ``r0`` and ``r1`` of every window and
passes in ``est_job_t`` (correlator chapter):

.. code-block:: text

   rho1_re = sign(Re r1)·min(63, floor(64·|Re r1| / r0))
   rho1_im = sign(Im r1)·min(63, floor(64·|Im r1| / r0))

Each chain keeps the two values of its last exciting window, a steady count,
a confirmation count and a mixed flag. In every exciting window that does not
reset the chain, after step 2 of the lag tracking and before the updates, the
window is a change of load when ``|Δrho1_re| + |Δrho1_im|`` against the kept
values is more than 24 (``LOAD_CHANGE_LIMIT`` in the model). Then:

* A change after at least 32 exciting windows without one
  (``LOAD_STEADY_WINDOWS``) starts the confirmation at 1 and raises the hold
  counter to at least 9.
* A change after fewer windows ends a running confirmation without a restart
  and sets the mixed flag.
* A window without a change advances a running confirmation. When it passes
  8 (``LOAD_CONFIRM_WINDOWS``), the chain restarts.
* A window without a change that takes a mixed chain's steady count to 32
  restarts the chain and clears the flag.
* A restart sets ``W = C = 0`` and ``E = max(E, 3)`` and raises the hold
  counter to at least ``load_hold_windows`` (63). The taps and ``M`` are kept.
* The steady count is cleared by a change and otherwise counts up to 63.

The first exciting window after power-up only keeps its values, and a reset
of the chain clears both counts and the flag.

While the flag is set, the correction step (step 5 of the lag tracking) also
holds the record of a window whose extraction is void or whose fraction ``f``
has ``a(f) >= 384`` (``LOAD_MIXED_FRACTION``, 0.094 sample). The hold counter
is not changed, so the lag tracking counts moves as without the flag.

The window of the change and the windows that confirm it are held, so their
records keep the correction from before the change. With ``E = 3``
the largest true diagonal of ``P`` lies between 2 and 4.13, because ``M`` can
have grown by 3.2% since its last renormalization. The data since the restart
then outweigh the old fit at once, forgetting stops until ``P`` is back below
the bound, and ``γ`` stays below ``2^7`` as without a lag move, so the
restart does not widen the reciprocal's range.

Loads that change every slot (2.4 windows) never confirm. The taps and the
sums then describe a mixture of many loads, which no flat block fits, and the
extraction's error grows about in proportion to the fraction. In the model it
reached about 3.7 degrees and 0.06 sample per sample of fraction, so only a
fit within about 0.1 sample of its lag meets the targets. A mixed chain
therefore keeps its last released correction unless its fit is that close,
and starts afresh once its load has stayed for 32 windows, because the sums
would otherwise keep the mixture for about 128 windows. On the two
slot-by-slot sequences of the model's acceptance runs, with fractions spread
evenly over ±0.3 sample, 70% of the updated records are held and none of the
released ones is beyond the targets (``runs/load-slots.md``, ec9bb20).

On one load the distance between successive windows stayed at or below 22 in
2,000 windows of each of nine loads (full load, 82 and 137 resource blocks at
either edge, 89 at RB 72, 100 in the centre, 120 at RB 40 and 200 at the lower
edge). An outlying window after a steady stretch holds the correction for 9
windows and restarts the chain on the same load. When the next window returns
to the load, the chain is mixed instead and restarts 32 windows later. The
mean values of the loads in the
acceptance sequences lie 44 or more apart, but closer loads may not restart
the chain (30 for full load and 200 resource blocks at the lower edge, 34 for
89 and 100 resource blocks).

Multiplier schedule
-------------------

An update takes 92 real 18x18 products: 30 for ``P·v``, 6 for the quadratic
form, 2 for the Newton step, 6 for the gain vector, 12 for the a-priori error,
12 for the tap update, 18 for the P update and 6 for the reference spectrum.
Fourteen MULT18X18D give 98 product slots per 7-cycle update, so 94% are used.

The schedule below is one that meets the 28-cycle recursion. It assumes
MULT18X18D with input and output registers (a product issued in cycle ``c`` is
registered at the end of cycle ``c+1``) and one cycle for each logic step: the
sum of a step's products, the normalization of ``π``, the alignment with ``λ``,
the normalization of ``γ``, the seed ROM, each rounding, the P subtraction and
the forgetting. Cycles are counted from the cycle in which the chain's P
operands and regressor are in registers. ``Result`` is the cycle in which the
step's rounded result is registered. The steps are PV (step 2), Q (step 4),
N1 and N2 (steps 8 and 9), K (step 10), PU (step 13), S (step 15), E (step 11)
and T (step 12). Any schedule that computes the same integers is allowed, since
every sum is exact.

.. list-table::
   :header-rows: 1

   * - Step
     - Products
     - Issue cycles
     - Multipliers
     - Result
   * - PV (P times conjugate regressor)
     - 30
     - 0 to 2
     - 0,1,2,3,4,5,6,7,8,9,10,11,12,13
     - 6
   * - Q (quadratic form)
     - 6
     - 6 to 6
     - 0,1,2,3,4,5
     - 11
   * - N1 (Newton product g r0)
     - 1
     - 11 to 11
     - 0
     - 14
   * - N2 (Newton product r0 d)
     - 1
     - 14 to 14
     - 2
     - 17
   * - K (gain vector)
     - 6
     - 17 to 17
     - 0,1,2,3,4,5
     - 20
   * - PU (P update)
     - 18
     - 20 to 21
     - 3,4,5,6,7,8,9,10,11,12,13
     - 26
   * - S (reference spectrum sums)
     - 6
     - 0 to 3
     - 6,7,8,9,10,13
     - 6
   * - E (a-priori error)
     - 12
     - 3 to 4
     - 1,2,3,4,5,6,7,8,9,11,12,13
     - 7
   * - T (tap update)
     - 12
     - 25 to 26
     - 0,1,2,3,4,5,6,7,10,11,12,13
     - 29

.. list-table::
   :header-rows: 1

   * - Cycle mod 7
     - M0
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
     - M10
     - M11
     - M12
     - M13
   * - 0
     - PV@0
     - PV@0
     - N2@14
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - PU@21
     - S@0
   * - 1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
     - PV@1
   * - 2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
     - PV@2
   * - 3
     - K@17
     - K@17
     - K@17
     - K@17
     - K@17
     - K@17
     - S@3
     - S@3
     - S@3
     - S@3
     - S@3
     - E@3
     - E@3
     - E@3
   * - 4
     - N1@11
     - E@4
     - E@4
     - E@4
     - E@4
     - E@4
     - E@4
     - E@4
     - E@4
     - E@4
     - T@25
     - T@25
     - T@25
     - T@25
   * - 5
     - T@26
     - T@26
     - T@26
     - T@26
     - T@26
     - T@26
     - T@26
     - T@26
     - 
     - 
     - 
     - 
     - 
     - 
   * - 6
     - Q@6
     - Q@6
     - Q@6
     - Q@6
     - Q@6
     - Q@6
     - PU@20
     - PU@20
     - PU@20
     - PU@20
     - PU@20
     - PU@20
     - PU@20
     - PU@20

The P operands of the next update of the chain are ready in cycle 26 and are
needed in cycle 28. The taps are written in cycle 29 and the next error reads
them in cycle 31. Both leave two cycles of slack. The table is printed by
``model/tools/rls_schedule.cpp``, which exits non-zero when the recursion does
not fit.

Extraction
----------

After the last update of an exciting window, the extraction converts the taps
into gain, phase and delay. It is a sequential unit with a CORDIC, a restoring
divider and ROM tables. Its few short products (table interpolation, the phase
term) are shift-and-add and use no multiplier.

The idea is to evaluate the fitted response at the centre ``θ`` of the reference
spectrum, where the fit is best, and then remove the bias that a three-tap fit
of a fractional delay has over a flat block of the measured width. The bias
tables come from the least-squares solution for a flat block of width ``B`` with
lag-one autocorrelation ``sinc(B)``. A block at centre ``θ`` gives the same fit as
a centred block once the outer taps are turned by ``±θ``, so the tables need only
the width.

CORDIC
~~~~~~

Every CORDIC runs 16 micro-rotations on 36-bit signed words with arithmetic
(floor) shifts. Angles are 24-bit binary angles (2^24 per turn), and
``ATAN[i] = round(2^24·atan(2^-i)/(2π))``. The CORDIC gain ``K`` is 1.646760 and is
used as ``K14 = 26981`` (Q2.14), so ``scaleK(v) = (v·26981) >> 14``, a constant
product built from shifts and adds.

* **Vectoring** of ``(X, Y)``. If ``X < 0`` the vector is first turned by a
  quarter turn, ``(Y, -X)`` with angle ``+2^22`` when ``Y >= 0``, else ``(-Y, X)``
  with angle ``-2^22``. Then for ``i`` from 0 to 15, with ``d = +1`` when
  ``Y >= 0`` and ``-1`` otherwise, ``X += d·(Y >> i)``, ``Y -= d·(X >> i)`` (both
  from the old values) and ``angle += d·ATAN[i]``. A following vector, when
  given, takes the same quarter turn and the same micro-rotations.
* **Rotation** of ``(X, Y)`` by ``a``. If ``a > 2^22``, ``(X, Y)`` becomes
  ``(-Y, X)`` and ``a -= 2^22``. If ``a < -2^22``, it becomes ``(Y, -X)`` and
  ``a += 2^22``. Then with ``d = +1`` when ``a >= 0`` and ``-1`` otherwise,
  ``X -= d·(Y >> i)``, ``Y += d·(X >> i)`` and ``a -= d·ATAN[i]``.

Steps
~~~~~

1. **Spectrum.** ``s = max(0, bitlen(W) - 30)``. Vectoring of
   ``(Re C >> s, Im C >> s)`` gives the centre ``θ`` (its angle) and ``mC`` (its
   ``X``). ``rho = min(959, floor(2^10·mC / scaleK(W >> s)))``, which is ``|C|/W``
   in Q0.10, and 959 when the divisor is zero.
2. **Taps at the centre.** ``t_i = round(h_i, 4)`` (Q3.24) for both parts.
   ``a`` is ``t0`` rotated by ``θ``, ``c`` is ``t2`` rotated by ``-θ``, and
   ``b = scaleK(t1)`` for both parts. ``S = a + b + c`` and ``D = c - a``.
   All of them carry the gain ``K``.
3. **Tap sum.** Vectoring of ``S``, with ``D`` following, gives ``φS`` (the angle),
   ``mS`` (its ``X``, which carries ``K^2``) and ``D'``. When ``mS <= 0`` the
   extraction is void and the chain keeps its last estimate.
4. **Raw delay.** ``q = min(3967, floor(2^12·|Re D'| / mS))``, and the raw
   delay is ``q`` with the sign of ``Re D'`` (Q1.12). For a pure delay ``τ`` the
   ratio ``Re(D/S)`` is near ``τ`` and grows faster than ``τ`` towards half a
   sample.
5. **Bias tables.** ``row = rho >> 6``, ``fr = rho & 63``, ``col = q >> 7``,
   ``fc = q & 127``. For a table ``T`` of 16 rows and 32 columns,
   ``a(r) = T[r][col] + (((T[r][col+1] - T[r][col])·fc) >> 7)`` and
   ``v = a(row) + (((a(row+1) - a(row))·fr) >> 6)``, all floor shifts.
   ``CORRECTION_DELAY`` gives the fractional delay ``f`` (Q1.12), negated when the raw
   delay is negative. ``CORRECTION_GAIN`` gives the gain correction ``gc`` (LSB
   2^-10 dB).
6. **Gain.** ``n = bitlen(mS)``, ``idx = (mS >> (n - 10)) & 511`` (or
   ``(mS << (10 - n)) & 511`` when ``n < 10``),
   ``gain = sat_16((n - 25)·6165 + LOG_DB[idx] - 8873 + gc)`` in 2^-10 dB.
   ``LOG_DB[i] = round(1024·20·log10(1 + (i + 0.5)/512))``, 6165 is ``20·log10(2)``
   and 8873 is ``20·log10(K^2)``, both in 2^-10 dB.
7. **Phase.** ``ph = φS + ((θ·f) >> 12)``, and the phase is
   ``round(ph, 8)`` taken modulo 2^16 as a signed binary angle.
8. **Delay.** ``delay = sat_16(L·1024 + round(f, 2))`` in 2^-10 sample.

The phase step works because a delay ``τ`` turns the response at ``θ`` by
``-θτ``, so the phase at the carrier is the phase at ``θ`` plus ``θτ``.

Tables
~~~~~~

``model/tools/est_tables.cpp`` writes every table and constant into
``model/src/tracker/tables.cpp``, which is committed. The tables are
``RHO2_EXPECT`` (64 x 6 bits, for the correlator), ``CORDIC_ATAN`` (16 x 22 bits),
``LOG_DB`` (512 x 13 bits), ``CORRECTION_DELAY`` and ``CORRECTION_GAIN`` (16 x 32
each, 12 and 11 bits of value). The three share one EBR in the RTL (see
the ROM below). Row ``r`` of the bias tables is
the block with ``sinc(B) = r/16``, and column ``c`` is the raw delay ``c/32``.
The seed ROM is given by its formula above.

Shared unit
~~~~~~~~~~~

One ``jc_extract`` at the top level serves the eight group estimators. It
works on one chain at a time, one CORDIC micro-rotation, divider step or
shift-and-add step a cycle, and holds no multiplier. Its datapath is a CORDIC
pair of 36-bit words with a 25-bit angle, a 37-bit restoring divider, a
shift-and-add accumulator for the constant ``K14`` and the phase term, two
14-bit interpolation lanes and one ROM. Alone, with eight requesters, it
takes 4,265 COMB cells, 1,276 flip-flops and one EBR and reaches 127.63 MHz on
seed 1 (``make est-extract-ooc``, commit cdde88f, ``runs/extract-area.md``).
At 52bc05e it reached 126.4 MHz or more on four seeds
(``runs/extract-take.md``).

Each estimator offers its updated chains after the window's last update. In
phase 0 the output of its state ring holds the chain whose slot was taken in
phase 6, and the estimator offers that output itself, with the chain's lag,
when the chain is still pending. Groups that share one RLS core offer on the
same wires at different phases, so after synthesis the unit's request
multiplexer has one input per core. The unit picks a requester a cycle ahead,
so the select of that multiplexer is a register. The cycle that samples the
offer only loads the arbiter's registers. The acknowledgement, the unit's
state and its datapath follow from a register in the next cycle, so the
select of the request valids and the wires that reach every group and the
datapath fall in different cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``req_valid[g]``
     - 1 each
     - in
     - Requester ``g`` offers ``req[g]`` in this cycle
   * - ``req[g]``
     - ``ext_req_t``
     - in
     - Taps (``taps_t``, bits 2:0 unused), spectrum (``spectrum_t``) and lag
       of one chain
   * - ``req_ack[g]``
     - 1 each
     - out
     - ``req[g]`` was taken in the cycle before
   * - ``res_valid[g]``
     - 1 each
     - out
     - One-cycle strobe, ``res`` belongs to requester ``g``
   * - ``res``
     - ``ext_result_t``
     - out
     - ``valid``, ``gain``, ``phase``, ``delay`` and ``fraction`` as returned
       by the steps above, all zero when the fit is void

The formats ``ext_req_t`` and ``ext_result_t`` are in ``rtl/est/jc_rls_pkg.sv``.
The handshake follows these rules:

* The unit picks in every cycle in which it takes nothing. The pick is the
  first requester after the one served last, in the order ``g+1, g+2, ...``
  modulo 8, whose ``req_valid`` is high in that cycle. The pick is
  registered, and the next cycle takes it if the unit is idle and its
  ``req_valid`` is still high.
* ``req[g]`` is sampled in the cycle that takes it, and ``req_ack[g]`` is
  high in the cycle after. At most one bit of ``req_ack`` is high, and the
  unit takes nothing in the cycle of an acknowledgement.
* A take therefore only comes in a cycle whose previous cycle also had
  ``req_valid`` high, and ``req`` needs to be valid only in such cycles. The
  estimators raise ``req_valid`` in phases 6 and 0, have the chain at the
  ring output in phase 0 and see the acknowledgement in phase 1.
* A requester may change ``req`` or lower ``req_valid`` in any cycle, but
  it must treat an offer shown in one cycle as taken when ``req_ack`` comes
  in the next. An offer that is not taken is made again later.
* The result comes as a one-cycle ``res_valid[g]`` with ``res``. The unit is
  idle again in that cycle, so a request picked before can be taken there.
* While ``rst_n`` is low no offer is taken and no result is given, and a
  request in work is dropped.

The estimator keeps a chain pending from the end of its updates until the
unit takes it, and waits for every updated chain's result before it moves
lags and forms corrections. Only one of its requests is in the unit at a
time, so results come back in the order taken.

Cycles
~~~~~~

With ``s = max(0, bitlen(W) - 30)`` a result comes ``152 + s`` cycles after
the acknowledgement, at most 166, and a void result ``75 + s`` cycles after.
The unit is busy for one cycle more, from the cycle that samples the offer.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Offer acknowledged, the sequence starts
     - 1
   * - ``W`` and ``C`` shifted by one bit a cycle, then loaded
     - ``s + 1``
   * - Vectoring of ``C``, with ``scaleK(W >> s)`` alongside
     - 17
   * - ``t0`` loaded and turned by ``θ``, with ``rho`` and ``scaleK(t1r)``
       alongside
     - 18
   * - ``t2`` loaded and turned by ``-θ``, with ``scaleK(t1i)`` alongside
     - 18
   * - ``S`` and ``D``
     - 2
   * - Vectoring of ``S``, directions recorded
     - 17
   * - Void test, ``D`` through the recorded rotations
     - 18
   * - Raw delay, a comparison and 12 steps
     - 15
   * - Four ROM reads through the block RAM's output register and the
       interpolation of both tables
     - 30
   * - Phase term, a 13-step signed product, and the output sums
     - 14
   * - Result
     - 1

The gain's bit length and LOG_DB address come from shifting ``mS`` up until
its top bit is set, one octave less a shift. This takes at most 35 cycles and
runs from the void test on, while the unit has 62 cycles before it reads the
ROM for LOG_DB.

Waiting time
~~~~~~~~~~~~

An idle unit takes the next offer. A pending chain comes round at its
estimator's ring output every 28 cycles, so an idle unit waits at most 27
cycles for an offer that it can take while any chain is pending. From the
cycle that samples an offer to its result the unit is busy for at most
``1 + 166 = 167`` cycles. When all eight groups finish their windows
together, their 32 chains are served within
``32 × (167 + 27) = 6,208`` cycles, 67.4 µs at 92.16 MHz, after the last
update. This is also the longest wait of any one chain. One group alone has
its four results within ``4 × 194 = 776`` cycles, 8.4 µs. The groups receive
their windows about one frame apart, so in normal traffic their jobs end at
different times and the unit is mostly idle when a group finishes.

Word widths
~~~~~~~~~~~

The unit gives the model's integers for every state in which ``C >> s`` and
the taps fit the words below, which holds for every state the recursion
reaches, since ``|C|`` stays within a fraction of a percent of ``W``.

* ``C >> s`` enters the CORDIC as 36 bits and grows by at most ``√2 K``, so
  ``|Re C >> s|`` and ``|Im C >> s|`` must be below 2^33.
* The centre and the angle of ``S`` stay within ``±(2^22 + ΣATAN)``, below
  2^24, so the 25-bit angle never wraps. The phase needs its sum only modulo
  2^24.
* ``round(h, 4)`` is at most 2^27 in magnitude, so ``S`` and ``D`` stay below
  2^31 after every CORDIC step.

ROM
~~~

One 512 x 36 block RAM holds all three tables, so each read gives both
corrections. ``model/tools/extract_rom.cpp`` writes it from the model's tables
into ``rtl/est/jc_extract_rom.hex``, and the CI test ``extract-rom`` checks the
committed file against it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Table
     - Address
   * - 35:23
     - ``LOG_DB``, unsigned
     - ``idx``
   * - 22:12
     - ``CORRECTION_GAIN``, signed
     - ``row · 32 + col``
   * - 11:0
     - ``CORRECTION_DELAY``, unsigned
     - ``row · 32 + col``

Lag tracking and reset
----------------------

Each chain keeps its lag ``L``, a move counter and direction, a far-peak counter,
a hold counter and a pending move. A move decided from window k is made at the
start of job k + 2, in its reset round, so that the extraction and the move
decision of a job can run beside the next job. Every job, in this order:

1. **Acquisition**, exciting windows only. A chain that has not acquired since
   power-up is reset with ``L = peak_lag``. Otherwise, when ``|peak_lag - (L +
   d)| >= 2``, where ``d`` is the move due in this job, the far-peak counter
   counts up, and at ``reacq_windows`` the chain is reset with ``L = peak_lag``
   and flagged ``reacq``. A window with the peak within one lag clears the
   far-peak counter. The estimator compares ``peak_lag`` with its own lag and
   does not use ``peak_far``, because the correlator may have searched around
   the lag before the last move.
2. **Pending move**, whatever the chain's window. A chain that was not reset
   makes the move due, ``L = L + d``, moves its state as below, sets
   ``E = min(E + 9, 7)``, loads the hold counter with ``hold_windows`` and is
   flagged ``lag_moved``. Then the move decided by the job before, if any,
   becomes due in the next job.
3. **Updates** at lag ``L``, after the renormalization, exciting windows
   only, then the **extraction**.
4. **Lag move.** A window fitted while a move is due or while the hold
   counter is above zero counts no move and clears the move counter. In the
   first case its lag is about to change, and in the second the fit may still
   be settling after a reset or a move. Otherwise, when
   ``|f| > 4·move_threshold`` the move counter counts up if the sign of ``f``
   is the same as at the last count, and restarts at 1 otherwise. At
   ``move_windows`` the counter clears and a move by the sign of ``f`` is
   decided, to be made two jobs later. A window with ``|f|`` within the
   threshold clears the counter.
5. **Correction**, in a job whose window updated. While the hold counter is
   above zero it counts down and the record is flagged ``held``, with the
   correction left as it was. A mixed chain's record is held in the same way
   under the rule of the restart after a change of load. Otherwise the
   correction is
   ``target - estimate``. A chain that did not update keeps its correction
   and hold count, and is flagged ``held`` while its counter is above zero,
   so a committed target reaches its correction at its next updated window.

The lag is limited to -96 to 96 wherever it is set, so the correlator's
search of 64 lags around it and the sum ``L + d`` stay within 8 bits. A
``base_lag`` or ``peak_lag`` beyond the limit gives the limit, and a move that
would leave it is not decided and sets no pending move.

The flag ``lag_moved`` is on the record of the job that makes the move, not of
the one that decided it. A reset clears both pending moves, so a move that a
re-acquisition cancels flags no record. The model keeps the moves as
``move_next`` (decided by the last job) and ``move_due``. The design keeps
each pending move with the parity of the job that decided it, because the
result of job k can come before or after the decisions of job k + 1, and a
result of a job from before the chain's last reset decides no move.

A reset loads the RLS state as under Reset, sets the hold counter to
``hold_windows`` and clears the move and far-peak counters. A lag move by
``+1`` turns the regressor ``[x(n-L+1), x(n-L), x(n-L-1)]`` into
``[x(n-L), x(n-L-1), x(n-L-2)]``, so the taps become ``[h1, h2, 0]`` and ``P``
keeps its lower-right 2x2 block in the upper left, with the new diagonal set to
the larger of ``M11`` and ``M22`` and the new off-diagonal words zero. A move by
``-1`` is the mirror image, taps ``[0, h0, h1]``, the upper-left block moved down,
and the new diagonal the larger of ``M00`` and ``M11``. ``W``, ``C`` and ``E`` are
kept.

Settling after a lag move
~~~~~~~~~~~~~~~~~~~~~~~~~

The moved taps are the old fit cut down to the new regressor, not the fit at
the new lag, and the extraction's bias tables read such a set high. Left with
``P`` at its settled size, the fit would treat the cut-down taps as about 32
windows of data and forget them only at the forgetting rate. Without the
rules below, the record of a move read up to 1.64 dB above the truth at full
load, and records beyond the targets were released up to 119 windows after
the move (``runs/lag-move-gain.md``, 15888dc). Three rules of the steps above
settle the fit instead:

* The exponent step scales ``P`` by 512 unless ``E`` reaches its limit, so
  the first windows at the new lag outweigh the moved taps.
* The hold keeps the correction of the old lag while they do.
* A held window counts no move, because a fit that is still settling can
  overshoot the threshold and move straight back.

With the rules the test ``model-tracker_move_settle`` releases no record
beyond the targets in a delay step and two drifts across the threshold, and
``make acceptance`` meets every target, with every state bounded
(``runs/lag-move-gain.md``, eaf20e0).

Scaling ``P`` on a move can take its diagonal above ``2^p_bound_log2``. The
updates then run without forgetting, so ``P`` only falls until it is back
below the bound. The reciprocal's range that follows is given under Derived
margins.

Corrections and records
-----------------------

The estimate and correction units are those of the output formats.
``cor_gain = sat_16(gain_target - gain)``, ``cor_delay = sat_16(delay_target -
delay)`` and ``cor_phase = (phase_target - phase)`` modulo 2^16. At power-up
every chain is unacquired, its hold counter is ``hold_windows`` and its
correction is zero. Until a chain acquires, its lag is the ``base_lag`` of the
last row that a job fetched for it, 0 after an est reset, so a window can be
searched around an earlier row's ``base_lag``.

Each job gives one ``est_rec_t`` per chain.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``flags.updated``
     - The window was exciting and its updates ran
   * - ``flags.frozen``
     - A window was present and failed the excitation check
   * - ``flags.no_window``
     - No window for the chain in this job, or the chain is disabled
   * - ``flags.held``
     - The hold counter was above zero, or a mixed chain's result was held
   * - ``flags.reacq``
     - The chain was reset in this job, at its first acquisition or a
       re-acquisition
   * - ``flags.lag_moved``
     - As under lag tracking
   * - ``gain``, ``phase``, ``delay``
     - The chain's last estimate
   * - ``cor_gain``, ``cor_phase``, ``cor_delay``
     - The chain's last correction
   * - ``lag``
     - ``L`` used for the window's updates, else the chain's ``L``
   * - ``p_exp``
     - ``E`` after the window
   * - ``skipped``
     - ``512`` minus the updates made, in an updated window, else 0
   * - ``p_diag_max``
     - ``max(M00, M11, M22) >> 4`` after the window

Registers
---------

The correlator's settings are one ``corr_cfg_t`` and the estimator's one
``est_cfg_t``, both in ``rtl/est/jc_est_pkg.sv`` and written once for all groups. The
per-chain targets, base lag and enable come from the configuration table
(``cfg_row_t``). The correlator chapter gives the meaning of its fields.

.. list-table::
   :header-rows: 1

   * - ``corr_cfg_t`` field
     - Bits
     - Default
     - Meaning
   * - ``energy_min``
     - 22
     - 16384
     - Least ``r0`` of an exciting window, about -36 dBFS of full-load OFDM
   * - ``peak_min``
     - 10
     - 128
     - Least peak strength, a quarter of a perfect match
   * - ``margin_shift``
     - 2
     - 3
     - Peak margin against lags two or more away, ``mag(P) >> margin_shift``
   * - ``rho1_max``
     - 6
     - 58
     - Largest ``rho1`` of an exciting window
   * - ``rho2_tol``
     - 6
     - 13
     - Largest distance of ``rho2`` from the single-block value


.. list-table::
   :header-rows: 1

   * - ``est_cfg_t`` field
     - Bits
     - Default
     - Range
     - Meaning
   * - ``lambda_shift``
     - 5
     - 14
     - 10 to 16
     - ``m`` in ``λ = 1 - 2^-m``
   * - ``p_bound_log2``
     - 6, signed
     - 0
     - -24 to 2
     - A true P diagonal of ``2^p_bound_log2`` or more stops forgetting
   * - ``p_init_log2``
     - 6, signed
     - -1
     - -24 to 2
     - P diagonal after a reset
   * - ``hold_windows``
     - 6
     - 16
     - 0 to 63
     - Exciting windows fitted after a reset or a lag move before the
       correction is released
   * - ``move_windows``
     - 2
     - 2
     - 1 to 3
     - Windows in a row beyond the threshold to move the lag
   * - ``reacq_windows``
     - 2
     - 3
     - 1 to 3
     - Windows in a row with a far peak to re-acquire
   * - ``move_threshold``
     - 10
     - 614
     - 512 to 1023
     - Fractional delay beyond which the lag moves, LSB 2^-10 sample

A write to the estimator settings can reach ``est_clk`` at any time, but a
group takes them only when it accepts a job and keeps them until it accepts
its next one. Every update, decision and record of a job therefore uses one
set of settings, and a group that is running a job when a write arrives
finishes that job with the old values. Before its first job after a reset of
``est_clk``'s domain a group follows the registers, so its boot round sees
the values in force.

``jc_top`` keeps one copy of ``est_cfg`` per group for this. The copy follows
``est_cfg`` while the group asserts ``job_ready`` and holds from the cycle in
which the group accepts a job, and the group's ``jc_rls`` and its slots in the
shared pipeline take their settings from it. The rule matters because an
update reads ``lambda_shift`` in several cycles, and a change in flight would
be applied in other cycles by the shared pipeline than by group 7's own core.
The C++ model takes a job's settings through ``GroupEstimator::set_config``
before the job, and the top-level testbench gives it the value of ``est_cfg``
in each group's accept cycle.

Model traces
------------

``model/tools/est_trace`` runs the four chains of group 0 in closed loop on
seeded traffic and writes three text files for a testbench. All values are
decimal integers in the formats above.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Content
   * - ``PREFIX.windows.txt``
     - sample
     - window, chain, ``xI``, ``xQ``, ``yI``, ``yQ``
   * - ``PREFIX.updates.txt``
     - update
     - window, chain, sample ``n``, ``nπ``, ``γ``, ``g``, ``eg``, seed, ``d``,
       ``r``, ``π18``, ``k``, ``e``, forgetting flag, then the state after the
       update: taps, ``M`` (diagonal, then ``M01``, ``M02``, ``M12``), ``W``, ``C``
   * - ``PREFIX.records.txt``
     - record
     - window, the ``est_rec_t`` fields, ``excite`` and ``peak_lag`` of the job

Derived margins
---------------

* **Throughput.** An event is 2,048 update slots of 7 cycles, 14,336 cycles or
  155.6 µs at 92.16 MHz. The shared extraction unit takes at most 167 cycles
  a chain and serves all 32 chains within 6,208 cycles, 67.4 µs, so it is
  free again long before the next event's updates end.
* **Multipliers.** 92 products in 98 slots per update.
* **Recursion.** P is ready 2 cycles before the next update of the chain needs
  it, and the taps 2 cycles before the next a-priori error.
* **Headroom of P.** The largest diagonal is renormalized into [2^32, 2^33)
  per window and grows by at most 3.2% within it, against a 36-bit word.
* **Reciprocal.** ``v^H P v <= 3·P_max·|v|^2`` with ``|v|^2 <= 6``. Without
  a lag move ``P_max <= 2^2`` for every legal register setting, so ``γ`` lies
  in [2^-1, 2^7) in true units. The exponent step of a move is limited only
  by ``E <= 7``, and with the renormalized diagonal below 2^33 and the growth
  within a window that gives ``P_max < 1.032·2^6``. ``γ`` then lies in
  [2^-1, 1 + 18·1.032·2^6), below 2^11, so ``eg`` lies in [-1, 10].
* **Skipped updates.** ``max(|L|+1, 2)`` per window, so 506 or more of 512
  samples are fitted for ``|L| <= 5``.
