# ============================================================================
# clip_ref.py  Reference clip results for the clip engine bench
# ============================================================================

import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, ROOT)

from model.zclp_fp import div, fma

MINUS_ONE = 0xBF800000
ONE       = 0x3F800000
SIGN      = 0x80000000
POLY_MAX  = int(os.environ.get('CLIP_POLY_CAP', '9'))
NEW       = 3


def neg(x):
    return x ^ SIGN


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x7FFFFF) != 0


def is_zero(x):
    return (x & 0x7F800000) == 0


def inside(d):
    """d >= 0 with subnormals read as zero; NaN is outside."""
    if is_nan(d):
        return False
    return is_zero(d) or not (d & SIGN)


def distance(plane, v, guard):
    x, y, z, w = v[:4]
    if plane == 0:
        return z
    if plane == 1:
        return fma(z, MINUS_ONE, w)
    if plane == 2:
        return fma(guard, w, x)
    if plane == 3:
        return fma(guard, w, neg(x))
    if plane == 4:
        return fma(guard, w, y)
    return fma(guard, w, neg(y))


def outcode(v, guard):
    code = 0
    for p in range(6):
        if not inside(distance(p, v, guard)):
            code |= 1 << p
    return code


def intersect(vin, d_in, vout, d_out):
    den = fma(d_out, MINUS_ONE, d_in)
    t = div(d_in, den)
    comps = []
    for c_in, c_out in zip(vin[:6], vout[:6]):
        diff = fma(c_in, MINUS_ONE, c_out)
        comps.append(fma(t, diff, c_in))
    return tuple(comps) + (NEW,)


def clip_pass(poly, plane, guard, stats=None):
    dist = [distance(plane, v, guard) for v in poly]
    out = []
    emitted = 0

    def emit(v):
        nonlocal emitted
        emitted += 1
        if len(out) < POLY_MAX:
            out.append(v)

    n = len(poly)
    for k in range(n):
        s, e = poly[k], poly[(k + 1) % n]
        ds, de = dist[k], dist[(k + 1) % n]
        s_in, e_in = inside(ds), inside(de)
        if s_in and e_in:
            emit(e)
        elif s_in:
            if not is_zero(ds):
                emit(intersect(s, ds, e, de))
        elif e_in:
            if not is_zero(de):
                emit(intersect(e, de, s, ds))
            emit(e)
    if stats is not None:
        stats['max_emitted'] = max(stats.get('max_emitted', 0), emitted)
    return out


def clip(v0, v1, v2, planes, guard, stats=None):
    """Final polygon as (x, y, z, w, b1, b2, tag) tuples, or [] if nothing is left."""
    poly = [
        tuple(v0[:4]) + (0, 0, 0),
        tuple(v1[:4]) + (ONE, 0, 1),
        tuple(v2[:4]) + (0, ONE, 2),
    ]
    for plane in range(6):
        if (planes >> plane) & 1:
            poly = clip_pass(poly, plane, guard, stats)
            if len(poly) < 3:
                return []
    return poly


def expected_outputs(ring, tris, guard, slot_head=0, stats=None):
    """cpw writes, jobs, results and commits of a triangle sequence."""
    cpw, jobs, results, commits = [], [], [], []
    head = slot_head
    for idx0, idx1, idx2, planes in tris:
        idx = (idx0, idx1, idx2)
        poly = clip(ring[idx0], ring[idx1], ring[idx2], planes, guard, stats)
        refs = []
        k = 0
        for v in poly:
            if v[6] == NEW:
                slot = (head + k) % 64
                data = 0
                for i, c in enumerate(v[:6]):
                    data |= c << (32 * i)
                cpw.append((slot, data))
                jobs.append((slot, idx0, idx1, idx2, v[4], v[5]))
                refs.append(0x100 | slot)
                k += 1
            else:
                refs.append(idx[v[6]])
        packed = 0
        for i, r in enumerate(refs):
            packed |= r << (9 * i)
        results.append((len(poly), packed, (head + k) % 128))
        commits.append(k)
        head = (head + k) % 128
    return cpw, jobs, results, commits
