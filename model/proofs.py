#!/usr/bin/env python3
"""Exhaustive and sampled checks of the codes, run by make model-check.

Exits 1 when any check fails. The counts it prints for poison with a device
error and for two-device errors describe the codes and have no pass limit.
"""

import random
import sys
import time

import numpy as np

import batch_codec as batch
import address
import codec
import order_point as op
from codec import STRONG, REDUCED, CODEWORDS, DEVICES
from gf256 import mul, power

SEED = 20240611
MODES = ((STRONG, "strong"), (REDUCED, "reduced"))

failures = []
results = []


def check(name, ok, detail):
    results.append((name, "pass" if ok else "FAIL", detail))
    if not ok:
        failures.append(name)
    print("%-44s %-4s %s" % (name, "pass" if ok else "FAIL", detail), flush=True)


def note(name, detail):
    results.append((name, "info", detail))
    print("%-44s %-4s %s" % (name, "info", detail), flush=True)


def random_lines(rng, mode, count):
    data = [rng.getrandbits(codec.DATA_BITS) for _ in range(count)]
    meta = [rng.getrandbits(codec.META_BITS) for _ in range(count)]
    lines = [codec.encode(mode, d, m) for d, m in zip(data, meta)]
    return data, meta, lines


def expected_meta(mode, meta):
    return meta if mode == REDUCED else 0


# encoder and batch decoder against the reference

def check_encoder(rng):
    for mode, name in MODES:
        data, meta, lines = random_lines(rng, mode, 500)
        data += [0, (1 << 512) - 1]
        meta += [0, (1 << 48) - 1]
        lines += [codec.encode(mode, 0, 0), codec.encode(mode, (1 << 512) - 1, (1 << 48) - 1)]
        ok = True
        for d, m, line in zip(data, meta, lines):
            s0, s1 = codec.syndromes(codec.to_symbols(line))
            ok &= not any(s0)
            if mode == STRONG:
                ok &= not any(s1)
            ok &= line & ((1 << 512) - 1) == d
            clean = codec.STATUS_REDUCED if mode == REDUCED else 0
            ok &= codec.decode(mode, line) == (d, expected_meta(mode, m), clean)
        check("encode and clean decode, " + name, ok, "%d lines" % len(lines))


def check_batch_matches(rng):
    for mode, name in MODES:
        lines = []
        for _ in range(3000):
            line = codec.encode(mode, rng.getrandbits(512), rng.getrandbits(48),
                                poison=rng.random() < 0.1)
            kind = rng.randrange(4)
            if kind == 1:
                line ^= codec.device_error(rng.randrange(DEVICES), rng.getrandbits(64))
            elif kind == 2:
                for device in rng.sample(range(DEVICES), 2):
                    line ^= codec.device_error(device, rng.getrandbits(64))
            elif kind == 3:
                line = rng.getrandbits(640)
            lines.append(line)
        data, meta, status = batch.decode(mode, batch.ints_to_array(lines))
        mismatches = 0
        for k, line in enumerate(lines):
            got = (int.from_bytes(data[k].tobytes(), "little"),
                   int.from_bytes(meta[k].tobytes(), "little"), int(status[k]))
            mismatches += got != codec.decode(mode, line)
        check("batch decoder matches reference, " + name, mismatches == 0,
              "%d lines, %d mismatches" % (len(lines), mismatches))


# design review R8: every single-DQ fault

def dq_errors(device, dq):
    """(65535, 80) array with every non-zero beat pattern on one DQ."""
    patterns = np.arange(1, 1 << 16, dtype=np.uint32)
    errors = np.zeros((patterns.size, 80), dtype=np.uint8)
    errors[:, 8 * device + 2 * dq] = patterns & 0xFF
    errors[:, 8 * device + 2 * dq + 1] = patterns >> 8
    return errors


def check_single_dq(rng, base_lines=3):
    for mode, name in MODES:
        data, meta, lines = random_lines(rng, mode, base_lines)
        total = 0
        bad = 0
        for d, m, line in zip(data, meta, lines):
            base = batch.ints_to_array([line])
            want_data = batch.ints_to_array([d], 64)[0]
            want_meta = batch.ints_to_array([expected_meta(mode, m)], 6)[0]
            for device in range(DEVICES):
                for dq in range(4):
                    received = dq_errors(device, dq) ^ base
                    got_data, got_meta, status = batch.decode(mode, received)
                    want_status = codec.STATUS_CORRECTED | (device << 4)
                    if mode == REDUCED:
                        want_status |= codec.STATUS_REDUCED
                    ok = (status == want_status)
                    ok &= np.all(got_data == want_data, axis=1)
                    ok &= np.all(got_meta == want_meta, axis=1)
                    bad += int(np.count_nonzero(~ok))
                    total += received.shape[0]
        check("single-DQ sweep, " + name, bad == 0,
              "%d faults (40 DQs x 65,535 patterns x %d lines), %d not corrected"
              % (total, base_lines, bad))


# single-device errors

def check_strong_device():
    # one codeword: an error e on device p gives S0 = e and S1 = alpha^p e
    wrong = 0
    for p in range(DEVICES):
        for e in range(1, 256):
            wrong += codec.locate_strong(e, mul(power(p), e)) != p
    distinct = len({power(p) for p in range(DEVICES)}) == DEVICES
    check("strong, every single-symbol error located", wrong == 0 and distinct,
          "10 devices x 255 values, %d wrong" % wrong)


def check_reduced_device():
    # a device-p error gives T0 = alpha^p E0 and T1 = alpha^p E1
    wrong = 0
    for p in range(DEVICES):
        ap = power(p)
        for e0 in range(256):
            for e1 in range(256):
                if e0 == 0 and e1 == 0:
                    continue
                wrong += codec.locate_reduced(e0, e1, mul(ap, e0), mul(ap, e1)) != p
    check("reduced, every (E0, E1) != 0 located", wrong == 0,
          "10 devices x 65,535 pairs, %d wrong" % wrong)

    # E0 and E1 are two independent linear forms of the eight error symbols,
    # so exactly 2^48 - 1 of the 2^64 - 1 patterns on a device give E0 = E1 = 0
    minor = codec.beta(0) ^ codec.beta(1)
    note("reduced, rare pattern share (exact)",
         "(2^48 - 1) / (2^64 - 1) = %.4g of device errors, forms independent: %s"
         % ((2 ** 48 - 1) / (2 ** 64 - 1), minor != 0))


def random_device_errors(rng, count):
    errors = np.frombuffer(rng.randbytes(count * 8), dtype=np.uint8).reshape(count, 8).copy()
    errors[np.all(errors == 0, axis=1), 0] = 1
    devices = np.array([rng.randrange(DEVICES) for _ in range(count)])
    full = np.zeros((count, 80), dtype=np.uint8)
    for device in range(DEVICES):
        rows = devices == device
        full[rows, 8 * device: 8 * device + 8] = errors[rows]
    return full, devices


def decode_outcomes(mode, received, devices, want_data, want_meta):
    got_data, got_meta, status = batch.decode(mode, received)
    corrected = (status & codec.STATUS_CORRECTED) != 0
    uncorrectable = (status & codec.STATUS_UNCORRECTABLE) != 0
    right = corrected & ((status >> 4) == devices)
    right &= np.all(got_data == want_data, axis=1) & np.all(got_meta == want_meta, axis=1)
    return int(np.count_nonzero(right)), int(np.count_nonzero(uncorrectable)), \
        int(np.count_nonzero(corrected & ~right)), status


def check_random_devices(rng, chunks=16, chunk=1 << 18):
    for mode, name in MODES:
        data, meta, lines = random_lines(rng, mode, 1)
        base = batch.ints_to_array(lines)
        want_data = batch.ints_to_array(data, 64)[0]
        want_meta = batch.ints_to_array([expected_meta(mode, meta[0])], 6)[0]
        count = chunks * chunk if mode == REDUCED else chunk
        right = uncorrectable = wrong = 0
        for _ in range(count // chunk):
            errors, devices = random_device_errors(rng, chunk)
            r, u, w, _ = decode_outcomes(mode, errors ^ base, devices, want_data, want_meta)
            right += r
            uncorrectable += u
            wrong += w
        if mode == STRONG:
            check("strong, random device errors", right == count,
                  "%d errors, %d corrected" % (count, right))
        else:
            check("reduced, random device errors", wrong == 0,
                  "%d errors, %d corrected, %d miscorrected" % (count, right, wrong))
            note("reduced, rare pattern share (sampled)",
                 "%d of %d uncorrectable (%.3g, expected %.3g, about %d)"
                 % (uncorrectable, count, uncorrectable / count, 2.0 ** -16, count >> 16))


# poison

def check_poison_alone(rng):
    pattern = codec.to_symbols(codec.poison_pattern())
    s0, s1 = codec.syndromes(pattern)
    strong_ok = not any(s0) and all(s1)
    t0 = 0
    t1 = 0
    for j in range(CODEWORDS):
        t0 ^= s1[j]
        t1 ^= mul(codec.beta(j), s1[j])
    reduced_ok = not any(s0) and (t0 or t1)
    check("poison syndromes", strong_ok and reduced_ok,
          "S0 = 0, every S1(j) != 0, T0 = %02x, T1 = %02x" % (t0, t1))

    for mode, name in MODES:
        data = [rng.getrandbits(512) for _ in range(2000)] + [0, (1 << 512) - 1]
        meta = [rng.getrandbits(48) for _ in data]
        lines = [codec.encode(mode, d, m, poison=True) for d, m in zip(data, meta)]
        _, _, status = batch.decode(mode, batch.ints_to_array(lines))
        flagged = int(np.count_nonzero(status & codec.STATUS_UNCORRECTABLE))
        scalar = all(codec.decode(mode, line)[2] & codec.STATUS_UNCORRECTABLE
                     for line in lines[:200])
        check("poison alone uncorrectable, " + name, flagged == len(lines) and scalar,
              "%d lines, %d uncorrectable" % (len(lines), flagged))


def poison_device_exact_strong(device):
    """Device-d error patterns that make a poisoned strong line correctable."""
    total = 0
    located = []
    for p in range(DEVICES):
        product = 1
        for j in range(CODEWORDS):
            base = mul(power(j), codec.CHECK_PAIR)
            hits = 0
            for e in range(256):
                s0 = e
                s1 = base ^ mul(power(device), e)
                if s0 == 0 and s1 == 0:
                    continue
                hits += codec.locate_strong(s0, s1) == p
            product *= hits
        total += product
        if product:
            located.append(p)
    return total, located


def poison_device_pairs_reduced(device):
    """(E0, E1) pairs that make a poisoned reduced line correctable."""
    p0 = 0
    p1 = 0
    for j in range(CODEWORDS):
        p0 ^= mul(codec.CHECK_PAIR, power(j))
        p1 ^= mul(codec.beta(j), mul(codec.CHECK_PAIR, power(j)))
    ad = power(device)
    pairs = 0
    for e0 in range(256):
        for e1 in range(256):
            if e0 == 0 and e1 == 0:
                continue
            if codec.locate_reduced(e0, e1, p0 ^ mul(ad, e0), p1 ^ mul(ad, e1)) is not None:
                pairs += 1
    return pairs


def check_poison_with_device(rng, count=1 << 20, chunk=1 << 18):
    strong_counts = [poison_device_exact_strong(d) for d in range(DEVICES)]
    strong_total = sum(c for c, _ in strong_counts)
    note("strong, poison + device error, correctable",
         "exactly %d of 2^64 - 1 patterns per device (device 8: %d, located at %s)"
         % (strong_counts[0][0], strong_counts[8][0], strong_counts[8][1]))
    check("strong, poison + device error count uniform",
          all(c == strong_counts[0][0] for c, _ in strong_counts),
          "%d patterns over all 10 devices" % strong_total)

    pairs = [poison_device_pairs_reduced(d) for d in range(DEVICES)]
    note("reduced, poison + device error, correctable",
         "%s of 65,535 (E0, E1) classes per device, each 2^48 patterns, share %.3g"
         % (pairs, pairs[8] / 65536))

    # sampled check of the share on device 8 and on any device
    poison = batch.ints_to_array([codec.poison_pattern()])
    for mode, name in MODES:
        data, meta, lines = random_lines(rng, mode, 1)
        base = batch.ints_to_array(lines) ^ poison
        for label, fixed in (("device 8", 8), ("any device", None)):
            correctable = 0
            for _ in range(count // chunk):
                errors, devices = random_device_errors(rng, chunk)
                if fixed is not None:
                    errors = np.zeros_like(errors)
                    errors[:, 64:72] = np.frombuffer(rng.randbytes(chunk * 8),
                                                     dtype=np.uint8).reshape(chunk, 8)
                    errors[np.all(errors == 0, axis=1), 64] = 1
                _, _, status = batch.decode(mode, errors ^ base)
                correctable += int(np.count_nonzero(status & codec.STATUS_CORRECTED))
            if mode == STRONG:
                expect = 0.0
            elif fixed is not None:
                expect = count * pairs[8] / 65536
            else:
                expect = count * sum(pairs) / DEVICES / 65536
            note("%s, poison + %s, sampled" % (name, label),
                 "%d of %d decode as correctable (expected about %.0f)"
                 % (correctable, count, expect))


def check_poison_with_dq(rng):
    poison = batch.ints_to_array([codec.poison_pattern()])
    for mode, name in MODES:
        _, _, lines = random_lines(rng, mode, 1)
        base = batch.ints_to_array(lines) ^ poison
        correctable = 0
        for device in range(DEVICES):
            for dq in range(4):
                _, _, status = batch.decode(mode, dq_errors(device, dq) ^ base)
                correctable += int(np.count_nonzero(status & codec.STATUS_CORRECTED))
        note("%s, poison + single-DQ fault" % name,
             "%d of 2,621,400 decode as correctable" % correctable)


# two-device errors, for the specification's tables

def check_two_devices(rng, count=1 << 18):
    for mode, name in MODES:
        data, meta, lines = random_lines(rng, mode, 1)
        base = batch.ints_to_array(lines)
        first, d1 = random_device_errors(rng, count)
        second, d2 = random_device_errors(rng, count)
        keep = d1 != d2
        received = (first ^ second ^ base)[keep]
        _, _, status = batch.decode(mode, received)
        corrected = int(np.count_nonzero(status & codec.STATUS_CORRECTED))
        note("%s, random two-device errors" % name,
             "%d errors, %d miscorrected, %d flagged uncorrectable"
             % (received.shape[0], corrected, received.shape[0] - corrected))


# address range and region index

def check_address(rng):
    errors = 0

    # design review R5: with shift 4, line 0x2000 would alias line 0 of region 0
    errors += address.region_index(0x2000, 4) != 0 or address.in_range(0x2000, 4)
    errors += not address.in_range(0x0000, 4) or not address.in_range(0x1FFF, 4)
    errors += not address.in_range(0xFFFFFFFF, 20)
    errors += address.region_index(0xE0000000 | (0x1FF << 20), 20) != 0xFFF

    for _ in range(20000):
        shift = rng.randint(address.SHIFT_MIN, address.SHIFT_MAX)
        addr = rng.getrandbits(32)
        inside = address.in_range(addr, shift)
        high = (addr >> (shift + 9)) & ((1 << max(0, 29 - shift - 9)) - 1)
        errors += inside != (high == 0)
        if inside:
            region = address.region_index(addr, shift)
            index = address.line_index(addr, shift)
            errors += address.line_address(region, index, shift) != addr
            errors += region >> 9 != address.rank(addr)
    check("address range and region index", errors == 0,
          "20,000 addresses and the aliasing case of review R5, %d wrong" % errors)


# order point rule with an adapter that executes at once

def check_order_point_rule(lines=3, depth=2):
    """Walk every state of a small region and check that reads use the stored format."""
    region = 5
    start = (STRONG, None, 0, (), (STRONG,) * lines)
    seen = {start}
    frontier = [start]
    errors = 0
    while frontier:
        table, target, pointer, tracked, stored = frontier.pop()
        tracker = dict(tracked)
        converting = target is not None
        source = table
        steps = []

        def fmt(request, index):
            return op.order_point_format(request, region, index, table,
                                         region if converting else None,
                                         source, target, pointer, tracker)

        for index in range(lines):
            if fmt(op.HOST_READ, index) != stored[index]:
                errors += 1
            written = fmt(op.HOST_WRITE, index)
            new_pointer, new_tracker = op.apply(op.HOST_WRITE, region, index,
                                                region if converting else None,
                                                pointer, tracker)
            new_stored = stored[:index] + (written,) + stored[index + 1:]
            steps.append((table, target, new_pointer, new_tracker, new_stored))

        if not converting:
            steps.append((table, 1 - table, 0, {}, stored))
        else:
            if pointer < lines and len(tracker) < depth:
                if fmt(op.ENGINE_READ, pointer) != stored[pointer]:
                    errors += 1
                new_pointer, new_tracker = op.apply(op.ENGINE_READ, region, pointer,
                                                    region, pointer, tracker)
                steps.append((table, target, new_pointer, new_tracker, stored))
            for index in tracker:
                written = fmt(op.ENGINE_WRITE_BACK, index)
                new_stored = stored
                if written is not None:
                    new_stored = stored[:index] + (written,) + stored[index + 1:]
                new_pointer, new_tracker = op.apply(op.ENGINE_WRITE_BACK, region, index,
                                                    region, pointer, tracker)
                steps.append((table, target, new_pointer, new_tracker, new_stored))
            if pointer == lines and not tracker:
                if any(f != target for f in stored):
                    errors += 1
                steps.append((target, None, 0, {}, stored))

        for table2, target2, pointer2, tracker2, stored2 in steps:
            state = (table2, target2, pointer2, tuple(sorted(tracker2.items())), stored2)
            if state not in seen:
                seen.add(state)
                frontier.append(state)
    check("order point format rule", errors == 0,
          "%d states of a %d-line region, tracker %d, %d wrong formats"
          % (len(seen), lines, depth, errors))


def main():
    rng = random.Random(SEED)
    start = time.time()
    check_encoder(rng)
    check_batch_matches(rng)
    check_single_dq(rng)
    check_strong_device()
    check_reduced_device()
    check_random_devices(rng)
    check_poison_alone(rng)
    check_poison_with_device(rng)
    check_poison_with_dq(rng)
    check_two_devices(rng)
    check_address(rng)
    check_order_point_rule()
    passed = sum(1 for r in results if r[1] == "pass")
    print("%d passed, %d failed" % (passed, len(failures)))
    print("time %.0f s" % (time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
