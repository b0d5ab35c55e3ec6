#!/usr/bin/env python3
# ============================================================================
# gen_intake.py  Vertex stimulus and expected outcodes for the intake bench
# ============================================================================
"""Writes the vertex beats and the outcode expected for each vertex.

The outcode is computed here from the plane rules, with the project FMA
model when it is present and the exact local reference otherwise."""

import argparse
import random
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(Path(__file__).resolve().parent))

try:
    from model.zclp_fp import fma
    FMA_SOURCE = 'model.zclp_fp'
except ImportError:
    from fp_ref import fma
    FMA_SOURCE = 'local exact reference'

MINUS_ONE = 0xBF800000
SIGN = 0x80000000


def f32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def outside(d):
    exponent = (d >> 23) & 0xFF
    mantissa = d & 0x7FFFFF
    if exponent == 0xFF and mantissa != 0:
        return 1
    return 1 if (d >> 31) and exponent != 0 else 0


def outcode(x, y, z, w, guard):
    distances = [
        z,
        fma(z, MINUS_ONE, w),
        fma(guard, w, x),
        fma(guard, w, x ^ SIGN),
        fma(guard, w, y),
        fma(guard, w, y ^ SIGN),
    ]
    code = 0
    for plane, d in enumerate(distances):
        code |= outside(d) << plane
    if any(((v >> 23) & 0xFF) == 0xFF for v in (x, y, z, w)):
        code |= 1 << 6
    return code


SPECIALS = [
    0x00000000, 0x80000000,                  # zeros
    0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF,   # subnormals
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF,   # NaNs
    0x00800000, 0x80800000,                  # smallest normals
    0x7F7FFFFF, 0xFF7FFFFF,                  # largest finite
]


def ulp_step(v, steps):
    """Move a finite non-zero pattern by whole ulps, away from zero for positive steps."""
    return (v + steps) & 0xFFFFFFFF


def random_vertex(rng, guard):
    kind = rng.random()
    if kind < 0.35:
        # Ordinary view-space vertex near the guard band
        w = rng.uniform(0.1, 8.0) * (-1 if rng.random() < 0.05 else 1)
        g = struct.unpack('<f', struct.pack('<I', guard))[0]
        x = w * rng.uniform(-1.4, 1.4) * g
        y = w * rng.uniform(-1.4, 1.4) * g
        z = w * rng.uniform(-0.3, 1.3)
        return [f32(x), f32(y), f32(z), f32(w)]
    if kind < 0.55:
        # On a plane, or one ulp either side of it
        w = f32(rng.uniform(0.1, 8.0))
        gw = fma(guard, w, 0x80000000)
        step = rng.choice([-2, -1, 0, 0, 1, 2])
        edge = ulp_step(gw, step) if gw & 0x7FFFFFFF else gw
        x = edge ^ SIGN if rng.random() < 0.5 else edge
        y = f32(rng.uniform(-1.0, 1.0))
        z = rng.choice([w, ulp_step(w, 1), ulp_step(w, -1), 0x00000000, 0x80000000,
                        0x80000001, 0x00000001, f32(rng.uniform(-1, 1))])
        v = [x, y, z, w]
        if rng.random() < 0.5:
            v[0], v[1] = v[1], v[0]
        return v
    if kind < 0.70:
        # Special values in random components
        v = [f32(rng.uniform(-4, 4)) for _ in range(3)] + [f32(rng.uniform(0.5, 4))]
        for _ in range(rng.randint(1, 2)):
            v[rng.randrange(4)] = rng.choice(SPECIALS)
        return v
    if kind < 0.82:
        # Tiny magnitudes, where results flush to zero of either sign
        e = rng.randint(1, 12)
        w = (e << 23) | rng.getrandbits(23)
        gw = fma(guard, w, 0x80000000)
        x = ulp_step(gw, rng.choice([-1, 0, 1])) ^ (SIGN if rng.random() < 0.7 else 0)
        y = (rng.randint(0, 3) << 23) | rng.getrandbits(23) | (rng.getrandbits(1) << 31)
        z = rng.choice([0x80000001, 0x80000000, (1 << 23) | SIGN, w])
        return [x, y, z, w]
    if kind < 0.90:
        # Products that overflow
        w = f32(rng.choice([3.0e38, 1.0e38, -3.0e38]))
        return [f32(rng.uniform(-1, 1)), rng.choice([0x7F7FFFFF, 0xFF7FFFFF]),
                f32(rng.uniform(-1, 1)), w]
    return [rng.getrandbits(32) for _ in range(4)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--count', type=int, default=600)
    parser.add_argument('--guard', type=lambda s: int(s, 0), default=0x40000000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    codes = []
    with open(out / 'beats.hex', 'w') as beats, open(out / 'outcode.hex', 'w') as oc:
        for _ in range(args.count):
            x, y, z, w = random_vertex(rng, args.guard)
            high = rng.getrandbits(128)
            beat0 = (high << 128) | (w << 96) | (z << 64) | (y << 32) | x
            beats.write(f'{beat0:064x}\n')
            for _ in range(4):
                beats.write(f'{rng.getrandbits(256):064x}\n')
            code = outcode(x, y, z, w, args.guard)
            codes.append(code)
            oc.write(f'{code:02x}\n')

    seen = [sum(1 for c in codes if c >> bit & 1) for bit in range(7)]
    print(f'gen_intake: {args.count} vertices, guard {args.guard:08x}, FMA from {FMA_SOURCE}, '
          f'outside counts per bit {seen}')


if __name__ == '__main__':
    main()
