#!/usr/bin/env python3
"""Columns the block finds on rank-4 covariances as the weakest eigenvalue falls."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import evd_model as model  # noqa: E402

SEED = 1
DRAWS = 50
RATIOS = (10, 30, 100, 300, 1000)
VECTORS = 16
PEAK = 0.5
COLUMNS = 4
ITERATIONS = 4
SINE_LIMIT = 0.1
VALUE_LIMIT = 0.1

# Rank 3 in a rank-4 frame: column 3 has nothing to find
CONTROL = (1.0, 10 ** (-1 / 3), 10 ** (-2 / 3), 0.0)


def spectrum(ratio):
    return tuple(ratio ** (-k / 3) for k in range(COLUMNS))


def orthonormal_columns(rng, rows, columns):
    z = rng.standard_normal((rows, columns)) + 1j * rng.standard_normal((rows, columns))
    q, _ = np.linalg.qr(z)
    return q


def channel(rng, values):
    """Channel vectors h_n, the columns of U sqrt(Lambda) Q^H, in Q1.15."""
    basis = orthonormal_columns(rng, model.PORTS, COLUMNS)
    mixing = orthonormal_columns(rng, VECTORS, COLUMNS)
    h = basis @ np.diag(np.sqrt(values)) @ mixing.conj().T
    h *= PEAK / max(abs(h.real).max(), abs(h.imag).max())
    return [[(int(round(h[p, n].real * 32768)), int(round(h[p, n].imag * 32768)))
             for p in range(model.PORTS)] for n in range(VECTORS)]


def reference(samples):
    h = np.array([[complex(*z) for z in vector] for vector in samples]) / 32768
    values, vectors = np.linalg.eigh(h.T @ h.conj())
    return values[::-1], vectors[:, ::-1]


def measure(result, values, vectors):
    """(found, sine, eigenvalue error) of each column; a zero column scores 1 and 1."""
    if result.saturated:
        raise RuntimeError("a subband saturated, so PEAK is too high for this table")
    scale = 2.0 ** (result.exponent - 33)
    scores = []
    for k in range(COLUMNS):
        column = np.array([complex(*result.vectors[j][k]) for j in range(model.PORTS)]) / 32768
        norm = np.linalg.norm(column)
        if result.degenerate[k] or norm == 0:
            scores.append((False, 1.0, 1.0))
            continue
        cosine = min(1.0, abs(np.vdot(vectors[:, k], column)) / norm)
        sine = float(np.sqrt(1 - cosine ** 2))
        exact = values[k]
        error = abs(result.eigenvalues[k] * scale - exact) / exact if exact > 0 else float("inf")
        scores.append((sine <= SINE_LIMIT and error <= VALUE_LIMIT, sine, error))
    return scores, result.degenerate[:COLUMNS]


def run_draw(samples):
    """Cold start on the first report after reset, warm start on a second one."""
    values, vectors = reference(samples)
    engine = model.Engine()
    settings = model.Settings(1, VECTORS, COLUMNS, ITERATIONS, 0)
    outcome = {}
    for start in ("cold", "warm"):
        report = engine.run_report(settings, [samples])
        if report.cold != (start == "cold"):
            raise RuntimeError("report did not start %s" % start)
        outcome[start] = measure(report.subbands[0], values, vectors)
    return outcome


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), border]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines)


def summarize(draws, start):
    counts = []
    medians = []
    for k in range(COLUMNS):
        scores = [draw[start][0][k] for draw in draws]
        degenerate = sum(draw[start][1][k] for draw in draws)
        found = [score for score in scores if score[0]]
        counts.append("%d (%d)" % (len(found), degenerate) if degenerate else "%d" % len(found))
        if found:
            medians.append("%.1e, %.1e" % (np.median([s[1] for s in found]),
                                          np.median([s[2] for s in found])))
        else:
            medians.append("none")
    return counts, medians


def main():
    rng = np.random.default_rng(SEED)
    column_names = ["column %d" % k for k in range(COLUMNS)]
    found_rows = []
    error_rows = []
    for ratio in RATIOS:
        values = spectrum(ratio)
        draws = [run_draw(channel(rng, values)) for _ in range(DRAWS)]
        label = "1/%d" % ratio
        for start in ("cold", "warm"):
            counts, medians = summarize(draws, start)
            found_rows.append([label, ", ".join("%.3g" % v for v in values), start] + counts)
            error_rows.append([label, start] + medians)

    control = [run_draw(channel(rng, CONTROL)) for _ in range(DRAWS)]
    control_found = sum(draw[start][0][COLUMNS - 1][0]
                        for draw in control for start in ("cold", "warm"))

    print("Columns found in %d draws (degenerate in parentheses), seed %d" % (DRAWS, SEED))
    print()
    print(simple_table(["weakest", "eigenvalues", "start"] + column_names, found_rows))
    print()
    print("Median sine of the angle and relative eigenvalue error of the found columns")
    print()
    print(simple_table(["weakest", "start"] + column_names, error_rows))
    print()
    print("found: not degenerate, sine <= %g, eigenvalue error <= %g" % (SINE_LIMIT, VALUE_LIMIT))

    counts, _ = summarize(control, "cold")
    warm_counts, _ = summarize(control, "warm")
    print("control, eigenvalues %s: column %d found %s cold, %s warm"
          % (", ".join("%.3g" % v for v in CONTROL), COLUMNS - 1, counts[-1], warm_counts[-1]))
    if control_found:
        print("FAIL: a column with no eigenvalue behind it was counted as found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
