#!/usr/bin/env python3
"""Interference suppression of the fixed-point recursion against floating-point PAST."""

import argparse
import cmath
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import past  # noqa: E402

ELEMENTS = past.ELEMENTS
RANK = past.RANK
SCALE = 32768.0
NOISE_SIGMA = 16.0
BETA = 0xFD71
SMALL_BETA = 0x8000
QUIET_SNAPSHOTS = 100000
FLOAT_P_LIMIT = 1.0e100
RECOVERED_DB = 20.0


class FloatPast:
    def __init__(self, beta):
        self.beta = beta / 65536.0
        self.W = np.eye(ELEMENTS, RANK, dtype=complex)
        self.P = np.eye(RANK, dtype=complex)

    def step(self, x):
        y = self.W.conj().T @ x
        h = self.P @ y
        d = self.beta + np.vdot(y, h).real
        g = h / d
        e = x - self.W @ y
        self.W = self.W + np.outer(e, g.conj())
        self.P = (self.P - np.outer(g, h.conj())) / self.beta
        self.P = 0.5 * (self.P + self.P.conj().T)
        return e


class Interferer:
    def __init__(self, rng, inr_db):
        self.rng = rng
        step = rng.uniform(-math.pi, math.pi)
        self.steering = np.array([cmath.exp(1j * step * n) for n in range(ELEMENTS)])
        self.sigma = NOISE_SIGMA * 10.0 ** (inr_db / 20.0)

    def snapshot(self):
        gauss = self.rng.gauss
        a = complex(gauss(0.0, self.sigma), gauss(0.0, self.sigma)) / math.sqrt(2.0)
        noise = np.array([complex(gauss(0.0, NOISE_SIGMA), gauss(0.0, NOISE_SIGMA)) for _ in range(ELEMENTS)])
        x = a * self.steering + noise
        counts = [(max(-32768, min(32767, round(z.real))), max(-32768, min(32767, round(z.imag)))) for z in x]
        return counts, np.array([complex(i, q) for i, q in counts]) / SCALE


# null depth on the interferer's direction with the basis that the residual uses
def null_depth_db(W, steering):
    residual = steering - W @ (W.conj().T @ steering)
    return 10.0 * math.log10(np.vdot(steering, steering).real / max(np.vdot(residual, residual).real, 1e-30))


def fixed_basis(state):
    return np.array(past.basis_float(state))


def first_above(depths, limit):
    for index, depth in enumerate(depths):
        if depth >= limit:
            return index
    return None


def track(quiet_state, beta, quiet_snapshots, inr_db, rng, snapshots):
    state = quiet_state
    reference = FloatPast(beta)
    growth_log10 = quiet_snapshots * math.log10(65536.0 / beta)
    reference.P = reference.P * 10.0 ** min(growth_log10, math.log10(FLOAT_P_LIMIT))
    interferer = Interferer(rng, inr_db)
    fixed_depth = []
    float_depth = []
    for _ in range(snapshots):
        counts, x = interferer.snapshot()
        fixed_depth.append(null_depth_db(fixed_basis(state), interferer.steering))
        float_depth.append(null_depth_db(reference.W, interferer.steering))
        _, state = past.step(state, counts, beta)
        reference.step(x)
    first = snapshots // 2
    return {
        "float": float(np.mean(float_depth[first:])),
        "fixed": float(np.mean(fixed_depth[first:])),
        "float_recovery": first_above(float_depth, RECOVERED_DB),
        "fixed_recovery": first_above(fixed_depth, RECOVERED_DB),
    }


def quiet(state, beta, count):
    """Zero snapshots; once a zero snapshot leaves the state unchanged, the rest are skipped."""
    zeros = [(0, 0)] * ELEMENTS
    for index in range(count):
        _, following = past.step(state, zeros, beta)
        if following == state:
            return state, index
        state = following
    return state, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--snapshots", type=int, default=400)
    parser.add_argument("--trials", type=int, default=4)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    cases = [
        ("30 dB", BETA, 0, 30.0),
        ("40 dB", BETA, 0, 40.0),
        ("50 dB", BETA, 0, 50.0),
        (f"40 dB after {QUIET_SNAPSHOTS:,} zeros", BETA, QUIET_SNAPSHOTS, 40.0),
        (f"50 dB after {QUIET_SNAPSHOTS:,} zeros", BETA, QUIET_SNAPSHOTS, 50.0),
        ("40 dB after 60 zeros, beta 0.5", SMALL_BETA, 60, 40.0),
    ]
    print(f"Null depth (dB) on one interferer's direction, noise sigma {NOISE_SIGMA:.0f} LSB, "
          f"{arguments.trials} interferer directions a case, mean over snapshots "
          f"{arguments.snapshots // 2} to {arguments.snapshots - 1}. Recovery is the first snapshot "
          f"at {RECOVERED_DB:.0f} dB or more, worst direction. Beta is 0.99 unless given.")
    print()
    print(f"{'case':34s} {'floating':>9s} {'fixed':>7s} {'fixed worst':>12s} {'recovery float':>15s} "
          f"{'recovery fixed':>15s}")
    quiet_states = {}
    notes = []
    for name, beta, quiet_snapshots, inr_db in cases:
        if (beta, quiet_snapshots) not in quiet_states:
            quiet_states[(beta, quiet_snapshots)] = quiet(past.initial_state(), beta, quiet_snapshots)
        state, settled = quiet_states[(beta, quiet_snapshots)]
        if quiet_snapshots > settled:
            notes.append(f"at beta {beta / 65536.0:.2f} zero snapshots stop changing the fixed-point "
                         f"state after {settled:,}, so the rest of the {quiet_snapshots:,} are skipped")
        results = [track(state, beta, quiet_snapshots, inr_db, rng, arguments.snapshots)
                   for _ in range(arguments.trials)]
        recovery = []
        for key in ("float_recovery", "fixed_recovery"):
            values = [result[key] for result in results]
            missed = values.count(None)
            recovery.append(f"never in {missed}" if missed else str(max(values)))
        print(f"{name:34s} {np.mean([r['float'] for r in results]):8.1f}  "
              f"{np.mean([r['fixed'] for r in results]):6.1f}  "
              f"{min(r['fixed'] for r in results):11.1f}  {recovery[0]:>14s}  {recovery[1]:>14s}")
    print()
    for note in dict.fromkeys(notes):
        print(note)


if __name__ == "__main__":
    main()
