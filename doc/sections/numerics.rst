Partition numerics
==================

Each channel snapshot runs one step of the PAST recursion in fixed point. The basis W and the
residual have fixed scales. The inverse correlation P and everything derived from it (h, the gain
g and g/beta) are block floating point, because P spans many binades between a quiet channel and
one with a strong interferer. Every step below is an integer multiply, an arithmetic shift, a
round-half-up or a saturation, and the reference model ``model/past.py`` is the exact definition.
The RTL matches it bit for bit.

Notation
--------

``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for ``s > 0`` and ``v << -s`` otherwise, with ``>>`` the
arithmetic (floor) shift. ``sat(v, n)`` clamps to the ``n``-bit two's complement range.
``bits(v)`` is the number of bits that ``v`` needs besides its sign (``bit_length(v)`` for
``v >= 0``, ``bit_length(~v)`` for ``v < 0``), and ``bits(z)`` of a complex value is the larger of
its two parts. A complex value holds an I and a Q integer.

Formats
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Stored as
     - Value
   * - x, residual e
     - int16 I and Q
     - ``X * 2^-15`` (Q1.15)
   * - W
     - int16 I and Q
     - ``Wm * 2^-14`` (Q1.14, shared with the Gram-Schmidt unit)
   * - y
     - 18-bit I and Q
     - ``Y * 2^-14``
   * - P
     - 21-bit I and Q mantissas M, one 6-bit exponent E per channel
     - ``M * 2^(E - 40)``
   * - h, g, g/beta
     - 18-bit I and Q with an exponent per element
     - ``H * 2^he`` and so on
   * - beta
     - unsigned Q0.16 ``B``, used as ``Be = max(B, 32768)``
     - ``Be * 2^-16``
   * - 1/beta
     - 18-bit unsigned ``Ib``
     - ``Ib * 2^-16``
   * - d
     - 48-bit accumulator
     - ``D * 2^-30``

After reset W is the first four columns of the identity (``Wm[n][k] = 16384`` for ``n = k``) and
P is the identity (diagonal mantissas ``2^19``, other mantissas zero, ``E = 21``). A forgetting
factor below 0.5 is used as 0.5, so 1/beta never exceeds 2.

Memory words
------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Address
     - Word
   * - Basis memory 0
     - ``slot * 16 + n``
     - ``{W[n][1], W[n][0]}``, each ``{Q[15:0], I[15:0]}``
   * - Basis memory 1
     - ``slot * 16 + n``
     - ``{W[n][3], W[n][2]}``
   * - Inverse-correlation memory
     - ``slot * 16 + k``, ``k = 0..9``
     - ``{E[5:0], Q[20:0], I[20:0]}`` of P element ``k``

The upper triangle of P is stored in the order (0,0), (0,1), (0,2), (0,3), (1,1), (1,2), (1,3),
(2,2), (2,3), (3,3). Every used word carries the same exponent, and words 10 to 15 are zero.

Complex multiply-accumulate
---------------------------

Every product goes through one operation. The operands ``a`` and ``b`` are 18-bit complex values,
and ``a`` can be conjugated. The exact product ``p`` (at most 37 bits) is aligned by a shift
``s``: for ``s >= 0`` it is ``sat(p << s, 48)``, otherwise ``rnd(p, -s)``. The accumulator then
takes ``sat(acc + aligned, 48)`` or, for a subtracting slot, ``sat(acc - aligned, 48)``, starting
from zero or from a preload.
Shifts that the RTL sees are clamped to -40 and +48, which changes no result.

A 21-bit P mantissa enters the multiplier as ``op(M) = sat(rnd(M, m), 18)`` with
``m = max(0, bits(M) - 17)``, and the product is shifted left by ``m``. Results of h, g and g/beta
are normalized by ``norm(v)``: with ``n = max(0, bits(v) - 17)`` the mantissa is
``sat(rnd(v, n), 18)`` and ``n`` is added to the element's exponent.

Steps of one snapshot
---------------------

A snapshot of a disabled channel leaves unchanged as its own residual, and W and P stay as they
are. For an enabled channel the steps are the following.

#. If a diagonal mantissa of the stored P is zero or negative, P has lost positive definiteness and
   is replaced by its initial value before use.
#. ``Y[k] = sat(rnd(sum_n conj(Wm[n][k]) X[n], 15), 18)``.
#. ``Hacc[i] = sum_j op(P[i][j]) Y[j] << m[i][j]``, where ``P[i][j]`` for ``i > j`` is the conjugate
   of the stored ``(j, i)`` element. ``(H[i], hn[i]) = norm(Hacc[i])``.
#. First exponent lowering. With ``bound = max_i (bits(Y[i]) + bits(Hacc[i]))`` the lowering is
   ``k = max(0, bound + E - 77)`` and ``E1 = max(E - k, 0)``. This bounds ``y^H h`` by about
   ``2^12`` and lowers P and h together. The exponent of ``h[i]`` is ``he[i] = hn[i] + E1 - 54``.
#. ``Q`` is the sum, from zero, of the real parts of ``conj(Y[i]) H[i]`` shifted by ``he[i] + 16``
   (``y^H h`` at scale ``2^-30``). If ``Q < -(Be << 13)`` the snapshot reloads: W is kept, P is
   written back with its initial value, and the residual is still sent.
#. Second exponent lowering. If ``Q >= 2^34`` then ``k2 = bits(Q) - 30``, otherwise ``k2 = 0``.
   E1 is reduced by ``k2``, and every later step uses the reduced E1 (including ``he[i]``). It
   never drops below zero, because ``bits(Q) <= 30 + E1``. The divisor is
   ``D = (Be << 14) + (Q >> k2)`` for ``Q >= 0`` and ``D = Be << 14`` otherwise.
#. Reciprocal of ``D`` (below). ``(G[i], gn[i]) = norm(H[i] * Rd)`` and
   ``ge[i] = gn[i] + he[i] + 13 - t``.
#. New exponent. With ``S`` the largest ``bits`` over the ten stored mantissas, ``r = max(S - 19, -16)``
   and ``F = Ib``. If ``E1 + r > 63`` the 1/beta scaling is skipped (``F = 65536``) and
   ``r = 63 - E1``. If ``E1 + r < 0`` then ``r = -E1``. The new exponent is ``E1 + r``.
#. ``(GB[i], gbn[i]) = norm(G[i] * F)`` and ``gbe[i] = gbn[i] + ge[i] - 16``.
#. Residual ``e[n] = sat(rnd((X[n] << 13) - sum_k Wm[n][k] Y[k], 13), 16)``. This is the output
   sample and also the e of the update.
#. ``Wm[n][k] = sat(rnd((Wm[n][k] << 15) + (conj(G[k]) e[n] aligned by ge[k] + 14), 15), 16)``.
#. For each stored element (i, j): the accumulator is preloaded with ``M << 16``, adds
   ``op(M) * (F - 65536)`` shifted by ``m``, and subtracts ``conj(H[j]) GB[i]`` aligned by
   ``gbe[i] + he[j] - E1 + 56``. The new mantissa is ``sat(rnd(acc, 16 + r), 21)``, and the
   imaginary part of a diagonal element is written as zero.

The scaling by 1/beta is done as ``P + P (1/beta - 1)``. The correction term is small, so rounding
the 21-bit mantissa to an 18-bit operand costs nothing noticeable, and the mantissa itself enters
the accumulator exactly.

Reciprocal
----------

For ``2^29 <= D < 2^47`` let ``t`` be the index of the leading one and ``Dn = D >> (t - 17)``.
The seed ``T`` is read from a 128-entry table at ``Dn[16:10]``, where entry ``i`` is
``rnd(2^28 / (2^17 + 1024 i + 512))``. One Newton-Raphson step gives ``U = 2^29 - Dn T`` and
``Rd = min(rnd(T (U >> 11), 11), 2^17 - 1)``, so that ``1/d = Rd * 2^(13 - t)`` within a
relative error of ``2^-15``. The same unit gives ``Ib`` from ``D = Be << 14`` (``t = 29``), once
for every new beta, before the first snapshot that uses it.

Exponent lowering and the reload
--------------------------------

A quiet channel (x = 0) has y = 0 and g = 0, so P grows by 1/beta every snapshot until its
exponent reaches 63, where the 1/beta scaling stops. When a strong signal then arrives,
``y^H P y`` is huge, and ``P - g h^H`` cancels to a few mantissa units that can round to a
negative diagonal. The first lowering scales P and h down together before the sum is formed, so
that the cancellation leaves at least about eight bits and Q stays well inside the accumulator.
Its bound is loose by about the square root of the interference to noise ratio, so it cannot set
the step size.

A ``y^H h`` of 16 or more means that P is far larger than the present signal asks for, as after a
quiet period or when an interferer appears on a channel that held only noise. Floating-point PAST
then takes a nearly full step, and its basis overshoots by many times the Q1.14 range before it
settles. The fixed-point basis and the 16-bit residual would saturate instead, and the channel
would not recover. The second lowering scales P and h so that ``y^H h`` drops below 1, which is a
one-time regularization of an uninformative P. In steady tracking ``y^H h`` stays near
``4 (1 - beta)``, so the second lowering acts only where P has lost accuracy. The reload and the
diagonal check catch any remaining loss of positive definiteness and restart P from the identity.

Accuracy
--------

``python3 model/test_past.py`` runs the model against floating-point PAST with an interferer at
0.5 of full scale on a 16-element line array, beta 0.99 and 2,000 snapshots. The figure is the
power of the interferer's steering vector left outside the tracked subspace.

.. list-table::
   :header-rows: 1

   * - Interferer to noise, per element
     - Fixed point
     - Floating point
   * - 30 dB
     - -50.8 dB
     - -54.7 dB
   * - 40 dB
     - -62.4 dB
     - -64.6 dB
   * - 50 dB
     - -64.3 dB
     - -74.6 dB
   * - 40 dB after 600 zero snapshots, beta 0.9
     - -51.4 dB
     - -53.9 dB

Above about 40 dB the eigenvalues of P spread by more than ``2^17`` (interference to noise plus
the array gain of 12 dB), and 21-bit mantissas in a basis that is not aligned with the interferer
cannot hold the smallest one. P then occasionally loses positive definiteness and is reloaded,
which limits the suppression to about 60 dB. The Q1.14 basis alone limits it to about the same
figure at 50 dB. Where P has lost accuracy, the second lowering acts now and then, and the 50 dB
figure varies more with the noise: over ten noise seeds it ranges from -36 to -67 dB (mean
-56.5 dB), against -45 to -67 dB (mean -60.0 dB) without the second lowering.

After 100,000 zero snapshots at beta 0.99, the null depth on a 40 dB interferer (noise of 16 LSB,
four directions, ``model/suppression.py``) is 55.6 dB, against 59.7 dB for floating-point PAST.
The worst direction reaches 20 dB within 10 snapshots. A 40 dB interferer at -17 dBFS that
appears after 1,500 snapshots of noise alone at beta 0.99 is rejected to -47 to -52 dB after 80
snapshots, against about -59 dB for floating point.
