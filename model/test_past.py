"""Checks of the partition numerics against floating-point PAST (python3 model/test_past.py)."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import past  # noqa: E402


# floating-point PAST

def float_step(W, P, x, beta):
    y = [sum(W[n][k].conjugate() * x[n] for n in range(16)) for k in range(4)]
    h = [sum(P[i][j] * y[j] for j in range(4)) for i in range(4)]
    d = beta + sum(y[i].conjugate() * h[i] for i in range(4)).real
    g = [v / d for v in h]
    e = [x[n] - sum(W[n][k] * y[k] for k in range(4)) for n in range(16)]
    W = [[W[n][k] + e[n] * g[k].conjugate() for k in range(4)] for n in range(16)]
    P = [[(P[i][j] - g[i] * h[j].conjugate()) / beta for j in range(4)] for i in range(4)]
    P = [[(P[i][j] + P[j][i].conjugate()) / 2 for j in range(4)] for i in range(4)]
    return e, W, P


def float_initial():
    W = [[1.0 + 0j if n == k else 0j for k in range(4)] for n in range(16)]
    P = [[1.0 + 0j if i == j else 0j for j in range(4)] for i in range(4)]
    return W, P


def rejection_db(W, a):
    """Power of the steering vector left after projecting out span(W), in dB."""
    y = [sum(W[n][k].conjugate() * a[n] for n in range(16)) for k in range(4)]
    r = [a[n] - sum(W[n][k] * y[k] for k in range(4)) for n in range(16)]
    return 10 * math.log10(sum(abs(v) ** 2 for v in r) / sum(abs(v) ** 2 for v in a))


def quantize(v):
    def q(f):
        return max(-32768, min(32767, int(math.floor(f * 32768 + 0.5))))
    return [(q(z.real), q(z.imag)) for z in v]


def interferer(rng, inr_db, amplitude=0.5, angle=0.3):
    a = [cmath.exp(1j * math.pi * n * math.sin(angle)) for n in range(16)]
    sigma = amplitude / 10 ** (inr_db / 20) / math.sqrt(2)

    def snapshot(on=True):
        s = cmath.exp(2j * math.pi * rng.random()) if on else 0
        return [amplitude * a[n] * s + complex(rng.gauss(0, sigma), rng.gauss(0, sigma)) for n in range(16)]
    return a, snapshot


def run_pair(inr_db, count, beta, quiet=0, seed=1, amplitude=0.5, noise_only=0):
    rng = random.Random(seed)
    a, snapshot = interferer(rng, inr_db, amplitude)
    state = past.initial_state()
    W, P = float_initial()
    beta_float = past.effective_beta(beta) / 65536
    for t in range(quiet + noise_only + count):
        if t < quiet:
            x = [(0, 0)] * 16
        else:
            x = quantize(snapshot(t >= quiet + noise_only))
        _, state = past.step(state, x, beta)
        _, W, P = float_step(W, P, [complex(v[0], v[1]) / 32768 for v in x], beta_float)
    return rejection_db(past.basis_float(state), a), rejection_db(W, a), state


# tests

def test_memory_words_round_trip():
    rng = random.Random(5)
    state = past.initial_state()
    for _ in range(20):
        x = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(16)]
        _, state = past.step(state, x, 64881)
    words = past.basis_words(state)
    assert past.state_from_words(words[0], words[1], past.matrix_words(state)) == state


def test_initial_words():
    words = past.basis_words(past.initial_state())
    assert words[0][0] == 0x4000 and words[0][1] == 0x4000 << 32
    assert words[1][2] == 0x4000 and words[1][3] == 0x4000 << 32
    assert past.matrix_words(past.initial_state())[0] == (21 << 42) | (1 << 19)


def test_reciprocal_accuracy():
    rng = random.Random(3)
    for _ in range(5000):
        d = rng.randrange(1 << 29, 1 << 43)
        mantissa, t = past.reciprocal(d)
        assert abs(mantissa * 2.0 ** (13 - t) * d / 2.0 ** 30 - 1) < 2.0 ** -15


def test_inverse_beta():
    for beta in (32768, 50000, 58982, 64881, 65535):
        assert abs(past.inverse(beta) * beta / 2.0 ** 32 - 1) < 2.0 ** -15
    assert past.inverse(0) == past.inverse(32768)


def test_disabled_passes_through():
    state = past.initial_state()
    x = [(n * 100 - 700, -n * 37) for n in range(16)]
    residual, new_state = past.step(state, x, 64881, enabled=False)
    assert residual == x and new_state == state


def test_zero_snapshots_stop_at_ceiling():
    state = past.initial_state()
    for _ in range(150):
        residual, state = past.step(state, [(0, 0)] * 16, 32768)
        assert residual == [(0, 0)] * 16
    assert state['E'] == past.P_EXPONENT_MAX
    held = state
    _, state = past.step(state, [(0, 0)] * 16, 32768)
    assert state == held


def test_quiet_then_strong():
    # A quiet channel drives P to the exponent ceiling; a strong interferer must then be
    # tracked with P kept positive definite.
    fixed, floating, state = run_pair(40, 1500, 58982, quiet=600)
    print("quiet then 40 dB at beta 0.9: fixed %.1f dB, float %.1f dB" % (fixed, floating))
    assert all(state['M'][past.WORD_OF[(i, i)]][0] > 0 for i in range(4))
    assert fixed < -35


def test_ceiling_then_weak_interferer():
    # At the exponent ceiling with beta 0.5, a 40 dB interferer at -17 dBFS must be nulled
    # within a few tens of snapshots, as floating-point PAST does.
    worst = None
    for seed in range(1, 5):
        fixed, floating, _ = run_pair(40, 40, 32768, quiet=60, seed=seed, amplitude=0.15)
        print("ceiling then 40 dB at -17 dBFS, beta 0.5: fixed %.1f dB, float %.1f dB" % (fixed, floating))
        worst = fixed if worst is None else max(worst, fixed)
    assert worst < -30


def test_noise_then_interferer():
    # An interferer that appears on a channel which has tracked noise alone for a long time
    # meets a P that is far too large for it, as after a quiet period.
    worst = None
    for seed in range(1, 4):
        fixed, floating, _ = run_pair(40, 80, 64881, seed=seed, amplitude=0.15, noise_only=1500)
        print("noise then 40 dB at -17 dBFS, beta 0.99: fixed %.1f dB, float %.1f dB" % (fixed, floating))
        worst = fixed if worst is None else max(worst, fixed)
    assert worst < -30


def _suppression(inr_db, limit):
    fixed, floating, _ = run_pair(inr_db, 2000, 64881)
    print("%d dB interferer at beta 0.99: fixed %.1f dB, float %.1f dB" % (inr_db, fixed, floating))
    assert fixed < limit


def test_suppression_30db():
    _suppression(30, -45)


def test_suppression_40db():
    _suppression(40, -45)


def test_suppression_50db():
    _suppression(50, -55)


if __name__ == '__main__':
    passed = 0
    failed = 0
    for name in sorted(k for k in globals() if k.startswith('test_')):
        try:
            globals()[name]()
            passed += 1
            print("PASS", name)
        except AssertionError:
            failed += 1
            print("FAIL", name)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
