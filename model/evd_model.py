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
    """conj(a) * b, exact."""
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# Inverse square root

def isqrt_table():
    """T[t] = round(65536 / sqrt((2t + 1) / 64)) for t = 16..63, found in integers."""
    table = [0] * 64
    for t in range(16, 64):
        n = 2 * t + 1
        y = int(524288 / n ** 0.5)
        while n * (2 * y + 1) ** 2 <= 4 << 38:
            y += 1
        while n * (2 * y - 1) ** 2 > 4 << 38:
            y -= 1
        table[t] = y
    return table


ISQRT_TABLE = isqrt_table()


def isqrt(x, newton=True):
    """Return (y1, h) with 1/sqrt(x * 2^-22) close to y1 * 2^(h - 16)."""
    assert 1 <= x < (1 << 23)
    e = (23 - bitlen(x)) & ~1
    h = e // 2
    m = x << e
    t = m >> 17
    y0 = ISQRT_TABLE[t]
    if not newton:
        return y0, h
    a = rne(y0 * y0, 16)
    b = rne(m * a, 22)
    c = 3 * (1 << 16) - b
    y1 = rne(y0 * c, 17)
    return y1, h


# Gram-Schmidt step

def gram_schmidt(y, columns, newton=True, trace=None):
    """Orthonormalize the product Y (16 rows of K pairs, Q3.13).

    Returns the new vector rows (16 rows of four Q1.15 pairs, zero at and
    beyond K and in degenerate columns), the eigenvalue estimates L and the
    degenerate flags, four of each.
    """
    k_count = columns

    # Gram matrix, exact
    gram = [[(0, 0)] * k_count for _ in range(k_count)]
    for a in range(k_count):
        for b in range(a, k_count):
            total = (0, 0)
            for i in range(PORTS):
                total = cadd(total, cmul_conj(y[i][a], y[i][b]))
            gram[a][b] = total

    # Normalization
    largest = max(gram[a][a][0] for a in range(k_count))
    shift = max(0, bitlen(largest) - 22)
    shift += shift & 1
    shift = min(shift, 14)
    gram_n = [[narrow_pair(gram[a][b], shift, 24) if b >= a else None
               for b in range(k_count)] for a in range(k_count)]
    y_shift = 11 - shift // 2
    y_n = [[(y[i][a][0] << y_shift, y[i][a][1] << y_shift)
            for a in range(k_count)] for i in range(PORTS)]

    # Cholesky factor
    factor = [[(0, 0)] * k_count for _ in range(k_count)]
    degenerate = [False] * k_count
    inverse = [None] * k_count
    pivots = [0] * k_count
    for k in range(k_count):
        diagonal = gram_n[k][k][0]
        energy = 0
        for m in range(k):
            energy += factor[m][k][0] ** 2 + factor[m][k][1] ** 2
        d = rne((diagonal << 22) - energy, 22)
        pivots[k] = d
        if diagonal == 0 or d <= diagonal >> 10:
            degenerate[k] = True
            continue
        y1, h = isqrt(d, newton)
        inverse[k] = (y1, h)
        factor[k][k] = (rne((d * y1) << h, 16), 0)
        for j in range(k + 1, k_count):
            g = gram_n[k][j]
            acc = (g[0] << 22, g[1] << 22)
            for m in range(k):
                p = cmul_conj(factor[m][k], factor[m][j])
                acc = (acc[0] - p[0], acc[1] - p[1])
            s = (rne(acc[0], 22), rne(acc[1], 22))
            factor[k][j] = narrow_pair(((s[0] * y1) << h, (s[1] * y1) << h), 16, 24)

    # Column-scaled inverse, W[j][j] = 1.0 = 2^16
    unit = 1 << 16
    scaled_inverse = [[(0, 0)] * k_count for _ in range(k_count)]
    for j in range(k_count):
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
            scaled_inverse[m][j] = narrow_pair((-((s[0] * y1) << h), -((s[1] * y1) << h)), 16, 24)

    # Orthonormal vectors
    vectors = [[(0, 0)] * MAX_COLUMNS for _ in range(PORTS)]
    for i in range(PORTS):
        for j in range(k_count):
            if degenerate[j]:
                continue
            acc = (y_n[i][j][0] << 16, y_n[i][j][1] << 16)
            for m in range(j):
                acc = cadd(acc, cmul(y_n[i][m], scaled_inverse[m][j]))
            t = (rne(acc[0], 16), rne(acc[1], 16))
            y1, h = inverse[j]
            vectors[i][j] = narrow_pair(((t[0] * y1) << h, (t[1] * y1) << h), 23, 16)

    eigenvalues = [0] * MAX_COLUMNS
    flags = [False] * MAX_COLUMNS
    for k in range(k_count):
        flags[k] = degenerate[k]
        if not degenerate[k]:
            eigenvalues[k] = factor[k][k][0] << (shift // 2)

    if trace is not None:
        trace.update(gram=gram, shift=shift, gram_n=gram_n, pivots=pivots,
                     inverse=inverse, factor=factor, scaled_inverse=scaled_inverse)
    return vectors, eigenvalues, flags
