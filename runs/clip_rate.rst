.. ============================================================================
.. clip_rate.rst  Clip-vertex rate at L = 2 to 6
.. ============================================================================

==============================
Run record: clip-vertex rate
==============================

The requirement is one new clip vertex every 96/L cycles for every lane count
from 2 to 6. The bench's ``clip_rate_case`` test measures it on scenarios of
120 clipped triangles (``rate_one``, ``rate_two``, ``rate_four`` and
``rate_four_b`` to ``rate_four_d``), each run with the plusargs
``+test=clip_rate_case +case=NAME``. Each scenario sends the vertices of 40
triangles first and then those triangles three times back to back, with
``tri_ready`` high, ``tri_done`` 1 to 4 cycles after each output and no
reads. The triangles of ``rate_one`` have one vertex beyond one plane and two
new vertices each, those of ``rate_two`` cross two planes, and those of the
``rate_four`` scenarios four to six. The interval runs from the first output
of input triangle 4 to the first output of the last one, over the new
vertices of triangles 5 to the last. ``tb/run_bench.sh L`` builds the bench
at lane count ``L`` and runs every run, and ``tb/run_rate.sh`` runs only the
rate runs at each lane count it is given. The sections follow the runs in
order; the last, Windows in whole cycles, gives the rule by which a window
is judged now, under which every lane count from 2 to 6 meets the rate.

Cause
=====

At L = 2 the interpolator sets the rate, 48 cycles a new vertex. With more
lanes the single clip engine did. Its output stage holds four descriptors,
and a descriptor is freed only when the output order unit takes its result,
which waits until all of its slots are written. At L = 6 the queue was full
most of the time, so one-plane triangles issued about every 50 cycles. A
triangle over four or more planes was held back by the engine itself: one
polygon edge per seven-cycle slot, and each pass of a triangle waiting 49
cycles after the last slot of the pass before it, about 300 cycles a
triangle in all.

Fix
===

The block has (L + 1) / 2 clip engines, one at L = 2 (design specification,
sections 1 and 2.2). Clipped triangles go to the engines in turn, and the
engine share (``zclp_clip_share``) gives the commit turn to one engine at a
time in input order, so slots are taken and written in input order. Every
engine keeps its own four descriptors. Above L = 2 the share also holds a job
queue of 16 and a result queue of 8, and the allocator takes the unused part
of a reservation back when the final pass ends rather than at the commit.
With the engines alone, L = 6 reached 16.9 cycles on ``rate_four``, because
the 64 clip slots bound the triangles in flight to about six. The two queues
brought it to 16.3 and the early return to 16.0. The computed values are
unchanged, and the bench's expected outputs come from the same reference
model as before.

The first four-plane scenario (``rate_four``, seed 1301) met 16.0 at L = 6
with that fix. Three more scenarios of the same kind (``rate_four_b`` to
``rate_four_d``, seeds 1302 to 1304) were generated afterwards to check the
margin, and they miss at L = 6 and, by one milli-cycle, at L = 5. They stay
in the bench as misses.

Results
=======

The intervals in cycles a new vertex, before (commit bc84573) and after, are
given in the following table for the first scenario of each kind. Each
figure is ``clip_rate_milli`` / 1000 from the bench log. L = 3 and 5 were
not measured before the change.

=== ====== ============== ============== ============== ============== ============== ==============
L   Limit  One, before    One, after     Two, before    Two, after     Four, before   Four, after
=== ====== ============== ============== ============== ============== ============== ==============
2   48     48.0           48.0           48.0           48.0           48.0           48.0
3   32     \-             32.0           \-             32.0           \-             32.0
4   24     24.0           24.0           24.0           24.0           30.1 (miss)    24.0
5   19.2   \-             19.2           \-             19.2           \-             19.2
6   16     21.8 (miss)    16.0           17.5 (miss)    16.0           30.0 (miss)    16.0
=== ====== ============== ============== ============== ============== ============== ==============

The further four-plane scenarios after the change are given in the
following table, in milli-cycles a new vertex.

=== ====== ============ ============ ============
L   Limit  rate_four_b  rate_four_c  rate_four_d
=== ====== ============ ============ ============
2   48000  48000        48000        48000
3   32000  32000        32000        32000
4   24000  24000        24000        24000
5   19200  19200        19198        19201 (miss)
6   16000  16246 (miss) 16081 (miss) 16346 (miss)
=== ====== ============ ============ ============

The 22 original runs and the three first ``clip_rate_case`` runs pass at L = 2,
3, 4, 5 and 6. The unclipped interval stays at 1000 milli-cycles and the
read latency at five cycles at every L. At L = 2 the 25 run logs of the
change are identical line for line with those of bc84573, cycle counts
included, and the three further scenarios give 48000.

At L = 6 on ``rate_four`` the slot wait counter reads 8,540 of 10,106
cycles. The 64 clip slots now bound the triangles in flight: a four-plane
triangle holds nine slots for about 340 cycles, from its reservation to the
end of its final pass, and the interpolator needs one such triangle every
74 cycles or so. The misses come from triangles over five and six planes,
whose longer clipping leaves the interpolator idle for up to 2% of the
time. Shorter clipping per triangle is the remaining lever: passes of one
triangle that overlap instead of waiting 49 cycles for the pass before to
drain, or a reservation that shrinks after each pass. The second needs a
bound on the new vertices of the remaining passes that holds for polygons
made slightly non-convex by rounding, which was not worked out.

Equivalence at L = 2
====================

``scripts/equiv_l2.sh bc84573`` reads the RTL of commit bc84573 and of the
working tree as the flow does (``read_slang -D SYNTHESIS``, L = 2), ties
each added input to its value at L = 2, leaves each added output open and
proves sequential equivalence with ``equiv_make``, ``equiv_struct``,
``equiv_simple`` and ``equiv_induct``. Its result is given below.

::

  modules that differ from bc84573: zclp_allocator zclp_clip_engine zclp_clip_output
    zclp_clip_share zermatt_clp
  EQUIV zclp_allocator: Found 64 $equiv cells in equiv:, all proven
  EQUIV zclp_clip_engine: Found 1152 $equiv cells in equiv:, all proven
  EQUIV zclp_clip_output: Found 711 $equiv cells in equiv:, all proven
  EQUIV zermatt_clp: Found 1222 $equiv cells in equiv:, all proven
  EQUIV zermatt_clp_flat: Found 32917 $equiv cells in equiv:, all proven
  NEW zclp_clip_share: not instantiated at L = 2
  L = 2 equivalent to bc84573

The module comparisons keep every unchanged unit as a black box, and the
flat one keeps only the macros and the clock-gate cell, so the FP units and
the whole netlist are compared too. The run took about 10 minutes on one
thread. On a copy in which the allocator returns reservations early at
L = 2 as well, the same script ends with ``DIFFER zermatt_clp`` and
unproven cells on ``u_allocator.reserved_base``, so it fails as it must on
a changed L = 2.

Merged bench
============

The main line's bench has its own ``clip_rate`` test over three kinds
(``+kind=one_plane``, ``two_planes`` and ``four_planes``), whose name the
sign-off configuration uses, so the test of this record is
``clip_rate_case``. The sign-off bench may not override a parameter of
``dut``, so another lane count is set in a copy of the block's top file
(``tb/build_bench.sh``), for ``tb/run_bench.sh L`` and ``tb/run_rate.sh``
alike. On the RTL of commit 4dce067, ``tb/run_rate.sh 2 4 5 6`` gives the
figures in the following table, in milli-cycles a new vertex.

=== ====== ====== ====== ====== ====== ====== ====== ============ ============ ============
L   Limit  One    Two    Four   rate   rate   rate   rate_four_b  rate_four_c  rate_four_d
           plane  planes planes _one   _two   _four
=== ====== ====== ====== ====== ====== ====== ====== ============ ============ ============
2   48000  48000  48000  48000  48000  48000  48000  48000        48000        48000
4   24000  24000  24000  24000  24000  24000  24000  24000        24000        24000
5   19200  19200  19201  19200  19200  19199  19200  19200        19198        19201
                  (miss)                                                        (miss)
6   16000  16000  16000  16000  16000  16000  16000  16246 (miss) 16067 (miss) 16346 (miss)
=== ====== ====== ====== ====== ====== ====== ====== ============ ============ ============

The script ends with these lines.

::

  MISS clip_rate 5 two_planes 19.201
  MISS clip_rate 5 rate_four_d 19.201
  MISS clip_rate 6 rate_four_b 16.246
  MISS clip_rate 6 rate_four_c 16.067
  MISS clip_rate 6 rate_four_d 16.346
  5 misses and 0 failures in 9 runs at each of L = 2 4 5 6

The table of the further scenarios above was taken with seed 25 for every
scenario. The bench's own seeds (22 to 27) give the same figures but for
``rate_four_c`` at L = 6, 16067 instead of 16081, and seed 25 gives 16081 on
the merged bench too. The two-plane ``clip_rate`` run misses at L = 5 with
seed 31 and with seed 32 (5,453 cycles for 284 new vertices). Its cause is
traced in the last section. L = 3 was not run on the merged bench.

Open points
===========

* L = 3 and 5 were not synthesized. The flow's synthesis of this commit gave
  124,589 logic cells at L = 2 (256 s), 186,432 at L = 4 (506 s) and
  242,993 at L = 6 (550 s), on three threads. The lines below are from
  ``1_synth_cells.txt`` at L = 6.

  ::

    unit                 logic_cells registers  buffers   macros
    g_clip_more             75171    12603     5942        6
    u_clip_engine           32820     5140     2500        3
    u_interp                94257    11276     7782        0
    total                  242993    38771    19518       26

* The further engines add three polygon-buffer macros each, which no
  floorplan places. Only L = 2 has a floorplan.
* Four-plane triangles at L = 5 and 6 miss the rate on three of the four
  scenarios (results above); mended at L = 6 by the passes started early,
  and met at L = 5 under the rule of section Windows in whole cycles.
* The two-plane ``clip_rate`` run misses at L = 5 by one milli-cycle, which
  the six scenarios of this record did not show. Its cause is traced in
  the next section.

Trace of the misses at L = 5 and 6
==================================

The bench was built at L = 5 and L = 6 from a clone of e33ea95 with the
probe of ``runs/clip_rate_probe.patch``, which counts the interpolator's
issued lane operations (``lane_issue``) and the cycles with any issue,
prints both at every output, and names the two outputs that bound the
measured window. Each run below has the seed of ``tb/run_rate.sh``. An
"idle cycle" issues on no lane; "lane slots idle" is L times the span less
the operations issued in it.

=====  ===============  ======  ========  =========  ==============  ================
L      Run              Span    New       L x span   Idle cycles     Lane slots idle
                                vertices  / bound    in the window   in the window
=====  ===============  ======  ========  =========  ==============  ================
5      ``one_plane``    4,416   230       4,416.0    19 (all last)   98
5      ``two_planes``   5,453   284       5,452.8    18 (all last)   101
5      ``rate_four``    10,253  534       10,252.8   19 (all last)   98
5      ``rate_four_d``  9,658   503       9,657.6    19 (all last)   100
6      ``rate_four_b``  7,977   491       7,856      133 (18 last)   838
6      ``rate_four_c``  7,696   479       7,664      50 (18 last)    304
6      ``rate_four_d``  8,222   503       8,048      188 (18 last)   1,156
=====  ===============  ======  ========  =========  ==============  ================

The bound is the new vertices' 96 operations each on L lanes. At L = 5
every idle cycle of the window lies between the last issue and the last
output: the interpolator issues on all five lanes in every other cycle,
and the drain before the last output matches the one before the first.
The span is then the bound rounded up to a whole cycle, and the figure is
the span over the vertices rounded to the nearest milli-cycle: 5,453 / 284
and 9,658 / 503 round to 19.201, while 10,253 / 534 rounds to 19.200.
96/5 is not a whole number of cycles, so at L = 5 a window whose vertices
are not a multiple of five reads a little above 19.2 unless its phase
happens to fall right; no schedule on five lanes can make it shorter.
At L = 6 the lanes idle 32 to 170 cycles inside the window beyond the
drain, which is the slot bound described above. The probe is not part of
the bench; the misses stay in the bench and in the ``clip_rate`` row of
``signoff/pending`` as they are.

Scenarios spread to 8w
======================

Four further ``clip_rate_case`` scenarios, ``rate_wide_a`` to ``rate_wide_d``
(generator seeds 1401 to 1404, bench seeds 41 to 44), have vertices with w
from 0.5 to 2, x and y uniform within 8w either side and z from -1.5w to
2.5w. Each of their 40 triangles crosses four to six planes, keeps a polygon
and has three to five new vertices. The 40 triangles sent after the
vertices are drawn from these 40 at random, and ``tri_done`` follows each
output by 1 to 3 cycles (``+done_max=3``). The interval runs as for the
other scenarios, from the first output of triangle 4 over the new vertices
of triangles 5 to 39 (138 to 153 of them).

On the RTL of commit 4dce067 (``tb/run_rate.sh 6 5 2 3 4``) they give the
figures in the following table, in cycles a new vertex.

=== ====== ============ ============ ============ ============
L   Limit  rate_wide_a  rate_wide_b  rate_wide_c  rate_wide_d
=== ====== ============ ============ ============ ============
2   48     48.000       48.000       48.000       48.000
3   32     32.000       32.000       32.000       32.000
4   24     24.000       24.000       24.000       24.000
5   19.2   19.203 miss  19.200       19.200       19.196
6   16     16.971 miss  16.986 miss  17.521 miss  16.412 miss
=== ====== ============ ============ ============ ============

Passes started early and reservations returned early
====================================================

Cause
-----

Above L = 4 the 64 clip slots bound the triangles in flight, since each
holds nine from its reservation to the end of its final pass. On the
``rate_wide`` scenarios at L = 6 the classifier waited for slots (register
``SLOT_WAIT``) in 2,593 to 2,796 of the 4,047 to 4,255 cycles of each run.
Most of a four-plane triangle's time in the engine was the turnaround
between its passes. A context was freed for its next pass only by the drain
event of the closing edge in cycle 45 of that slot, just before the b bank's
last write in cycle 50. Eligibility is sampled in phase 4, the pass is
picked in phase 5 and loaded in phase 6, so the next pass started in cycle
49, seven slots after the closing slot, or n + 7 slots after the first slot
of a pass over n vertices. The write times follow from the latencies: the
distance leaves FMA A in cycle 9, the denominator leaves FMA B in cycle
22, the quotient leaves the divider in cycle 37, and the six lerps leave
FMA A in cycles 45 to 50.

Fix
---

Above L = 2 (``PASS_OVERLAP`` of ``zclp_clip_engine``, set where the block
has more than one engine) the next pass of a context starts once every
vertex it reads is written. The stream records for each output which edge
emitted it and reports the largest wait of a pass with its end, as the
design specification derives in section 2.2: k - j + 7 slots for a new
vertex and k - j + 6 for a copied one, k being the edge and j the output
index. The context is freed by the end report, 12 cycles into the closing
slot, and a slot counter holds the pass until the wait has passed. Worked
out on the reference model's polygons of ``rate_four``, ``rate_four_b`` and
the four ``rate_wide`` scenarios, the 1,449 passes that have a next pass
wait n + 3 slots (18%), n + 4 (35%), n + 5 (39%) or n + 6 (8%), instead of
n + 7.

A pass that is not the final one also returns the reservation above a bound
on the final polygon, n + n/2 a pass for each plane left and at most nine
(design specification, section 2.3). The final pass returns the rest as
before, from the count kept with its descriptor, since its context passes
to the next triangle once the final pass starts. The allocator is unchanged,
and its assertions held in every run below, which are built with
``--assert`` now.

A simulation check in ``zclp_clip_stream`` marks each polygon-buffer address
from the decision of an output to its write, owned by the deciding pass, and
fails a read of a marked address by a later pass. Its first form, which
failed any read of a marked address, tripped at L = 2 in the clip unit
bench (``forced_masks`` and ``w_nonpositive``) on a final pass reading its
source while the next triangle's first pass decided outputs into that
region; those writes land after the reads, and the results were correct.
With the wait for new vertices one slot short
(``tests/faults/pass_wait_short.patch``) the check fails in the unit bench
on ``random_1``, ``three_planes`` and ``all_six``, and its first form failed
in the block bench at L = 6 on ``rate_wide_a``.

::

  [1715] %Error: zclp_clip_stream.sv:1119: Assertion failed in tb_clip.u_dut.u_stream:
    polygon buffer: xy read of 37 before its write

Results
-------

``tb/run_rate.sh`` gives the figures in the following table, in cycles a new
vertex, before (the RTL of 4dce067 with the bench of 1f639f3, run as
``tb/run_rate.sh 6 5 2 3 4``) and after (commit e41e759, run as
``tb/run_rate.sh 6 5 4 3 2`` with ``BENCH_THREADS=2``). At L = 2, 3 and 4
every run gives 48, 32 and 24 cycles both before and after.

=============== ============ ============ ============ ============
Run             L = 5 before L = 5 after  L = 6 before L = 6 after
=============== ============ ============ ============ ============
``one_plane``   19.200       19.200       16.000       16.000
``two_planes``  19.201 miss  19.201 miss  16.000       16.000
``four_planes`` 19.200       19.200       16.000       16.000
``rate_one``    19.200       19.200       16.000       16.000
``rate_two``    19.199       19.199       16.000       16.000
``rate_four``   19.200       19.200       16.000       16.000
``rate_four_b`` 19.200       19.200       16.246 miss  16.000
``rate_four_c`` 19.198       19.198       16.067 miss  16.000
``rate_four_d`` 19.201 miss  19.201 miss  16.346 miss  16.000
``rate_wide_a`` 19.203 miss  19.203 miss  16.971 miss  16.000
``rate_wide_b`` 19.200       19.200       16.986 miss  16.000
``rate_wide_c`` 19.200       19.200       17.521 miss  16.000
``rate_wide_d`` 19.196       19.196       16.412 miss  16.000
=============== ============ ============ ============ ============

The runner ends with these lines.

::

  MISS clip_rate 5 two_planes 19.201
  MISS clip_rate 5 rate_four_d 19.201
  MISS clip_rate 5 rate_wide_a 19.203
  3 misses and 0 failures in 13 runs at each of L = 6 5 4 3 2

The three misses at L = 5 are the interpolator's own bound rounded up to a
whole cycle, and the change leaves them exactly as they were. With the
probe of ``runs/clip_rate_probe.patch`` on this commit, ``rate_wide_a``
spans 2,650 cycles for 138 new vertices, whose 13,248 lane operations take
2,649.6 cycles on five lanes. The window holds 19 cycles without an issue
and 100 idle lane slots, which is the drain before the last output that
the earlier traces found (18 or 19 cycles), so the lanes issue in every
cycle of the window but those. At L = 6 the slots no longer hold the interpolator back:
``SLOT_WAIT`` on the ``rate_wide`` runs drops from 2,593 to 2,796 cycles to
2,222 to 2,572, and every run meets 16.0.

Each part was also measured alone at L = 6, on copies of commit e41e759
with the early return held off (the passes alone) and with the context
freed by the drain as before (the returns alone). The figures are given in
the following table, in cycles a new vertex. The six runs not listed give
16.000 in all three.

=============== ============ ============ ============
Run             Passes alone Returns      Both
                             alone
=============== ============ ============ ============
``rate_four_b`` 16.000       16.037 miss  16.000
``rate_four_c`` 16.000       16.000       16.000
``rate_four_d`` 16.000       16.064 miss  16.000
``rate_wide_a`` 16.000       16.507 miss  16.000
``rate_wide_b`` 16.000       16.317 miss  16.000
``rate_wide_c`` 16.000       16.293 miss  16.000
``rate_wide_d`` 16.000       16.190 miss  16.000
=============== ============ ============ ============

The earlier passes meet the rate on their own, and the returns add margin.
``SLOT_WAIT`` on the ``rate_wide`` runs reads 2,334 to 2,586 cycles with
the passes alone and 2,222 to 2,572 with both.

At L = 2 the 13 run logs are identical line for line with those before the
change, cycle counts included, apart from Verilator's own summary lines. At
L = 3 and 4 the timing differs but every figure stays at the limit.

Checks
------

``scripts/equiv_l2.sh 4dce067`` proves L = 2 equivalent to the laid-out
RTL. Its table of ties now skips a listed port that the base already has,
since 4dce067 has the engine's turn and spare ports, and leaves the
stream's new ``end_wait`` output open. It ends with these lines.

::

  modules that differ from 4dce067: zclp_clip_engine
  zclp_clip_stream
  zermatt_clp
  EQUIV zclp_clip_engine: Found 3791 $equiv cells in equiv:, all proven
  EQUIV zclp_clip_stream: Found 3574 $equiv cells in equiv:, all proven
  EQUIV zermatt_clp: Found 3767 $equiv cells in equiv:, all proven
  EQUIV zermatt_clp_flat: Found 32917 $equiv cells in equiv:, all proven
  L = 2 equivalent to 4dce067

On a copy whose first engine has ``PASS_OVERLAP`` set at L = 2 as well, the
script ends the top-level comparison with ``DIFFER zermatt_clp`` and
unproven cells on ``u_clip_engine.ctx_busy`` and ``eligible``.

The block bench passes every run at L = 2 (``tb/run_bench.sh``, 43 of 43)
and at L = 6 (43 of 43), and at L = 5 every run but the three rate misses
above (40 of 43), all with the RTL's assertions compiled in. The runs at
L = 5 and 6 use the binaries of ``tb/run_rate.sh``. The clip unit bench
(``tests/unit/clip/run.sh``) passes 60 of 60 runs, among them every case on
engines with ``PASS_OVERLAP`` at caps of nine and five. It now also checks
that the spare returns and commits of each triangle give back exactly the
nine slots it reserved.

Open points
-----------

* The three misses at L = 5 remained after this change (settled by the
  rule of section Windows in whole cycles). They are not a slot bound and
  no clip engine change can remove them. No schedule on five saturated lanes meets 96/5 on every
  window: a window of N new vertices, averaged over the five phases of the
  operation stream, takes exactly 19.2 N cycles, so where N is not a
  multiple of five some phase takes a whole cycle more than 19.2 N rounded
  down. Holding back a triangle's output while later work waits would
  shorten the measured window without making the block faster, and was
  not done.
* L = 3 to 6 were not synthesized again. The change adds a slot counter,
  a wait register and a reservation count per context and a count per
  descriptor to each engine above L = 2, and the bound function of the
  early return.
* The scenario files now take 4,466,138 bytes, so the generator's limit
  on them was raised from 4 to 5 MiB.

Windows in whole cycles
=======================

Rule
----

A measured window starts and ends on clock edges, so its span is a whole
number of cycles. A block that holds one new vertex every 96/L cycles
exactly shows N new vertices in 96 N / L cycles rounded up to a whole
cycle wherever 96 N / L is not whole, which at L = 5 is wherever N is not a
multiple of five. The bench therefore judges a window of N new vertices as
met when it spans at most 96 N / L cycles rounded up to a whole cycle, and
one cycle more misses. The interface specification states the rule once,
in section 10, with the rate table. At L = 2, 3, 4 and 6 the bound is a
whole number of cycles, and the verdict is the same as before.

Change
------

Commit 9828ab0 changes only the bench and its scripts. Both rate tests
(``clip_rate`` and ``clip_rate_case``) compare the span with the rounded-up
bound and print the window as ``rate window: S cycles, N new vertices, at
most B cycles``; the figures ``clip_rate_*_milli`` are unchanged, and
``clip_rate_limit_milli`` is now the bound B over N in milli-cycles.
``scripts/check_rate.sh`` passes only when no run misses or fails, so the
``clip_rate`` row of ``signoff/pending`` and the gate's acceptance of that
key were removed. Its ``fault`` mode runs ``two_planes`` at L = 5 with one
cycle added to the window (``+rate_span_add=1``) and must see a miss.

Results
-------

``scripts/check_rate.sh 5`` and ``scripts/check_rate.sh 2 3 4 6`` on the RTL
of 5006f78 with the bench of 9828ab0 (``BENCH_THREADS=4``) pass all 65 runs.
At L = 2, 3, 4 and 6 every window spans exactly 96 N / L cycles. At L = 5
the spans are given in the following table, with the bound 96 N / 5 and
its value rounded up.

=============== ====== ====== ========== ========= =======
Run             Span   N      96 N / 5   Rounded   Result
                                         up
=============== ====== ====== ========== ========= =======
``one_plane``   4,416  230    4,416.0    4,416     meets
``two_planes``  5,453  284    5,452.8    5,453     meets
``four_planes`` 10,003 521    10,003.2   10,004    meets
``rate_one``    4,416  230    4,416.0    4,416     meets
``rate_two``    6,643  346    6,643.2    6,644     meets
``rate_four``   10,253 534    10,252.8   10,253    meets
``rate_four_b`` 9,427  491    9,427.2    9,428     meets
``rate_four_c`` 9,196  479    9,196.8    9,197     meets
``rate_four_d`` 9,658  503    9,657.6    9,658     meets
``rate_wide_a`` 2,650  138    2,649.6    2,650     meets
``rate_wide_b`` 2,784  145    2,784.0    2,784     meets
``rate_wide_c`` 2,688  140    2,688.0    2,688     meets
``rate_wide_d`` 2,937  153    2,937.6    2,938     meets
=============== ====== ====== ========== ========= =======

Four runs span exactly 96 N / 5, five span it rounded down, and four span
it rounded up. The last four are the three runs listed before as misses
(``two_planes``, ``rate_four_d`` and ``rate_wide_a``) and ``rate_four``,
whose figure rounds to 19.200 and so passed the former check on the figure.
The fault mode ends with these lines.

::

  L 5  two_planes     19.204 cycles per new vertex    5454 cycles for  284 new vertices, at most   5453  misses
  MISS clip_rate 5 two_planes 19.204
  1 misses and 0 failures in 1 runs at each of L = 5
  check_rate: MISS clip_rate 5 two_planes 19.204
  check_rate: FAIL, 1 misses and 0 failures
  check_rate fault: a window one cycle over its bound fails, as it must

The block bench at L = 5 (``BENCH_OUT=build/rate/L5 tb/run_bench.sh 5``,
on the binary of ``tb/run_rate.sh``) passes 43 of 43 runs, against 40 of
43 under the former verdict.

The layout, which is built at L = 2, is not affected: at L = 2 the bound is
whole and the bench's sign-off runs give the same verdicts.
