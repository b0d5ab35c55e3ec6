#!/usr/bin/env python3
# ============================================================================
# gen_clip.py  Stimulus and expected results for the clip engine bench
# ============================================================================

import argparse
import os
import random
import struct

from clip_ref import POLY_MAX, expected_outputs, outcode

GUARD_DEFAULT = 0x40000000


def f32(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def value_of(bits):
    return struct.unpack('<f', struct.pack('<I', bits))[0]


# ----------------------------------------------------------------------------
# Vertex and triangle sources
# ----------------------------------------------------------------------------

def rand_vertex(rng, spread=3.0, wmin=0.25, wmax=2.0):
    w = rng.uniform(wmin, wmax)
    x = rng.uniform(-spread, spread) * w
    y = rng.uniform(-spread, spread) * w
    z = rng.uniform(-0.6, 1.6) * w
    return (f32(x), f32(y), f32(z), f32(w))


def crossed(vs, guard):
    codes = [outcode(v, guard) for v in vs]
    if codes[0] & codes[1] & codes[2]:
        return None
    return codes[0] | codes[1] | codes[2]


def tri_with_planes(rng, guard, want, spread=3.0, tries=200000):
    """Random triangle whose crossed-plane set is exactly `want`."""
    for _ in range(tries):
        vs = [rand_vertex(rng, spread) for _ in range(3)]
        if crossed(vs, guard) == want:
            return vs
    raise RuntimeError('no triangle found for planes %#x' % want)


def tri_all_six(rng, guard):
    while True:
        s = [rng.uniform(0.8, 1.2) for _ in range(9)]
        w = rng.uniform(0.5, 1.5)
        vs = [
            (f32(-5 * s[0] * w), f32(-5 * s[1] * w), f32(-0.5 * s[2] * w), f32(w)),
            (f32(5 * s[3] * w), f32(0.3 * s[4] * w), f32(3 * s[5] * w), f32(w)),
            (f32(0.2 * s[6] * w), f32(5 * s[7] * w), f32(0.5 * s[8] * w), f32(w)),
        ]
        if crossed(vs, guard) == 0x3F:
            return vs


def on_plane_vertex(rng, plane, guard_value):
    """A vertex whose distance to `plane` is exactly zero."""
    w = rng.choice([0.5, 0.75, 1.0, 1.5, 2.0])
    x = rng.uniform(-1, 1) * w
    y = rng.uniform(-1, 1) * w
    z = rng.uniform(0.1, 0.9) * w
    gw = guard_value * w
    if plane == 0:
        return (f32(x), f32(y), rng.choice([0, 0x80000000, 0x00000001, 0x80000005]), f32(w))
    if plane == 1:
        return (f32(x), f32(y), f32(w), f32(w))
    if plane == 2:
        return (f32(-gw), f32(y), f32(z), f32(w))
    if plane == 3:
        return (f32(gw), f32(y), f32(z), f32(w))
    if plane == 4:
        return (f32(x), f32(-gw), f32(z), f32(w))
    return (f32(x), f32(gw), f32(z), f32(w))


def outside_vertex(rng, plane, guard_value):
    w = rng.uniform(0.5, 2.0)
    x = rng.uniform(-1, 1) * w
    y = rng.uniform(-1, 1) * w
    z = rng.uniform(0.1, 0.9) * w
    far = rng.uniform(1.2, 3.0)
    if plane == 0:
        z = -rng.uniform(0.1, 1.0) * w
    elif plane == 1:
        z = far * w
    elif plane == 2:
        x = -far * guard_value * w
    elif plane == 3:
        x = far * guard_value * w
    elif plane == 4:
        y = -far * guard_value * w
    else:
        y = far * guard_value * w
    return (f32(x), f32(y), f32(z), f32(w))


def inside_vertex(rng):
    w = rng.uniform(0.5, 2.0)
    return (f32(rng.uniform(-1, 1) * w), f32(rng.uniform(-1, 1) * w),
            f32(rng.uniform(0.1, 0.9) * w), f32(w))


# ----------------------------------------------------------------------------
# Case building
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, guard=GUARD_DEFAULT):
        self.name = name
        self.rng = random.Random(seed)
        self.seed = seed
        self.guard = guard
        self.ring = [(0, 0, 0, f32(1.0))] * 256
        self.next_index = self.rng.randrange(256)
        self.tris = []
        self.gaps = []
        self.args = {}

    def add_vertex(self, v):
        i = self.next_index
        self.ring[i] = v
        self.next_index = (self.next_index + 1) % 256
        return i

    def add(self, vs, planes, gap=0, indices=None):
        if indices is None:
            indices = [self.add_vertex(v) for v in vs]
        self.tris.append((indices[0], indices[1], indices[2], planes))
        self.gaps.append(gap)

    def write(self, out_dir, stats=None):
        d = os.path.join(out_dir, self.name)
        os.makedirs(d, exist_ok=True)
        cpw, jobs, results, commits = expected_outputs(self.ring, self.tris, self.guard, 0, stats)
        with open(os.path.join(d, 'ring.hex'), 'w') as f:
            for x, y, z, w in self.ring:
                f.write('%08x%08x%08x%08x\n' % (w, z, y, x))
        with open(os.path.join(d, 'tris.hex'), 'w') as f:
            for (i0, i1, i2, planes), gap in zip(self.tris, self.gaps):
                f.write('%04x%02x%02x%02x%02x\n' % (gap, planes, i2, i1, i0))
        with open(os.path.join(d, 'cpw.hex'), 'w') as f:
            for slot, data in cpw:
                f.write('%02x%048x\n' % (slot, data))
        with open(os.path.join(d, 'job.hex'), 'w') as f:
            for slot, i0, i1, i2, b1, b2 in jobs:
                f.write('%02x%02x%02x%02x%08x%08x\n' % (slot, i0, i1, i2, b1, b2))
        with open(os.path.join(d, 'res.hex'), 'w') as f:
            for count, refs, slot_end in results:
                f.write('%02x%02x%022x\n' % (count, slot_end, refs))
        with open(os.path.join(d, 'commit.hex'), 'w') as f:
            for k in commits:
                f.write('%02x\n' % k)
        args = dict(self.args)
        args.update(ntri=len(self.tris), ncpw=len(cpw), njob=len(jobs), nres=len(results),
                    guard='%08x' % self.guard, seed=self.seed)
        with open(os.path.join(d, 'args'), 'w') as f:
            f.write(' '.join('+%s=%s' % kv for kv in sorted(args.items())) + '\n')
        empty = sum(1 for r in results if r[0] == 0)
        sizes = sorted(set(r[0] for r in results))
        return '%-16s %4d triangles, %4d new vertices, %3d clipped away, polygon sizes %s' % (
            self.name, len(self.tris), len(cpw), empty, sizes)


def stalls(case, ready=70, gnt=75):
    case.args.update(p_cpw=ready, p_job=ready, p_res=ready, p_gnt=gnt)


def build_cases(seed_base):
    cases = []
    guard_value = 2.0

    # Each plane alone
    for plane in range(6):
        c = Case('plane_%d' % plane, seed_base + plane)
        for i in range(40):
            c.add(tri_with_planes(c.rng, c.guard, 1 << plane), 1 << plane,
                  gap=c.rng.choice([0, 0, 0, 3, 17]))
        stalls(c)
        cases.append(c)

    # Two and three planes
    c = Case('two_planes', seed_base + 10)
    pairs = [(a, b) for a in range(6) for b in range(a + 1, 6)]
    for a, b in pairs * 3:
        want = (1 << a) | (1 << b)
        try:
            vs = tri_with_planes(c.rng, c.guard, want, spread=4.0, tries=20000)
        except RuntimeError:
            continue
        c.add(vs, want, gap=c.rng.choice([0, 0, 5]))
    stalls(c)
    cases.append(c)

    c = Case('three_planes', seed_base + 11)
    triples = [(1 << a) | (1 << b) | (1 << d) for a in range(6) for b in range(a + 1, 6)
               for d in range(b + 1, 6)]
    for want in triples * 2:
        try:
            vs = tri_with_planes(c.rng, c.guard, want, spread=5.0, tries=20000)
        except RuntimeError:
            continue
        c.add(vs, want, gap=c.rng.choice([0, 0, 9]))
    stalls(c)
    cases.append(c)

    # All six planes
    c = Case('all_six', seed_base + 12)
    for _ in range(30):
        c.add(tri_all_six(c.rng, c.guard), 0x3F, gap=c.rng.choice([0, 0, 2]))
    stalls(c)
    cases.append(c)

    # Vertices on the plane, at either end of an edge
    c = Case('on_plane', seed_base + 13)
    for _ in range(120):
        plane = c.rng.randrange(6)
        kinds = [c.rng.choice('zzoi') for _ in range(3)]
        if 'o' not in kinds:
            kinds[c.rng.randrange(3)] = 'o'
        vs = []
        for k in kinds:
            if k == 'z':
                vs.append(on_plane_vertex(c.rng, plane, guard_value))
            elif k == 'o':
                vs.append(outside_vertex(c.rng, plane, guard_value))
            else:
                vs.append(inside_vertex(c.rng))
        c.add(vs, 1 << plane, gap=c.rng.choice([0, 4]))
    stalls(c)
    cases.append(c)

    # Clipped to nothing: forced planes with every vertex outside, and
    # on-plane vertices that leave fewer than three
    c = Case('nothing_left', seed_base + 14)
    for i in range(60):
        plane = c.rng.randrange(6)
        if i % 3 == 0:
            vs = [outside_vertex(c.rng, plane, guard_value) for _ in range(3)]
            planes = (1 << plane) | (c.rng.randrange(64) & ~(1 << plane))
        elif i % 3 == 1:
            vs = [on_plane_vertex(c.rng, plane, guard_value),
                  outside_vertex(c.rng, plane, guard_value),
                  outside_vertex(c.rng, plane, guard_value)]
            c.rng.shuffle(vs)
            planes = 1 << plane
        else:
            vs = [on_plane_vertex(c.rng, plane, guard_value),
                  on_plane_vertex(c.rng, plane, guard_value),
                  outside_vertex(c.rng, plane, guard_value)]
            c.rng.shuffle(vs)
            planes = (1 << plane) | (1 << c.rng.randrange(6))
        c.add(vs, planes, gap=c.rng.choice([0, 0, 6]))
        if i % 4 == 3:
            c.add(tri_with_planes(c.rng, c.guard, 1 << plane), 1 << plane)
    stalls(c)
    cases.append(c)

    # Non-positive w
    c = Case('w_nonpositive', seed_base + 15)
    for _ in range(80):
        vs = [rand_vertex(c.rng) for _ in range(3)]
        for k in c.rng.sample(range(3), c.rng.choice([1, 2])):
            x, y, z, w = vs[k]
            wv = c.rng.choice([0.0, -0.0, -0.5, -1.5, -1e-3])
            vs[k] = (x, y, z, f32(wv))
        planes = c.rng.randrange(1, 64)
        c.add(vs, planes, gap=c.rng.choice([0, 3]))
    stalls(c)
    cases.append(c)

    # Degenerate triangles: repeated indices, collinear and coincident vertices
    c = Case('degenerate', seed_base + 16)
    for i in range(60):
        kind = i % 3
        planes = c.rng.randrange(1, 64)
        if kind == 0:
            a = c.add_vertex(rand_vertex(c.rng))
            b = c.add_vertex(rand_vertex(c.rng))
            idx = c.rng.choice([[a, a, b], [a, b, b], [a, b, a], [a, a, a]])
            c.add(None, planes, indices=idx)
        elif kind == 1:
            p = rand_vertex(c.rng)
            q = rand_vertex(c.rng)
            pv = [value_of(x) for x in p]
            qv = [value_of(x) for x in q]
            mid = tuple(f32((a + b) / 2) for a, b in zip(pv, qv))
            c.add([p, mid, q], planes)
        else:
            p = rand_vertex(c.rng)
            c.add([p, p, rand_vertex(c.rng)], planes)
    stalls(c)
    cases.append(c)

    # Random triangles and plane enables, back to back and with gaps
    for r in range(3):
        c = Case('random_%d' % r, seed_base + 20 + r)
        guard = [GUARD_DEFAULT, f32(1.0), f32(1.25)][r]
        c.guard = guard
        while len(c.tris) < 150:
            vs = [rand_vertex(c.rng, spread=c.rng.choice([1.5, 3.0, 6.0])) for _ in range(3)]
            enable = c.rng.choice([0x3F, 0x3F, c.rng.randrange(1, 64)])
            planes = crossed(vs, guard)
            if not planes or not planes & enable:
                continue
            gap = 0 if r == 0 else c.rng.choice([0, 0, 0, 1, 7, 30])
            c.add(vs, planes & enable, gap=gap)
        if r == 2:
            stalls(c, ready=40, gnt=50)
        else:
            stalls(c)
        cases.append(c)

    # Long output stalls: the output ring fills and final passes wait for room
    c = Case('output_stall', seed_base + 25)
    while len(c.tris) < 100:
        vs = [rand_vertex(c.rng, spread=5.0) for _ in range(3)]
        planes = crossed(vs, c.guard)
        if planes and bin(planes).count('1') >= 2:
            c.add(vs, planes)
    c.args.update(p_cpw=8, p_job=12, p_res=30, p_gnt=90)
    cases.append(c)

    # Contexts handed on quickly: triangles without planes retire at once,
    # so a context comes back while the final pass of its previous
    # occupant still reads its source region
    c = Case('region_reuse', seed_base + 26)
    for i in range(120):
        if i % 3 == 0:
            want = 1 << c.rng.randrange(6)
            if i % 6 == 3:
                want |= 1 << c.rng.randrange(6)
            try:
                vs = tri_with_planes(c.rng, c.guard, want, spread=4.0, tries=20000)
            except RuntimeError:
                want = 1 << (want.bit_length() - 1)
                vs = tri_with_planes(c.rng, c.guard, want)
            c.add(vs, want)
        else:
            c.add([inside_vertex(c.rng) for _ in range(3)], 0)
    c.args.update(p_cpw=100, p_job=100, p_res=100, p_gnt=100)
    cases.append(c)

    # Arbitrary plane masks, whatever the geometry
    c = Case('forced_masks', seed_base + 30)
    for i in range(120):
        vs = [rand_vertex(c.rng, spread=4.0) for _ in range(3)]
        planes = 0 if i % 15 == 7 else c.rng.randrange(1, 64)
        c.add(vs, planes, gap=c.rng.choice([0, 2]))
    stalls(c, ready=85, gnt=90)
    cases.append(c)

    # Extreme magnitudes: overflowing differences and non-finite new vertices
    c = Case('extreme', seed_base + 31)
    for _ in range(80):
        vs = []
        for _ in range(3):
            scale = c.rng.choice([1e-30, 1.0, 1e30, 3e38])
            vs.append(tuple(f32(c.rng.uniform(-1, 1) * scale) for _ in range(3))
                      + (f32(c.rng.uniform(-1, 1) * c.rng.choice([1e-30, 1.0, 3e38])),))
        c.add(vs, c.rng.randrange(1, 64), gap=c.rng.choice([0, 1]))
    stalls(c)
    cases.append(c)

    # Sustained rate of single-plane triangles, no stalls
    c = Case('sustained', seed_base + 40)
    for _ in range(200):
        plane = c.rng.randrange(6)
        c.add(tri_with_planes(c.rng, c.guard, 1 << plane), 1 << plane)
    c.args.update(p_cpw=100, p_job=100, p_res=100, p_gnt=100, measure=1)
    cases.append(c)

    return cases


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--out', required=True)
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--only', default='')
    args = ap.parse_args()
    print('Reference: model.zclp_fp arithmetic, %d vertices per pass' % POLY_MAX)
    names = []
    only = set(args.only.split(',')) if args.only else None
    for case in build_cases(args.seed * 100):
        if only and case.name not in only:
            continue
        stats = {}
        print(case.write(args.out, stats) + ', max emissions %d' % stats.get('max_emitted', 0))
        names.append(case.name)
    with open(os.path.join(args.out, 'cases'), 'w') as f:
        f.write('\n'.join(names) + '\n')


if __name__ == '__main__':
    main()
