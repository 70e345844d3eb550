"""Bit-exact model of the partition numerics (PAST recursion for one channel snapshot).

Complex values are (I, Q) tuples of Python ints. The state of a channel is what its three
memories hold: the basis W (16 x 4, Q1.14) and the inverse correlation P (10 upper-triangle
elements as 21-bit mantissas with one shared 6-bit exponent).
"""

import sys

ELEMENTS = 16
RANK = 4

# upper triangle of P in memory order (word k holds element TRIANGLE[k])
TRIANGLE = [(0, 0), (0, 1), (0, 2), (0, 3), (1, 1), (1, 2), (1, 3), (2, 2), (2, 3), (3, 3)]
WORD_OF = {}
for _k, (_i, _j) in enumerate(TRIANGLE):
    WORD_OF[(_i, _j)] = _k

P_BIAS = 40
P_EXPONENT_MAX = 63
P_INITIAL_EXPONENT = 21
P_INITIAL_MANTISSA = 1 << 19
BETA_MIN = 1 << 15
Q_LIMIT_SHIFT = 77
Q_TRIGGER_BITS = 34
Q_TARGET_BITS = 30
SEED_BITS = 7


# integer primitives

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top
    if value < -top - 1:
        return -top - 1
    return value


def round_shift(value, shift):
    """Arithmetic shift right with round-half-up; a negative shift is an exact left shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def significant_bits(value):
    """Bits needed besides the sign, so that value fits a (n + 1)-bit two's complement word."""
    if value < 0:
        value = ~value
    return value.bit_length()


def complex_bits(z):
    return max(significant_bits(z[0]), significant_bits(z[1]))


def normalize18(z):
    """Smallest right shift that makes both parts fit 18 bits, then round and saturate."""
    shift = max(0, complex_bits(z) - 17)
    if shift == 0:
        return (z[0], z[1]), 0
    return (saturate(round_shift(z[0], shift), 18), saturate(round_shift(z[1], shift), 18)), shift


def matrix_operand(m):
    """18-bit operand from a 21-bit mantissa: rounded shift by 0..3 and the shift to undo."""
    shift = max(0, complex_bits(m) - 17)
    if shift == 0:
        return (m[0], m[1]), 0
    return (saturate(round_shift(m[0], shift), 18), saturate(round_shift(m[1], shift), 18)), shift


# complex multiply-accumulate

ACC_BITS = 48


def product(a, b, conjugate=False):
    ai, aq = a
    bi, bq = b
    if conjugate:
        aq = -aq
    return ai * bi - aq * bq, ai * bq + aq * bi


def scale(value, shift):
    """Product alignment in the multiply-accumulate: left shift saturating to 48 bits,
    or right shift with round-half-up."""
    if shift >= 0:
        return saturate(value << shift, ACC_BITS)
    return round_shift(value, -shift)


def accumulate(acc, a, b, shift=0, conjugate=False, negate=False):
    """The aligned product is added to, or with negate subtracted from, the accumulator."""
    re, im = product(a, b, conjugate)
    sign = -1 if negate else 1
    return (saturate(acc[0] + sign * scale(re, shift), ACC_BITS),
            saturate(acc[1] + sign * scale(im, shift), ACC_BITS))


# reciprocal unit

def seed(index):
    den = (1 << 17) + (index << (17 - SEED_BITS)) + (1 << (16 - SEED_BITS))
    return ((1 << 29) + den) // (2 * den)


def reciprocal(d):
    """1/d for 2^29 <= d < 2^47 as (mantissa, t): 1/(d * 2^-30) = mantissa * 2^(13 - t)."""
    t = d.bit_length() - 1
    dn = d >> (t - 17)
    r0 = seed((dn >> (17 - SEED_BITS)) & ((1 << SEED_BITS) - 1))
    u = (1 << 29) - dn * r0
    r1 = r0 * (u >> 11)
    return min(round_shift(r1, 11), (1 << 17) - 1), t


def effective_beta(beta):
    return max(beta, BETA_MIN)


def inverse(beta):
    """1/beta as an 18-bit operand with scale 2^-16, beta unsigned Q0.16."""
    mantissa, t = reciprocal(effective_beta(beta) << 14)
    assert t == 29
    return mantissa


# state and memory words

def identity_basis():
    return [[((1 << 14) if n == k else 0, 0) for k in range(RANK)] for n in range(ELEMENTS)]


def initial_matrix():
    return [((P_INITIAL_MANTISSA if i == j else 0), 0) for (i, j) in TRIANGLE], P_INITIAL_EXPONENT


def initial_state():
    mantissas, exponent = initial_matrix()
    return {'W': identity_basis(), 'M': mantissas, 'E': exponent}


def copy_state(state):
    return {'W': [list(row) for row in state['W']], 'M': list(state['M']), 'E': state['E']}


def _field(value, bits):
    return value & ((1 << bits) - 1)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(z):
    return (_field(z[1], 16) << 16) | _field(z[0], 16)


def unpack_sample(word):
    return _signed(word, 16), _signed(word >> 16, 16)


def basis_words(state):
    """Two lists of 16 64-bit words: memory 0 {W[n][1], W[n][0]}, memory 1 {W[n][3], W[n][2]}."""
    memories = []
    for half in range(2):
        words = []
        for n in range(ELEMENTS):
            row = state['W'][n]
            words.append((pack_sample(row[2 * half + 1]) << 32) | pack_sample(row[2 * half]))
        memories.append(words)
    return memories


def matrix_words(state):
    """16 48-bit words {E[5:0], Q[20:0], I[20:0]}; words 10 to 15 are unused and zero."""
    words = []
    for m in state['M']:
        words.append((state['E'] << 42) | (_field(m[1], 21) << 21) | _field(m[0], 21))
    return words + [0] * 6


def state_from_words(memory0, memory1, matrix):
    W = []
    for n in range(ELEMENTS):
        row = []
        for word in (memory0[n], memory1[n]):
            row.append(unpack_sample(word))
            row.append(unpack_sample(word >> 32))
        W.append(row)
    M = [(_signed(word, 21), _signed(word >> 21, 21)) for word in matrix[:10]]
    return {'W': W, 'M': M, 'E': (matrix[0] >> 42) & 63}


def matrix_element(M, i, j):
    """P[i][j] mantissa, taken from the upper triangle (conjugated below the diagonal)."""
    if i <= j:
        return M[WORD_OF[(i, j)]], False
    return M[WORD_OF[(j, i)]], True


# one snapshot

def step(state, x, beta, enabled=True, trace=None):
    """One snapshot of one channel. x: 16 complex int16. beta: unsigned Q0.16.
    Returns (residual, new_state); the state passed in is not modified."""
    if not enabled:
        return [tuple(v) for v in x], copy_state(state)

    W = state['W']
    M = state['M']
    E = state['E']

    # a matrix with a diagonal element at or below zero has lost positive definiteness
    if any(M[WORD_OF[(i, i)]][0] <= 0 for i in range(RANK)):
        M, E = initial_matrix()
    b = effective_beta(beta)
    inverse_beta = inverse(beta)

    # y = W^H x, Q3.14
    y = []
    for k in range(RANK):
        acc = (0, 0)
        for n in range(ELEMENTS):
            acc = accumulate(acc, W[n][k], x[n], conjugate=True)
        y.append((saturate(round_shift(acc[0], 15), 18), saturate(round_shift(acc[1], 15), 18)))

    # h = P y, one exponent per element
    h = []
    h_shift = []
    h_bits = []
    for i in range(RANK):
        acc = (0, 0)
        for j in range(RANK):
            m, conjugate = matrix_element(M, i, j)
            operand, shift = matrix_operand(m)
            acc = accumulate(acc, operand, y[j], shift, conjugate=conjugate)
        h_bits.append(complex_bits(acc))
        value, shift = normalize18(acc)
        h.append(value)
        h_shift.append(shift)

    # lower P and h together so that a bound on y^H h stays below about 2^12
    bound = max(complex_bits(y[i]) + h_bits[i] for i in range(RANK))
    lower = max(0, bound + E - Q_LIMIT_SHIFT)
    E1 = max(E - lower, 0)
    h_exp = [h_shift[i] + E1 - P_BIAS - 14 for i in range(RANK)]

    # q = y^H h at scale 2^-30
    acc = (0, 0)
    for i in range(RANK):
        acc = accumulate(acc, y[i], h[i], h_exp[i] + 16, conjugate=True)
    q = acc[0]
    reload = q < -(b << 13)

    # A y^H h of 16 or more means that P is far larger than this signal asks for, as after a
    # quiet period or when a new interferer arrives. P and h are lowered again so that y^H h
    # drops below 1, because a near-full step would carry the basis past its range.
    q_lower = 0
    if q >= 0 and significant_bits(q) > Q_TRIGGER_BITS:
        q_lower = significant_bits(q) - Q_TARGET_BITS
    assert q_lower <= E1
    E1 -= q_lower
    h_exp = [h_shift[i] + E1 - P_BIAS - 14 for i in range(RANK)]
    d = (b << 14) + (q >> q_lower) if q >= 0 else b << 14

    # gain g = h / d
    d_inverse, t = reciprocal(d)
    g = []
    g_exp = []
    for i in range(RANK):
        acc = accumulate((0, 0), h[i], (d_inverse, 0))
        value, shift = normalize18(acc)
        g.append(value)
        g_exp.append(shift + h_exp[i] + 13 - t)

    # exponent of the updated P, 1/beta skipped at the ceiling
    largest = max(complex_bits(m) for m in M)
    renormalize = max(largest - 19, -16)
    beta_factor = inverse_beta
    if E1 + renormalize > P_EXPONENT_MAX:
        beta_factor = 1 << 16
        renormalize = P_EXPONENT_MAX - E1
    if E1 + renormalize < 0:
        renormalize = -E1
    E2 = E1 + renormalize

    # gb = g / beta
    gb = []
    gb_exp = []
    for i in range(RANK):
        acc = accumulate((0, 0), g[i], (beta_factor, 0))
        value, shift = normalize18(acc)
        gb.append(value)
        gb_exp.append(shift + g_exp[i] - 16)

    # e = x - W y, scale 2^-28
    residual = []
    for n in range(ELEMENTS):
        acc = (x[n][0] << 13, x[n][1] << 13)
        for k in range(RANK):
            acc = accumulate(acc, W[n][k], y[k], negate=True)
        residual.append((saturate(round_shift(acc[0], 13), 16), saturate(round_shift(acc[1], 13), 16)))

    if reload:
        new_state = initial_state()
        new_state['W'] = [list(row) for row in W]
    else:
        # W = W + e g^H with e the 16-bit residual, scale 2^-29
        new_W = []
        for n in range(ELEMENTS):
            row = []
            for k in range(RANK):
                acc = (W[n][k][0] << 15, W[n][k][1] << 15)
                acc = accumulate(acc, g[k], residual[n], g_exp[k] + 14, conjugate=True)
                row.append((saturate(round_shift(acc[0], 15), 16), saturate(round_shift(acc[1], 15), 16)))
            new_W.append(row)

        # P = (P - g h^H) / beta, scale 2^(E1 - P_BIAS - 16); P / beta is taken as
        # P + P (1/beta - 1) so that only the small correction sees the 18-bit operand
        new_M = []
        for (i, j) in TRIANGLE:
            m = M[WORD_OF[(i, j)]]
            operand, shift = matrix_operand(m)
            acc = accumulate((m[0] << 16, m[1] << 16), operand, (beta_factor - (1 << 16), 0), shift)
            acc = accumulate(acc, h[j], gb[i], gb_exp[i] + h_exp[j] - E1 + P_BIAS + 16,
                             conjugate=True, negate=True)
            re = saturate(round_shift(acc[0], 16 + renormalize), 21)
            im = saturate(round_shift(acc[1], 16 + renormalize), 21)
            if i == j:
                im = 0
            new_M.append((re, im))
        new_state = {'W': new_W, 'M': new_M, 'E': E2}

    if trace is not None:
        trace.update({'y': y, 'h': h, 'h_shift': h_shift, 'lower': lower, 'E1': E1,
                      'q': q, 'q_lower': q_lower, 'd': d, 'reload': reload,
                      'd_inverse': d_inverse, 't': t, 'g': g, 'g_exp': g_exp,
                      'gb': gb, 'gb_exp': gb_exp, 'beta_factor': beta_factor,
                      'renormalize': renormalize, 'inverse_beta': inverse_beta})
    return residual, new_state


# floating-point values of the state, for comparisons

def basis_float(state):
    return [[complex(v[0], v[1]) / 2.0 ** 14 for v in row] for row in state['W']]


def matrix_float(state):
    P = [[0j] * RANK for _ in range(RANK)]
    scale_factor = 2.0 ** (state['E'] - P_BIAS)
    for (i, j), m in zip(TRIANGLE, state['M']):
        value = complex(m[0], m[1]) * scale_factor
        P[i][j] = value
        P[j][i] = value.conjugate()
    return P


def seed_table_verilog():
    lines = ["// Generated by model/past.py --seed-table; do not edit.",
             "module snp_reciprocal_seed (",
             "    input  wire [%d:0] index," % (SEED_BITS - 1),
             "    output reg  [10:0] seed",
             ");",
             "",
             "always @(*) begin",
             "    case (index)"]
    for i in range(1 << SEED_BITS):
        lines.append("        %d'd%d: seed = 11'd%d;" % (SEED_BITS, i, seed(i)))
    lines += ["        default: seed = 11'd0;",
              "    endcase",
              "end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


if __name__ == '__main__':
    if sys.argv[1:] == ['--seed-table']:
        sys.stdout.write(seed_table_verilog())
    else:
        sys.stderr.write("usage: past.py --seed-table\n")
        sys.exit(2)
