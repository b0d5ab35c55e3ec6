# ============================================================================
# test_zclp_model.py  Hand-worked checks of the reference model
# ============================================================================

import os
import struct
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))

from model.zclp_model import (  # noqa: E402
    Block, KIND_CLIP, KIND_CULL, KIND_PASS, MINUS_ZERO, PLANE_BOTTOM,
    PLANE_FAR, PLANE_LEFT, PLANE_NEAR, PLANE_RIGHT, PLANE_TOP, QNAN, REF_SLOT,
    Scenario, ScenarioError, classify, clip, clip_pass, interpolate,
    outcode, pack_vertex, plane_distance, plane_distances, unpack_vertex)


def f(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def vec(*values):
    return tuple(f(v) for v in values)


def exact(bits):
    """Exact rational value of a finite FP32 pattern, DAZ applied."""
    e = (bits >> 23) & 0xFF
    m = bits & 0x7FFFFF
    if e == 0:
        return Fraction(0)
    value = Fraction(m | 0x800000) * Fraction(2) ** (e - 150)
    return -value if bits >> 31 else value


def round_exact(q):
    """Round a rational to FP32 to nearest even, normal range only."""
    if q == 0:
        return Fraction(0)
    sign = -1 if q < 0 else 1
    q = abs(q)
    e = 0
    while q >= 2 ** (e + 24):
        e += 1
    while q < 2 ** (e + 23):
        e -= 1
    n = q / Fraction(2) ** e
    whole = n.numerator // n.denominator
    rest = n - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    return sign * whole * Fraction(2) ** e


G2 = f(2.0)
ONE = f(1.0)
HALF = f(0.5)
ZERO = 0
ALL = 0x3F


def polygon_of(*vertices):
    """Expected polygon vertices from float tuples (x, y, z, w, b1, b2, tag)."""
    return [vec(*v[:6]) + (v[6],) for v in vertices]


def attrs_of(values):
    return [f(v) for v in values]


# ----------------------------------------------------------------------------
# Outcodes
# ----------------------------------------------------------------------------

class OutcodeTest(unittest.TestCase):

    def test_inside(self):
        self.assertEqual(outcode(*vec(0.5, 0.5, 0.5, 1.0), G2), 0)

    def test_each_plane(self):
        cases = [
            (vec(0.0, 0.0, -0.5, 1.0), PLANE_NEAR, f(-0.5)),
            (vec(0.0, 0.0, 1.5, 1.0), PLANE_FAR, f(-0.5)),
            (vec(-3.0, 0.0, 0.5, 1.0), PLANE_LEFT, f(-1.0)),
            (vec(3.0, 0.0, 0.5, 1.0), PLANE_RIGHT, f(-1.0)),
            (vec(0.0, -3.0, 0.5, 1.0), PLANE_BOTTOM, f(-1.0)),
            (vec(0.0, 3.0, 0.5, 1.0), PLANE_TOP, f(-1.0)),
        ]
        for position, plane, distance in cases:
            with self.subTest(plane=plane):
                self.assertEqual(plane_distance(plane, *position, G2), distance)
                self.assertEqual(outcode(*position, G2), 1 << plane)

    def test_distances(self):
        d = plane_distances(*vec(1.0, -0.5, 0.25, 2.0), G2)
        self.assertEqual(d, [f(0.25), f(1.75), f(5.0), f(3.0), f(3.5), f(4.5)])

    def test_on_plane_is_inside(self):
        # Exact zeros from x = G*w and friends, +0 by the sum rule
        for position, plane in [
                (vec(-4.0, 0.0, 1.0, 2.0), PLANE_LEFT),
                (vec(4.0, 0.0, 1.0, 2.0), PLANE_RIGHT),
                (vec(0.0, -4.0, 1.0, 2.0), PLANE_BOTTOM),
                (vec(0.0, 4.0, 1.0, 2.0), PLANE_TOP),
                (vec(0.0, 0.0, 2.0, 2.0), PLANE_FAR),
                (vec(0.0, 0.0, 0.0, 2.0), PLANE_NEAR)]:
            with self.subTest(plane=plane):
                self.assertEqual(plane_distance(plane, *position, G2), 0)
                self.assertEqual(outcode(*position, G2), 0)

    def test_minus_zero_is_inside(self):
        position = (f(0.0), f(0.0), MINUS_ZERO, f(2.0))
        self.assertEqual(plane_distance(PLANE_NEAR, *position, G2), MINUS_ZERO)
        self.assertEqual(outcode(*position, G2), 0)
        # w = -0 and x = -0 give a left distance of -0
        position = (MINUS_ZERO, MINUS_ZERO, 0, MINUS_ZERO)
        self.assertEqual(plane_distance(PLANE_LEFT, *position, G2), MINUS_ZERO)
        self.assertEqual(plane_distance(PLANE_FAR, *position, G2), MINUS_ZERO)
        self.assertEqual(outcode(*position, G2), 0)

    def test_negative_subnormal_is_zero(self):
        position = (0, 0, 0x80000001, f(1.0))
        self.assertEqual(outcode(*position, G2), 0)
        position = (0x807FFFFF, 0, 0, 0x00000001)
        self.assertEqual(outcode(*position, G2), 0)

    def test_w_not_positive(self):
        self.assertEqual(outcode(0, 0, 0, 0, G2), 0)
        self.assertEqual(outcode(*vec(1.0, 0.0, 0.0, 0.0), G2), 1 << PLANE_RIGHT)
        self.assertEqual(outcode(*vec(0.0, 0.0, -0.5, -1.0), G2), 0x3F)
        self.assertEqual(outcode(*vec(0.0, 0.0, 0.5, -1.0), G2), 0x3E)

    def test_nonfinite(self):
        specials = [0x7FC00000, 0x7F800001, 0xFFC00000, 0x7F800000, 0xFF800000]
        for coordinate in range(4):
            for special in specials:
                position = list(vec(0.5, 0.5, 0.5, 1.0))
                position[coordinate] = special
                with self.subTest(coordinate=coordinate, special=hex(special)):
                    self.assertTrue(outcode(*position, G2) & 0x40)

    def test_nan_distance_is_outside(self):
        # inf * 0 in the left distance
        position = (f(1.0), 0, f(0.5), 0x7F800000)
        self.assertEqual(plane_distance(PLANE_LEFT, *position, 0), QNAN)
        self.assertEqual(outcode(*position, 0) & (1 << PLANE_LEFT), 1 << PLANE_LEFT)


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

class ClassifyTest(unittest.TestCase):

    def test_pass(self):
        self.assertEqual(classify(0, 0, 0, ALL), (KIND_PASS, 0))

    def test_common_plane_culls(self):
        self.assertEqual(classify(0x08, 0x0C, 0x28, ALL), (KIND_CULL, 0))

    def test_clip_planes(self):
        self.assertEqual(classify(0x08, 0x04, 0x20, ALL), (KIND_CLIP, 0x2C))

    def test_masked_planes(self):
        self.assertEqual(classify(0x08, 0x08, 0x08, 0x37), (KIND_PASS, 0))
        self.assertEqual(classify(0x09, 0x08, 0x0A, 0x37), (KIND_CLIP, 0x03))

    def test_nonfinite_ignores_mask(self):
        self.assertEqual(classify(0x40, 0, 0, 0), (KIND_CULL, 0))


# ----------------------------------------------------------------------------
# Clipping
# ----------------------------------------------------------------------------

class ClipTest(unittest.TestCase):

    # One vertex outside each plane at distance -4 (or -1), the others at
    # +4 (or +1), so t = 0.5 and the new vertices are edge midpoints.
    PLANE_CASES = {
        PLANE_NEAR: ((0, 0, 1, 2), (0, 0, -1, 2), (0, 1, 1, 2),
                     (0, 0, 0, 2), (0, 0.5, 0, 2)),
        PLANE_FAR: ((0, 0, 1, 2), (0, 0, 3, 2), (0, 1, 1, 2),
                    (0, 0, 2, 2), (0, 0.5, 2, 2)),
        PLANE_LEFT: ((0, 0, 1, 2), (-8, 0, 1, 2), (0, 1, 1, 2),
                     (-4, 0, 1, 2), (-4, 0.5, 1, 2)),
        PLANE_RIGHT: ((0, 0, 1, 2), (8, 0, 1, 2), (0, 1, 1, 2),
                      (4, 0, 1, 2), (4, 0.5, 1, 2)),
        PLANE_BOTTOM: ((0, 0, 1, 2), (0, -8, 1, 2), (1, 0, 1, 2),
                       (0, -4, 1, 2), (0.5, -4, 1, 2)),
        PLANE_TOP: ((0, 0, 1, 2), (0, 8, 1, 2), (1, 0, 1, 2),
                    (0, 4, 1, 2), (0.5, 4, 1, 2)),
    }

    def test_each_plane(self):
        for plane, (v0, v1, v2, i01, i21) in self.PLANE_CASES.items():
            with self.subTest(plane=plane):
                codes = [outcode(*vec(*v), G2) for v in (v0, v1, v2)]
                self.assertEqual(classify(*codes, ALL), (KIND_CLIP, 1 << plane))
                got = clip(vec(*v0), vec(*v1), vec(*v2), 1 << plane, G2)
                want = polygon_of(i01 + (0.5, 0.0, None),
                                  i21 + (0.5, 0.5, None),
                                  v2 + (0.0, 1.0, 2),
                                  v0 + (0.0, 0.0, 0))
                self.assertEqual(got, want)

    def test_inside_end_on_plane(self):
        # d(v0) = +0: the in-out edge adds nothing
        v0, v1, v2 = vec(4, 0, 1, 2), vec(8, 0, 1, 2), vec(0, 1, 1, 2)
        got = clip(v0, v1, v2, 1 << PLANE_RIGHT, G2)
        want = polygon_of((4, 0.5, 1, 2, 0.5, 0.5, None),
                          (0, 1, 1, 2, 0, 1, 2),
                          (4, 0, 1, 2, 0, 0, 0))
        self.assertEqual(got, want)

    def test_inside_end_minus_zero(self):
        v0 = (0, 0, MINUS_ZERO, f(2))
        v1, v2 = vec(0, 0, -1, 2), vec(0, 1, 1, 2)
        got = clip(v0, v1, v2, 1 << PLANE_NEAR, G2)
        want = [vec(0, 0.5, 0, 2, 0.5, 0.5) + (None,),
                vec(0, 1, 1, 2, 0, 1) + (2,),
                v0 + (0, 0, 0)]
        self.assertEqual(got, want)

    def test_outside_to_on_plane_adds_end_only(self):
        # Edge (v0, v1) runs from outside to a vertex on the plane
        v0, v1, v2 = vec(8, 0, 1, 2), vec(4, 0, 1, 2), vec(0, 1, 1, 2)
        got = clip(v0, v1, v2, 1 << PLANE_RIGHT, G2)
        want = polygon_of((4, 0, 1, 2, 1, 0, 1),
                          (0, 1, 1, 2, 0, 1, 2),
                          (4, 0.5, 1, 2, 0, 0.5, None))
        self.assertEqual(got, want)

    def test_edge_on_clips_to_nothing(self):
        v0, v1, v2 = vec(4, 0, 1, 2), vec(8, 0, 1, 2), vec(4, 1, 1, 2)
        codes = [outcode(*v, G2) for v in (v0, v1, v2)]
        self.assertEqual(classify(*codes, ALL), (KIND_CLIP, 1 << PLANE_RIGHT))
        self.assertEqual(clip(v0, v1, v2, 1 << PLANE_RIGHT, G2), [])
        # one vertex on the plane, two beyond it
        self.assertEqual(clip(v1, v0, vec(9, 1, 1, 2), 1 << PLANE_RIGHT, G2), [])

    def test_corner_clips_to_nothing(self):
        v0, v1, v2 = vec(4, 1, 0.5, 1), vec(1, 4, 0.5, 1), vec(4, 4, 0.5, 1)
        codes = [outcode(*v, G2) for v in (v0, v1, v2)]
        self.assertEqual(codes, [1 << PLANE_RIGHT, 1 << PLANE_TOP, (1 << PLANE_RIGHT) | (1 << PLANE_TOP)])
        kind, planes = classify(*codes, ALL)
        self.assertEqual(kind, KIND_CLIP)
        self.assertEqual(clip(v0, v1, v2, planes, G2), [])

    def test_crossed_plane_fully_outside(self):
        v0, v1, v2 = vec(3, 0, 0.5, 1), vec(3, 1, 0.5, 1), vec(2.5, 1, 0.5, 1)
        self.assertEqual(clip(v0, v1, v2, 1 << PLANE_RIGHT, G2), [])

    def test_two_planes_in_clip_order(self):
        # Near first, then right: near cuts v1 away, right cuts v2 away
        v0, v1, v2 = vec(0, 0, 1, 2), vec(0, 0, -1, 2), vec(8, 0, 1, 2)
        got = clip(v0, v1, v2, (1 << PLANE_NEAR) | (1 << PLANE_RIGHT), G2)
        # After near: I(v0,v1)=(0,0,0,2,.5,0), I(v2,v1)=(4,0,0,2,.5,.5), v2, v0
        # Right: d = 4, 0, -4, 4 so the second vertex is on the plane
        want = polygon_of((4, 0, 0, 2, 0.5, 0.5, None),
                          (4, 0, 1, 2, 0, 0.5, None),
                          (0, 0, 1, 2, 0, 0, 0),
                          (0, 0, 0, 2, 0.5, 0, None))
        self.assertEqual(got, want)

    def test_nine_vertex_polygon(self):
        v0 = vec(-0.13504090905189514, 9.075553894042969, 3.532151222229004, 2.0347559452056885)
        v1 = vec(-7.48607063293457, 0.011017637327313423, -2.2506189346313477, 2.3693766593933105)
        v2 = vec(7.691895961761475, -8.83299446105957, 1.644919991493225, 2.889411211013794)
        codes = [outcode(*v, G2) for v in (v0, v1, v2)]
        kind, planes = classify(*codes, ALL)
        self.assertEqual((kind, planes), (KIND_CLIP, 0x3F))
        got = clip(v0, v1, v2, planes, G2)
        self.assertEqual(len(got), 9)
        self.assertTrue(all(p[6] is None for p in got))
        # Every vertex lies within rounding of the clip volume
        for p in got:
            x, y, z, w = (exact(c) for c in p[:4])
            slack = Fraction(1, 1 << 18) * 8
            self.assertGreaterEqual(z, -slack)
            self.assertGreaterEqual(w - z, -slack)
            self.assertLessEqual(abs(x), 2 * w + slack)
            self.assertLessEqual(abs(y), 2 * w + slack)

    def test_pass_keeps_nine_vertices(self):
        # A nonagon with one vertex beyond the right plane gains a tenth
        # vertex in the pass, which is dropped
        ring = [(1.0, 0.0), (0.7, 0.7), (0.0, 1.0), (-0.7, 0.7), (-1.0, 0.0),
                (-0.7, -0.7), (0.0, -1.0), (0.7, -0.7), (0.9, -0.3)]
        polygon = [vec(x, y, 0.5, 1) + (0, 0, None) for x, y in ring]
        polygon[0] = vec(3.0, 0.0, 0.5, 1) + (0, 0, None)
        polygon[1] = vec(1.0, 0.7, 0.5, 1) + (0, 0, None)
        got = clip_pass(polygon, PLANE_RIGHT, G2)
        self.assertEqual(len(got), 9)
        self.assertEqual(got[1:], polygon[1:])
        self.assertEqual(got[0][0], f(2.0))

    def test_shared_edge(self):
        # A inside and B outside the right plane, with inexact t
        a = vec(0.3, -1.7, 0.4, 1.3)
        b = vec(5.1, 0.9, 0.6, 1.1)
        c = vec(-1.1, 1.9, 0.2, 1.7)
        d = vec(-0.7, -2.3, 0.8, 1.9)
        first = clip(a, b, c, 1 << PLANE_RIGHT, G2)
        second = clip(b, a, d, 1 << PLANE_RIGHT, G2)
        third = clip(a, b, d, 1 << PLANE_RIGHT, G2)
        # I(A, B) is the first new vertex of each polygon
        self.assertEqual(first[0][:4], second[0][:4])
        self.assertEqual(first[0][:4], third[0][:4])
        self.assertEqual(first[0][4:], third[0][4:])
        d = exact(plane_distance(PLANE_RIGHT, *first[0][:4], G2))
        self.assertLess(abs(d), Fraction(1, 1 << 20))


class ExactClipTest(unittest.TestCase):
    """Random triangles against the same clipper in exact arithmetic."""

    @staticmethod
    def exact_distance(plane, x, y, z, w, g):
        return [z, w - z, g * w + x, g * w - x, g * w + y, g * w - y][plane]

    def exact_clip(self, vertices, planes, g):
        polygon = [tuple(v) + tuple(weights) for v, weights in
                   zip(vertices, [(0, 0), (1, 0), (0, 1)])]
        for plane in range(6):
            if not (planes >> plane) & 1:
                continue
            dist = [self.exact_distance(plane, *p[:4], g) for p in polygon]
            out = []
            n = len(polygon)
            for k in range(n):
                s, e = polygon[k], polygon[(k + 1) % n]
                ds, de = dist[k], dist[(k + 1) % n]
                if ds >= 0 and de >= 0:
                    out.append(e)
                elif ds >= 0:
                    if ds != 0:
                        t = ds / (ds - de)
                        out.append(tuple(a + t * (b - a) for a, b in zip(s, e)))
                elif de >= 0:
                    if de != 0:
                        t = de / (de - ds)
                        out.append(tuple(a + t * (b - a) for a, b in zip(e, s)))
                    out.append(e)
            polygon = out
            if len(polygon) < 3:
                return []
        return polygon

    def test_random_triangles(self):
        import random
        rng = random.Random(7)
        g = 2
        checked = 0
        for _ in range(400):
            vertices = []
            for _ in range(3):
                w = rng.uniform(0.5, 3.0)
                vertices.append(vec(rng.uniform(-3, 3) * g * w / 2, rng.uniform(-3, 3) * g * w / 2,
                                    rng.uniform(-0.6, 1.6) * w, w))
            codes = [outcode(*v, G2) for v in vertices]
            kind, planes = classify(*codes, ALL)
            if kind != KIND_CLIP:
                continue
            exact_vertices = [[exact(c) for c in v] for v in vertices]
            # Skip triangles with a vertex close to a plane
            close = any(abs(self.exact_distance(p, *v, g)) < Fraction(1, 1000)
                        for p in range(6) for v in exact_vertices)
            if close:
                continue
            want = self.exact_clip(exact_vertices, planes, g)
            got = clip(*vertices, planes, G2)
            self.assertEqual(len(got), len(want))
            for p, q in zip(got, want):
                for a, b in zip(p[:6], q[:6]):
                    self.assertLess(abs(exact(a) - b), Fraction(1, 10000) * (1 + abs(b)))
            for p, q in zip(got, want):
                if p[6] is not None:
                    self.assertEqual([exact(c) for c in p[:6]], list(q[:6]))
            checked += 1
        self.assertGreater(checked, 100)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

class InterpolateTest(unittest.TestCase):

    def test_weights(self):
        a0 = attrs_of([2.0] * 32)
        a1 = attrs_of([4.0] * 32)
        a2 = attrs_of([8.0] * 32)
        self.assertEqual(interpolate(a0, a1, a2, HALF, ZERO), attrs_of([3.0] * 32))
        self.assertEqual(interpolate(a0, a1, a2, HALF, HALF), attrs_of([6.0] * 32))
        self.assertEqual(interpolate(a0, a1, a2, f(0.25), f(0.25)), attrs_of([4.0] * 32))

    def test_zero_signs(self):
        # -0 * b0 + -0 = -0, then -0 + a1*0 and a2*0 keep -0 only when all are -0
        a0 = [MINUS_ZERO] * 32
        a1 = [MINUS_ZERO] * 32
        a2 = [MINUS_ZERO] * 32
        self.assertEqual(interpolate(a0, a1, a2, HALF, ZERO), [MINUS_ZERO] * 32)
        a1 = [0] * 32
        self.assertEqual(interpolate(a0, a1, a2, HALF, ZERO), [0] * 32)

    def test_overflow_and_nan(self):
        big = f(3.0e38)
        a0 = [big] * 32
        a1 = [big] * 32
        a2 = [big] * 32
        self.assertEqual(interpolate(a0, a1, a2, HALF, HALF)[0], big)
        a1 = [0x7F800000] * 32
        a2 = [0xFF800000] * 32
        self.assertEqual(interpolate(a0, a1, a2, HALF, HALF)[0], QNAN)
        a1 = [0x7FA00000] * 32
        self.assertEqual(interpolate(a0, a1, a0, ZERO, ZERO)[0], QNAN)

    def test_inexact_single_rounding(self):
        # Each FMA rounds once, checked step by step in exact arithmetic
        b1 = f(1.0 / 3.0)
        b2 = f(0.1)
        values = [0.7, -1.3e-3, 12345.678, 3.3e30]
        a0 = attrs_of(values * 8)
        a1 = attrs_of([v * 2.9 for v in values] * 8)
        a2 = attrs_of([-v * 1.7 for v in values] * 8)
        got = interpolate(a0, a1, a2, b1, b2)
        u = round_exact(1 - exact(b1))
        b0 = round_exact(u - exact(b2))
        for k in range(4):
            acc = round_exact(exact(a0[k]) * b0)
            acc = round_exact(exact(a1[k]) * exact(b1) + acc)
            acc = round_exact(exact(a2[k]) * exact(b2) + acc)
            self.assertEqual(exact(got[k]), acc)


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def plain_vertex(x, y, z, w, seed=0):
    attrs = [f(float(seed * 32 + j)) for j in range(32)]
    return pack_vertex(*vec(x, y, z, w), attrs)


class BlockTest(unittest.TestCase):

    def test_beats(self):
        beats = plain_vertex(1, 2, 3, 4, 1)
        self.assertEqual(beats[0] >> 128, 0)
        self.assertEqual(beats[0] & 0xFFFFFFFF, f(1.0))
        self.assertEqual((beats[0] >> 96) & 0xFFFFFFFF, f(4.0))
        self.assertEqual(beats[1] & 0xFFFFFFFF, f(32.0))
        self.assertEqual(beats[4] >> 224, f(63.0))
        position, attrs = unpack_vertex(beats)
        self.assertEqual(pack_vertex(*position, attrs), beats)

    def test_pass_clip_cull(self):
        vertices = [plain_vertex(0, 0, 1, 2, 0), plain_vertex(8, 0, 1, 2, 1),
                    plain_vertex(0, 1, 1, 2, 2), plain_vertex(9, 1, 1, 2, 3),
                    plain_vertex(9, 2, 1, 2, 4)]
        triangles = [(0, 2, 0, 0), (0, 1, 2, 0), (1, 3, 4, 5)]
        result = Block().run(Scenario(G2, ALL, vertices, triangles))
        kinds = [r.kind for r in result.records]
        self.assertEqual(kinds, [KIND_PASS, KIND_CLIP, KIND_CULL])
        self.assertEqual(result.triangles, [(0, 2, 0), (0x100, 0x101, 2), (0x100, 2, 0)])
        self.assertEqual([s for s, _ in result.clip_vertices], [0, 1])
        # Slot 0 holds I(v0, v1) = (4, 0, 1, 2) with weights (0.5, 0)
        _, beats = result.clip_vertices[0]
        position, attrs = unpack_vertex(beats)
        self.assertEqual(position, vec(4, 0, 1, 2))
        self.assertEqual(attrs, [f(j + 16.0) for j in range(32)])
        _, beats = result.clip_vertices[1]
        position, attrs = unpack_vertex(beats)
        self.assertEqual(position, vec(4, 0.5, 1, 2))
        self.assertEqual(attrs, [f(j + 48.0) for j in range(32)])
        self.assertEqual(result.records[2].freed_entries, [0, 1, 2, 3, 4])

    def test_slot_wrap(self):
        vertices = []
        triangles = []
        for k in range(40):
            vertices += [plain_vertex(0, 0, 1, 2), plain_vertex(8, 0, 1, 2), plain_vertex(0, 1, 1, 2)]
            triangles.append((3 * k, 3 * k + 1, 3 * k + 2, 3))
        block = Block()
        result = block.run(Scenario(G2, ALL, vertices, triangles))
        slots = [r.slots for r in result.records]
        self.assertEqual(slots[0], [0, 1])
        self.assertEqual(slots[31], [62, 63])
        self.assertEqual(slots[32], [0, 1])
        self.assertEqual(slots[39], [14, 15])
        self.assertEqual(result.triangles[64], (REF_SLOT | 0, REF_SLOT | 1, (3 * 32 + 2) % 256))
        self.assertEqual(len(result.clip_vertices), 80)
        self.assertEqual([s for s, _ in result.clip_vertices][60:68], [60, 61, 62, 63, 0, 1, 2, 3])

    def test_ring_reuse_resolves_by_tail(self):
        vertices = [plain_vertex(0.1 * (n % 7), 0, 0.5, 1, n) for n in range(300)]
        triangles = [(0, 1, 2, 200), (200, 201, 202, 50),
                     (250, 0, 1, 0), (2, 3, 4, 50)]
        block = Block()
        result = block.run(Scenario(G2, ALL, vertices, triangles))
        self.assertEqual(result.records[2].vertices, (250, 256, 257))
        self.assertEqual(result.records[3].vertices, (258, 259, 260))
        self.assertEqual(result.records[3].freed_entries[0], 250)

    def test_unsent_vertex_rejected(self):
        vertices = [plain_vertex(0, 0, 0.5, 1) for _ in range(3)]
        block = Block()
        with self.assertRaises(ScenarioError):
            block.run(Scenario(G2, ALL, vertices, [(0, 1, 3, 3)]))
        with self.assertRaises(ScenarioError):
            block.run(Scenario(G2, ALL, vertices, [(0, 1, 2, 4)]))
        with self.assertRaises(ScenarioError):
            block.run(Scenario(G2, ALL, vertices, [(0, 1, 2, 2)]))


if __name__ == '__main__':
    unittest.main()
