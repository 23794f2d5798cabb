"""Encoder and 4-bit LLR channel for the decoder's test frames."""

import math
import random

from ldpc_model import (CIRCULANT, COLUMNS, PAYLOAD_COLUMNS, ROWS, check_symbols, gf_inverse, gf_multiply,
                        syndromes)


def solve(matrix, rhs):
    """Solve matrix x = rhs over GF(64) by Gaussian elimination; None if singular."""
    size = len(matrix)
    rows = [row[:] + [value] for row, value in zip(matrix, rhs)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf_inverse(rows[column][column])
        rows[column] = [gf_multiply(scale, v) for v in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [a ^ gf_multiply(factor, b) for a, b in zip(rows[r], rows[column])]
    return [row[size] for row in rows]


def encode(config, payload):
    """Codeword x[k][j] from payload[k][j] for k < 22; parity solved for columns 22 and 23."""
    parity_columns = list(range(PAYLOAD_COLUMNS, COLUMNS))
    matrix = []
    rhs = []
    for row in range(ROWS):
        for check in range(CIRCULANT):
            line = [0] * (len(parity_columns) * CIRCULANT)
            value = 0
            for k, j, h in check_symbols(config, row, check):
                if k in parity_columns:
                    line[parity_columns.index(k) * CIRCULANT + j] ^= h
                else:
                    value ^= gf_multiply(h, payload[k][j])
            matrix.append(line)
            rhs.append(value)
    parity = solve(matrix, rhs)
    if parity is None:
        raise ValueError("parity part of the base matrix is singular")
    codeword = [row[:] for row in payload[:PAYLOAD_COLUMNS]]
    for number, k in enumerate(parity_columns):
        codeword.append(parity[number * CIRCULANT:(number + 1) * CIRCULANT])
    assert not any(syndromes(config, codeword))
    return codeword


def random_payload(rng):
    return [[rng.randrange(64) for _ in range(CIRCULANT)] for _ in range(PAYLOAD_COLUMNS)]


def quantize(value, scale):
    return max(-8, min(7, int(math.floor(value * scale + 0.5))))


def channel_llrs(codeword, sigma, rng, scale=2.0):
    """BPSK over AWGN, bit 0 sent as +1, LLR scaled to 4 bits: llrs[k][j][bit]."""
    llrs = []
    for k in range(COLUMNS):
        column = []
        for j in range(CIRCULANT):
            bits = []
            for bit in range(6):
                sent = 1.0 - 2.0 * (codeword[k][j] >> bit & 1)
                received = sent + rng.gauss(0.0, sigma)
                bits.append(quantize(2.0 * received / (sigma * sigma), scale / 4.0))
            column.append(bits)
        llrs.append(column)
    return llrs


def saturated_llrs(codeword):
    """Every bit at full confidence: +7 for 0 and -8 for 1."""
    return [[[(-8 if codeword[k][j] >> bit & 1 else 7) for bit in range(6)] for j in range(CIRCULANT)]
            for k in range(COLUMNS)]


def make_rng(seed):
    return random.Random(seed)
