#!/usr/bin/env python3
# =============================================================================
# test_model.py    Self-test of the reference model
# =============================================================================

import math
import re
import os
import random
import sys
import traceback

# Keep BLAS single-threaded, because the 4x4 solves gain nothing from threads
# and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pwc_model as model

LSB = 1 << 15


# =============================================================================
# Helpers
# =============================================================================

def reciprocal(alpha):
    return ((1 << 24) // alpha + 1) // 2


def random_user(rng, radius):
    user = []
    for _ in range(model.PORTS):
        magnitude = radius * math.sqrt(rng.random())
        phase = rng.uniform(0.0, 2.0 * math.pi)
        user.append((round(magnitude * math.cos(phase) * LSB),
                     round(magnitude * math.sin(phase) * LSB)))
    return user


def hadamard(size):
    rows = [[1]]
    while len(rows) < size:
        rows = [row + row for row in rows] + [row + [-x for x in row] for row in rows]
    return rows


def weight_matrix(result):
    weights = model.unpack_weights(result["beats"])
    return numpy.array([[complex(re, im) for re, im in row] for row in weights]) / LSB


def float_mmse(users, selected, alpha):
    # Column k of the stacked matrix is conj(g_k), so H^H = conj(G) and row k
    # of H is the raw channel g_k of the user on layer k.
    channel = numpy.array([[complex(re, im) for re, im in users[index]]
                           for index in selected]) / LSB
    gram = channel @ channel.conj().T
    alpha_value = alpha / LSB
    return channel.conj().T @ numpy.linalg.inv(gram + alpha_value ** 2 * numpy.eye(4))


def saturate_float(values):
    high = (LSB - 1) / LSB
    return numpy.clip(values.real, -1.0, high) + 1j * numpy.clip(values.imag, -1.0, high)


def dot(pivot, column):
    acc_re = sum(q_re * a_re + q_im * a_im for (q_re, q_im), (a_re, a_im) in zip(pivot, column))
    acc_im = sum(q_re * a_im - q_im * a_re for (q_re, q_im), (a_re, a_im) in zip(pivot, column))
    return acc_re, acc_im


# =============================================================================
# Inverse square root
# =============================================================================

def test_seed_table():
    for i in range(64):
        expected = math.floor(524288 / math.sqrt(i + 0.5) + 0.5) if i >= 16 else 0
        assert model.SEED[i] == expected, f"SEED[{i}] = {model.SEED[i]}, expected {expected}"
    assert max(model.SEED) < 1 << 17


def test_rtl_seed_table_is_generated():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    with open(os.path.join(root, "rtl", "pwc_isqrt.sv")) as source:
        items = [line.rstrip("\n") for line in source if re.match(r"\s+6'd\d+: return", line)]
    assert items == model.seed_case_lines(), "rtl/pwc_isqrt.sv seed table differs from pwc_model.py --seed-table"


def test_isqrt_accuracy():
    low = 0x0081 ** 2
    high = 40 << 30
    points = set()
    value = float(low)
    while value <= high:
        points.add(int(value))
        value *= 1.0005
    points.add(high)

    # Both sides of every seed interval for every even shift
    for shift in range(18):
        for index in range(16, 64):
            edge = (index << 30) >> (2 * shift)
            for offset in (-1, 0, 1):
                if low <= edge + offset <= high:
                    points.add(edge + offset)

    # Every 18-bit mantissa, with the bits below it clear and set.  The error
    # depends on N only through the mantissa and those bits.
    for a18 in range(1 << 16, 1 << 18):
        points.add(a18 << 18)
        points.add((a18 << 18) | ((1 << 18) - 1))

    worst = 0.0
    worst_n = None
    for n in sorted(points):
        r, s = model.isqrt(n)
        assert 1 << 16 <= r < 1 << 17, f"R = {r} for N = {n}"
        error = r * 2.0 ** (s - 3 - 16) * math.sqrt(n / 2.0 ** 30) - 1.0
        if abs(error) > abs(worst):
            worst = error
            worst_n = n
    assert abs(worst) <= 2.0 ** -11, f"relative error {worst:.3e} at N = {worst_n}"


# =============================================================================
# Weights against floating point
# =============================================================================

def test_weights_match_float_mmse():
    # S = Q1 Q2^H is formed from 16-bit factors.  Every factor carries up to
    # one LSB of rounding, and its column a gain error below 2^-11 from isqrt,
    # which is under one LSB on entries below 0.5.  Four terms of two factors
    # leave a few LSB in S, and recip/256 multiplies them, so the limit is
    # 4 LSB of S times recip/256 plus the final rounding.  The float reference
    # carries the same alpha * recip/256 factor, so the UQ8.8 rounding of the
    # reciprocal is not counted.
    rng = random.Random(20240)
    for _ in range(300):
        alpha = round(rng.uniform(0.1, 0.5) * LSB)
        recip = reciprocal(alpha)
        count = rng.randint(4, 8)
        users = [random_user(rng, 0.25) for _ in range(count)]
        result = model.prg(users, count, alpha, recip)

        norms = [sum(re * re + im * im for re, im in user) for user in users]
        selected = sorted(range(count), key=lambda index: -norms[index])[:4]
        assert result["users"] == selected
        for k in range(4):
            for layer in range(k + 1, 4):
                assert result["trace"]["q"][k][16 + layer] == (0, 0)

        reference = float_mmse(users, selected, alpha) * (alpha / LSB) * (recip / 256)
        error = weight_matrix(result) - saturate_float(reference)
        error = numpy.maximum(numpy.abs(error.real), numpy.abs(error.imag)) * LSB
        limit = 4 * recip / 256 + 1
        assert error.max() <= limit, f"error {error.max():.1f} LSB, limit {limit:.1f}"


def test_hadamard_weights_not_saturated():
    rows = hadamard(16)
    users = [[(5800 * rows[k][p], 0) for p in range(16)] for k in (1, 2, 3, 4)]
    result = model.prg(users, 4, 0x2000, 0x0400)
    weights = weight_matrix(result)
    assert result["users"] == [0, 1, 2, 3]
    reference = float_mmse(users, result["users"], 0x2000)

    for step in result["trace"]["steps"]:
        assert abs(step["N"] / 2.0 ** 30 - 0.5638) < 1e-3
    assert numpy.all(numpy.abs(weights.imag) == 0.0)
    for p in range(16):
        for layer in range(4):
            value = weights[p, layer].real
            assert abs(abs(value) - 0.314) < 0.002, f"W[{p}][{layer}] = {value:.4f}"
            assert abs(value - reference[p, layer].real) * LSB <= 5


def check_projection(users, alpha, expected):
    result = model.prg(users, 4, alpha, reciprocal(alpha))
    trace = result["trace"]
    assert result["users"][:2] == [0, 1]

    r_re, r_im = trace["r"][(0, 1)]
    assert abs(r_re - expected) <= 32 and r_im == 0, f"r01 = {(r_re, r_im)}"

    # The residue keeps r * (1 - |q0|^2) along q0, because isqrt is accurate
    # to about 2^-11 only.  That part is allowed, plus 4 LSB.
    pivot = trace["q"][0]
    residue = trace["after_step"][0][1]
    acc_re, acc_im = dot(pivot, residue)
    gain = sum(re * re + im * im for re, im in pivot) / 2.0 ** 30
    leftover = (r_re / 2.0 ** 14) * (1.0 - gain)
    assert abs(acc_re / 2.0 ** 30 - leftover) * LSB <= 4, f"dot {acc_re / LSB:.1f} LSB"
    assert abs(acc_im) / LSB <= 4
    assert abs(acc_re) / LSB <= abs(r_re) / 2.0 ** 14 * 2.0 ** -10 * LSB + 4


def test_projection_coefficient():
    user_c = [(3000 if p == 0 else 0, 0) for p in range(16)]
    user_d = [(0, 3000 if p == 1 else 0) for p in range(16)]

    # Coefficient 1.5, above the Q1.15 range
    user_a = [(16384, 0)] * 16
    user_b = [(16384, 0)] * 14 + [(-16384, 0)] * 2
    check_projection([user_a, user_b, user_c, user_d], 0x0100, 24576)

    # Coefficient 3.0, above a 16-bit Q2.14 range
    user_a = [(24576, 0)] * 16
    check_projection([user_a, list(user_a), user_c, user_d], 0x0100, 49152)


# =============================================================================
# Selection, zero candidates and full scale
# =============================================================================

def test_selection_ties():
    assert model.select_users([5, 5, 5, 5]) == [0, 1, 2, 3]
    assert model.select_users([1, 2, 3, 4]) == [3, 2, 1, 0]
    assert model.select_users([7, 9, 9, 7, 9, 7, 9]) == [1, 2, 4, 6]
    assert model.select_users([10, 10, 20, 10, 30, 10]) == [4, 2, 0, 1]

    rng = random.Random(99)
    base = random_user(rng, 0.2)
    permuted = base[5:] + base[:5]
    swapped = [(im, re) for re, im in base]
    small = [random_user(rng, 0.05) for _ in range(4)]
    conjugated = [(re, -im) for re, im in base]
    users = [small[0], base, small[1], permuted, small[2], base, swapped, small[3], conjugated]
    result = model.prg(users, len(users), 0x2000, 0x0400)
    assert result["users"] == [1, 3, 5, 6]
    assert result["tuser"] == 1 | 3 << 5 | 5 << 10 | 6 << 15


def test_zero_candidate_at_minimum_alpha():
    alpha = 0x0081
    recip = reciprocal(alpha)
    assert recip == 0xFE04

    rng = random.Random(5)
    users = [random_user(rng, 0.1) for _ in range(3)] + [[(0, 0)] * 16]
    result = model.prg(users, 4, alpha, recip)
    trace = result["trace"]
    assert result["users"] == [0, 1, 2, 3]
    assert trace["steps"][3]["N"] == alpha * alpha
    assert trace["steps"][3]["R"] > 0
    q_re, q_im = trace["q"][3][19]
    assert 32752 <= q_re <= 32767 and q_im == 0
    weights = model.unpack_weights(result["beats"])
    assert all(weights[p][3] == (0, 0) for p in range(16))

    result = model.prg([[(0, 0)] * 16] * 4, 4, alpha, recip)
    for step in result["trace"]["steps"]:
        assert step["N"] == alpha * alpha and step["R"] > 0
    assert all(word == 0 for word in result["beats"])


def test_full_scale_conjugate():
    assert model.conjugate((-32768, -32768)) == (-32768, 32767)
    assert model.conjugate((5, 32767)) == (5, -32767)

    users = [[(-32768, -32768)] * 16, [(-32768, 32767)] * 16,
             [(32767, -32768)] * 8 + [(-32768, -32768)] * 8, [(0, -32768)] * 16]
    result = model.prg(users, 4, 0x2000, 0x0400)
    trace = result["trace"]
    assert trace["norms"][0] == 16 * 2 * 32768 ** 2
    layer = result["users"].index(0)
    assert trace["matrix"][layer][0] == (-32768, 32767)
    assert all(step["N"] < 1 << 36 for step in trace["steps"])


def test_beat_packing():
    rng = random.Random(3)
    user = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(16)]
    words = model.beat_words(user)
    assert len(words) == 8
    for b, word in enumerate(words):
        assert model.unpack_pair(word) == (user[2 * b], user[2 * b + 1])
    assert model.beat_words([(-1, 1)] * 16)[0] == 0x0001FFFF0001FFFF


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc(limit=2)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
