.. ============================================================================
.. interface.rst  Zermatt-CLP ports, registers and behaviour
.. ============================================================================

==========================================
Zermatt-CLP interface specification
==========================================

Zermatt-CLP sits between primitive assembly and triangle setup in a raster
engine. Primitive assembly writes clip-space vertices into a ring of 256
entries and sends triangles as three ring indices. Triangles inside the guard
band leave at once by reference. Triangles that cross it are clipped, and the
new vertices are stored in a buffer of 64 clip slots. Setup receives every
triangle in input order as three references and reads the vertex data through
a fixed-latency read port. This document states what is seen at the ports and
registers, fully enough to verify the block from it.

1. Ports
========

All ports are synchronous to ``clk`` except the register port, which is
synchronous to ``cfg_clk``, and the two resets. The ports are listed in the
following table.

========================== ===== ===== ========= ==================================================
Port                       Dir   Width Clock     Function
========================== ===== ===== ========= ==================================================
``clk``                    in    1               core clock, 850 MHz (1176 ps)
``rst_n``                  in    1     async     core reset, active low
``cfg_clk``                in    1               configuration clock, 200 MHz, asynchronous to clk
``cfg_rst_n``              in    1     async     configuration reset, active low
``vtx_valid``              in    1     clk       vertex beat valid
``vtx_ready``              out   1     clk       vertex beat ready
``vtx_data``               in    256   clk       vertex beat
``prim_valid``             in    1     clk       triangle valid
``prim_ready``             out   1     clk       triangle ready
``prim_idx0..2``           in    8     clk       ring indices of the three vertices
``prim_free``              in    9     clk       ring vertices freed when this triangle retires
``tri_valid``              out   1     clk       output triangle valid
``tri_ready``              in    1     clk       output triangle ready
``tri_ref0..2``            out   9     clk       vertex references of the output triangle
``tri_done``               in    1     clk       setup has finished the oldest output triangle
``rd_valid``               in    1     clk       read request
``rd_ref``                 in    9     clk       vertex reference to read
``rd_beat``                in    3     clk       beat to read, 0 to 4
``rd_data_valid``          out   1     clk       read data valid
``rd_data``                out   256   clk       read data
``reg_req``                in    1     cfg_clk   register request
``reg_we``                 in    1     cfg_clk   register write
``reg_addr``               in    8     cfg_clk   register byte address
``reg_wdata``              in    32    cfg_clk   register write data
``reg_ack``                out   1     cfg_clk   register acknowledge
``reg_rdata``              out   32    cfg_clk   register read data
``scan_en``                in    1               scan shift enable, 0 in functional mode
``scan_in``                in    8               scan chain inputs
``scan_out``               out   8               scan chain outputs
========================== ===== ===== ========= ==================================================

Every input on the west and east edges is registered at the pin, and every
output comes from a flop. A valid/ready transfer takes place at a rising edge
of ``clk`` at which both valid and ready are high. Valid may be raised without
waiting for ready, and it may fall again before its transfer, in which case no
transfer takes place. The data must stay stable while valid is high and ready
is low. ``rd_valid`` has no ready, and ``tri_done`` is a one-cycle pulse per
finished triangle.

Most of the block is clock gated while idle, and the gates are not visible at
the ports. ``vtx_valid``, ``prim_valid`` and ``rd_valid`` open the clock gate
of the registers that take them in the same cycle, so a beat, a triangle or
a read request in the first cycle after any idle time is taken exactly as in
any other cycle. Each of these three pins therefore drives a clock-gate
enable latch as well as its pin register. Its timing is checked at the gate's
clock pin, which sees the edge earlier than the pin register, against the
same input delay as the other pins of its edge (Zermatt-CLP design
specification, sections 5.1.2 and 8). ``tri_done`` and the
data pins open no unit gate, and ``tri_done`` is counted on the ungated clock,
so a pulse is never lost while the units are gated. ``tri_ready`` reaches the
enable of a clock gate that synthesis infers for the output skid's reference
registers, and is checked at that gate's clock pin in the same way.

A vertex reference is 9 bits. With bit 8 clear, bits 7:0 are a ring index.
With bit 8 set, bits 5:0 are a clip slot and bits 7:6 are zero in every
reference that the block sends (the read port ignores them).

2. Clocks, resets and modes
===========================

``clk`` runs at 850 MHz and ``cfg_clk`` at 200 MHz, with no phase relation.
In scan shift mode ``scan_en`` is 1 and both clock inputs carry the 100 MHz
test clock. Functional operation needs ``scan_en`` at 0.

Each reset input passes through a synchronizer of three flops on its own
clock. A reset must be held low for at least four cycles of its clock after
the synchronizer output has fallen, which is met by holding the pin low for
seven cycles. All flops of the block use synchronous reset.

At power-up both reset pins are low from the start, each for at least its
seven cycles, and they may be released in either order. Until the
configuration reset has taken effect, the configuration side's flops hold no
defined value, so the core starts no copy of ``GUARD`` and ``PLANE_EN`` while
``cfg_rst_n`` is low: it sees the pin through a two-flop synchronizer on
``clk``, within two of its own cycles and without waiting for ``cfg_clk``. A
core reset that ends while the configuration reset is still low therefore
keeps ``vtx_ready`` low until the configuration reset has ended and the copy
has completed.

A core reset (``rst_n``) clears the ring, the clip buffer, every queue and
pipeline, the slot-pressure counters and the core's copy of the configuration.
Let F be the first ``clk`` edge that samples ``rst_n`` low, and R the first
that samples it high again. From edge F+3 to edge R+2 the handshake outputs
``vtx_ready``, ``prim_ready``, ``tri_valid`` and ``rd_data_valid`` are low,
no port takes a transfer, and ``tri_done`` and ``rd_valid`` are ignored.
Primitive assembly and setup must be reset together with the core, since
every vertex, triangle and reference is lost. The configuration registers
keep their values. The core is out of reset from edge R+3, so a read request
sampled at R+3 is served, with undefined data since the ring holds nothing
yet. ``prim_ready`` is high from edge R+4 without waiting for the
configuration copy, and a triangle taken then waits in the block until its
vertices arrive. After the reset the block copies ``GUARD`` and ``PLANE_EN``
into the core, and ``vtx_ready`` stays low until that copy has completed (a
few configuration clock cycles).

A configuration reset (``cfg_rst_n``) alone returns the register port to
idle and sets ``GUARD`` and ``PLANE_EN`` to their reset values in the
configuration domain. The core keeps running with its last copy, so a read
of ``GUARD`` then shows the reset value while the core still uses the old one,
until the next write of ``GUARD`` or ``PLANE_EN`` or the next core reset. A copy that
the core had requested when the configuration reset arrived completes with the
values captured for it before the reset, or with the reset values where the
reset came before the capture. A ``GUARD`` or ``PLANE_EN`` write that the
reset interrupts before ``reg_ack`` therefore leaves the core with its
previous copy, the written value or the reset values, and ``SHADOW_VALID``
then reads 1. ``reg_ack`` is low during the
configuration reset, and a ``reg_req`` that is high when it ends is served as
a new request. A core reset alone does not disturb the register port: reads
of ``STATUS`` and the counters return 0 while the core is in reset, and a
write is acknowledged without waiting for the core (section 8.3).

3. Vertex intake
================

A vertex is five beats on ``vtx_data``. Beat 0 carries the clip-space
position, and beats 1 to 4 carry 32 attribute scalars. The beat layout is
given in the following table.

====== ================ ===================================================
Beat   Bits             Content
====== ================ ===================================================
0      31:0             x
0      63:32            y
0      95:64            z
0      127:96           w
0      255:128          ignored
k=1..4 32j+31 : 32j     attribute 8(k-1)+j, for j = 0 to 7
====== ================ ===================================================

The block counts beats from 0 after reset, so the first beat after reset is
beat 0 of a vertex. Each vertex is written into the ring entry given by the
low 8 bits of the 9-bit write pointer, which starts at 0 after reset and
advances by one per vertex. The ring holds 256 vertices, and the block accepts
the beats of a vertex only while its entry has been freed (section 6). A vertex
takes five cycles at one beat per cycle.

The outcode of each vertex is computed against six planes. A plane distance
``d`` is inside when ``d >= 0`` (both zeros are inside) and outside when it is
negative or NaN. The distances, in clip order, are given in the following
table, where ``G`` is the ``GUARD`` register and every operation follows
section 9.

===== ========= ===========================================
Bit   Plane     Distance
===== ========= ===========================================
0     near      ``z``
1     far       ``FMA(z, -1, w)``, that is w - z
2     left      ``FMA(G, w, x)``
3     right     ``FMA(G, w, -x)``
4     bottom    ``FMA(G, w, y)``
5     top       ``FMA(G, w, -y)``
6     (none)    set when x, y, z or w is an infinity or NaN
===== ========= ===========================================

Here ``-x`` is x with its sign bit inverted. An outcode bit 0 to 5 is set when
its distance is outside.

4. Classification
=================

The block takes one triangle per cycle on ``prim_*``. Its indices refer to ring
entries by their low 8 bits. The block keeps a 9-bit classification tail,
which starts at 0 after reset. An index ``i`` counts as written when
``(i - tail) mod 256`` is less than ``wr_ptr - tail``, where ``wr_ptr`` is the
count of vertices written. A triangle waits in the block until its three
indices are written and ``prim_free <= wr_ptr - tail``. It is then classified,
and the tail advances by ``prim_free``. Primitive assembly must therefore send
``prim_free`` as the number of ring vertices, counted from the tail, that no
later triangle references, and it must send those vertices before any
triangle that frees them can complete.

Classification uses the three outcodes, with bits 0 to 5 masked by
``PLANE_EN``. A triangle is culled when any vertex has bit 6 set, or when the
AND of the three masked outcodes is not zero. It passes by reference when the
OR of the masked outcodes is zero. Otherwise it is clipped against the planes
whose bits are set in that OR.

5. Clipping and interpolation
=============================

5.1 Clipping
------------

Clipping works on polygons whose vertices carry x, y, z, w and two
barycentric weights ``b1`` and ``b2``. The three original vertices have
weights (0, 0), (1, 0) and (0, 1), and the first polygon is
``(v0, v1, v2)``. The crossed planes are applied one after another in clip
order. For a polygon ``p0 .. p(n-1)`` and one plane, every vertex's distance
``d`` is computed as in section 3, and the edges ``(S, E)`` are taken in the
order ``(p0, p1), (p1, p2), .. , (p(n-1), p0)``. Each edge adds vertices to the
next polygon as the following table gives.

========= ========= ==========================================================
S         E         Vertices added
========= ========= ==========================================================
inside    inside    E
inside    outside   I(S, E), unless ``d_S`` is zero
outside   inside    I(E, S) unless ``d_E`` is zero, and then E
outside   outside   none
========= ========= ==========================================================

An intersection is computed from the inside vertex toward the outside one,
so two triangles that share an edge get the same new position. Their weights,
and so the attributes, may differ in rounding when the edge's vertices take
other roles in the two triangles. For
``I(A, B)``, with A inside and B outside::

    den = FMA(d_B, -1, d_A)
    t   = DIV(d_A, den)
    c   = FMA(t, FMA(c_A, -1, c_B), c_A)     for c in x, y, z, w, b1, b2

A vertex on the plane is inside, and no intersection is made at an inside end
that lies on the plane. A pass adds at most nine vertices, and any further
vertex of that pass is dropped. When a pass leaves fewer than three vertices,
the triangle is clipped to nothing. It then gives no output triangle and uses
no clip slot.

The final polygon ``p0 .. p(n-1)``, with n from 3 to 9, is split into the
fan ``(p0, p(i), p(i+1))`` for i = 1 to n-2, sent in that order. An original
vertex is referenced by its ring index. Each new vertex of the final polygon
takes a clip slot, in polygon order, from a ring of 64 slots that are taken in
input-triangle order: the first new vertex after reset takes slot 0, and
slot 63 is followed by slot 0.

5.2 Interpolation
-----------------

The attributes of each new vertex are computed once, from the three original
vertices and the vertex's weights, as follows, for every attribute ``a``::

    u   = FMA(b1, -1, 1)
    b0  = FMA(b2, -1, u)
    a   = FMA(a2, b2, FMA(a1, b1, FMA(a0, b0, -0)))

The clip slot then holds the new position and the 32 attributes.

6. Triangle output and retirement
=================================

Output triangles leave on ``tri_*`` in input order, one per cycle while
``tri_ready`` is high. A passed triangle leaves as ``(idx0, idx1, idx2)``
with bit 8 clear, and a clipped triangle as its fan. A clipped triangle
leaves only once all its new vertices are fully written, so setup may read any
reference of a triangle as soon as it has taken it. ``tri_ready`` may be low
for any number of cycles.

Setup pulses ``tri_done`` once for each output triangle that it has finished
with, in output order. The pulses must not outnumber the triangles taken. A
triangle retires when all its output triangles are done, or at once in input
order when it has none (culled or clipped to nothing). Retiring frees its
``prim_free`` ring entries and its clip slots, which ends the validity of its
references (section 7). Nine clip slots are reserved for each
triangle before it is clipped, and the unused part is returned when the final
polygon is known. Above L = 2, part of it is returned earlier, once a bound
on the final polygon allows (design specification, section 2.3). A clipped
triangle waits while fewer than nine slots are free.

At most 36 input triangles can wait to retire after their last output
triangle has been taken. A triangle with no output triangle counts from the
moment all triangles before it have left, since triangles retire in input
order. While 36 wait, no further triangle sends its last output triangle: a
passed triangle is held, and a clipped one sends only the output triangles
before its last.

7. Read port
============

A read request (``rd_valid`` with ``rd_ref`` and ``rd_beat``) may be sent in
any cycle. It is sampled at the edge that ends cycle 0, and ``rd_data_valid``
and ``rd_data`` are on the pins in cycle 5, for setup to sample at the edge
that ends it. The latency is exactly five cycles, whatever else the block is
doing, and responses keep request order. The data of each beat is given in the
following table.

====== ====================================================================
Beat   rd_data
====== ====================================================================
0      x, y, z and w in bits 127:0 as on ``vtx_data``, zero in 255:128
1-4    attributes as on ``vtx_data``
5-7    zero
====== ====================================================================

A reference is valid for reading from the edge that takes its triangle on
``tri_*`` to the edge that samples that triangle's last ``tri_done``, both
included, so a read sampled at either edge is served with the vertex. The data
read from any other ring entry or clip slot is undefined, and such a read has
no other effect.

The read port has priority over every other access to the memories. Where it
meets vertex intake, the clip engine or the interpolator on one memory in the
same cycle, the other access waits a cycle, and no data is lost. A read and a
write of the same ring entry or clip slot cannot meet while the entry is
valid for reading, since intake writes only freed entries and the clip
engine and interpolator write only slots whose triangle has not left yet.

8. Register port
================

8.1 Protocol
------------

The register port is a four-phase handshake synchronous to ``cfg_clk``. The
host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable, the block performs the access and raises ``reg_ack`` with
``reg_rdata`` valid for a read, the host drops ``reg_req``, and the block
drops ``reg_ack``. ``reg_rdata`` is zero after a write. A new request may
start once ``reg_ack`` is low.

8.2 Register map
----------------

The registers are listed in the following table. Reads of other addresses
return 0 and writes to them are ignored. Both are acknowledged.

====== ============= ==== ============ =========================================================
Addr   Name          Type Reset        Content
====== ============= ==== ============ =========================================================
0x00   GUARD         RW   0x40000000   FP32 guard-band factor G (2.0)
0x04   PLANE_EN      RW   0x0000003F   bits 5:0 enable near, far, left, right, bottom, top, bits 31:6 read as 0
0x08   STATUS        RO   0            bit 0 IDLE, bit 1 SHADOW_VALID
0x0C   ID            RO   see text     bits 31:16 0x5A43, bits 7:0 the FMA lane count L
0x10   CLIP_COUNT    RO   0            triangles sent to clipping, 16 bits, saturating
0x14   SLOT_WAIT     RO   0            cycles a clipped triangle waited for slots, 16 bits, saturating
0x18   SLOT_PEAK     RO   0            largest count of slots held and reserved, 7 bits
====== ============= ==== ============ =========================================================

IDLE is 1 when the ring is empty and no triangle is in the block, and a vertex
counts as in the ring from its first taken beat.
SHADOW_VALID is 1 when the core holds a complete copy of ``GUARD`` and
``PLANE_EN`` and no newer copy is pending. The counters count from the last
core reset. ``STATUS`` and the counters read 0 while the core is in reset.

8.3 Configuration copy
----------------------

``GUARD`` and ``PLANE_EN`` are held in the configuration domain and copied
into the core as one word. A write to either register is acknowledged once the
core has loaded the new value, so the next vertex to enter uses it. A write
made while the core is in reset is acknowledged at once, and the core loads it
in its first copy after the reset, before ``vtx_ready`` rises.

Software must change ``GUARD`` and ``PLANE_EN`` only while ``STATUS.IDLE`` is
1 and no vertex or triangle is being sent. A change at any other time applies
to vertices and triangles that enter after the copy, while vertices already in
the ring keep the outcodes computed with the old values, and shared edges of
neighbouring triangles may then no longer match.

9. FP32 arithmetic
==================

All arithmetic is IEEE 754 binary32 with round to nearest, ties to even, under
the following rules.

1. Subnormal operands are read as zero of the same sign, in every operation and
   comparison.
2. A result is rounded to 24 bits with unbounded exponent range. A rounded
   magnitude below 2^-126 gives a zero with the sign of the exact result, and
   one of 2^128 or more gives an infinity with that sign.
3. An exact zero sum is +0 unless both addends are -0. A product's sign is the
   exclusive OR of its operands' signs.
4. Every NaN result is the quiet NaN 0x7FC00000. A NaN operand, infinity times
   zero, the sum of opposite infinities, 0/0 and infinity over infinity give it.
5. ``FMA(a, b, c)`` is ``a*b + c`` with a single rounding. ``DIV(a, b)`` is the
   correctly rounded quotient. A finite non-zero number over zero is an
   infinity, an infinity over a finite number is an infinity, and a finite
   number over an infinity is a zero, each with the exclusive OR of the signs.

The constant -1 is 0xBF800000, 1 is 0x3F800000 and -0 is 0x80000000.

10. Performance
===============

The rates of the block, with ``tri_ready`` high and no competing reads, are
given in the following table. A rate is met over a window of N items when
the window spans at most N times the figure, rounded up to a whole cycle.

========================================== =============================================
Traffic                                    Rate
========================================== =============================================
vertex intake                              one beat per cycle, one vertex per 5 cycles
triangles passed, vertices already written one triangle per cycle
clipped triangles                          one new vertex per 96/L cycles
read port                                  one request per cycle, latency 5 cycles
========================================== =============================================

Passed triangles leave at one per cycle only while setup pulses ``tri_done``
for each output triangle at most 30 edges after the edge that takes it,
because at most 36 triangles wait to retire (section 6). With each pulse d
edges after its take, for d above 30, the rate falls to 36/(d + 6) triangles
per cycle.
