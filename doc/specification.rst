.. ============================================================================
.. specification.rst  Zermatt-CLP architecture, floorplan and clocking
.. ============================================================================

=====================================
Zermatt-CLP design specification
=====================================

Zermatt-CLP is the guard-band clipper and clip-vertex buffer between primitive
assembly and triangle setup in each of the eight raster engines of a desktop
GPU. It is one flat ASAP7 block, ``zermatt_clp``, clocked at 850 MHz
(1176 ps), with 20 SRAM macros and about 100,000 standard cells at L = 2 (the
plan estimated 50,000, section 1). Vertices are
written into a ring of 256 entries, triangles are classified by outcode, most
pass by reference at one per cycle, and the rare triangles that spill beyond
the guard band are clipped. The new vertices go into a buffer of 64 clip
slots, and setup reads any vertex through one 256-bit port with a latency of
five cycles. The ports, registers and the exact arithmetic are given in the
interface specification. This document gives the architecture, memories,
clocking, floorplan and budgets.

1. Parameters
=============

The block has one parameter, given in the following table.

========= ======= ==========================================================
Name      Value   Meaning
========= ======= ==========================================================
``L``     2       FP32 FMA lanes of the interpolator, 2 to 6
========= ======= ==========================================================

``L`` sets the clip-vertex rate, one new vertex every 96/L cycles, so 48
cycles at L = 2. The interpolator has ``L`` lanes, and the block has
E = (L + 1) / 2 clip engines (integer division), each with two FMAs, one
divider and three polygon-buffer macros. One engine clips one polygon edge
every seven cycles, which is enough for two lanes, so E is 1 at L = 2, 2 at
L = 3 and 4, and 3 at L = 5 and 6. The block has L + 2 + 2E FMAs and
17 + 3E macros. The sizes are given in the following table. The logic cells
are from the flow's synthesis (``make synth`` with ``VERILOG_TOP_PARAMS``,
counted by ``scripts/flow_cell_count.tcl``) of commit f11f7d1, whose L = 2
logic is that of the laid-out block.

=== ======= ======== ======== ============ ==================
L   Engines FMAs     Macros   Logic cells  Area with macros
=== ======= ======== ======== ============ ==================
2   1       6        20       124,589      38,001 um2
3   2       9        23       not run      not run
4   2       10       23       186,432      46,855 um2
5   3       13       26       not run      not run
6   3       14       26       242,993      54,902 um2
=== ======= ======== ======== ============ ==================

L = 2 was chosen from the first synthesis count, which gave 100,330 logic
cells at L = 2, 106,916 at L = 3 and 114,255 at L = 4 with one clip engine
(the synthesis sizing run record). Every lane count is about twice the
planned 50,000 cells, since one FP32 FMA maps to about 7,200 cells, so L = 2
is the value nearest the plan. Each further engine adds about 33,000 logic
cells, the engine share about 8,000 and each lane about 10,000. The register ``ID`` reports ``L``.

2. Units and data flow
======================

Data flows from the west edge to the east edge. The units are listed in the
following table with their rates.

================== ====================== =============================================================== ==========================
Unit               Module                 Work                                                            Rate
================== ====================== =============================================================== ==========================
Vertex intake      ``zclp_intake``        assembles five beats, writes the ring, computes five plane      one beat per cycle
                                          distances on one shared FMA
Outcode table      ``zclp_outcode_table`` 256 x 7 bits in flops, one write and three read ports           three reads per cycle
Classifier         ``zclp_classifier``    written check, ``prim_free`` hold rule, cull, pass or clip      one triangle per cycle
Allocator          ``zclp_allocator``     reserves nine of 64 slots before a triangle is clipped          one decision per cycle
Clip engine        ``zclp_clip_engine``   Sutherland-Hodgman over the crossed planes on two FMAs and one  one polygon edge per
                                          divider, polygons ping-pong in the polygon buffer, E of them    7 cycles in each engine
Engine share       ``zclp_clip_share``    above L = 2 only: triangle turns, position-read arbitration,    one triangle per cycle
                                          job and result queues
Interpolator       ``zclp_interp``        96 FMA operations per new vertex on L lanes, one stream across  one vertex per 96/L cycles
                                          vertices
Output order       ``zclp_order``         triangles in input order, clipped ones once their slots are     one triangle per cycle
                                          written
Retire             ``zclp_retire``        frees ring entries and slots in order on ``tri_done``           one retirement per cycle
Read port          ``zclp_read_port``     five-stage read from the ring and clip macros                   one request per cycle
Stores             ``zclp_ring_store``,   macro wrappers, arbitration, write buffers                      one access per macro per
                   ``zclp_clip_store``                                                                    cycle
Registers          ``zclp_regs``,         configuration registers, shadow copy, counters                   
                   ``zclp_reg_bridge``
================== ====================== =============================================================== ==========================

All FP32 arithmetic goes through one pipelined FMA module, ``zclp_fp_fma``,
and one pipelined divider, ``zclp_fp_div``. Their latencies are 6 and 14
cycles. The FMA's datapath has four stages and the divider's twelve, and the
remaining stages only delay the result to the package latency.
Intake uses one FMA, each clip engine two FMAs and a divider, and the
interpolator L lanes plus one FMA for the weight ``b0``.

2.1 Ring pointers
-----------------

The ring has three 9-bit pointers. The write pointer advances when a vertex is
completely written. The classification tail advances by ``prim_free`` as each
triangle is classified, and an index counts as written only between the tail
and the write pointer. The retire tail advances as triangles retire, and
intake writes only entries that it has freed. A triangle is held until
``prim_free`` does not exceed the count of written vertices past the tail, so
neither tail can pass the write pointer.

2.2 Clip engine
---------------

The clip engine streams each pass of a polygon through a pipeline with a fixed
issue schedule. A vertex's plane distance is computed once per pass, and a
crossing edge issues the denominator, the divide and twelve lerp operations.
Passes of different triangles issue back to back, while the next pass of the
same triangle waits until the vertices it reads are in the polygon buffer.
Issue is in order, so triangles complete in input order and take their clip
slots in that order. Emitted vertices of a final pass wait in an output queue,
so a stall of the clip store or the interpolator never stops the fixed-latency
pipelines.

At L = 2 a pass of the same triangle starts 49 cycles after the last slot of
the pass before it, once all of its writes are done, so a triangle over four
planes takes about 300 cycles in the engine. One engine meets the rate of 48
cycles a new vertex there for every kind of triangle.

Above L = 2 the next pass starts as soon as every vertex it reads is written.
It reads vertex j of its source in its own slot j, xy and zw in cycle 0 and b
from cycle 30 on. The pass before wrote vertex j in the slot of the edge k
that emitted it, and the times of those writes within the slot are given in
the following table.

================ ========== ========== ========== ============
Output           xy         zw         b          Wait (slots)
================ ========== ========== ========== ============
new vertex       cycle 46   cycle 48   cycle 50   k - j + 7
copied vertex    cycle 27   cycle 36   cycle 32   k - j + 6
================ ========== ========== ========== ============

The next pass starts W slots after the first slot of the pass before it, W
being the largest wait over the outputs of that pass. It also needs the end
report of that pass, with the vertex count n, which comes 12 cycles into its
closing slot, so W is at least n + 3. The 49-cycle rule is n + 7 slots. A
simulation check in ``zclp_clip_stream`` marks each address from the
decision of an output to its write and fails a read of a marked address by
a later pass than the one that decided it.

Above L = 2 the E engines take the clipped triangles in turn, triangle n going
to engine n mod E, and ``zclp_clip_share`` keeps the rest in input order with
the turns given in the following table.

=================== =========================================== ============================================
Turn                Held by                                     Moves on
=================== =========================================== ============================================
input               the engine that takes the next triangle     when that engine takes it
commit              the engine whose head result is the oldest  once it has committed and its last position
                                                                write and job are taken
result              the engine whose result is the oldest       when the result enters the result queue
=================== =========================================== ============================================

Only the engine holding the commit turn reads ``slot_head``, sends its new
vertices and commits, so slots are taken in input order and the clip store
and the interpolator receive them in slot order. Jobs wait in a queue of 16
and results in a queue of 8 in front of the interpolator and the output
order unit, so an engine commits without waiting for either. The engines'
ring position fetches share the ring port with a rotating priority.

The number of triangles in flight is bounded by the clip slots, since each
holds up to nine until its final polygon is known. To keep enough triangles
in the engines, the allocator above L = 2 takes the unused part of a
reservation back early (section 2.3). With these returns and the early
passes, every lane count from 2 to 6 meets one new vertex every 96/L cycles
on the three ``clip_rate`` kinds and every ``clip_rate_case`` scenario of the
bench, over one, two and four or more planes (clip-rate run record).

2.3 Allocation and retirement
-----------------------------

A triangle enters the clip engine only with nine slots reserved. It takes as
many slots as its final polygon has new vertices and returns the rest of the
reservation. At L = 2 the rest is returned when the triangle commits its
slots. Above L = 2 a part comes back at the end of an earlier pass, as far as
a bound on the final polygon allows, and the rest when the final pass ends. A
pass over n vertices emits at most n + n/2 vertices (integer division), which
holds for the polygons that rounding leaves slightly non-convex, and never
more than nine. Applied once per plane left, this bounds the final polygon,
and the reservation above the bound is returned. With one plane left, n = 3, 4
and 5 give 4, 6 and 7 slots, and with two planes left n = 3 gives 6.

Retire holds one entry per input triangle and frees ring entries and slots in
input order. Entries with no output triangle retire at the head of the queue
without waiting for ``tri_done``.

3. Memories
===========

Every macro sits behind a wrapper module, and each has a behavioural model
named as the macro for simulation, in ``sim/models``. The kit's models OR
each write into the old word, and two of the four ship no usable model. The
macros are given in the following table.

=============================== =================== ===== ==================================================
Store                           Macro               Count Organization
=============================== =================== ===== ==================================================
Ring positions and outcodes     fakeram7_256x34     4     one vertex per address, x, y, z, w and outcode
Ring attributes                 fakeram_256x128     8     beat k of a vertex in macros 2k-2 and 2k-1
Clip-vertex attributes          fakeram7_64x256     4     beat k of a slot in macro k-1
Clip positions and weights      fakeram7_64x256     1     x, y, z, w, b1, b2 of each slot
Polygon working buffer          fakeregfile_64x64   3E    one polygon vertex per address, both ports on the
                                                          clip engine's clock, three for each engine
=============================== =================== ===== ==================================================

The macros are single-port, so the units that share one are arbitrated. The
read port always wins, then intake writes, then the clip engine's and the
interpolator's reads. Every access is registered beside its macro group one
cycle before the macro samples it, so the macro pins are driven straight from
flops. The clip engine and the interpolator write the clip macros through a
one-beat write buffer per macro, and stall while it is full. A slot counts as
written only once all five of its macros have taken their beats.

4. Read port latency
====================

A request is sampled at the edge that ends cycle 0, and its data is on the
pins in cycle 5. The five register stages are given in the following table.

=================== ========================================================= ==============
Edge ending cycle   Stage                                                     Place
=================== ========================================================= ==============
0                   request register                                          east edge
1                   address register beside each macro group, arbitration     across the die
2                   macro samples the address                                 macro
3                   merge register after the group mux                        east half
4                   output register, drives ``rd_data`` in cycle 5            east edge
=================== ========================================================= ==============

Stage 3 carries the macro's 218 ps clock-to-output and up to 220 um of wire
from the farthest macro row.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

In the ``func`` mode the clocks are ``clk`` at 1176 ps and ``cfg_clk`` at
5 ns, asynchronous to each other. In the ``shift`` mode ``scan_en`` is 1 and
both clock ports carry the 100 MHz test clock.

The core clock enters at the middle of the south edge, and its tree is built
from a root near the middle of the die. Every unit and every shared store
runs on a clock gated near the root, so that an idle unit stops its part of
the tree as well as its flops. Only the handshake and credit state, the
pointers, the synchronizers and the register bridge with its shadow
registers stay on the ungated clock (section 5.1.3). Clock gates are
``ICGx*`` cells behind ``zclp_clock_gate``, one instance per gated domain,
with their test enable on ``scan_en``. Below a unit gate, synthesis may
still infer leaf gates from the load enables of its flops.

5.1.1 Clock gates
~~~~~~~~~~~~~~~~~

The gates are listed in the following table. Every enable is the OR of the
terms given and of the synchronized reset ``rst``. A unit is busy while any
of its valid flops is set, and a store while a macro enable or read select
is in flight.

================= ================================================ ======================================================== ===================================
Gate              Clocks                                           Enable terms                                             Opens at
================= ================================================ ======================================================== ===================================
``u_intake_cg``   intake: vertex pin and skid data, beat count,    ``vtx_valid`` pin, intake busy (skid holds a beat,       the edge that takes a beat
                  position slots, distance FMA, result merge       beat count not 0, a position slot held)
``u_outcode_cg``  outcode table, 256 x 7 flops                     ``pos_wr_req`` of intake                                 the edge of the position write
``u_class_cg``    classifier: triangle pin and skid data, stage 1  ``prim_valid`` pin, classifier busy (skid holds a        the edge that takes a triangle
                  and stage 2 registers                            triangle, ``s1_valid``, ``s2_valid``)
``u_order_cg``    output order and retire: queue storage, head     ``ord_valid``, ``res_valid``, order busy, retire busy    the edge that queues a triangle or
                  registers, output skid, ``tri_ref*`` registers,                                                           a clip result
                  pending-retire storage, released slot count
``u_read_cg``     read port: ``rp_ref`` and ``rp_beat`` request    ``rd_valid`` pin, ``rp_valid``, ``valid_q`` stages       the edge that samples the request
                  registers, source selects, merge and ``rd_data``
``u_ring_cg``     ring store: clock pins of its 12 macros, their   ``rp_valid`` of a ring reference, ``pos_wr_req``,        the edge that registers the access
                  enable, write, address and write-data registers, ``attr_wr_req``, ``pos_rd_req``, ``ra_rd_req``, ring     (cycle 1 of a read)
                  read selects                                     store busy
``u_cstore_cg``   clip store: clock pins of its 5 macros, their    ``rp_valid`` of a slot reference, ``cpw_valid``,         the edge that registers the access
                  input registers, write-buffer data, read         ``caw_valid``, a write buffer full, clip store busy      or fills a write buffer
                  selects
``u_clip_cg``     clip engines with their polygon buffers, and     ``cl_clip_valid``, clip engine busy, a queued job,       the edge that takes a triangle
                  above L = 2 the engine share                     result or returned reservation
``u_interp_cg``   interpolator, except the operand buffer          ``job_valid``, interpolator busy                         the edge that takes a job
``u_fetch_cg``    interpolator fetch: operand buffer (12 x 256),   a bank with a vertex to fetch, ``request_valid``,        the edge that loads a request
                  entry tags, request and return registers         a read return in flight
================= ================================================ ======================================================== ===================================

Each store gate clocks its macros' clock pins together with the registers
that drive the macro inputs, and opens on the requests of every unit that
uses the store. A read or a write therefore never waits on the gate of
another unit, and a macro never samples an input register that was left
unclocked. The read port's request register ``rp_valid``, with bit 8 of
``rp_ref``, opens the gate of the store that holds the reference in cycle 1
of a read, and the macro enable registers keep it open in cycle 2, when the
macro samples the address. The outcode table is
written by intake and read combinationally by the classifier, so its gate
opens on intake's write alone.

The polygon buffer keeps to the clip engine's gate. Its three users, the
position fetch, the vertex stream and the output stage, are all parts of the
clip engine, and its read and write enables are formed in the cycle of the
access, so no registered request exists one cycle ahead to open a gate of its
own.

5.1.2 Enable timing
~~~~~~~~~~~~~~~~~~~

Cycle N is the clock period that ends with edge N. The gate's latch is
transparent while ``clk`` is low and closes at the rising edge, so an enable
that is high in cycle N and settled before edge N lets edge N through, and
the gated flops load at edge N. A gate enable thus acts as a load enable of
the same cycle. A transfer that takes place at edge N, with valid and ready
high in cycle N, needs its receiving gate enabled in cycle N, and no cycle is
lost on wake-up.

Every enable term inside the block is a valid or request that comes from a
flop loaded at edge N - 1, one stage ahead of the registers that take the
transfer, or from shallow logic on such flops. The gate sits at a tap above
the mid and leaf buffers, so its clock pin sees edge N earlier than its
flops do by the insertion delay below it. The enable path therefore has the
period less that lead and the latch setup.

``vtx_valid``, ``prim_valid`` and ``rd_valid`` are the exception. Each pin
drives its pin register and, through the OR of its gate's enable, the gate
latch. It arrives 470 ps (west) or 530 ps (east) after the edge, so the path
to the latch has the input budget of section 8 less the insertion delay
below the gate. Data pins never reach a gate.

5.1.3 Ungated flops
~~~~~~~~~~~~~~~~~~~

The flops that stay on the ungated clock are listed in the following table.
Each valid or busy flop that opens a gate is either among them or is held
open by its own gate while set, so no gate can close over a pending change.

=============================== ===============================================================================
Group                           Flops
=============================== ===============================================================================
Pin handshake                   ``vtx_ready``, ``prim_ready``, ``tri_valid``, ``rd_data_valid``, the skid
                                buffers' ``pin_valid``, count, pointers and select, ``port_beat``
Unit handshake                  ``rp_valid``, ``valid_q``, ``s1_valid``, ``s2_valid``, queue and skid counts and
                                pointers, head valids of order and retire, clip store write-buffer valids,
                                ``accepted_last``, ``slot_free_valid``
Credits                         ``done_q`` (``tri_done``), ``done_count``, ``accept_count``, the allocator
Pointers                        ``port_ptr``, ``in_ptr``, ``wr_ptr``, ``ctail``, ``written``, ``ring_tail``,
                                ``fan``, ``slot_end``, the clip store's ``taken`` counts and ``done_ptr``
Synchronizers                   both reset synchronizers, the bridge's two-flop synchronizers
Register bridge                 core side of the bridge, shadow ``GUARD`` and ``PLANE_EN``, counters
=============================== ===============================================================================

The clip store's ``done_ptr`` advances a cycle after its last macro has
taken a beat, when the write buffers may already be empty, so it must stay
ungated to avoid losing that step. The same holds for ``written`` in the
classifier, which follows ``wr_ptr`` while no triangle is present.

5.1.4 Reset and scan
~~~~~~~~~~~~~~~~~~~~

The synchronized reset ``rst`` is a term of every enable, so every gate is
open for the whole reset and each gated flop takes its reset value, whatever
the state of its unit (review finding R6). In scan shift ``scan_en`` drives
the test enable of every gate, which passes the clock whatever the enable, so
every chain shifts through gated and ungated flops alike. In the ``func``
mode ``scan_en`` is 0.

5.1.5 Idle clock power
~~~~~~~~~~~~~~~~~~~~~~

The idle-power run on the rebuilt full pass's routed database gave 3.284 mW
of standard-cell power idle, of which the clock network took 2.640 mW, and
10.752 mW sustained (rebuilt full-pass record, idle power). Intake, the clip store,
the clip engine and the interpolator are idle in both phases, since the
sustained phase works on resident vertices, so the clock power saved there
comes off the sustained figure too. Let c be the clock power that still
runs in the idle phase. At worst every milliwatt saved in idle is also saved
in the sustained phase, which gives the following derivation.

========================================== ==========================================
Quantity                                   Value
========================================== ==========================================
Idle power with the gates                  3.284 - 2.640 + c = 0.644 + c mW
Sustained power with the gates, at least   10.752 - 2.640 + c = 8.112 + c mW
Limit                                      0.644 + c <= 0.15 (8.112 + c)
Clock power left running in idle, c        0.674 mW or less
========================================== ==========================================

The 0.674 mW covers the trunk and the upper tree down to the gates, the
clock pins of every gate and its clones, and the branch of the ungated
flops. For this reason the wide west pin and skid registers (2 x 256 bits of
vertex beat, 2 x 33 bits of triangle) are gated from their pin valids. The power of the gated flops' clock pins in idle, part of the
0.424 mW of sequential internal power, is left in the budget as margin.

The idle-power run reports the core clock tree's power by stage and by
gated subtree against this budget (``scripts/idle_breakdown.tcl``). On the
repaired tree of the closure run's RTL and flow (idle-breakdown record,
placement estimates), 1.5898 mW of clock tree runs in idle, against
0.674 mW: the third H level's 57 tap buffers take 0.875 mW, the feed and
the first two H levels 0.243 mW, the ungated branch 0.340 mW and the unit
gates' own clock pins 0.123 mW, while below the gates nothing switches. The
budget is therefore missed above the gates, not below them; the record
gives the change that this points to.

5.1.6 Clock tree
~~~~~~~~~~~~~~~~

The core clock's tree is the project's own (``flow/clock_build.tcl``), not
the stock tree builder's, which put the branch gates at leaves of its top
tree and padded the ungated flops with chains of delay buffers (first-pass
record). It is an H-tree of matched wire lengths from the middle of the core.
A feed buffer beside the clock pin drives the trunk to the centre, and three
H levels, the first split into its horizontal and vertical bars, reach the
centres of an 8 x 8 grid of tap regions. At each tap a plain buffer drives
the ungated sinks of its region, and each unit gate (``u_<unit>_cg``) has a
clone there, on the same clock, enable and test enable, for its own sinks, so
a gate takes the place of a tap driver and adds no stage. One leaf stage
follows: a leaf buffer, a buffer for each SRAM's clock pins, or an inferred
clock gate in place of a leaf buffer. Every flop and SRAM clock pin is
therefore seven cells below the port, and each SRAM is clocked at the stage
count of its input registers, because the macros need 50 ps of hold (55 ps
with the 10% derate of their typical-only view) and each picosecond of skew
there costs hold buffers. The trunk and H-tree nets get a non-default rule of
double spacing at the layers' own width on M4 to M7, because ASAP7's width
tables allow 0.024 and 0.12 um on M4 and M5 and not twice the minimum (a
double-width trunk left Rect Only violations that the detailed router did not
clear, full-pass routing record); clock nets route on M4 to M7, and the flow
estimates clock wires on M5.

The longest path runs about 405 um from the south pin to the edge of a tap
region and 418 um to the farthest leaf. Its insertion budget, timed at SS on a single path with the M5
estimate (0.0193 kOhm and 0.172 fF per um) and the side loads of each H, is
given in the following table. With LVT cells alone the same path takes
361 ps, so the feed and the H-tree buffers are SLVT. Through a unit gate's
clone (ICGx8DC) in place of the tap buffer, the path is about 8 ps longer at
the same load (333 ps), which leaves no margin under the 330 ps target.

============ ================== ========== ============ ===========
Level        Cell               Path (um)  Net (um)     Delay (ps)
============ ================== ========== ============ ===========
Port         BUFx2 drive        \-         \-           6.3
Feed         BUFx24 (SLVT)      136        136          50.4
H1, bar      BUFx24 (SLVT)      67.5       135          47.0
H1, arms     BUFx24 (SLVT)      67.5       135          40.5
H2           BUFx24 (SLVT)      67.5       202.5        47.1
H3           BUFx24 (SLVT)      33.75      101          46.1
Tap          BUFx16f            34         114          43.7
Leaf         BUFx12, 24 flops   12         62           43.9
Total                           418                     325.0
============ ================== ========== ============ ===========

The third H level has one buffer for each tap, all four at the level's
point, because a single buffer over four taps carried up to about 36 clone
clock pins of 6.1 fF each, where the budget above assumed one tap buffer per
tap, and spread the level by 50 ps (259.5 to 309.9 ps on the gated pass).
With a buffer per tap the tree has 655 buffers, 150 unit gates and tap clones at 57
taps, and at the tree stage (gated routed-pass record, placement estimates, SS)
its sinks arrive at 299.0 to 375.9 ps (skew 76.9 ps, against 82.4 ps with
one buffer over four taps). The tap level's load still sets the insertion
delay.

The configuration clock, 125 flops beside the register port, keeps the stock
tree builder's tree. Its two clock gates are split and sized for their flops
before the builder balances the tree, as the core's inferred gates are: a
clone for each compact group of at most 24 flops within 40 um, each sized for
its group, so that the builder sees their real delay. Sized after it, they
left their flops 100 ps behind the five delay buffers that the builder had
added against the synthesized ICGx1. Sized first but whole, as ICGx5 over 33
and 39 flops, they left 89.7 ps of clock slew at 28 flops at TT, against
60 ps (gated routed-pass sign-off). Split, each into a gate and a clone, the
configuration flops arrive at 106.5 to 131.8 ps at the tree stage (skew
25.3 ps) and at 100.6 to 121.4 ps on the routed wires (skew 20.7 ps, closure
run record).

5.1.7 Figures on the routed database
------------------------------------

The exit figures of the clock and the cells, read on the final database of
the current RTL laid out from a clean clone, after its Vt swaps in the
clock tree (fix-pass run record, section 10, ``6_final.odb`` with its SPEF,
SS, no derates), are given in the following table. Figures that rest on the SRAM macros' views, which are
typical only, are estimates.

=============================== ============ ============ ======== ================================
Figure                          Measured     Limit        Result   Run
=============================== ============ ============ ======== ================================
Skew at clk flops               78.0 ps      80 ps        met      current, ``make metrics``
Insertion at clk flops          339.8 ps     350 ps       met      current, ``make metrics``
Insertion at SRAM clock pins    338.3 ps     350 ps       met      same run (estimate)
Skew at cfg_clk flops           19.8 ps      80 ps        met      current, ``make metrics``
Hold buffers                    4.55% of     10%          met      current, ``make metrics``
                                cell area
Idle over sustained power       19.81%       15%          miss     current, ``make idle-power``
                                                                   (estimate)
=============================== ============ ============ ======== ================================

Before the swaps the same database read 85.3 ps of skew, 347.1 ps at the
latest clk flop and 346.6 ps at the SRAM clock pins. The fix pass's final
database (RTL of 4dce067) read 78.0 ps, 347.2 ps and 339.4 ps after its own
swaps, 4.86% and 19.35% (fix-pass run record, section 9).

5.2 Resets
----------

All flops use synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Each reset input passes through its own three-flop
synchronizer. The synchronized reset forces every clock gate open and has
priority over every load enable. The handshake flops at the pins are
cleared from the synchronizer's second stage as well, so the pins fall one
cycle before the logic enters reset and rise with it. The interface
specification states what a reset of either domain alone does, and that the
two may be released in either order at power-up. For that, ``cfg_rst_n`` also
enters a two-flop synchronizer on ``clk``, and the core starts no copy of the
configuration while the pin is low. Without it, a core that left reset before
the configuration reset had taken effect sampled the configuration side's
undefined acknowledge; the four-state reset check found this with each reset
held for its minimum of seven cycles (first-pass record, four-state reset
check).

5.3 Configuration crossing
--------------------------

``GUARD`` and ``PLANE_EN`` live in the ``cfg_clk`` domain. The core requests a
copy after its reset and whenever a write is pending. The configuration side
captures both registers into a transfer register, which only such a capture
changes and the configuration reset does not clear, and acknowledges. The core
loads its shadow from the transfer register while the acknowledge holds it
stable. Single-bit levels cross through two-flop synchronizers, and the
multi-bit words cross only as data held stable under that handshake.
Counter and status reads cross with a second handshake of the same kind.

5.4 Scan
--------

There are eight scan chains, balanced within one flop, stitched by location
after placement. The clk flops are cut into eight vertical strips of equal
count, and each chain walks its strip in four columns, up and down, so that it
starts and ends near the scan pins on the south edge. The 129 ``cfg_clk``
flops sit in the chain whose strip lies nearest to them, after its first
flop that is no synchronizer first stage, between two ``DLLx1`` lockup
latches. Each latch is clocked by the clock
that launches into it and is transparent while that clock is low, so the scan
ports only meet clk flops. No chain ends on a synchronizer's first stage, and
no synchronizer's first stage stands right before a lockup latch, since the
latch's D is a data input of another register and the first stage would then
feed a second sink.

After the clock tree is built, the flops of each chain are put in leaf order:
between the lockup latches, the flops of one leaf net follow each other, so
that most scan paths join two flops with the same clock arrival and need no
hold buffer. Where a segment between lockups would end on a synchronizer's
first stage, the last flop that is no first stage is moved to its end.
``SDFHx*`` has only an inverted output, so the scan data is inverted at every
flop.

6. Floorplan
============

The core is sized at synthesis so that standard cells and macros fill 52% of
it, with a height of 1.0 to 1.25 times its width. The 20 macros cover
21,218 um2. The macros form two rows along the north and south edges, and the
logic lies in the band between them in data-flow order: intake and the outcode
table, the classifier, the clip engine and interpolator, and the read mux with
output order. Macro pins are on one vertical edge on M4, so macros are placed
as mirrored pairs whose pin edges face a shared channel. The macro placement
is given in the following table, from west to east.

=============== ======================================= =======================================
Region          North row                               South row
=============== ======================================= =======================================
West third      ring attribute macros 0 to 3            ring attribute macros 4 to 7
Middle          ring position macros 0 and 1            ring position macros 2 and 3
East third      clip attribute macros 0 and 1           clip attribute macros 2 and 3
Centre band     polygon buffers, facing east            clip position macro, facing them
=============== ======================================= =======================================

A pair of fakeram_256x128 has 534 signal pins on its shared channel. The
vertical tracks on M3, M5 and M7 give 64 tracks per micron, so a channel of
12 um offers 770 tracks, a demand of 69%. A pair of fakeram7_64x256 has 1,042
pins and gets a channel of 30 um, a demand of 54%, with its registers and
hold buffers at the channel mouth. The east third of each macro row stops
short of the east edge to leave room for the east port registers.

The pins are placed by edge. The west edge carries ``vtx_*`` and ``prim_*``,
the east edge ``tri_*`` and ``rd_*``, and the south edge ``reg_*``,
``scan_*``, both clocks and both resets, with ``clk`` at the middle.

Signals route on M1 to M7, and signals cross the macros on M5 to M7. Power uses
M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps, with the block's
supply pins on M9 and every SRAM supply pin reached from the grid. M6 and M8
both run east to west in this kit, so vias alone cannot join them: sparse M7
straps (0.544 um every 21.6 um, about 5% of the M7 tracks) carry the current
between the two pairs.

7. Power
========

The SRAM power for IR analysis is 2.0 mW for each fakeram_256x128 and
fakeram7_64x256 and 0.8 mW for each fakeram7_256x34 and fakeregfile_64x64,
31.6 mW in all. These figures are estimates. The static IR drop limit is 2%
of the supply on each rail, 14 mV at 0.7 V.

The idle-power ratio is the standard-cell power of the idle phase over that of
the sustained unclipped phase, both from the workload run of the testbench on
the routed netlist, with macros excluded. Clip is rare, so the unclipped phase
is the sustained load.
The clock power that may keep running in the idle phase is derived in
section 5.1.5.

8. Budgets
==========

Setup is judged at SS (0.63 V, 100 C) with 5% derates and 35 ps of
uncertainty, hold at SS and FF with 8 ps. The macros have only a typical
timing view and get a 10% derate. The budgets that follow from the targets
are given in the following table.

========================================== =======================================================
Path                                       Budget
========================================== =======================================================
Register to register                       1176 ps less 35 ps, setup, and 5% of the path
West pin to register, register to west pin 1176 - 470 = 706 ps
East pin to register, register to east pin 1176 - 530 = 646 ps
Register port                              2.5 ns of the 5 ns ``cfg_clk`` period
Crossings and asynchronous inputs          at most one core period, 1176 ps
Clock insertion, every flop and SRAM pin   350 ps or less
Skew at core flops                         80 ps or less
Static IR drop per rail                    2%, 14 mV at 0.7 V
Hold buffers                               under 10% of cell area
SLVT cells                                 at most 35%
========================================== =======================================================

No logic sits between a pin and its register, except that ``vtx_valid``,
``prim_valid`` and ``rd_valid`` also feed their clock gate's enable (section
5.1.2). The ``tri_ready`` path to the
output register's load enable takes about 100 ps of the 646 ps east-input
budget. Cells are LVT, with SLVT only where a path needs it. Flops, the
configuration clock's tree and the core clock's tap, leaf and gate cells are
LVT, and the core clock's feed and H-tree buffers are SLVT (section 5.1.6).
On the routed database, a last stage swaps a gate or leaf cell of the core
clock for its SLVT twin, with the same footprint and metal, where an SRAM
input has under 2 ps of hold at FF or a clock pin arrives within 2 ps of
the insertion or skew limit at SS: 70 cells on the current layout and
eight on the fix pass (section 5.1.7).
The neighbouring blocks drive every port through a
``BUFx2_ASAP7_75t_L`` into 10 fF.

9. RTL freeze
=============

The RTL is frozen at commit ede55d7, after the full pass (run record) called
for its last change: the configuration copy is held while ``cfg_rst_n`` is
low (section 5.2). The core is 270.00 um square (72,900 um2). Cells and
macros take 54.9% of it after placement and 56.82% after the clock tree and
repair, with 150,998 standard cells (19,968 um2) and 20 macros (21,219 um2).
A later change to the RTL needs a reason from a report, a review finding or
a failing test. The clock gating of section 5.1 is such a change, made for
the idle-power miss of the rebuilt full pass and review findings R17 to R19.
