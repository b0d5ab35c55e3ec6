#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py  FMA and divider test vectors from the model
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.zclp_fp import div, fma, from_float, mul  # noqa: E402

RANDOM_COUNT = 200_000

# Operands that exercise every class: signed zeros, subnormals, extremes of
# the normal range, infinities and NaNs of both signs and kinds
SPECIALS = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000, 0x80000002,
    0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000, 0x3FC00000, 0xC0400000,
    0x3F800001, 0x3F7FFFFF, 0x40000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x5F800000, 0x1F800000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,
]


def bits(sign, exp, frac):
    return (sign << 31) | (exp << 23) | frac


def random_normal(rng, exp_low=1, exp_high=254):
    return bits(rng.getrandbits(1), rng.randint(exp_low, exp_high), rng.getrandbits(23))


def random_value(rng, low=-4.0, high=4.0):
    return from_float(rng.uniform(low, high))


def flip_sign(value):
    return value ^ 0x80000000


def nudge(rng, value, span):
    """Neighbour of a finite non-zero value by a few units in the last place."""
    step = rng.randint(-span, span)
    moved = (value & 0x7FFFFFFF) + step
    moved = min(max(moved, 0x00800000), 0x7F7FFFFF)
    return (value & 0x80000000) | moved


# ----------------------------------------------------------------------------
# FMA operands
# ----------------------------------------------------------------------------

def fma_directed(rng):
    cases = []

    # Every class against every class
    for a in SPECIALS:
        for b in SPECIALS:
            for c in SPECIALS[::3]:
                cases.append((a, b, c))

    # Signed zero sums and products
    zeros = [0x00000000, 0x80000000, 0x00000005, 0x80000005]
    ones = [0x3F800000, 0xBF800000, 0x40490FDB, 0xC0490FDB]
    for a in zeros + ones:
        for b in zeros + ones:
            for c in zeros:
                cases.append((a, b, c))

    # 1 - 1, x - x and exact cancellation of an exact product
    for _ in range(2000):
        x = random_normal(rng)
        cases.append((x, 0xBF800000, x))
        cases.append((0x3F800000, 0xBF800000, 0x3F800000))
        a = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(11) << 12)
        b = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(11) << 12)
        cases.append((a, b, flip_sign(mul(a, b))))

    # Massive cancellation: addend within a few ulp of minus the product
    for _ in range(6000):
        a = random_normal(rng, 90, 160)
        b = random_normal(rng, 90, 160)
        product = mul(a, b)
        if (product >> 23) & 0xFF not in (0, 0xFF):
            cases.append((a, b, nudge(rng, flip_sign(product), 3)))

    # Addend or product dominating
    for _ in range(6000):
        a = random_normal(rng, 100, 150)
        b = random_normal(rng, 100, 150)
        product_exp = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127
        offset = rng.choice([-1, 1]) * rng.randint(20, 60)
        c_exp = min(max(product_exp + offset, 1), 254)
        cases.append((a, b, random_normal(rng, c_exp, c_exp)))

    # Ties: sums and products that land exactly half way
    for _ in range(4000):
        exp = rng.randint(30, 220)
        target = bits(rng.getrandbits(1), exp, rng.getrandbits(23))
        half = bits(target >> 31, exp - 24, 0)
        cases.append((target, 0x3F800000, half))
        cases.append((target, 0x3F800000, flip_sign(half)))
        while True:
            m1 = rng.randrange(1 << 11, 1 << 13) | 1
            m2 = rng.randrange(1 << 11, 1 << 14) | 1
            if (1 << 24) <= m1 * m2 < (1 << 25):
                break
        a = bits(rng.getrandbits(1), rng.randint(100, 150), (m1 << (24 - m1.bit_length())) & 0x7FFFFF)
        b = bits(rng.getrandbits(1), rng.randint(100, 150), (m2 << (24 - m2.bit_length())) & 0x7FFFFF)
        cases.append((a, b, 0x80000000))
        cases.append((a, b, rng.choice(SPECIALS[:8])))

    # Overflow near 2**128 and underflow around the flush boundary
    for _ in range(8000):
        ea = rng.randint(120, 200)
        eb = min(max(254 + rng.randint(-3, 2) - ea + 127, 1), 254)
        a = random_normal(rng, ea, ea)
        b = random_normal(rng, eb, eb)
        cases.append((a, b, rng.choice([0x80000000, 0x7F7FFFFF, 0xFF7FFFFF, random_normal(rng, 250, 254)])))
        ea = rng.randint(20, 120)
        eb = min(max(rng.randint(-3, 3) - ea + 127, 1), 254)
        a = random_normal(rng, ea, ea)
        b = random_normal(rng, eb, eb)
        c = rng.choice([0x80000000, 0x00800000, 0x80800000, random_normal(rng, 1, 3)])
        cases.append((a, b, c))

    # Products a few ulp either side of 2**-126
    for _ in range(2000):
        a = bits(0, rng.choice([126, 127]), rng.choice([rng.getrandbits(6), 0x7FFFFF ^ rng.getrandbits(6)]))
        b = bits(rng.getrandbits(1), 1 if (a >> 23) == 127 else 2, rng.getrandbits(6))
        cases.append((a, b, rng.choice([0x00000000, 0x80000000, 0x00000001])))
        cases.append((a, b, rng.choice([0x00800000, 0x80800000])))
    return cases


def fma_random(rng, count):
    cases = []
    for _ in range(count // 2):
        cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(count // 4):
        cases.append((random_value(rng), random_value(rng), random_value(rng)))
    for _ in range(count // 4):
        a = random_value(rng)
        b = random_value(rng)
        product = mul(a, b)
        if (product >> 23) & 0xFF in (0, 0xFF):
            product = 0x3F800000
        cases.append((a, b, nudge(rng, flip_sign(product), 1 << rng.randint(0, 12))))
    return cases


# ----------------------------------------------------------------------------
# Divider operands
# ----------------------------------------------------------------------------

def div_directed(rng):
    cases = []
    for a in SPECIALS:
        for b in SPECIALS:
            cases.append((a, b))

    for _ in range(4000):
        x = random_normal(rng)
        cases.append((x, x))
        cases.append((x, flip_sign(x)))
        cases.append((x, 0x3F800000))
        cases.append((0x3F800000, x))
        cases.append((x, nudge(rng, x, 2)))

    # Exact quotients
    for _ in range(4000):
        q = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(10) << 13)
        d = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(10) << 13)
        product = mul(q, d)
        cases.append((product, d))

    # Overflow and flush boundaries
    for _ in range(6000):
        ea = rng.randint(200, 254)
        eb = min(max(ea - 127 - 128 + rng.randint(-2, 2), 1), 254)
        cases.append((random_normal(rng, ea, ea), random_normal(rng, eb, eb)))
        ea = rng.randint(1, 60)
        eb = min(max(ea + 127 + 126 - 254 + rng.randint(-2, 2) + 127, 1), 254)
        cases.append((random_normal(rng, ea, ea), random_normal(rng, eb, eb)))
        cases.append((0x00800000 | rng.getrandbits(4), 0x3F800000 | rng.getrandbits(4)))
        cases.append((0x7F7FFFFF ^ rng.getrandbits(4), 0x3F7FFFFF ^ rng.getrandbits(4)))
    return cases


def div_random(rng, count):
    cases = []
    for _ in range(count // 2):
        cases.append((rng.getrandbits(32), rng.getrandbits(32)))
    for _ in range(count // 4):
        cases.append((random_value(rng), random_value(rng)))
    for _ in range(count // 4):
        a = random_value(rng)
        if (a >> 23) & 0xFF in (0, 0xFF):
            a = 0x3F800000
        cases.append((a, nudge(rng, a, 1 << rng.randint(0, 12))))
    return cases


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_fma(path, cases):
    with open(path, "w") as out:
        for a, b, c in cases:
            out.write(f"{a:08x}{b:08x}{c:08x}{fma(a, b, c):08x}\n")


def write_div(path, cases):
    with open(path, "w") as out:
        for a, b in cases:
            out.write(f"{a:08x}{b:08x}{div(a, b):08x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write FMA and divider test vectors with model results.")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=20261221)
    parser.add_argument("--random", type=int, default=RANDOM_COUNT, help="random cases per unit")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(args.seed)
    fma_cases = fma_directed(rng) + fma_random(rng, args.random)
    div_cases = div_directed(rng) + div_random(rng, args.random)
    write_fma(os.path.join(args.out, "fma.hex"), fma_cases)
    write_div(os.path.join(args.out, "div.hex"), div_cases)
    with open(os.path.join(args.out, "counts.txt"), "w") as out:
        out.write(f"{len(fma_cases)} {len(div_cases)}\n")
    print(f"fma vectors {len(fma_cases)}, div vectors {len(div_cases)}")


if __name__ == "__main__":
    main()
