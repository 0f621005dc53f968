"""GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1 and alpha = 0x02."""

POLY = 0x11D
ALPHA = 0x02
ORDER = 255

EXP = [0] * 512
LOG = [0] * 256

_x = 1
for _k in range(ORDER):
    EXP[_k] = _x
    LOG[_x] = _k
    _x <<= 1
    if _x & 0x100:
        _x ^= POLY
for _k in range(ORDER, 512):
    EXP[_k] = EXP[_k - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def power(k):
    """alpha^k for any integer k."""
    return EXP[k % ORDER]


def log(a):
    if a == 0:
        raise ValueError("log of zero in GF(2^8)")
    return LOG[a]


def mul_table():
    """256 x 256 product table as a numpy array, for the batch decoder."""
    import numpy as np

    exp = np.array(EXP, dtype=np.int32)
    logs = np.array(LOG, dtype=np.int32)
    a = np.arange(256)
    table = exp[(logs[a][:, None] + logs[a][None, :]) % ORDER].astype(np.uint8)
    table[0, :] = 0
    table[:, 0] = 0
    return table
