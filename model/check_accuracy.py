#!/usr/bin/env python3
"""Accuracy of the bit-exact model against a floating-point eigendecomposition.

Each trial builds a 16-port covariance from 16 channel vectors
h_n = sqrt(lambda_n) u_n with orthonormal u_n, quantized to Q1.15, and runs
one cold-started subband (K = 4, four iterations, no early end). Half of
the trials are block diagonal (ports 0-7 and 8-15 do not mix, as with two
polarizations). The reference is numpy's eigendecomposition of the exact
covariance of the quantized samples.

Bounds, in the scaled units where the largest diagonal entry is in
[0.5, 1], so lambda_1 >= 0.5, and with rho = lambda_2 / lambda_1 <= 1/4:

Power iteration. Column 0 of the block iteration is plain power iteration
from cold-start column 0, so after n iterations tan(theta_n) <= rho^n
tan(theta_0). The eigenvalue estimate of iteration n is |R v| for the
vector of iteration n - 1, which is low by at most 1 - cos(theta_(n-1)),
below tan(theta_(n-1))^2. Trials keep cos(theta_0) >= 1/4.

Arithmetic. Scaling rounds each part of R to 2^-16, so ||dR|| <= 16
sqrt(2) 2^-16 = 3.5e-4, which moves lambda_1 by 6.9e-4 of itself and the
vector by 3.5e-4 / (lambda_1 - lambda_2) <= 9.2e-4. The product rounds
each part of Y to 2^-14, so |dY| <= sqrt(32) 2^-14 = 3.5e-4 against
|Y| >= lambda_1 cos(theta): 6.9e-4 on the last estimate, and on the
direction 6.9e-4 (1 + rho / cos(theta_2) + ...) <= 1.0e-3 with the
contraction of earlier errors. The vectors are rounded to 2^-16 a part,
8.6e-5 in norm. The inverse square root is within 1.4e-6 of its exact
value (``evd_model.py isqrt`` scans every mantissa), and it scales both
the last factor and the norm of the vector it was applied to.

  direction:  rho^4 tan(theta_0) + 9.2e-4 + 1.0e-3 + 8.6e-5
  eigenvalue: (rho^3 tan(theta_0))^2 + 6.9e-4 + 6.9e-4 + 2 * 1.4e-6 + 8.6e-5
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evd_model as model  # noqa: E402

ITERATIONS = 4
COLUMNS = 4
DIRECTION_ARITHMETIC = 9.2e-4 + 1.0e-3 + 8.6e-5
VALUE_ARITHMETIC = 6.9e-4 + 6.9e-4 + 2 * 1.4e-6 + 8.6e-5


def random_basis(rng, size):
    z = rng.standard_normal((size, size)) + 1j * rng.standard_normal((size, size))
    q, _ = np.linalg.qr(z)
    return q


def make_trial(rng, block):
    rho = rng.uniform(0.02, 0.25)
    decay = rng.uniform(0.3, 0.8)
    values = [1.0, rho] + [rho * decay ** k for k in range(1, 15)]

    if block:
        basis = np.zeros((16, 16), dtype=complex)
        basis[:8, :8] = random_basis(rng, 8)
        basis[8:, 8:] = random_basis(rng, 8)
        order = rng.permutation(16)
        basis = basis[:, order]
    else:
        basis = random_basis(rng, 16)

    vectors = basis * np.sqrt(values)
    peak = rng.uniform(0.2, 0.95)
    vectors *= peak / max(abs(vectors.real).max(), abs(vectors.imag).max())
    samples = [[(int(round(vectors[p, n].real * 32768)), int(round(vectors[p, n].imag * 32768)))
                for p in range(16)] for n in range(16)]
    samples = [[(max(-32768, min(32767, re)), max(-32768, min(32767, im))) for re, im in h]
               for h in samples]
    return samples


def reference(samples):
    h = np.array([[complex(*z) for z in vector] for vector in samples]) / 32768
    covariance = h.T @ h.conj()
    values, vectors = np.linalg.eigh(covariance)
    return values[::-1], vectors[:, ::-1]


def to_matrix(rows, columns):
    return np.array([[complex(*rows[j][k]) for k in range(columns)] for j in range(16)]) / 32768


def subspace_sine(a, b):
    """Sine of the largest principal angle between the column spans of a and b."""
    qa, _ = np.linalg.qr(a)
    qb, _ = np.linalg.qr(b)
    cosines = np.linalg.svd(qa.conj().T @ qb, compute_uv=False)
    return float(np.sqrt(max(0.0, 1 - min(cosines) ** 2)))


def run_trial(samples, arithmetic):
    values, vectors = reference(samples)
    rho = values[1] / values[0]
    start = to_matrix(model.V0, 1)[:, 0]
    cosine = abs(np.vdot(vectors[:, 0], start)) / np.linalg.norm(start)
    if cosine < 0.25:
        return None
    tangent = np.sqrt(1 - cosine ** 2) / cosine

    settings = model.Settings(1, 16, COLUMNS, ITERATIONS, 0)
    engine = model.Engine(arithmetic)
    result = engine.run_report(settings, [samples]).subbands[0]
    if result.exponent == 0 or result.degenerate[0]:
        return None

    scale = 2.0 ** (result.exponent - 33)
    estimates = np.array(result.eigenvalues[:COLUMNS]) * scale
    found = to_matrix(result.vectors, COLUMNS)

    dominant = subspace_sine(found[:, :1], vectors[:, :1])
    value_error = abs(estimates[0] - values[0]) / values[0]
    direction_bound = rho ** ITERATIONS * tangent + DIRECTION_ARITHMETIC
    value_bound = (rho ** (ITERATIONS - 1) * tangent) ** 2 + VALUE_ARITHMETIC
    return {
        "direction": dominant,
        "direction_bound": direction_bound,
        "value": value_error,
        "value_bound": value_bound,
        "converged": direction_bound - DIRECTION_ARITHMETIC < 0.1 * DIRECTION_ARITHMETIC,
    }


def main():
    parser = argparse.ArgumentParser(description="model accuracy against numpy")
    parser.add_argument("--trials", type=int, default=200, help="trials of each kind")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seed-only", action="store_true",
                        help="take the seed as the inverse square root (not the block's arithmetic)")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    failed = 0
    print("%-6s %7s  %-29s  %-29s" % ("", "", "dominant direction (sine)", "dominant eigenvalue (relative)"))
    print("%-6s %7s  %9s %9s %9s  %9s %9s %9s"
          % ("kind", "trials", "max", "mean", "of bound", "max", "mean", "of bound"))
    for kind, block in (("full", False), ("block", True)):
        rows = []
        while len(rows) < args.trials:
            row = run_trial(make_trial(rng, block), model.SEED_ONLY if args.seed_only else model.RELEASE_1_1)
            if row is not None:
                rows.append(row)
        for n, row in enumerate(rows):
            if row["direction"] > row["direction_bound"] or row["value"] > row["value_bound"]:
                failed += 1
                if failed <= 10:
                    print("  %s trial %d: direction %.2e (bound %.2e), eigenvalue %.2e (bound %.2e)"
                          % (kind, n, row["direction"], row["direction_bound"],
                             row["value"], row["value_bound"]))
        settled = [row for row in rows if row["converged"]]
        for label, group in ((kind, rows), (kind + "*", settled)):
            if not group:
                continue
            print("%-6s %7d  %9.2e %9.2e %9.2f  %9.2e %9.2e %9.2f"
                  % (label, len(group),
                     max(r["direction"] for r in group), np.mean([r["direction"] for r in group]),
                     max(r["direction"] / r["direction_bound"] for r in group),
                     max(r["value"] for r in group), np.mean([r["value"] for r in group]),
                     max(r["value"] / r["value_bound"] for r in group)))
    print("* trials whose power-iteration term is below a tenth of the arithmetic bound")
    print("arithmetic bounds: direction %.2e, eigenvalue %.2e" % (DIRECTION_ARITHMETIC, VALUE_ARITHMETIC))

    if failed:
        print("FAIL: %d trials beyond their bounds" % failed)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
