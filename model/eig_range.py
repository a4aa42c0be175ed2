#!/usr/bin/env python3
"""Columns the block finds and flags as the weakest eigenvalue falls, release 1.0 against 1.1."""

import argparse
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
STARTS = ("cold", "warm")
RELEASES = (model.RELEASE_1_0, model.RELEASE_1_1)

# Controls: eigenvalues with nothing behind the last columns
RANK_3 = (1.0, 10 ** (-1 / 3), 10 ** (-2 / 3), 0.0)
RANK_2 = (1.0, 1 / 300, 0.0, 0.0)
RANK_1 = (1.0, 0.0, 0.0, 0.0)

# Targets
WEAKEST_FOUND = {100: 48, 300: 45}
CONVERGENCE_TOLERANCE = 4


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


class Outcome:
    """One subband's columns: found, flagged, sine and eigenvalue error, and its iterations."""

    def __init__(self, result, values, vectors, columns):
        if result.saturated:
            raise RuntimeError("a subband saturated, so PEAK is too high for this table")
        scale = 2.0 ** (result.exponent - 33)
        self.iterations = result.iterations
        self.flagged = list(result.degenerate[:columns])
        self.found = []
        self.errors = []
        for k in range(columns):
            column = np.array([complex(*result.vectors[j][k]) for j in range(model.PORTS)]) / 32768
            norm = np.linalg.norm(column)
            if result.degenerate[k] or norm == 0:
                self.found.append(False)
                self.errors.append(None)
                continue
            cosine = min(1.0, abs(np.vdot(vectors[:, k], column)) / norm)
            sine = float(np.sqrt(1 - cosine ** 2))
            exact = values[k]
            error = abs(result.eigenvalues[k] * scale - exact) / exact if exact > 1e-9 else float("inf")
            self.found.append(sine <= SINE_LIMIT and error <= VALUE_LIMIT)
            self.errors.append((sine, error))


def run_draw(samples, arithmetic, columns=COLUMNS, iterations=ITERATIONS, tolerance=0):
    """Cold start on the first report after reset, warm start on a second one."""
    values, vectors = reference(samples)
    engine = model.Engine(arithmetic)
    settings = model.Settings(1, VECTORS, columns, iterations, tolerance)
    outcome = {}
    for start in STARTS:
        report = engine.run_report(settings, [samples])
        if report.cold != (start == "cold"):
            raise RuntimeError("report did not start %s" % start)
        outcome[start] = Outcome(report.subbands[0], values, vectors, columns)
    return outcome


class Row:
    """Counts over the draws of one setting, for one release and start."""

    def __init__(self, outcomes, columns):
        self.found = [sum(o.found[k] for o in outcomes) for k in range(columns)]
        self.flagged = [sum(o.flagged[k] for o in outcomes) for k in range(columns)]
        self.neither = [len(outcomes) - f - d for f, d in zip(self.found, self.flagged)]
        self.iterations = sum(o.iterations for o in outcomes) / len(outcomes)
        self.medians = []
        for k in range(columns):
            errors = [o.errors[k] for o in outcomes if o.found[k]]
            if errors:
                self.medians.append("%.1e, %.1e" % (np.median([e[0] for e in errors]),
                                                    np.median([e[1] for e in errors])))
            else:
                self.medians.append("none")

    def counts(self):
        return ["%d (%d)" % (f, d) if d else "%d" % f for f, d in zip(self.found, self.flagged)]


def study(samples_list, columns=COLUMNS, iterations=ITERATIONS, tolerance=0):
    """{release name: {start: Row}} over the same draws."""
    rows = {}
    for arithmetic in RELEASES:
        outcomes = [run_draw(samples, arithmetic, columns, iterations, tolerance)
                    for samples in samples_list]
        rows[arithmetic.name] = {start: Row([o[start] for o in outcomes], columns)
                                 for start in STARTS}
    return rows


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip(), border]
    lines += [" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(border)
    return "\n".join(lines)


# Targets that release 1.1 misses, with the figure of this study (see the
# specification's "Usable eigenvalue range" for what limits each). A listed
# row that gets worse, or that now meets its target, fails the study.
LISTED = {
    "rank 3 K 4 limit 1 p 0 cold column 3 flagged": 41,
    "rank 3 K 4 limit 1 p 4 cold column 3 flagged": 41,
    "rank 2 K 4 limit 4 p 0 cold column 2 flagged": 46,
    "rank 2 K 4 limit 4 p 0 cold column 3 flagged": 49,
    "rank 2 K 4 limit 4 p 0 warm column 2 flagged": 46,
    "rank 2 K 4 limit 4 p 0 warm column 3 flagged": 49,
    "rank 2 K 4 limit 4 p 4 cold column 2 flagged": 46,
    "rank 2 K 4 limit 4 p 4 cold column 3 flagged": 49,
    "rank 2 K 4 limit 4 p 4 warm column 2 flagged": 46,
    "rank 2 K 4 limit 4 p 4 warm column 3 flagged": 49,
    "rank 2 K 4 p 4 cold mean iterations": 3.20,
    "rank 2 K 4 p 4 warm mean iterations": 2.08,
}


class Judge:
    """Compares release 1.1's figures with their targets and the listed misses."""

    def __init__(self, listed):
        self.listed = dict(listed)
        self.misses = []
        self.failures = []

    def judge(self, what, got, bound, met, no_worse):
        listed = self.listed.pop(what, None)
        if met(got, bound):
            if listed is not None:
                self.failures.append("%s: %s meets its target, so it is no longer a listed miss" % (what, got))
            return
        text = "%s: %s, target %s" % (what, got, bound)
        if listed is None:
            self.failures.append(text)
        elif not no_worse(got, listed):
            self.failures.append("%s, worse than its listed %s" % (text, listed))
        else:
            self.misses.append("%s (listed)" % text)

    def at_least(self, what, got, bound):
        self.judge(what, got, bound, lambda a, b: a >= b, lambda a, b: a >= b)

    def at_most(self, what, got, bound):
        self.judge(what, got, bound, lambda a, b: a <= b, lambda a, b: a <= b)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draws", type=int, default=DRAWS, help="draws a row (targets need 50)")
    args = parser.parse_args()
    draws = args.draws

    rng = np.random.default_rng(SEED)
    judge = Judge(LISTED if draws == DRAWS else {})
    old, new = (arithmetic.name for arithmetic in RELEASES)

    # Rank 4, geometric eigenvalues
    found_rows = []
    error_rows = []
    for ratio in RATIOS:
        values = spectrum(ratio)
        rows = study([channel(rng, values) for _ in range(draws)])
        label = "1/%d" % ratio
        for start in STARTS:
            for name in (old, new):
                row = rows[name][start]
                found_rows.append([label, start, name] + row.counts()
                                  + [" ".join("%d" % n for n in row.neither)])
                error_rows.append([label, start, name] + row.medians)
            before, after = rows[old][start], rows[new][start]
            where = "%s %s" % (label, start)
            if ratio in WEAKEST_FOUND:
                judge.at_least("%s weakest column found" % where, after.found[-1],
                               WEAKEST_FOUND[ratio] * draws // DRAWS)
            if ratio in (10, 30):
                for k in range(COLUMNS):
                    judge.at_least("%s column %d found" % (where, k), after.found[k], before.found[k])
            for k in range(COLUMNS):
                judge.at_most("%s column %d neither found nor flagged" % (where, k),
                              after.neither[k], before.neither[k])
    values_text = {ratio: ", ".join("%.3g" % v for v in spectrum(ratio)) for ratio in RATIOS}

    # Controls
    control_rows = []
    iteration_rows = []

    def control(label, values, columns, limits, tolerances):
        samples = [channel(rng, values) for _ in range(draws)]
        empty = [k for k in range(columns) if values[k] == 0]
        for limit in limits:
            for tolerance in tolerances:
                rows = study(samples, columns, limit, tolerance)
                for start in STARTS:
                    cells = []
                    for name in (old, new):
                        row = rows[name][start]
                        cells.append(" ".join("%d" % row.flagged[k] for k in empty))
                        where = "%s K %d limit %d p %d %s" % (label, columns, limit, tolerance, start)
                        if name == new:
                            for k in empty:
                                judge.at_least("%s column %d flagged" % (where, k), row.flagged[k], draws)
                    control_rows.append([label, "%d" % columns, "%d" % limit, "%d" % tolerance, start]
                                        + cells)
                    if tolerance == CONVERGENCE_TOLERANCE and limit == ITERATIONS:
                        before, after = rows[old][start].iterations, rows[new][start].iterations
                        iteration_rows.append([label, "%d" % columns, start,
                                               "%.2f" % before, "%.2f" % after])
                        judge.at_most("%s K %d p %d %s mean iterations" % (label, columns, tolerance, start),
                                      round(after, 2), round(before, 2))

    control("rank 3", RANK_3, COLUMNS, (1, 2, 4), (0, CONVERGENCE_TOLERANCE))
    control("rank 2", RANK_2, COLUMNS, (ITERATIONS,), (0, CONVERGENCE_TOLERANCE))
    control("rank 1", RANK_1, 2, (ITERATIONS,), (0, CONVERGENCE_TOLERANCE))
    control("rank 1", RANK_1, COLUMNS, (ITERATIONS,), (0, CONVERGENCE_TOLERANCE))

    print("Columns found in %d draws (flagged degenerate in parentheses), seed %d, K %d, "
          "%d iterations, p 0" % (draws, SEED, COLUMNS, ITERATIONS))
    print()
    for ratio in RATIOS:
        print("1/%d: eigenvalues %s" % (ratio, values_text[ratio]))
    print()
    print(simple_table(["weakest", "start", "release"] + ["column %d" % k for k in range(COLUMNS)]
                       + ["neither"], found_rows))
    print()
    print("Median sine of the angle and relative eigenvalue error of the found columns")
    print()
    print(simple_table(["weakest", "start", "release"] + ["column %d" % k for k in range(COLUMNS)],
                       error_rows))
    print()
    print("Controls: draws in which each column with no eigenvalue behind it is flagged degenerate")
    print()
    print(simple_table(["control", "K", "limit", "p", "start", "release " + old, "release " + new],
                       control_rows))
    print()
    print("Mean iterations at p %d with a limit of %d" % (CONVERGENCE_TOLERANCE, ITERATIONS))
    print()
    print(simple_table(["control", "K", "start", "release " + old, "release " + new], iteration_rows))
    print()
    print("found: not degenerate, sine <= %g, eigenvalue error <= %g" % (SINE_LIMIT, VALUE_LIMIT))
    for miss in judge.misses:
        print("MISS " + miss)
    for failure in judge.failures:
        print("FAIL " + failure)
    for what in judge.listed:
        print("FAIL listed row not measured: " + what)
    if draws != DRAWS:
        print("RANGE NOT JUDGED: %d draws a row, the targets need %d" % (draws, DRAWS))
        return 1
    if judge.failures or judge.listed:
        print("RANGE FAIL: %d targets missed beyond the listed rows" % (len(judge.failures) + len(judge.listed)))
        return 1
    print("RANGE PASS: every target met but %d listed rows, none below its listed figure" % len(judge.misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
