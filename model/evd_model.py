#!/usr/bin/env python3
"""Bit-exact reference model of the Oyapock-EVD block."""

import argparse
import sys

PORTS = 16
MAX_COLUMNS = 4
MAX_SUBBANDS = 18


class Flag:
    """Sticky saturation flag handed to the narrowing helpers."""

    def __init__(self):
        self.set = False


# Number formats

def rne(x, s):
    if s == 0:
        return x
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, width, flag=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if x > high:
        x = high
    elif x < low:
        x = low
    else:
        return x
    if flag is not None:
        flag.set = True
    return x


def narrow(x, s, width, flag=None):
    return sat(rne(x, s), width, flag)


def narrow_pair(z, s, width, flag=None):
    return (narrow(z[0], s, width, flag), narrow(z[1], s, width, flag))


def bitlen(x):
    return x.bit_length()


def conj16(z):
    # conjugate of a stored 16-bit pair, -(-32768) saturates
    return (z[0], sat(-z[1], 16))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """conj(a) * b with the conjugate exact, as the covariance, Gram and factor sums use it."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# Inverse square root

def inverse_sqrt_table(first, last, bits):
    """T[t] = round(2^bits / sqrt(2t + 1)) for t = first..last - 1, found in integers."""
    table = [0] * last
    for t in range(first, last):
        n = 2 * t + 1
        y = int(2 ** bits / n ** 0.5)
        while n * (2 * y + 1) ** 2 <= 1 << (2 * bits + 2):
            y += 1
        while n * (2 * y - 1) ** 2 > 1 << (2 * bits + 2):
            y -= 1
        table[t] = y
    return table


# Release 1.0's seeds, round(65536 / sqrt((2t + 1) / 64)), and release 1.1's
NEWTON_TABLE = inverse_sqrt_table(16, 64, 19)
SEED_TABLE = inverse_sqrt_table(64, 256, 15)
Y1_FRACTION = 19


def normalize(x):
    """Even shift 2h that brings x to m with bitlen(m) 22 or 23."""
    assert 1 <= x < (1 << 23)
    e = (23 - bitlen(x)) & ~1
    return x << e, e // 2


def isqrt(x, refine=True):
    """Return (y1, h) with 1/sqrt(x * 2^-22) close to y1 * 2^(h - Y1_FRACTION).

    A 192-entry seed and one third-order step. refine=False returns the seed,
    only for the accuracy check.
    """
    m, h = normalize(x)
    y0 = SEED_TABLE[m >> 15]
    if not refine:
        return y0 << (Y1_FRACTION - 11), h
    d = rne((1 << 44) - m * y0 * y0, 14)
    p = y0 * d
    q = rne(d * d, 30)
    r = 6 * d + 5 * q
    s = rne((p >> 16) * (r >> 10), 8)
    return rne((y0 << 31) + p + 2 * s, 42 - Y1_FRACTION), h


def isqrt_newton(x):
    """Release 1.0: seed and one Newton step, 1/sqrt(x * 2^-22) close to y1 * 2^(h - 16)."""
    m, h = normalize(x)
    y0 = NEWTON_TABLE[m >> 17]
    a = rne(y0 * y0, 16)
    b = rne(m * a, 22)
    c = 3 * (1 << 16) - b
    return rne(y0 * c, 17), h


class Arithmetic:
    """Inverse square root, its fraction bits and the degenerate floor of the factor."""

    def __init__(self, name, inverse_sqrt, fraction, relative_floor):
        self.name = name
        self.inverse_sqrt = inverse_sqrt
        self.fraction = fraction
        self.relative_floor = relative_floor

    def degenerate(self, pivot, diagonal, largest):
        if self.relative_floor:
            return diagonal == 0 or pivot <= diagonal >> 10
        return pivot <= largest >> FLOOR_SHIFT


FLOOR_SHIFT = 19

RELEASE_1_1 = Arithmetic("1.1", isqrt, Y1_FRACTION, False)
RELEASE_1_0 = Arithmetic("1.0", isqrt_newton, 16, True)
SEED_ONLY = Arithmetic("seed", lambda x: isqrt(x, refine=False), Y1_FRACTION, False)


# Gram-Schmidt step

def gram_schmidt(y, columns, arithmetic=RELEASE_1_1, trace=None):
    """Orthonormalize the product Y (16 rows of K pairs, Q3.13).

    Returns the new vector rows (16 rows of four Q1.15 pairs, zero at and
    beyond K and in degenerate columns), the eigenvalue estimates L and the
    degenerate flags, four of each.
    """
    fraction = arithmetic.fraction

    # Gram matrix, exact
    gram = [[(0, 0)] * columns for _ in range(columns)]
    for a in range(columns):
        for b in range(a, columns):
            total = (0, 0)
            for i in range(PORTS):
                total = cadd(total, cmul_conj(y[i][a], y[i][b]))
            gram[a][b] = total

    # Normalization
    largest = max(gram[a][a][0] for a in range(columns))
    shift = max(0, bitlen(largest) - 22)
    shift += shift & 1
    shift = min(shift, 14)
    gram_n = [[narrow_pair(gram[a][b], shift, 24) if b >= a else None
               for b in range(columns)] for a in range(columns)]
    largest_n = max(gram_n[a][a][0] for a in range(columns))
    y_shift = 11 - shift // 2
    y_n = [[(y[i][a][0] << y_shift, y[i][a][1] << y_shift)
            for a in range(columns)] for i in range(PORTS)]

    # Cholesky factor
    factor = [[(0, 0)] * columns for _ in range(columns)]
    degenerate = [False] * columns
    inverse = [None] * columns
    pivots = [0] * columns
    for k in range(columns):
        diagonal = gram_n[k][k][0]
        energy = 0
        for m in range(k):
            energy += factor[m][k][0] ** 2 + factor[m][k][1] ** 2
        d = rne((diagonal << 22) - energy, 22)
        pivots[k] = d
        if arithmetic.degenerate(d, diagonal, largest_n):
            degenerate[k] = True
            continue
        y1, h = arithmetic.inverse_sqrt(d)
        inverse[k] = (y1, h)
        factor[k][k] = (rne((d * y1) << h, fraction), 0)
        for j in range(k + 1, columns):
            g = gram_n[k][j]
            acc = (g[0] << 22, g[1] << 22)
            for m in range(k):
                p = cmul_conj(factor[m][k], factor[m][j])
                acc = (acc[0] - p[0], acc[1] - p[1])
            s = (rne(acc[0], 22), rne(acc[1], 22))
            factor[k][j] = narrow_pair(((s[0] * y1) << h, (s[1] * y1) << h), fraction, 24)

    # Column-scaled inverse, W[j][j] = 1.0 = 2^16
    unit = 1 << 16
    scaled_inverse = [[(0, 0)] * columns for _ in range(columns)]
    for j in range(columns):
        if degenerate[j]:
            continue
        scaled_inverse[j][j] = (unit, 0)
        for m in range(j - 1, -1, -1):
            if degenerate[m]:
                continue
            acc = (0, 0)
            for t in range(m + 1, j + 1):
                acc = cadd(acc, cmul(factor[m][t], scaled_inverse[t][j]))
            s = (rne(acc[0], 22), rne(acc[1], 22))
            y1, h = inverse[m]
            scaled_inverse[m][j] = narrow_pair((-((s[0] * y1) << h), -((s[1] * y1) << h)),
                                               fraction, 24)

    # Orthonormal vectors
    vectors = [[(0, 0)] * MAX_COLUMNS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(columns):
            if degenerate[j]:
                continue
            acc = (y_n[i][j][0] << 16, y_n[i][j][1] << 16)
            for m in range(j):
                acc = cadd(acc, cmul(y_n[i][m], scaled_inverse[m][j]))
            t = (rne(acc[0], 16), rne(acc[1], 16))
            y1, h = inverse[j]
            vectors[i][j] = narrow_pair(((t[0] * y1) << h, (t[1] * y1) << h), fraction + 7, 16)

    eigenvalues = [0] * MAX_COLUMNS
    flags = [False] * MAX_COLUMNS
    for k in range(columns):
        flags[k] = degenerate[k]
        if not degenerate[k]:
            eigenvalues[k] = factor[k][k][0] << (shift // 2)

    if trace is not None:
        trace.update(gram=gram, shift=shift, gram_n=gram_n, largest=largest_n, pivots=pivots,
                     inverse=inverse, factor=factor, scaled_inverse=scaled_inverse)
    return vectors, eigenvalues, flags


# Covariance build and scaling

def covariance(channel, flag=None):
    """Upper triangle C[i][j] (i <= j) of one subband; channel[n][port] = (re, im)."""
    cov = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(i, PORTS):
            total = (0, 0)
            for sample in channel:
                total = cadd(total, cmul_conj(sample[j], sample[i]))
            cov[i][j] = narrow_pair(total, 6, 32, flag)
    return cov


def exponent(cov):
    largest = max(0, max(cov[i][i][0] for i in range(PORTS)))
    return max(0, bitlen(largest) - 15)


def scale(cov, exp, flag=None):
    scaled = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(i, PORTS):
            scaled[i][j] = narrow_pair(cov[i][j], exp, 16, flag)
    for i in range(PORTS):
        for j in range(i):
            scaled[i][j] = conj16(scaled[j][i])
    return scaled


# Product

def product(scaled, vectors, columns, flag=None):
    y = [[(0, 0)] * MAX_COLUMNS for _ in range(PORTS)]
    for i in range(PORTS):
        row = scaled[i]
        for k in range(columns):
            total_re = 0
            total_im = 0
            for j in range(PORTS):
                a = row[j]
                b = vectors[j][k]
                total_re += a[0] * b[0] - a[1] * b[1]
                total_im += a[0] * b[1] + a[1] * b[0]
            y[i][k] = narrow_pair((total_re, total_im), 17, 16, flag)
    return y


# Start vectors

COLD_SIGNS = 0x5fa13e16ef528815e39dc4374722ace1
COLD_MAGNITUDE = 5793


def cold_vectors():
    rows = []
    for j in range(PORTS):
        row = []
        for k in range(MAX_COLUMNS):
            bit = 2 * (4 * j + k)
            re = -COLD_MAGNITUDE if (COLD_SIGNS >> bit) & 1 else COLD_MAGNITUDE
            im = -COLD_MAGNITUDE if (COLD_SIGNS >> (bit + 1)) & 1 else COLD_MAGNITUDE
            row.append((re, im))
        rows.append(row)
    return rows


V0 = cold_vectors()


def restart_degenerate(vectors, degenerate):
    """Give degenerate columns their cold-start column for the next product."""
    return [[V0[j][k] if degenerate[k] else vectors[j][k] for k in range(MAX_COLUMNS)]
            for j in range(PORTS)]


# Reports

class Settings:
    def __init__(self, subbands=1, vectors=1, columns=1, iterations=1, tolerance=0,
                 carrier=0, cold=False):
        self.subbands = subbands
        self.vectors = vectors
        self.columns = columns
        self.iterations = iterations
        self.tolerance = tolerance
        self.carrier = carrier
        self.cold = bool(cold)

    def words(self):
        return [self.subbands, self.vectors, self.columns, self.iterations,
                self.tolerance, self.carrier, int(self.cold), 0]

    @classmethod
    def from_words(cls, words):
        return cls(*words[:6], cold=words[6])


class SubbandResult:
    def __init__(self, exponent, saturated, eigenvalues, degenerate, vectors, iterations):
        self.exponent = exponent
        self.saturated = saturated
        self.eigenvalues = eigenvalues
        self.degenerate = degenerate
        self.vectors = vectors
        self.iterations = iterations


class Report:
    def __init__(self, settings, sequence, subbands, cold):
        self.settings = settings
        self.sequence = sequence
        self.subbands = subbands
        self.cold = cold


def converged(eigenvalue, previous, degenerate, tolerance):
    if degenerate:
        return True
    if tolerance == 0:
        return False
    return abs(eigenvalue - previous) < eigenvalue >> tolerance


def run_subband(channel, start, settings, arithmetic=RELEASE_1_1):
    flag = Flag()
    cov = covariance(channel, flag)
    exp = exponent(cov)
    scaled = scale(cov, exp, flag)
    columns = settings.columns

    vectors = start
    previous = [0] * MAX_COLUMNS
    for iteration in range(1, settings.iterations + 1):
        y = product(scaled, vectors, columns, flag)
        result, eigenvalues, degenerate = gram_schmidt(y, columns, arithmetic)
        done = all(converged(eigenvalues[k], previous[k], degenerate[k], settings.tolerance)
                   for k in range(columns))
        previous = eigenvalues
        vectors = restart_degenerate(result, degenerate)
        if done:
            break
    return SubbandResult(exp, flag.set, eigenvalues, degenerate, result, iteration)


class Engine:
    """Block state that lives across the reports of one run, until a core reset."""

    def __init__(self, arithmetic=RELEASE_1_1):
        self.arithmetic = arithmetic
        self.reset()

    def reset(self):
        self.valid = [False] * MAX_SUBBANDS
        self.stored = [None] * MAX_SUBBANDS
        self.stored_degenerate = [None] * MAX_SUBBANDS
        self.previous_columns = None
        self.sequence = 0

    def run_report(self, settings, channels):
        """channels[s][n][port] = (re, im); returns a Report."""
        # A cold start clears every valid bit, also those of subbands beyond
        # this report's S, so no later report warm-starts from vectors of
        # another K.
        cold = settings.cold or settings.columns != self.previous_columns
        if cold:
            self.valid = [False] * MAX_SUBBANDS
        self.previous_columns = settings.columns

        results = []
        for s in range(settings.subbands):
            if self.valid[s]:
                start = restart_degenerate(self.stored[s], self.stored_degenerate[s])
            else:
                start = V0
            result = run_subband(channels[s], start, settings, self.arithmetic)
            self.stored[s] = result.vectors
            self.stored_degenerate[s] = result.degenerate
            self.valid[s] = True
            results.append(result)

        report = Report(settings, self.sequence, results, cold)
        self.sequence = (self.sequence + 1) & 0xFF
        return report


# Report packet

KIND_HEADER = 0
KIND_RESULT = 1
KIND_VECTOR = 2


def pack_pair(z):
    return (z[0] & 0xFFFF) | ((z[1] & 0xFFFF) << 16)


def packet_length(subbands, columns):
    return 1 + subbands * (columns + 16 * ((columns + 1) // 2))


def packet(report):
    """List of (last, tag, data) words of one report."""
    settings = report.settings
    columns = settings.columns
    tag_base = settings.carrier << 5
    words = []

    length = packet_length(settings.subbands, columns)
    header = length | (settings.subbands << 16) | (columns << 21) | (report.sequence << 24)
    words.append((tag_base | KIND_HEADER, header))

    for s, result in enumerate(report.subbands):
        for k in range(columns):
            data = (result.eigenvalues[k]
                    | result.exponent << 32
                    | int(result.degenerate[k]) << 37
                    | int(result.saturated) << 38
                    | k << 40
                    | s << 48)
            words.append((tag_base | KIND_RESULT, data))
        for j in range(PORTS):
            for pair in range((columns + 1) // 2):
                data = 0
                for half in range(2):
                    k = 2 * pair + half
                    if k < columns:
                        data |= pack_pair(result.vectors[j][k]) << (32 * half)
                words.append((tag_base | KIND_VECTOR, data))

    assert len(words) == length
    return [(int(n == length - 1), tag, data) for n, (tag, data) in enumerate(words)]


def south_word(last, tag, data):
    return (last << 72) | (tag << 64) | data


# Channel beats

def beats_from_channel(channel):
    """Four 128-bit beats per vector, beat b carrying ports 4b to 4b+3."""
    beats = []
    for sample in channel:
        for b in range(4):
            beat = 0
            for q in range(4):
                beat |= pack_pair(sample[4 * b + q]) << (32 * q)
            beats.append(beat)
    return beats


def signed16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def channel_from_beats(beats):
    channel = []
    for n in range(len(beats) // 4):
        sample = []
        for b in range(4):
            beat = beats[4 * n + b]
            for q in range(4):
                word = beat >> (32 * q)
                sample.append((signed16(word), signed16(word >> 16)))
        channel.append(sample)
    return channel


# Case files

def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(prefix):
    """Return a list of (settings, channels) for the reports of a case."""
    config = read_hex(prefix + ".cfg.hex")
    beats = read_hex(prefix + ".in.hex")
    reports = []
    position = 0
    for r in range(len(config) // 8):
        settings = Settings.from_words(config[8 * r:8 * r + 8])
        channels = []
        for s in range(settings.subbands):
            count = 4 * settings.vectors
            channels.append(channel_from_beats(beats[position:position + count]))
            position += count
        reports.append((settings, channels))
    if position != len(beats):
        raise ValueError("%s: %d beats left over" % (prefix, len(beats) - position))
    return reports


def run_case(reports, arithmetic=RELEASE_1_1):
    engine = Engine(arithmetic)
    return [engine.run_report(settings, channels) for settings, channels in reports]


# Command line

def describe(report):
    settings = report.settings
    lines = ["report %d: S=%d N=%d K=%d iterations=%d p=%d carrier=%d %s"
             % (report.sequence, settings.subbands, settings.vectors, settings.columns,
                settings.iterations, settings.tolerance, settings.carrier,
                "cold" if report.cold else "warm")]
    for s, result in enumerate(report.subbands):
        values = " ".join("%08x%s" % (result.eigenvalues[k], "d" if result.degenerate[k] else " ")
                          for k in range(settings.columns))
        lines.append("  subband %2d: E=%2d SAT=%d iterations=%d L=%s"
                     % (s, result.exponent, int(result.saturated), result.iterations, values))
    return lines


def command_run(args):
    prefix = args.case
    if not prefix.endswith(".cfg.hex") and "/" not in prefix:
        prefix = "tests/cases/" + prefix
    prefix = prefix.replace(".cfg.hex", "")
    reports = run_case(read_case(prefix))
    words = []
    for report in reports:
        if args.verbose:
            print("\n".join(describe(report)))
        words.extend(south_word(*word) for word in packet(report))

    if args.print_words:
        for word in words:
            print("%020x" % word)
    try:
        expected = read_hex(prefix + ".out.hex")
    except FileNotFoundError:
        return 0
    for n, (got, want) in enumerate(zip(words, expected)):
        if got != want:
            print("word %d: model %020x, file %020x" % (n, got, want))
            return 1
    if len(words) != len(expected):
        print("model gives %d words, file has %d" % (len(words), len(expected)))
        return 1
    print("%s: %d reports, %d words match" % (prefix, len(reports), len(words)))
    return 0


def command_gs(args):
    rows = read_hex(args.file)
    if len(rows) != PORTS:
        print("expected 16 rows of Y, got %d" % len(rows))
        return 1
    y = [[(signed16(row >> (32 * k)), signed16(row >> (32 * k + 16))) for k in range(MAX_COLUMNS)]
         for row in rows]
    trace = {}
    vectors, eigenvalues, degenerate = gram_schmidt(y, args.columns, trace=trace)
    for row in vectors:
        print("%032x" % sum(pack_pair(row[k]) << (32 * k) for k in range(MAX_COLUMNS)))
    print("%032x" % sum(eigenvalues[k] << (32 * k) for k in range(MAX_COLUMNS)))
    print("%x" % sum(int(degenerate[k]) << k for k in range(MAX_COLUMNS)))
    if args.verbose:
        for key in ("shift", "gram", "gram_n", "largest", "pivots", "inverse", "factor", "scaled_inverse"):
            print("// %s %s" % (key, trace[key]), file=sys.stderr)
    return 0


def command_table(args):
    for t in range(64, 256):
        print("%3d %03x" % (t, SEED_TABLE[t]))
    return 0


def isqrt_newton_from_seed(m):
    """One Newton step from SEED_TABLE (steps 3 and 5 without s), which only the scan uses."""
    y0 = SEED_TABLE[m >> 15]
    d = rne((1 << 44) - m * y0 * y0, 14)
    return rne((y0 << 31) + y0 * d, 42 - Y1_FRACTION)


def command_isqrt_newton():
    """Relative error of y1 with one Newton step, over every normalized m."""
    steps = (("release 1.0's 48 seeds and Newton step, 17-bit y1", lambda m: isqrt_newton(m)[0], 16),
             ("release 1.1's 192 seeds and a Newton step, 20-bit y1", isqrt_newton_from_seed, Y1_FRACTION))
    for name, step, fraction in steps:
        low = high = (0.0, 0)
        for m in range(1 << 21, 1 << 23):
            exact = (1 << (fraction + 11)) / m ** 0.5
            error = (step(m) - exact) / exact
            low = min(low, (error, m))
            high = max(high, (error, m))
        print("%s: relative error %.2e (m = %d) to %+.2e (m = %d)" % (name, low[0], low[1], high[0], high[1]))
    return 0


def command_isqrt(args):
    """Largest distance of y1 from 2^19 / sqrt(m * 2^-22) over every normalized m."""
    if args.newton:
        return command_isqrt_newton()
    worst = (0.0, 0)
    misrounded = 0
    for m in range(1 << 21, 1 << 23):
        y1, _ = isqrt(m)
        error = abs(y1 - (1 << 30) / m ** 0.5)
        misrounded += error > 0.5
        worst = max(worst, (error, m))
    print("inverse square root: %d mantissas, largest error %.5f LSB (relative %.2e) at m = %d, "
          "%d not the nearest integer" % ((1 << 23) - (1 << 21), worst[0], worst[0] / 370728, worst[1],
                                         misrounded))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Oyapock-EVD reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a test case and compare with its expected words")
    run.add_argument("case", help="case name in tests/cases, or a path prefix")
    run.add_argument("-v", "--verbose", action="store_true", help="print each subband's results")
    run.add_argument("--print-words", action="store_true", help="print the south words")
    run.set_defaults(handler=command_run)

    gs = commands.add_parser("gs", help="one Gram-Schmidt step on 16 hex rows of Y")
    gs.add_argument("columns", type=int, choices=range(1, 5), metavar="K")
    gs.add_argument("file", help="16 lines of 128-bit y_data")
    gs.add_argument("-v", "--verbose", action="store_true", help="print the factor on stderr")
    gs.set_defaults(handler=command_gs)

    table = commands.add_parser("table", help="print the inverse square root table")
    table.set_defaults(handler=command_table)

    scan = commands.add_parser("isqrt", help="scan every mantissa of the inverse square root")
    scan.add_argument("--newton", action="store_true",
                      help="scan one Newton step instead: release 1.0's, and one from this seed table")
    scan.set_defaults(handler=command_isqrt)

    args = parser.parse_args(argv)
    return args.handler(args)


if __name__ == "__main__":
    sys.exit(main())
