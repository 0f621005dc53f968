"""Line format, encoder and decoder of both modes, bit-exact with the RTL.

A line is a Python int: bit k of the int is bit k of host_req_wdata (512
bits) or of the 640-bit DRAM line. Symbol c(j, i) of codeword j on device i is
bits [64i+8j +: 8], which is byte 8i+j of the line in little-endian order.
"""

from gf256 import mul, div, power, log

DEVICES = 10
CODEWORDS = 8
DATA_DEVICES = 8
META_BYTES = 6
DATA_BITS = 512
META_BITS = 48
LINE_BITS = 640

STRONG = 0
REDUCED = 1

STATUS_CORRECTED = 0x01
STATUS_UNCORRECTABLE = 0x02
STATUS_ADDRESS_ERROR = 0x04
STATUS_REDUCED = 0x08

BETA_LOG = 1

# both check devices offset by alpha^j in codeword j
POISON = [power(j) for j in range(CODEWORDS)]

# alpha^8 + alpha^9, the S1 weight of a symbol added to both check devices
CHECK_PAIR = power(8) ^ power(9)


def beta(j):
    return power(BETA_LOG * j)


def to_symbols(line):
    """640-bit int to c[j][i]."""
    raw = line.to_bytes(LINE_BITS // 8, "little")
    return [[raw[8 * i + j] for i in range(DEVICES)] for j in range(CODEWORDS)]


def from_symbols(c):
    raw = bytearray(LINE_BITS // 8)
    for j in range(CODEWORDS):
        for i in range(DEVICES):
            raw[8 * i + j] = c[j][i]
    return int.from_bytes(bytes(raw), "little")


def syndromes(c):
    s0 = []
    s1 = []
    for j in range(CODEWORDS):
        a = 0
        b = 0
        for i in range(DEVICES):
            a ^= c[j][i]
            b ^= mul(power(i), c[j][i])
        s0.append(a)
        s1.append(b)
    return s0, s1


def data_of(c):
    """Devices 0..7 of c as the 512-bit data word."""
    return from_symbols(c) & ((1 << DATA_BITS) - 1)


def meta_of(c):
    meta = 0
    for k in range(META_BYTES):
        meta |= c[k][9] << (8 * k)
    return meta


# encoder

def encode(mode, data, meta=0, poison=False):
    """Return the 640-bit DRAM line for host data and metadata."""
    if data >> DATA_BITS or meta >> META_BITS:
        raise ValueError("data or metadata wider than the port")
    c = to_symbols(data)

    if mode == STRONG:
        for j in range(CODEWORDS):
            p0 = 0
            p1 = 0
            for i in range(DATA_DEVICES):
                p0 ^= c[j][i]
                p1 ^= mul(power(i), c[j][i])
            c9 = div(p1 ^ mul(power(8), p0), CHECK_PAIR)
            c[j][9] = c9
            c[j][8] = p0 ^ c9
    else:
        for k in range(META_BYTES):
            c[k][9] = (meta >> (8 * k)) & 0xFF

        # device 8 clears S0 of each codeword, with locators still zero
        for j in range(CODEWORDS):
            c[j][8] = 0
            for i in range(DATA_DEVICES):
                c[j][8] ^= c[j][i]
            c[j][8] ^= c[j][9]

        # a locator L in codeword j adds L to both check devices, which adds
        # CHECK_PAIR * L to S1(j); solve T0 = T1 = 0 for L6 and L7
        _, s1 = syndromes(c)
        t0 = 0
        t1 = 0
        for j in range(CODEWORDS):
            t0 ^= s1[j]
            t1 ^= mul(beta(j), s1[j])
        a = div(t0, CHECK_PAIR)
        b = div(t1, CHECK_PAIR)
        l7 = div(b ^ mul(beta(6), a), beta(6) ^ beta(7))
        l6 = a ^ l7
        for j, value in ((6, l6), (7, l7)):
            c[j][9] ^= value
            c[j][8] ^= value

    if poison:
        for j in range(CODEWORDS):
            c[j][8] ^= POISON[j]
            c[j][9] ^= POISON[j]
    return from_symbols(c)


# decoder

def locate_strong(s0, s1):
    """Device of a single-symbol error in one codeword, or None."""
    if s0 == 0 or s1 == 0:
        return None
    p = (log(s1) - log(s0)) % 255
    return p if p < DEVICES else None


def locate_reduced(e0, e1, t0, t1):
    """Device p with T0 = alpha^p E0 and T1 = alpha^p E1, or None."""
    candidates = set()
    for e, t in ((e0, t0), (e1, t1)):
        if e != 0:
            if t == 0:
                return None
            candidates.add((log(t) - log(e)) % 255)
    if len(candidates) != 1:
        return None
    p = candidates.pop()
    if p >= DEVICES:
        return None
    if t0 != mul(power(p), e0) or t1 != mul(power(p), e1):
        return None
    return p


def decode(mode, line):
    """Return (data, meta, status) as the decoder presents them."""
    c = to_symbols(line)
    s0, s1 = syndromes(c)

    if mode == STRONG:
        devices = set()
        bad = False
        for j in range(CODEWORDS):
            if s0[j] == 0 and s1[j] == 0:
                continue
            p = locate_strong(s0[j], s1[j])
            if p is None:
                bad = True
            else:
                devices.add(p)
        if bad or len(devices) > 1:
            return data_of(c), 0, STATUS_UNCORRECTABLE
        if not devices:
            return data_of(c), 0, 0
        p = devices.pop()
        for j in range(CODEWORDS):
            c[j][p] ^= s0[j]
        return data_of(c), 0, STATUS_CORRECTED | (p << 4)

    e0 = 0
    e1 = 0
    t0 = 0
    t1 = 0
    for j in range(CODEWORDS):
        e0 ^= s0[j]
        e1 ^= mul(beta(j), s0[j])
        t0 ^= s1[j]
        t1 ^= mul(beta(j), s1[j])
    if e0 == 0 and e1 == 0:
        if any(s0) or t0 or t1:
            return data_of(c), meta_of(c), STATUS_REDUCED | STATUS_UNCORRECTABLE
        return data_of(c), meta_of(c), STATUS_REDUCED
    p = locate_reduced(e0, e1, t0, t1)
    if p is None:
        return data_of(c), meta_of(c), STATUS_REDUCED | STATUS_UNCORRECTABLE
    for j in range(CODEWORDS):
        c[j][p] ^= s0[j]
    return data_of(c), meta_of(c), STATUS_REDUCED | STATUS_CORRECTED | (p << 4)


# error patterns

def device_error(device, pattern):
    """Line-wide error with a 64-bit pattern on one device."""
    return (pattern & ((1 << 64) - 1)) << (64 * device)


def dq_error(device, dq, pattern):
    """Line-wide error with a 16-bit beat pattern on one DQ (bit t = beat t)."""
    return (pattern & 0xFFFF) << (64 * device + 16 * dq)


def poison_pattern():
    """The poison offset as a line-wide XOR pattern."""
    c = [[0] * DEVICES for _ in range(CODEWORDS)]
    for j in range(CODEWORDS):
        c[j][8] = POISON[j]
        c[j][9] = POISON[j]
    return from_symbols(c)
