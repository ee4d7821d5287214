Arithmetic
==========

The reference model (``model/epd_model.py``) and the RTL compute exactly what
this chapter gives, bit for bit. Integers are signed two's complement unless
marked unsigned.

Helper functions
----------------

``rshift_round(v, s)``
  ``(v + 2^(s-1)) >> s`` with an arithmetic shift for ``s > 0``, and ``v``
  for ``s = 0``. Ties round towards plus infinity.

``sat(v, n)``
  ``v`` clamped to the signed ``n``-bit range ``[-2^(n-1), 2^(n-1)-1]``.

``usat(v, n)``
  ``v`` clamped to ``[0, 2^n - 1]``.

``clamp(v, lo, hi)``
  ``v`` clamped to ``[lo, hi]``.

A complex operation acts on I and Q alike.

Panel partials
--------------

Channel entries ``H[a][l]`` (antenna ``a`` of the panel from 0 to 31, and
layer ``l``) and samples ``y[a]`` are complex. For each group, the panel
computes the 36 upper-triangle Gram entries, ``i <= j``::

  Gacc[i][j] = sum over a of conj(H[a][i]) * H[a][j]

and, for each subcarrier-symbol of the group, the matched filter of each
layer::

  Macc[l] = sum over a of conj(H[a][l]) * y[a]

Each product is exact (16 x 16 or 16 x 12 bits) and the sums are exact in
40-bit accumulators, which cannot overflow (a Gram sum is at most 2^36 in
magnitude, an MF sum 2^32). The link carries::

  Gram beat = sat(rshift_round(Gacc, 8), 32)
  MF beat   = sat(rshift_round(Macc, 4), 32)

so the sum of four panels always fits in 32 bits (at most 2^30 in magnitude)
and the saturation never acts on values from legal inputs.

Combiner
--------

The combiner adds the four panels' beats of one position exactly in 32 bits
(``S``). With the slot's Gram shift ``gs`` and MF shift ``ms`` (``SCALE``)::

  Gram store entry = sat(rshift_round(S, gs), 16)
  MF value b       = sat(rshift_round(S, ms), 16)

for I and Q alike. The Gram store keeps only the real part of a diagonal
entry. Its Q half is written as read but never used.

Software chooses the shifts so that a diagonal Gram entry is about 4,096
(1.0) and ``b`` is in the units of the solve vector (1,024 for one
constellation unit). In these units ``b = G x / 4096`` for a noiseless
symbol vector ``x``.

EP detection
------------

Each subcarrier-symbol gets exactly two iterations. The state of layer ``i``
is its right-hand side ``r_i`` (complex, 16+16 bits) and its regularizer
``d_i`` (unsigned 16 bits, ``d = sigma^2 x`` cavity precision, in Gram
units). The solve vector ``x`` (complex 16+16) starts at zero for each
subcarrier-symbol and is kept from the first iteration into the second.

Parameters of the subcarrier-symbol's own slot: ``s2`` (``NOISE_VAR``,
unsigned 16), ``beta`` (``DAMPING``, 0 to 256).

Start of the first iteration::

  r_i = b_i
  d_i = (s2 * 410) >> 12

(410 / 4,096 is the prior precision of 16-QAM, 1/10, per squared unit.)

Row update
~~~~~~~~~~

Rows ``i = 0`` to ``7`` are updated in order, and each uses the newest
``x_j`` of the other rows (Gauss-Seidel)::

  A_i   = min(G_ii + d_i, 2^18 - 1)                    unsigned, G_ii is the real part
  q_i   = min(floor(2^28 / max(A_i, 1)), 2^18 - 1)     unsigned 18 bits
  acc   = r_i * 2^12 - sum over j != i of M_ij * x_j   exact, 40 bits
  res   = sat(rshift_round(acc, 12), 18)
  x_i   = sat(rshift_round(res * q_i, 16), 16)

where ``M_ij = G_ij`` for ``j > i`` and ``conj(G_ji)`` for ``j < i``, and
``G_ii`` as stored (a negative real part is taken as 0). The products
``M_ij * x_j`` are full complex products of 16-bit values. The sum runs over
``j`` in ascending order. Since it is exact, the order does not change the
result.

Moment of layer ``i``
~~~~~~~~~~~~~~~~~~~~~

Issued right after row ``i``, with ``x_i`` and ``q_i`` of that row::

  h   = clamp((s2 * q_i) >> 16, 1, 65535)             linear-stage variance, 2^12 units
  rh  = min(floor(2^26 / h), 2^18 - 1)

For each axis ``z`` (the I or the Q part of ``x_i``)::

  c   = -2048 if z < -1024;  2048 if z >= 1024;  else 0
  u   = clamp(((z - c) * rh) >> 11, -4096, 4096)      arithmetic shift
  p   = c + (u >> 2)                                  arithmetic shift
  e   = 4096 - ((u * u) >> 12) + min(h, 16384)

``p`` is the posterior mean on that axis (2^10 units) and ``e`` its variance
(2^12 units). The mean is the two-nearest-points approximation of the 16-QAM
posterior, with a linear limiter in place of tanh. That approximation alone
caps the variance at one squared unit, far below the prior's five when the
linear estimate is poor, and the cavity update then pulls hard towards a
wrong point, so the term ``min(h, 16384)`` adds the linear-stage variance,
which brings the variance to the prior's level when ``h`` is large. The
complex results are ``p_i = pI + j pQ`` and ``e_i = eI + eQ`` (at most
40,960).

Cavity update (first iteration only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``A_i`` of the row and the clamped variance ``ec = max(e_i, 65)``::

  re     = floor(2^24 / ec)                           unsigned 18 bits
  w      = (s2 * re) >> 12                            sigma^2 / e, Gram units, unsigned
  dcalc  = clamp(w - A_i, 1, 65535)
  d_new  = (beta * dcalc + (256 - beta) * d_i) >> 8
  t1     = (w * p_i) >> 12                            complex, arithmetic shift
  t2     = (A_i * x_i) >> 12                          complex, arithmetic shift
  r_new  = sat(b_i + ((beta * (t1 - t2)) >> 8), 16)   complex, arithmetic shift

``r_new`` and ``d_new`` replace ``r_i`` and ``d_i`` for the second
iteration, except when ``w <= A_i``. The new cavity precision would then be
negative, and ``r_i = b_i`` and ``d_i`` are kept.

Note that the variance term makes ``e_i`` at least ``2h`` while ``h`` is
below 16,384, so ``w`` is at most about ``A_i / 2`` and the update is kept
out at every ordinary operating point. In the cases ``g1``, ``g8`` and
``cfg2`` it is never taken, and the second iteration then repeats the
Gauss-Seidel sweep with the prior. Only extreme parameters (case ``edge``,
slot 1) take it. The detector is therefore at present two regularized
Gauss-Seidel sweeps with a 16-QAM soft output.

Moments that take the update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two moments that take the update were tried in the reference model and are
not used. The model test ``model/test_cavity_update.py`` keeps both beside
the present moment and runs them on fresh symbols and noise over the
channel of case ``g8`` and of case ``g1``:

* The exact posterior over the four points of each axis. The log-weights
  are taken in eighths of a natural unit from ``2^26 / h`` at full width,
  and ``exp(-k/8)`` is read from a 96-entry table. In the moment pipeline this costs four table reads, the
  weighted sums and a division for each axis, where the present moment
  needs one multiply and one square.
* The present moment with the variance of each axis bounded by the linear
  MMSE value ``5v / (5 + v)``, ``v = h / 2``, computed as
  ``floor(20480 h / (40960 + h))``. This costs one more division a row.

The test asks three things of a moment: the update taken on at least half
of the first-iteration layer updates at ``NOISE_VAR`` 1,536, no more errors
than the present moment at any of the three ``g8`` levels and fewer at one,
and no more errors than the sweeps alone in the ``g1`` cases at
``DAMPING`` 256.

Both candidates meet the first and miss the other two (the third at
``NOISE_VAR`` 256), and these misses stand in the test as expected
failures. The last row of the table is the moment without its linear-stage
term, the failing case of finding R21 in :doc:`design_review`. Each figure
below is symbol errors of 1,536, and in parentheses the number of the 1,536
first-iteration layer updates that take the update.

.. list-table::
   :header-rows: 1

   * - moment
     - ``g8``, ``NOISE_VAR`` 1,024, ``DAMPING`` 64
     - ``g8``, 1,536, 64
     - ``g8``, 2,048, 64
     - ``g1``, 32, 256
     - ``g1``, 256, 256
   * - present
     - 11 (0)
     - 64 (0)
     - 143 (0)
     - 0 (0)
     - 0 (0)
   * - four-point posterior
     - 40 (1,364)
     - 99 (1,239)
     - 181 (1,125)
     - 0 (0)
     - 107 (1,473)
   * - bounded by the linear MMSE value
     - 17 (1,536)
     - 88 (1,536)
     - 162 (1,536)
     - 0 (0)
     - 70 (1,536)
   * - two nearest points alone
     - 67 (1,436)
     - 127 (1,298)
     - 201 (1,221)
     - 0 (0)
     - 120 (1,509)

The loss comes from the estimate that the moment sees rather than from the
approximation. The moment of layer ``i`` is taken on the first sweep's
``x_i``, which for the early rows is computed while the rows after it are
still zero, and ``h`` does not count that error. At ``NOISE_VAR`` 1,536 the
first sweep's squared error of row 0 averages 3,704 (2^12 units) against
``h`` = 1,478, and falls to 1,878 against 1,511 at row 7. A moment that is
right for ``h`` is then confident about wrong points, and the update pulls
the second sweep towards them. Note that at ``NOISE_VAR`` 32 no moment can
take the update, because ``ec >= 65`` holds ``w`` at 2,016 or below, under
every ``A_i`` of a channel scaled as in the cases.

Output (second iteration)
~~~~~~~~~~~~~~~~~~~~~~~~~

The soft symbol of layer ``i`` is the moment of layer ``i`` in the second
iteration: mean ``p_i`` (16+16) and variance ``e_i`` (16 bits).

Reference widths
----------------

.. list-table::
   :header-rows: 1

   * - value
     - bits
   * - ``A_i``, ``q_i``, ``rh``, ``re``
     - 18 unsigned
   * - ``acc``
     - 40 signed
   * - ``res``
     - 18 signed
   * - ``res * q_i``
     - 36 signed
   * - ``h``, ``d``, ``dcalc``, ``d_new``
     - 16 unsigned
   * - ``w``
     - 22 unsigned (``s2 x re`` is at most 34 bits)
   * - ``t1``, ``t2``
     - 24 signed
   * - ``(z - c) x rh``, ``w x p``
     - 35 signed
   * - ``A_i x x_i``, ``s2 x q_i``
     - 34
   * - ``beta x (t1 - t2)``
     - 32 signed
   * - ``e_i``
     - 16 unsigned
   * - rounding in the combiner (``S + 2^(s-1)``)
     - 33 signed
