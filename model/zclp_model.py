# ============================================================================
# zclp_model.py  Bit-exact reference model of Zermatt-CLP
# ============================================================================
"""Bit-exact reference model of the Zermatt-CLP clipper.

Every value is an FP32 bit pattern held in a Python integer, and every
operation goes through the FMA and divider of model.zclp_fp, so the results
match the block bit for bit.

The model offers four levels:

* plane_distance(), plane_distances() and outcode() for vertex intake,
* classify() for the triangle decision,
* clip() and interpolate() for one triangle,
* Block, which runs a whole scenario from reset and returns the output
  triangles, the contents of the clip slots in the order they are taken, and
  one record per input triangle.

A polygon vertex is the tuple (x, y, z, w, b1, b2, tag). The tag is 0, 1 or 2
for an original vertex and None for a vertex made by clipping.

A scenario is run as follows::

    result = Block(guard, plane_en).run(Scenario(guard, plane_en, vertices, triangles))
    result.triangles       # (ref0, ref1, ref2) of every output triangle, in order
    result.clip_vertices   # (slot, five beats) of every new vertex, in slot-take order
    result.records         # per input triangle: kind, outputs, slots, freed_entries

Here vertices holds the five vtx_data beats of each vertex in send order, and
triangles holds (idx0, idx1, idx2, prim_free).
"""

from dataclasses import dataclass, field

from model.zclp_fp import div, fma

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ZERO       = 0x00000000
MINUS_ZERO = 0x80000000
ONE        = 0x3F800000
MINUS_ONE  = 0xBF800000
QNAN       = 0x7FC00000
SIGN_BIT   = 0x80000000

GUARD_RESET    = 0x40000000
PLANE_EN_RESET = 0x3F

RING_DEPTH   = 256
SLOT_COUNT   = 64
SLOT_RESERVE = 9
POLY_MAX     = 9
ATTR_COUNT   = 32
BEATS        = 5

PLANE_NEAR   = 0
PLANE_FAR    = 1
PLANE_LEFT   = 2
PLANE_RIGHT  = 3
PLANE_BOTTOM = 4
PLANE_TOP    = 5
PLANE_COUNT  = 6
OUTCODE_NONFINITE = 6

PLANE_NAMES = ('near', 'far', 'left', 'right', 'bottom', 'top')

KIND_CULL = 0
KIND_PASS = 1
KIND_CLIP = 2

KIND_NAMES = {KIND_CULL: 'cull', KIND_PASS: 'pass', KIND_CLIP: 'clip'}

REF_SLOT = 0x100

# Barycentric weights of the original vertices
ORIGINAL_WEIGHTS = ((ZERO, ZERO), (ONE, ZERO), (ZERO, ONE))


# ----------------------------------------------------------------------------
# FP32 predicates
# ----------------------------------------------------------------------------

def neg(x):
    return x ^ SIGN_BIT


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & 0x007FFFFF) != 0


def is_nonfinite(x):
    return (x & 0x7F800000) == 0x7F800000


def is_zero(x):
    """Zero under DAZ: a zero or a subnormal of either sign."""
    return (x & 0x7F800000) == 0


def is_outside(d):
    """A distance is outside when it is NaN or negative and non-zero."""
    if is_nan(d):
        return True
    return (d & SIGN_BIT) != 0 and not is_zero(d)


# ----------------------------------------------------------------------------
# Plane distances and outcodes
# ----------------------------------------------------------------------------

def plane_distance(plane, x, y, z, w, guard):
    if plane == PLANE_NEAR:
        return z
    if plane == PLANE_FAR:
        return fma(z, MINUS_ONE, w)
    if plane == PLANE_LEFT:
        return fma(guard, w, x)
    if plane == PLANE_RIGHT:
        return fma(guard, w, neg(x))
    if plane == PLANE_BOTTOM:
        return fma(guard, w, y)
    if plane == PLANE_TOP:
        return fma(guard, w, neg(y))
    raise ValueError('plane %r out of range' % (plane,))


def plane_distances(x, y, z, w, guard):
    return [plane_distance(p, x, y, z, w, guard) for p in range(PLANE_COUNT)]


def outcode(x, y, z, w, guard):
    code = 0
    for plane, d in enumerate(plane_distances(x, y, z, w, guard)):
        if is_outside(d):
            code |= 1 << plane
    if any(is_nonfinite(c) for c in (x, y, z, w)):
        code |= 1 << OUTCODE_NONFINITE
    return code


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def classify(o0, o1, o2, plane_en):
    """Return (kind, planes), planes being the crossed planes of a clip."""
    nonfinite = 1 << OUTCODE_NONFINITE
    if (o0 | o1 | o2) & nonfinite:
        return KIND_CULL, 0
    mask = plane_en & 0x3F
    m0 = o0 & mask
    m1 = o1 & mask
    m2 = o2 & mask
    if m0 & m1 & m2:
        return KIND_CULL, 0
    planes = m0 | m1 | m2
    if planes == 0:
        return KIND_PASS, 0
    return KIND_CLIP, planes


# ----------------------------------------------------------------------------
# Clipping
# ----------------------------------------------------------------------------

def intersect(a, d_a, b, d_b):
    """I(A, B) with A inside and B outside, new vertex with tag None."""
    den = fma(d_b, MINUS_ONE, d_a)
    t = div(d_a, den)
    coords = tuple(fma(t, fma(ca, MINUS_ONE, cb), ca) for ca, cb in zip(a[:6], b[:6]))
    return coords + (None,)


def clip_pass(polygon, plane, guard):
    """Clip a polygon against one plane, returning the next polygon."""
    dist = [plane_distance(plane, p[0], p[1], p[2], p[3], guard) for p in polygon]
    out = []

    def add(vertex):
        # The tenth and later vertices of a pass are dropped
        if len(out) < POLY_MAX:
            out.append(vertex)

    n = len(polygon)
    for k in range(n):
        s = polygon[k]
        e = polygon[(k + 1) % n]
        d_s = dist[k]
        d_e = dist[(k + 1) % n]
        s_in = not is_outside(d_s)
        e_in = not is_outside(d_e)
        if s_in and e_in:
            add(e)
        elif s_in:
            if not is_zero(d_s):
                add(intersect(s, d_s, e, d_e))
        elif e_in:
            # Outside to inside adds I(E, S) and then E itself
            if not is_zero(d_e):
                add(intersect(e, d_e, s, d_s))
            add(e)
    return out


def clip(v0, v1, v2, planes, guard):
    """Final polygon of a triangle clipped against the planes in a mask.

    v0, v1 and v2 are (x, y, z, w). The result holds 3 to 9 polygon vertices,
    or is empty when the triangle is clipped to nothing.
    """
    polygon = []
    for tag, v in enumerate((v0, v1, v2)):
        b1, b2 = ORIGINAL_WEIGHTS[tag]
        polygon.append((v[0], v[1], v[2], v[3], b1, b2, tag))
    for plane in range(PLANE_COUNT):
        if not (planes >> plane) & 1:
            continue
        polygon = clip_pass(polygon, plane, guard)
        if len(polygon) < 3:
            return []
    return polygon


def fan(count):
    """Polygon positions of the fan triangles of an n-vertex polygon."""
    return [(0, i, i + 1) for i in range(1, count - 1)]


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def interpolate(a0, a1, a2, b1, b2):
    """Attributes of a new vertex from the three original attribute lists."""
    u = fma(b1, MINUS_ONE, ONE)
    b0 = fma(b2, MINUS_ONE, u)
    result = []
    for s0, s1, s2 in zip(a0, a1, a2):
        acc = fma(s0, b0, MINUS_ZERO)
        acc = fma(s1, b1, acc)
        result.append(fma(s2, b2, acc))
    return result


# ----------------------------------------------------------------------------
# Vertex beats
# ----------------------------------------------------------------------------

def pack_vertex(x, y, z, w, attrs):
    """Five 256-bit beats of a vertex as sent on vtx_data and read back."""
    if len(attrs) != ATTR_COUNT:
        raise ValueError('a vertex carries %d attributes' % ATTR_COUNT)
    beats = [x | (y << 32) | (z << 64) | (w << 96)]
    for k in range(4):
        word = 0
        for j in range(8):
            word |= attrs[8 * k + j] << (32 * j)
        beats.append(word)
    return tuple(beats)


def unpack_vertex(beats):
    """(x, y, z, w) and the 32 attributes of a five-beat vertex."""
    b0 = beats[0]
    position = tuple((b0 >> (32 * i)) & 0xFFFFFFFF for i in range(4))
    attrs = []
    for k in range(1, BEATS):
        for j in range(8):
            attrs.append((beats[k] >> (32 * j)) & 0xFFFFFFFF)
    return position, attrs


# ----------------------------------------------------------------------------
# Transaction-level block
# ----------------------------------------------------------------------------

@dataclass
class TriangleRecord:
    """What one input triangle does, in input order."""
    number: int
    indices: tuple
    prim_free: int
    vertices: tuple
    outcodes: tuple
    kind: int
    planes: int
    polygon: list
    outputs: list
    slots: list
    freed_entries: list

    @property
    def output_count(self):
        return len(self.outputs)


@dataclass
class Scenario:
    guard: int
    plane_en: int
    vertices: list
    triangles: list
    preload: int = 0


@dataclass
class Result:
    triangles: list = field(default_factory=list)
    clip_vertices: list = field(default_factory=list)
    records: list = field(default_factory=list)


class ScenarioError(Exception):
    """A scenario that the block cannot complete as sent."""


class Block:
    """Zermatt-CLP at transaction level, from a core reset.

    Vertices are taken in send order, and vertex n lives in ring entry
    n mod 256. A triangle's indices are resolved against the classification
    tail as the block does once the triangle may be classified, so the model
    holds the whole vertex stream before it takes triangles. Timing, back
    pressure and the read port's latency are not modelled.
    """

    def __init__(self, guard=GUARD_RESET, plane_en=PLANE_EN_RESET):
        self.guard = guard & 0xFFFFFFFF
        self.plane_en = plane_en & 0x3F
        self.reset()

    def reset(self):
        self.vertex_beats = []
        self.vertex_position = []
        self.vertex_attrs = []
        self.vertex_outcode = []
        self.tail = 0
        self.next_slot = 0
        self.result = Result()

    # Vertex intake
    def write_vertex(self, beats):
        if len(beats) != BEATS:
            raise ValueError('a vertex is %d beats' % BEATS)
        beats = tuple(b & ((1 << 256) - 1) for b in beats)
        position, attrs = unpack_vertex(beats)
        self.vertex_beats.append(beats)
        self.vertex_position.append(position)
        self.vertex_attrs.append(attrs)
        self.vertex_outcode.append(outcode(*position, self.guard))

    @property
    def wr_ptr(self):
        return len(self.vertex_beats)

    def resolve(self, index):
        """Vertex number held by a ring index once it counts as written."""
        return self.tail + ((index - self.tail) % RING_DEPTH)

    # Triangle intake
    def send_triangle(self, idx0, idx1, idx2, prim_free):
        number = len(self.result.records)
        indices = (idx0 & 0xFF, idx1 & 0xFF, idx2 & 0xFF)
        vertices = tuple(self.resolve(i) for i in indices)
        for v in vertices:
            if v >= self.wr_ptr:
                raise ScenarioError('triangle %d waits for vertex %d, which is never sent' % (number, v))
        if prim_free > RING_DEPTH:
            raise ScenarioError('triangle %d frees %d entries, more than the ring holds' % (number, prim_free))
        if self.tail + prim_free > self.wr_ptr:
            raise ScenarioError('triangle %d frees vertices that are never sent' % number)

        outcodes = tuple(self.vertex_outcode[v] for v in vertices)
        kind, planes = classify(*outcodes, self.plane_en)
        freed = [(self.tail + k) % RING_DEPTH for k in range(prim_free)]
        self.tail += prim_free

        polygon = []
        outputs = []
        slots = []
        if kind == KIND_PASS:
            outputs.append(indices)
        elif kind == KIND_CLIP:
            positions = [self.vertex_position[v] for v in vertices]
            polygon = clip(*positions, planes, self.guard)
            refs = []
            for p in polygon:
                if p[6] is not None:
                    refs.append(indices[p[6]])
                    continue
                slot = self.next_slot
                self.next_slot = (self.next_slot + 1) % SLOT_COUNT
                slots.append(slot)
                refs.append(REF_SLOT | slot)
                attrs = interpolate(*(self.vertex_attrs[v] for v in vertices), p[4], p[5])
                beats = pack_vertex(p[0], p[1], p[2], p[3], attrs)
                self.result.clip_vertices.append((slot, beats))
            outputs = [(refs[a], refs[b], refs[c]) for a, b, c in fan(len(polygon))]

        self.result.triangles.extend(outputs)
        record = TriangleRecord(number=number, indices=indices, prim_free=prim_free,
                                vertices=vertices, outcodes=outcodes, kind=kind,
                                planes=planes, polygon=polygon, outputs=outputs,
                                slots=slots, freed_entries=freed)
        self.result.records.append(record)
        return record

    # Whole scenario
    def run(self, scenario):
        self.guard = scenario.guard & 0xFFFFFFFF
        self.plane_en = scenario.plane_en & 0x3F
        self.reset()
        for beats in scenario.vertices:
            self.write_vertex(beats)
        for idx0, idx1, idx2, prim_free in scenario.triangles:
            self.send_triangle(idx0, idx1, idx2, prim_free)
        if self.tail != self.wr_ptr:
            raise ScenarioError('%d vertices are still held at the end' % (self.wr_ptr - self.tail))
        return self.result


def run_scenario(scenario):
    return Block(scenario.guard, scenario.plane_en).run(scenario)
