#!/usr/bin/env python3
"""Bit-exact model of the Gram-Schmidt unit's re-orthonormalization."""

import cmath
import math
import random
import sys

ROWS = 16
COLUMNS = 4
ACCUMULATOR_BITS = 37
MANTISSA_MAX = (1 << 17) - 1
SHIFT_MIN = 1
SHIFT_MAX = 35
NEWTON_STEPS = 2


def seed_entry(index):
    # 1/sqrt at the interval midpoint, x = (2 index + 1) / 64, in Q1.16
    if index < 8:
        return 0
    return (math.isqrt((1 << 40) // (2 * index + 1)) + 1) >> 1


SEED = [seed_entry(i) for i in range(32)]


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate16(value):
    return max(-32768, min(32767, value))


def redundant_sign_bits(value, width=ACCUMULATOR_BITS):
    if value < 0:
        value = -value - 1
    return width - 1 - value.bit_length()


def inverse_sqrt(norm):
    """Return (y, t) with 1/sqrt(norm) close to y * 2**(t - 34), y in Q1.16."""
    leading_zeros = 36 - norm.bit_length()
    shift = leading_zeros & ~1
    x = (norm << shift) >> 19
    y = SEED[x >> 12]

    for _ in range(NEWTON_STEPS):
        b = (x * y) >> 17
        e = (b * y) >> 16
        h = ((3 << 16) - e) >> 1
        y = min((y * h) >> 16, MANTISSA_MAX)

    return y, shift >> 1


def projection_factor(inner, y_square, t):
    """Mantissas and right shift of inner / norm for the column update."""
    real, imag = inner
    sign_bits = min(redundant_sign_bits(real), redundant_sign_bits(imag))
    mantissa_real = (real << sign_bits) >> 19
    mantissa_imag = (imag << sign_bits) >> 19
    factor_real = (mantissa_real * y_square) >> 17
    factor_imag = (mantissa_imag * y_square) >> 17
    shift = 15 + sign_bits - 2 * t
    shift = max(SHIFT_MIN, min(SHIFT_MAX, shift))
    return factor_real, factor_imag, shift


def conjugate_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def orthonormalize(W):
    """W is 16 rows of 4 (I, Q) int16 pairs in Q1.14; returns W' in the same form."""
    v = [[(int(W[n][k][0]), int(W[n][k][1])) for k in range(COLUMNS)] for n in range(ROWS)]

    for k in range(COLUMNS):
        count = COLUMNS - k

        # gram pass
        accumulators = [(0, 0)] * count
        for n in range(ROWS):
            for i in range(count):
                term = conjugate_product(v[n][k], v[n][k + i])
                accumulators[i] = (accumulators[i][0] + term[0], accumulators[i][1] + term[1])

        # scalars
        y, t = inverse_sqrt(accumulators[0][0])
        scale_shift = 20 - t
        y_square = (y * y) >> 17
        factors = [projection_factor(accumulators[i], y_square, t) for i in range(1, count)]

        # update pass
        for n in range(ROWS):
            a = v[n][k]
            row = list(v[n])
            scaled = product(a, (y, 0))
            row[k] = (saturate16(round_shift(scaled[0], scale_shift)),
                      saturate16(round_shift(scaled[1], scale_shift)))
            for i in range(1, count):
                factor_real, factor_imag, shift = factors[i - 1]
                p = product(a, (factor_real, factor_imag))
                old = v[n][k + i]
                row[k + i] = (saturate16(old[0] - round_shift(p[0], shift)),
                              saturate16(old[1] - round_shift(p[1], shift)))
            v[n] = row

    return [[v[n][k] for k in range(COLUMNS)] for n in range(ROWS)]


# Word packing as in the basis memories

def pack_element(element):
    return ((element[1] & 0xFFFF) << 16) | (element[0] & 0xFFFF)


def unpack_half(bits):
    return bits - 0x10000 if bits & 0x8000 else bits


def to_words(W):
    words = []
    for pair in range(2):
        for n in range(ROWS):
            low = pack_element(W[n][2 * pair])
            high = pack_element(W[n][2 * pair + 1])
            words.append((high << 32) | low)
    return words


def from_words(words):
    W = [[None] * COLUMNS for _ in range(ROWS)]
    for index, word in enumerate(words):
        pair, n = divmod(index, ROWS)
        for half in range(2):
            element = (word >> (32 * half)) & 0xFFFFFFFF
            W[n][2 * pair + half] = (unpack_half(element & 0xFFFF), unpack_half(element >> 16))
    return W


# Floating-point checks

def to_complex(W):
    return [[complex(W[n][k][0], W[n][k][1]) / 16384.0 for k in range(COLUMNS)] for n in range(ROWS)]


def orthonormality_error(W):
    A = to_complex(W)
    worst = 0.0
    for i in range(COLUMNS):
        for j in range(COLUMNS):
            g = sum(A[n][i].conjugate() * A[n][j] for n in range(ROWS))
            target = 1.0 if i == j else 0.0
            worst = max(worst, abs(g - target))
    return worst


def float_gram_schmidt(W):
    v = [[W[n][k] for n in range(ROWS)] for k in range(COLUMNS)]
    for k in range(COLUMNS):
        norm = math.sqrt(sum(abs(z) ** 2 for z in v[k]))
        v[k] = [z / norm for z in v[k]]
        for j in range(k + 1, COLUMNS):
            c = sum(q.conjugate() * z for q, z in zip(v[k], v[j]))
            v[j] = [z - c * q for z, q in zip(v[j], v[k])]
    return [[v[k][n] for k in range(COLUMNS)] for n in range(ROWS)]


def quantize(A):
    return [[(saturate16(round(z.real * 16384)), saturate16(round(z.imag * 16384))) for z in row] for row in A]


def random_basis(rng, scale):
    return [[complex(rng.gauss(0, scale), rng.gauss(0, scale)) for _ in range(COLUMNS)] for _ in range(ROWS)]


def nearly_dependent_basis(rng, spread):
    base = random_basis(rng, 0.25)
    for n in range(ROWS):
        for k in range(1, COLUMNS):
            base[n][k] = base[n][0] * cmath.exp(1j * k) + complex(rng.gauss(0, spread), rng.gauss(0, spread))
    return base


def check(rng, name, make, count, tolerance, reference_tolerance):
    worst = 0.0
    worst_reference = 0.0
    for _ in range(count):
        W = quantize(make())
        result = orthonormalize(W)
        worst = max(worst, orthonormality_error(result))
        reference = float_gram_schmidt(to_complex(W))
        A = to_complex(result)
        difference = max(abs(A[n][k] - reference[n][k]) for n in range(ROWS) for k in range(COLUMNS))
        worst_reference = max(worst_reference, difference)
    passed = worst <= tolerance and worst_reference <= reference_tolerance
    print(f"{name:32s} cases {count:4d}  max |W'^H W' - I| {worst:.2e} (limit {tolerance:.0e})"
          f"  max |W' - Q| {worst_reference:.2e} (limit {reference_tolerance:.0e})"
          f"  {'pass' if passed else 'FAIL'}")
    return passed


def check_inverse_sqrt():
    worst = 0.0
    for x in range(1 << 15, 1 << 17):
        norm = x << 19
        y, t = inverse_sqrt(norm)
        exact = 1.0 / math.sqrt(norm)
        worst = max(worst, abs(y * 2.0 ** (t - 34) / exact - 1.0))
    passed = worst < 2.0 ** -15
    print(f"{'inverse square root, all seeds':32s} max relative error {worst:.2e} (limit {2.0 ** -15:.0e})"
          f"  {'pass' if passed else 'FAIL'}")
    return passed


def self_check(seed=1):
    rng = random.Random(seed)
    results = [check_inverse_sqrt()]

    # random columns of unit size and of small size
    results.append(check(rng, "random, element sigma 0.25", lambda: random_basis(rng, 0.25), 200, 3e-4, 3e-4))
    results.append(check(rng, "random, element sigma 0.02", lambda: random_basis(rng, 0.02), 200, 3e-3, 3e-3))

    # an orthonormal basis after drift, the normal use
    def drifted():
        A = float_gram_schmidt(random_basis(rng, 0.25))
        return [[z * (1 + rng.gauss(0, 0.05)) + complex(rng.gauss(0, 0.01), rng.gauss(0, 0.01)) for z in row] for row in A]
    results.append(check(rng, "orthonormal after drift", drifted, 200, 3e-4, 3e-4))

    # nearly dependent columns
    results.append(check(rng, "nearly dependent, spread 1e-1", lambda: nearly_dependent_basis(rng, 1e-1), 200, 1e-3, 1e-3))
    results.append(check(rng, "nearly dependent, spread 1e-2", lambda: nearly_dependent_basis(rng, 1e-2), 200, 1e-2, 1e-2))
    return all(results)


if __name__ == "__main__":
    sys.exit(0 if self_check() else 1)
