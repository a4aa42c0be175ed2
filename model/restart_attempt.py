#!/usr/bin/env python3
"""Restart attempt on the range study's draws, with degenerate columns restarted from rotated rows of V0.

Each draw runs with release 1.1's restart, with the rotated restart, and with
that restart and a floor of Mn / 2^22 for restarted columns.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eig_range as study  # noqa: E402
import evd_model as model  # noqa: E402

RESTARTED_FLOOR_SHIFT = 22


def rotated_restart(vectors, degenerate, iteration):
    """Degenerate columns take V0's column with rows (j + 4t) mod 16 for iteration t."""
    return [[model.V0[(j + 4 * iteration) % model.PORTS][k] if degenerate[k] else vectors[j][k]
             for k in range(model.MAX_COLUMNS)] for j in range(model.PORTS)]


def same_restart(vectors, degenerate, iteration):
    """Release 1.1's restart, the same column of V0 in every iteration."""
    return model.restart_degenerate(vectors, degenerate)


class RestartedFloor(model.Arithmetic):
    """Release 1.1's arithmetic with the floor Mn / 2^shift for the columns that start from a restart."""

    def __init__(self, restarted, shift):
        super().__init__("restarted floor", model.isqrt, model.Y1_FRACTION, False)
        # gram_schmidt asks for columns 0, 1, ... in order, once each
        self.shifts = iter([shift if r else model.FLOOR_SHIFT for r in restarted])

    def degenerate(self, pivot, diagonal, largest):
        return pivot <= largest >> next(self.shifts)


class Attempt:
    def __init__(self, name, restart, restarted_shift=None):
        self.name = name
        self.restart = restart
        self.restarted_shift = restarted_shift

    def arithmetic(self, restarted):
        if self.restarted_shift is None:
            return model.RELEASE_1_1
        return RestartedFloor(restarted, self.restarted_shift)

    def run_subband(self, samples, start, restarted, settings):
        """model.run_subband with this attempt's restart, counting iterations from 0."""
        flag = model.Flag()
        cov = model.covariance(samples, flag)
        exp = model.exponent(cov)
        scaled = model.scale(cov, exp, flag)
        columns = settings.columns
        vectors = start
        previous = [0] * model.MAX_COLUMNS
        for t in range(settings.iterations):
            y = model.product(scaled, vectors, columns, flag)
            result, eigenvalues, degenerate = model.gram_schmidt(y, columns, self.arithmetic(restarted))
            done = all(model.converged(eigenvalues[k], previous[k], degenerate[k], settings.tolerance)
                       for k in range(columns))
            previous = eigenvalues
            vectors = self.restart(result, degenerate, t + 1)
            restarted = degenerate
            if done:
                break
        return model.SubbandResult(exp, flag.set, eigenvalues, degenerate, result, t + 1)

    def run_draw(self, samples, columns, iterations, tolerance):
        """Cold start, then a warm start from the cold report's vectors, restarted as in iteration 0."""
        values, vectors = study.reference(samples)
        settings = model.Settings(1, study.VECTORS, columns, iterations, tolerance)
        cold = self.run_subband(samples, model.V0, [False] * model.MAX_COLUMNS, settings)
        warm = self.run_subband(samples, self.restart(cold.vectors, cold.degenerate, 0),
                                cold.degenerate, settings)
        return {start: study.Outcome(result, values, vectors, columns)
                for start, result in (("cold", cold), ("warm", warm))}


ATTEMPTS = (
    Attempt("1.1", same_restart),
    Attempt("rotated", rotated_restart),
    Attempt("rotated, 2^-%d" % RESTARTED_FLOOR_SHIFT, rotated_restart, RESTARTED_FLOOR_SHIFT),
)


def study_draws(rng, draws):
    """The study's settings and draws, in its order."""
    settings = [("1/%d" % ratio, study.spectrum(ratio), study.COLUMNS, (study.ITERATIONS,), (0,))
                for ratio in study.RATIOS]
    tolerances = (0, study.CONVERGENCE_TOLERANCE)
    settings += [("rank 3", study.RANK_3, study.COLUMNS, (1, 2, study.ITERATIONS), tolerances),
                 ("rank 2", study.RANK_2, study.COLUMNS, (study.ITERATIONS,), tolerances),
                 ("rank 1", study.RANK_1, 2, (study.ITERATIONS,), tolerances),
                 ("rank 1", study.RANK_1, study.COLUMNS, (study.ITERATIONS,), tolerances)]
    return [setting + ([study.channel(rng, setting[1]) for _ in range(draws)],) for setting in settings]


def print_pivots(samples):
    """Mn, floor and column 1's pivot of release 1.1 from cold, in the draws whose iteration 0 flags column 1."""
    print("Rank-2 control, release 1.1, cold: the draws that flag column 1 in iteration 0")
    print("(share: energy of column 1's start vector along the second eigenvector of Rs)")
    for n, channel in enumerate(samples):
        cov = model.covariance(channel)
        scaled = model.scale(cov, model.exponent(cov))
        second = np.linalg.eigh(np.array([[complex(*z) for z in row] for row in scaled]))[1][:, -2]
        vectors = model.V0
        lines = ["draw %d" % n]
        for t in range(study.ITERATIONS):
            start = np.array([complex(*vectors[j][1]) for j in range(model.PORTS)])
            share = abs(np.vdot(second, start)) ** 2 / np.vdot(start, start).real
            trace = {}
            result, _, degenerate = model.gram_schmidt(model.product(scaled, vectors, study.COLUMNS),
                                                       study.COLUMNS, model.RELEASE_1_1, trace)
            if t == 0 and not degenerate[1]:
                break
            largest, pivot = trace["largest"], trace["pivots"][1]
            lines.append("  iteration %d: Mn %d (2^%.1f, column 0's diagonal %.3f of it), floor %d, "
                         "column 1 pivot %d (%s of Mn), share %.3f, %s"
                         % (t, largest, np.log2(largest), trace["gram_n"][0][0][0] / largest,
                            largest >> model.FLOOR_SHIFT, pivot,
                            "2^%.1f" % np.log2(pivot / largest) if pivot > 0 else "<= 0", share,
                            "flagged" if degenerate[1] else "kept"))
            vectors = model.restart_degenerate(result, degenerate)
        else:
            print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--draws", type=int, default=study.DRAWS, help="draws a row")
    parser.add_argument("--pivots", action="store_true",
                        help="only print Mn and column 1's pivot in the rank-2 draws that flag column 1")
    args = parser.parse_args()

    draws = study_draws(np.random.default_rng(study.SEED), args.draws)
    if args.pivots:
        return print_pivots([d[-1] for d in draws if d[0] == "rank 2"][0])

    names = [attempt.name for attempt in ATTEMPTS]
    rank4_rows = []
    flagged_rows = []
    found_rows = []
    iteration_rows = []
    measured = {}
    for label, values, columns, limits, tolerances, samples in draws:
        empty = [k for k in range(columns) if values[k] == 0]
        full = [k for k in range(columns) if values[k] > 0]
        for limit in limits:
            for tolerance in tolerances:
                rows = {}
                for attempt in ATTEMPTS:
                    outcomes = [attempt.run_draw(s, columns, limit, tolerance) for s in samples]
                    rows[attempt.name] = {start: study.Row([o[start] for o in outcomes], columns)
                                          for start in study.STARTS}
                for start in study.STARTS:
                    if not empty:
                        for name in names:
                            row = rows[name][start]
                            rank4_rows.append([label, start, name] + row.counts()
                                              + [" ".join("%d" % n for n in row.neither)])
                        continue
                    where = "%s K %d limit %d p %d %s" % (label, columns, limit, tolerance, start)
                    setting = [label, "%d" % columns, "%d" % limit, "%d" % tolerance, start]
                    flagged_rows.append(setting + [" ".join("%d" % rows[name][start].flagged[k] for k in empty)
                                                   for name in names])
                    found_rows.append(setting + [" ".join("%d" % rows[name][start].found[k] for k in full)
                                                 for name in names])
                    for name in names:
                        for k in empty:
                            measured[(name, "%s column %d flagged" % (where, k))] = rows[name][start].flagged[k]
                    if tolerance == study.CONVERGENCE_TOLERANCE and limit == study.ITERATIONS:
                        means = [rows[name][start].iterations for name in names]
                        iteration_rows.append([label, "%d" % columns, start] + ["%.2f" % m for m in means])
                        for name, mean in zip(names, means):
                            measured[(name, "%s K %d p %d %s mean iterations"
                                      % (label, columns, tolerance, start))] = round(mean, 2)

    print("Restart attempt on the range study's draws, %d a row, seed %d; restarts: %s"
          % (args.draws, study.SEED, "; ".join(names)))
    print()
    print("Columns found at K %d, %d iterations, p 0 (flagged degenerate in parentheses)"
          % (study.COLUMNS, study.ITERATIONS))
    print()
    print(study.simple_table(["weakest", "start", "restart"]
                             + ["column %d" % k for k in range(study.COLUMNS)] + ["neither"], rank4_rows))
    print()
    print("Controls: draws in which each column with no eigenvalue behind it is flagged degenerate")
    print()
    print(study.simple_table(["control", "K", "limit", "p", "start"] + names, flagged_rows))
    print()
    print("Controls: draws in which each column with an eigenvalue behind it is found")
    print()
    print(study.simple_table(["control", "K", "limit", "p", "start"] + names, found_rows))
    print()
    print("Mean iterations at p %d with a limit of %d" % (study.CONVERGENCE_TOLERANCE, study.ITERATIONS))
    print()
    print(study.simple_table(["control", "K", "start"] + names, iteration_rows))
    print()
    if args.draws != study.DRAWS:
        print("release 1.1 not compared with the study's listed rows: %d draws a row" % args.draws)
        return 0
    # This loop with release 1.1's restart must give the study's listed figures
    wrong = [(what, measured[("1.1", what)], figure) for what, figure in study.LISTED.items()
             if measured[("1.1", what)] != figure]
    for what, got, figure in wrong:
        print("FAIL release 1.1 %s: %s here, %s listed in eig_range.py" % (what, got, figure))
    if wrong:
        return 1
    print("release 1.1 here equals the %d listed rows of eig_range.py" % len(study.LISTED))
    return 0


if __name__ == "__main__":
    sys.exit(main())
