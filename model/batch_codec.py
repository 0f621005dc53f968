"""Batch decoder on numpy arrays, for the exhaustive sweeps.

Lines are uint8 arrays of shape (n, 80) in the byte order of codec.py. The
results match codec.decode line for line; proofs.py checks that.
"""

import numpy as np

import codec
from gf256 import EXP, LOG, mul_table

MUL = mul_table()
EXP_ARRAY = np.array(EXP, dtype=np.int32)
LOG_ARRAY = np.array(LOG, dtype=np.int32)
ALPHA_POWERS = [EXP[i] for i in range(codec.DEVICES)]
BETA_POWERS = [codec.beta(j) for j in range(codec.CODEWORDS)]


def ints_to_array(lines, width_bytes=codec.LINE_BITS // 8):
    raw = b"".join(x.to_bytes(width_bytes, "little") for x in lines)
    return np.frombuffer(raw, dtype=np.uint8).reshape(len(lines), width_bytes).copy()


def array_to_ints(array):
    return [int.from_bytes(row.tobytes(), "little") for row in array]


def symbols(lines):
    """(n, 80) bytes to (n, 8, 10) symbols c[:, j, i]."""
    return lines.reshape(-1, codec.DEVICES, codec.CODEWORDS).transpose(0, 2, 1)


def syndromes(c):
    s0 = np.bitwise_xor.reduce(c, axis=2)
    s1 = np.zeros_like(s0)
    for i in range(codec.DEVICES):
        s1 ^= MUL[ALPHA_POWERS[i]][c[:, :, i]]
    return s0, s1


def ratio_log(num, den):
    """log(num / den) mod 255 where both are non-zero, else -1."""
    valid = (num != 0) & (den != 0)
    result = (LOG_ARRAY[num] - LOG_ARRAY[den]) % 255
    return np.where(valid, result, -1)


def decode(mode, lines):
    """Return (data bytes (n, 64), meta bytes (n, 6), status (n,))."""
    c = symbols(lines).copy()
    s0, s1 = syndromes(c)
    n = lines.shape[0]

    if mode == codec.STRONG:
        nonzero = (s0 != 0) | (s1 != 0)
        p = ratio_log(s1, s0)
        located = (p >= 0) & (p < codec.DEVICES)
        bad = np.any(nonzero & ~located, axis=1)
        p_or_high = np.where(nonzero, p, 99)
        p_or_low = np.where(nonzero, p, -99)
        first = p_or_high.min(axis=1)
        agree = first == p_or_low.max(axis=1)
        any_error = np.any(nonzero, axis=1)
        corrected = any_error & ~bad & agree
        uncorrectable = any_error & ~corrected
        status = np.where(corrected, codec.STATUS_CORRECTED | (first << 4), 0)
        status = np.where(uncorrectable, codec.STATUS_UNCORRECTABLE, status)
        device = np.where(corrected, first, 0)
    else:
        e0 = np.bitwise_xor.reduce(s0, axis=1)
        t0 = np.bitwise_xor.reduce(s1, axis=1)
        e1 = np.zeros(n, dtype=np.uint8)
        t1 = np.zeros(n, dtype=np.uint8)
        for j in range(codec.CODEWORDS):
            e1 ^= MUL[BETA_POWERS[j]][s0[:, j]]
            t1 ^= MUL[BETA_POWERS[j]][s1[:, j]]
        clean = ~np.any(s0 != 0, axis=1) & (t0 == 0) & (t1 == 0)
        rare = (e0 == 0) & (e1 == 0) & ~clean

        p0 = ratio_log(t0, e0)
        p1 = ratio_log(t1, e1)
        fail0 = (e0 != 0) & (t0 == 0)
        fail1 = (e1 != 0) & (t1 == 0)
        p = np.where(e0 != 0, p0, p1)
        disagree = (e0 != 0) & (e1 != 0) & (p0 != p1)
        in_range = (p >= 0) & (p < codec.DEVICES)
        p_safe = np.where(in_range, p, 0)
        alpha_p = EXP_ARRAY[p_safe].astype(np.uint8)
        consistent = (MUL[alpha_p, e0] == t0) & (MUL[alpha_p, e1] == t1)
        corrected = ~clean & ~rare & ~fail0 & ~fail1 & ~disagree & in_range & consistent
        uncorrectable = ~clean & ~corrected
        status = np.full(n, codec.STATUS_REDUCED, dtype=np.int32)
        status |= np.where(corrected, codec.STATUS_CORRECTED | (p_safe << 4), 0)
        status |= np.where(uncorrectable, codec.STATUS_UNCORRECTABLE, 0)
        device = np.where(corrected, p_safe, 0)

    rows = np.nonzero(corrected)[0]
    c[rows, :, device[rows]] ^= s0[rows, :]
    data = c[:, :, : codec.DATA_DEVICES].transpose(0, 2, 1).reshape(n, 64)
    if mode == codec.STRONG:
        meta = np.zeros((n, codec.META_BYTES), dtype=np.uint8)
    else:
        meta = c[:, : codec.META_BYTES, 9].copy()
    return data, meta, status.astype(np.int32)
